module ldt_sram_64x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [5:0]  addr,
  input  logic [63:0] din,
  output logic [63:0] dout,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [5:0]  bist_addr,
  input  logic [63:0] bist_din
);

  logic        stage_bist_en;
  logic        stage_bist_men;
  logic        stage_bist_wen;
  logic        stage_bist_ren;
  logic [5:0]  stage_bist_addr;
  logic [63:0] stage_bist_din;
  logic        stage_clk;

  // the stage loads while bist_en is high and in the cycle after it falls.
  // The macro takes its BIST pins only while A_BIST_EN is high, so the values
  // held at the other pins are never used.
  ldt_clock_gate u_stage_gate (
    .clk(clk),
    .enable(bist_en || stage_bist_en),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  // bist stage beside the macro
  // keep stops synthesis from merging these flops with the other macros'
  // stages, which load the same broadcast. bist_en takes the stage with the
  // accesses, so the idle cycle around its change holds at the pins.
  (* keep *)
  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_bist_en <= 1'b0;
      stage_bist_men <= 1'b0;
      stage_bist_wen <= 1'b0;
      stage_bist_ren <= 1'b0;
      stage_bist_addr <= '0;
    end else begin
      stage_bist_en <= bist_en;
      stage_bist_men <= bist_men;
      stage_bist_wen <= bist_wen;
      stage_bist_ren <= bist_ren;
      stage_bist_addr <= bist_addr;
    end
  end

  // one flop a bit, since synthesis narrows a register of equal bits
  for (genvar i = 0; i < 64; i++) begin : g_stage_din
    (* keep *)
    always_ff @(posedge stage_clk or negedge rst_n) begin
      if (!rst_n) begin
        stage_bist_din[i] <= 1'b0;
      end else begin
        stage_bist_din[i] <= bist_din[i];
      end
    end
  end

  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(men),
    .A_WEN(wen),
    .A_REN(ren),
    .A_ADDR(addr),
    .A_DIN(din),
    .A_DLY(1'b1),
    .A_DOUT(dout),
    .A_BM({64{1'b1}}),
    .A_BIST_CLK(clk),
    .A_BIST_EN(stage_bist_en),
    .A_BIST_MEN(stage_bist_men),
    .A_BIST_WEN(stage_bist_wen),
    .A_BIST_REN(stage_bist_ren),
    .A_BIST_ADDR(stage_bist_addr),
    .A_BIST_DIN(stage_bist_din),
    .A_BIST_BM({64{1'b1}})
  );

endmodule
