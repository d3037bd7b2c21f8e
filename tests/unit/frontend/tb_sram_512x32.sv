module tb_sram_512x32 (
  input  logic        clk,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [8:0]  addr,
  input  logic [31:0] din,
  output logic [31:0] dout
);

  logic [31:0] memory [512];

  // power-up contents are not zero, so a read of an unwritten word shows
  initial begin
    for (int a = 0; a < 512; a++) begin
      memory[a] = 32'hdead_0000 | a;
    end
    dout = 32'hbad0_bad0;
  end

  always @(posedge clk) begin
    if (men && wen) begin
      memory[addr] <= din;
    end else if (men && ren) begin
      dout <= memory[addr];
    end
  end

endmodule
