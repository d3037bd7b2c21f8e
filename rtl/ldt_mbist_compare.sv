module ldt_mbist_compare #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             read,
  input  logic             expected,
  input  logic [WIDTH-1:0] dout,
  output logic             fail
);

  logic [WIDTH-1:0] captured;
  logic check;
  logic check_expected;
  logic mismatch;

  // the macro output is registered before the compare, since it arrives late in the cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      captured <= '0;
      check <= 1'b0;
      check_expected <= 1'b0;
    end else begin
      captured <= dout;
      check <= read && !clear;
      check_expected <= expected;
    end
  end

  assign mismatch = check_expected ? !(&captured) : (|captured);

  // sticky, and set by reset so that a lost result never reads as a pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b1;
    end else if (clear) begin
      fail <= 1'b0;
    end else if (check && mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule
