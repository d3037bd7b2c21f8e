// the macro allows no access at the clock edge before and the edge after
// A_BIST_EN changes, and asks for A_MEN and A_BIST_MEN low at both; neither
// timing analysis nor the kit's model checks this. A change in a clk cycle in
// which rst_n fell is counted apart, because the reset ends a run at once and
// the memory then holds no meaning. The signoff bench forbids reaching inside
// the design, so only the own runners compile this file, with +macro_pins.
module macro_pins (
  input logic       clk,
  input logic       men,
  input logic       bist_en,
  input logic       bist_men,
  input logic       bist_wen,
  input logic       bist_ren,
  input logic [8:0] bist_addr
);

  int index = -1;
  bit armed = 1'b0;
  bit reset_seen = 1'b0;
  logic enable_before = 1'b0;
  logic men_before = 1'b0;
  logic bist_men_before = 1'b0;

  initial begin
    index = ldt_tb.macro_probe($sformatf("%m"));
  end

  always @(negedge ldt_tb.rst_n) begin
    armed = 1'b1;
    reset_seen = 1'b1;
  end

  always @(posedge clk) begin
    if (armed && index >= 0) begin
      if (bist_en !== enable_before) begin
        if (reset_seen || ldt_tb.rst_n !== 1'b1) begin
          ldt_tb.reset_changes[index]++;
        end else begin
          ldt_tb.enable_changes[index]++;
          if (men_before !== 1'b0 || bist_men_before !== 1'b0 || men !== 1'b0 || bist_men !== 1'b0) begin
            ldt_tb.fail($sformatf("A_BIST_EN of %s went from %b to %b without an idle cycle: A_MEN/A_BIST_MEN %b/%b at the edge before, %b/%b at the edge after",
                                  ldt_tb.macro_names[index], enable_before, bist_en, men_before, bist_men_before, men,
                                  bist_men));
          end
        end
        if (bist_en === 1'b1) begin
          ldt_tb.bist_accesses[index] = 0;
        end else begin
          ldt_tb.enable_fall_cycle[index] = ldt_tb.clk_cycle;
        end
      end
      if (bist_en === 1'b1 && bist_men === 1'b1 && (bist_wen === 1'b1 || bist_ren === 1'b1)) begin
        ldt_tb.bist_accesses[index]++;
        ldt_tb.bist_address[index] = bist_addr;
      end
      ldt_tb.bist_enabled[index] = bist_en;
    end
    enable_before = bist_en;
    men_before = men;
    bist_men_before = bist_men;
    reset_seen = 1'b0;
  end

endmodule

// bit 13 of the top word of the macro that +stuck_macro names is held at 0
// in the kit model's array while the bench asks for it, so a run must reach
// that macro's last address to see the fault. The bench's own line still
// speaks of the whole output bit, so this one names the word. A force on the
// model stopped every process of the bench in Verilator, hence the write
// after every edge.
module stuck_bit_512x32 (
  input logic clk
);

  int index = -1;
  bit planted = 1'b0;

  initial begin
    index = ldt_tb.macro_index($sformatf("%m"));
  end

  always @(negedge clk) begin
    if (ldt_tb.stuck_active && index == ldt_tb.stuck_macro) begin
      RM_IHPSG13_1P_512x32_c2_bm_bist.i_SRAM_1P_behavioral_bm_bist.memory[511][13] = 1'b0;
      if (!planted) begin
        $display("planted: bit 13 of word 511 of %s stuck at 0", ldt_tb.macro_names[index]);
        planted = 1'b1;
      end
    end
  end

endmodule

module stuck_bit_64x64 (
  input logic clk
);

  int index = -1;
  bit planted = 1'b0;

  initial begin
    index = ldt_tb.macro_index($sformatf("%m"));
  end

  always @(negedge clk) begin
    if (ldt_tb.stuck_active && index == ldt_tb.stuck_macro) begin
      RM_IHPSG13_1P_64x64_c2_bm_bist.i_SRAM_1P_behavioral_bm_bist.memory[63][13] = 1'b0;
      if (!planted) begin
        $display("planted: bit 13 of word 63 of %s stuck at 0", ldt_tb.macro_names[index]);
        planted = 1'b1;
      end
    end
  end

endmodule

bind RM_IHPSG13_1P_512x32_c2_bm_bist macro_pins pins (
  .clk(A_CLK),
  .men(A_MEN),
  .bist_en(A_BIST_EN),
  .bist_men(A_BIST_MEN),
  .bist_wen(A_BIST_WEN),
  .bist_ren(A_BIST_REN),
  .bist_addr(A_BIST_ADDR)
);

bind RM_IHPSG13_1P_64x64_c2_bm_bist macro_pins pins (
  .clk(A_CLK),
  .men(A_MEN),
  .bist_en(A_BIST_EN),
  .bist_men(A_BIST_MEN),
  .bist_wen(A_BIST_WEN),
  .bist_ren(A_BIST_REN),
  .bist_addr({3'b000, A_BIST_ADDR})
);

bind RM_IHPSG13_1P_512x32_c2_bm_bist stuck_bit_512x32 stuck (.clk(A_CLK));

bind RM_IHPSG13_1P_64x64_c2_bm_bist stuck_bit_64x64 stuck (.clk(A_CLK));
