`timescale 1ns/1ps

// u_mbist with the ten band and window macros and the covariance macro, as in ldt
module mbist_copy (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              mbist_select,
  input  logic              mbist_request,
  input  logic [10:0]       men,
  input  logic [10:0]       wen,
  input  logic [10:0]       ren,
  input  logic [8:0]        addr,
  input  logic [63:0]       din,
  input  logic [10:0][63:0] stuck_one,
  input  logic [10:0][63:0] stuck_zero,
  output logic              mbist_acknowledge,
  output logic [10:0]       mbist_fail,
  output logic              mbist_active,
  output logic [10:0]       bist_en,
  output logic [10:0]       bist_men,
  output logic [10:0]       bist_wen,
  output logic [10:0]       bist_ren,
  output logic [9:0][8:0]   bist_addr_512x32,
  output logic [5:0]        bist_addr_64x64,
  output logic [9:0][31:0]  bist_din_512x32,
  output logic [63:0]       bist_din_64x64,
  output logic [9:0][31:0]  dout_512x32,
  output logic [63:0]       dout_64x64
);

  logic [9:0][31:0] seen_512x32;
  logic [63:0] seen_64x64;

  ldt_mbist u_mbist (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .mbist_select(mbist_select),
    .mbist_request(mbist_request),
    .mbist_acknowledge(mbist_acknowledge),
    .mbist_fail(mbist_fail),
    .mbist_active(mbist_active),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr_512x32(bist_addr_512x32),
    .bist_addr_64x64(bist_addr_64x64),
    .bist_din_512x32(bist_din_512x32),
    .bist_din_64x64(bist_din_64x64),
    .dout_512x32(seen_512x32),
    .dout_64x64(seen_64x64)
  );

  for (genvar i = 0; i < 10; i++) begin : g_macro
    ldt_sram_512x32 u_sram (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .men(men[i]),
      .wen(wen[i]),
      .ren(ren[i]),
      .addr(addr),
      .din(din[31:0]),
      .dout(dout_512x32[i]),
      .bist_en(bist_en[i]),
      .bist_men(bist_men[i]),
      .bist_wen(bist_wen[i]),
      .bist_ren(bist_ren[i]),
      .bist_addr(bist_addr_512x32[i]),
      .bist_din(bist_din_512x32[i])
    );
    assign seen_512x32[i] = (dout_512x32[i] & ~stuck_zero[i][31:0]) | stuck_one[i][31:0];
  end

  ldt_sram_64x64 u_cov (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .men(men[10]),
    .wen(wen[10]),
    .ren(ren[10]),
    .addr(addr[5:0]),
    .din(din),
    .dout(dout_64x64),
    .bist_en(bist_en[10]),
    .bist_men(bist_men[10]),
    .bist_wen(bist_wen[10]),
    .bist_ren(bist_ren[10]),
    .bist_addr(bist_addr_64x64),
    .bist_din(bist_din_64x64)
  );

  assign seen_64x64 = (dout_64x64 & ~stuck_zero[10]) | stuck_one[10];

endmodule

module tb_gating_mbist;

  localparam realtime CLK_HALF = 4.3475ns;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic mbist_select = 1'b0;
  logic mbist_request = 1'b0;
  logic [10:0] men = '0;
  logic [10:0] wen = '0;
  logic [10:0] ren = '0;
  logic [8:0] addr = '0;
  logic [63:0] din = '0;
  logic [10:0][63:0] stuck_one = '0;
  logic [10:0][63:0] stuck_zero = '0;

  // outputs of copy 0, gated, and of copy 1, with every gate open
  logic             mbist_acknowledge [2];
  logic [10:0]      mbist_fail [2];
  logic             mbist_active [2];
  logic [10:0]      bist_en [2];
  logic [10:0]      bist_men [2];
  logic [10:0]      bist_wen [2];
  logic [10:0]      bist_ren [2];
  logic [9:0][8:0]  bist_addr_512x32 [2];
  logic [5:0]       bist_addr_64x64 [2];
  logic [9:0][31:0] bist_din_512x32 [2];
  logic [63:0]      bist_din_64x64 [2];
  logic [9:0][31:0] dout_512x32 [2];
  logic [63:0]      dout_64x64 [2];

  // pins of the macros in both copies
  logic [10:0]       pin_en [2];
  logic [10:0]       pin_men [2];
  logic [10:0]       pin_wen [2];
  logic [10:0]       pin_ren [2];
  logic [10:0][8:0]  pin_addr [2];
  logic [10:0][63:0] pin_din [2];

  int cycles = 200000;
  int cycle = 0;
  int runs_done = 0;
  int aborts = 0;
  int resets = 0;
  int fails_seen = 0;
  int closed_run = 0;
  int closed_stage = 0;
  bit failed = 1'b0;

  always #(CLK_HALF) clk = ~clk;

  for (genvar c = 0; c < 2; c++) begin : g_copy
    mbist_copy u_copy (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(c == 1),
      .mbist_select(mbist_select),
      .mbist_request(mbist_request),
      .men(men),
      .wen(wen),
      .ren(ren),
      .addr(addr),
      .din(din),
      .stuck_one(stuck_one),
      .stuck_zero(stuck_zero),
      .mbist_acknowledge(mbist_acknowledge[c]),
      .mbist_fail(mbist_fail[c]),
      .mbist_active(mbist_active[c]),
      .bist_en(bist_en[c]),
      .bist_men(bist_men[c]),
      .bist_wen(bist_wen[c]),
      .bist_ren(bist_ren[c]),
      .bist_addr_512x32(bist_addr_512x32[c]),
      .bist_addr_64x64(bist_addr_64x64[c]),
      .bist_din_512x32(bist_din_512x32[c]),
      .bist_din_64x64(bist_din_64x64[c]),
      .dout_512x32(dout_512x32[c]),
      .dout_64x64(dout_64x64[c])
    );

    for (genvar i = 0; i < 10; i++) begin : g_pins
      assign pin_en[c][i] = u_copy.g_macro[i].u_sram.stage_bist_en;
      assign pin_men[c][i] = u_copy.g_macro[i].u_sram.stage_bist_men;
      assign pin_wen[c][i] = u_copy.g_macro[i].u_sram.stage_bist_wen;
      assign pin_ren[c][i] = u_copy.g_macro[i].u_sram.stage_bist_ren;
      assign pin_addr[c][i] = u_copy.g_macro[i].u_sram.stage_bist_addr;
      assign pin_din[c][i] = {32'd0, u_copy.g_macro[i].u_sram.stage_bist_din};
    end

    assign pin_en[c][10] = u_copy.u_cov.stage_bist_en;
    assign pin_men[c][10] = u_copy.u_cov.stage_bist_men;
    assign pin_wen[c][10] = u_copy.u_cov.stage_bist_wen;
    assign pin_ren[c][10] = u_copy.u_cov.stage_bist_ren;
    assign pin_addr[c][10] = {3'd0, u_copy.u_cov.stage_bist_addr};
    assign pin_din[c][10] = u_copy.u_cov.stage_bist_din;
  end

  task automatic mismatch(input string name);
    if (!failed) begin
      $display("GATING FAIL %0d %s", cycle, name);
    end
    failed = 1'b1;
  endtask

  // every output, and the BIST pins of every macro, just before each edge.
  // Address and data at a macro count only while its A_BIST_EN is high,
  // because the macro ignores them otherwise and the gated stage holds them.
  always @(negedge clk) begin
    if (mbist_acknowledge[0] !== mbist_acknowledge[1]) mismatch("mbist_acknowledge");
    if (mbist_fail[0] !== mbist_fail[1]) mismatch("mbist_fail");
    if (mbist_active[0] !== mbist_active[1]) mismatch("mbist_active");
    if (bist_en[0] !== bist_en[1]) mismatch("bist_en");
    if (bist_men[0] !== bist_men[1]) mismatch("bist_men");
    if (bist_wen[0] !== bist_wen[1]) mismatch("bist_wen");
    if (bist_ren[0] !== bist_ren[1]) mismatch("bist_ren");
    if (bist_addr_512x32[0] !== bist_addr_512x32[1]) mismatch("bist_addr_512x32");
    if (bist_addr_64x64[0] !== bist_addr_64x64[1]) mismatch("bist_addr_64x64");
    if (bist_din_512x32[0] !== bist_din_512x32[1]) mismatch("bist_din_512x32");
    if (bist_din_64x64[0] !== bist_din_64x64[1]) mismatch("bist_din_64x64");
    if (dout_512x32[0] !== dout_512x32[1]) mismatch("dout_512x32");
    if (dout_64x64[0] !== dout_64x64[1]) mismatch("dout_64x64");
    for (int i = 0; i < 11; i++) begin
      if (pin_en[0][i] !== pin_en[1][i]) mismatch($sformatf("A_BIST_EN %0d", i));
      if (pin_men[0][i] !== pin_men[1][i]) mismatch($sformatf("A_BIST_MEN %0d", i));
      if (pin_wen[0][i] !== pin_wen[1][i]) mismatch($sformatf("A_BIST_WEN %0d", i));
      if (pin_ren[0][i] !== pin_ren[1][i]) mismatch($sformatf("A_BIST_REN %0d", i));
      if (pin_en[1][i] && (pin_addr[0][i] !== pin_addr[1][i])) mismatch($sformatf("A_BIST_ADDR %0d", i));
      if (pin_en[1][i] && (pin_din[0][i] !== pin_din[1][i])) mismatch($sformatf("A_BIST_DIN %0d", i));
    end
  end

  // every stage output of both copies must clear at rst_n, before any edge
  function automatic int stages_set();
    int count;
    count = 0;
    for (int c = 0; c < 2; c++) begin
      for (int i = 0; i < 11; i++) begin
        if (pin_en[c][i] || pin_men[c][i] || pin_wen[c][i] || pin_ren[c][i]
            || (pin_addr[c][i] != '0) || (pin_din[c][i] != '0)) count++;
      end
    end
    return count;
  endfunction

  int stages_before_reset = 0;
  int enables_before_reset = 0;

  always @(negedge rst_n) begin
    stages_before_reset = stages_set();
    enables_before_reset = $countones(pin_en[0]) + $countones(pin_en[1]);
    #1ns;
    for (int i = 0; i < 11; i++) begin
      if (pin_en[0][i] !== 1'b0 || pin_en[1][i] !== 1'b0) mismatch($sformatf("A_BIST_EN %0d high in reset", i));
      if (pin_men[0][i] !== 1'b0 || pin_men[1][i] !== 1'b0) mismatch($sformatf("A_BIST_MEN %0d high in reset", i));
      if (pin_wen[0][i] !== 1'b0 || pin_wen[1][i] !== 1'b0) mismatch($sformatf("A_BIST_WEN %0d high in reset", i));
      if (pin_ren[0][i] !== 1'b0 || pin_ren[1][i] !== 1'b0) mismatch($sformatf("A_BIST_REN %0d high in reset", i));
      if (pin_addr[0][i] !== '0 || pin_addr[1][i] !== '0) mismatch($sformatf("A_BIST_ADDR %0d set in reset", i));
      if (pin_din[0][i] !== '0 || pin_din[1][i] !== '0) mismatch($sformatf("A_BIST_DIN %0d set in reset", i));
    end
  end

  // the contents of every macro, now and then
  task automatic compare_memories();
    for (int a = 0; a < 512; a++) begin
      if (g_copy[0].u_copy.g_macro[0].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a] !== g_copy[1].u_copy.g_macro[0].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a]) mismatch("memory 0");
      if (g_copy[0].u_copy.g_macro[3].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a] !== g_copy[1].u_copy.g_macro[3].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a]) mismatch("memory 3");
      if (g_copy[0].u_copy.g_macro[9].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a] !== g_copy[1].u_copy.g_macro[9].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a]) mismatch("memory 9");
    end
    for (int a = 0; a < 64; a++) begin
      if (g_copy[0].u_copy.u_cov.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a] !== g_copy[1].u_copy.u_cov.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a]) mismatch("memory 10");
    end
  endtask

  // gate activity of the gated copy, for the log
  always @(posedge clk) begin
    if (rst_n && !g_copy[0].u_copy.u_mbist.running) closed_run++;
    if (rst_n && !bist_en[0][0] && !pin_en[0][0]) closed_stage++;
  end

  // functional traffic, also while a run is open, as the macros ignore it then
  task automatic traffic(input int level);
    for (int i = 0; i < 11; i++) begin
      men[i] = ($urandom_range(99) < level);
      wen[i] = $urandom_range(1);
      ren[i] = $urandom_range(1);
    end
    addr = 9'($urandom);
    din = {$urandom, $urandom};
  endtask

  // faults between the macro outputs and the comparators
  task automatic new_faults();
    stuck_one = '0;
    stuck_zero = '0;
    if ($urandom_range(2) == 0) begin
      int macro = $urandom_range(10);
      int bit_index = $urandom_range(macro == 10 ? 63 : 31);
      if ($urandom_range(1)) begin
        stuck_one[macro][bit_index] = 1'b1;
      end else begin
        stuck_zero[macro][bit_index] = 1'b1;
      end
    end
  endtask

  // stimulus, one step a cycle at the falling edge
  int wait_cycles = 0;
  int phase = 0;
  int level = 30;
  int waited = 0;

  task automatic step();
    traffic(level);

    // rare resets, mostly inside a run
    if (rst_n && $urandom_range(29999) == 0) begin
      rst_n = 1'b0;
      resets++;
      wait_cycles = $urandom_range(4) + 1;
      phase = 9;
      return;
    end

    if (wait_cycles > 0) begin
      wait_cycles--;
      return;
    end

    case (phase)
      // idle stretch, with a stray request now and then
      0: begin
        level = $urandom_range(80);
        if ($urandom_range(5) == 0) begin
          mbist_request = !mbist_request;
        end
        new_faults();
        wait_cycles = $urandom_range(3000);
        phase = 1;
      end
      // select, then request a run
      1: begin
        mbist_select = 1'b1;
        wait_cycles = $urandom_range(6);
        phase = 2;
      end
      2: begin
        mbist_request = !mbist_request;
        waited = 0;
        phase = 3;
        // most runs end on their own, some are cut short
        if ($urandom_range(3) == 0) begin
          wait_cycles = $urandom_range(6000);
          phase = 4;
        end
      end
      // wait for the acknowledge to match the request
      3: begin
        waited++;
        if (waited > 10000) begin
          $display("GATING FAIL %0d run never acknowledged", cycle);
          failed = 1'b1;
        end
        if (mbist_acknowledge[1] == mbist_request && bist_en[1] == '0 && mbist_active[1] && $urandom_range(3) == 0) begin
          waited = 0;
          runs_done++;
          if (mbist_fail[1] != '0) fails_seen++;
          // the test host either leaves select high for a while or drops it
          wait_cycles = $urandom_range(1) ? $urandom_range(200) : 0;
          phase = 5;
        end
      end
      // abort: drop select, or ask again while the run is open
      4: begin
        aborts++;
        if ($urandom_range(2) == 0) begin
          mbist_request = !mbist_request;
          waited = 0;
          phase = 3;
        end else begin
          mbist_select = 1'b0;
          wait_cycles = $urandom_range(20);
          phase = ($urandom_range(1) == 0) ? 1 : 0;
        end
      end
      5: begin
        mbist_select = 1'b0;
        wait_cycles = $urandom_range(10);
        phase = 0;
      end
      // out of reset
      9: begin
        rst_n = 1'b1;
        mbist_select = $urandom_range(1);
        wait_cycles = $urandom_range(50);
        phase = mbist_select ? 2 : 0;
      end
      default: phase = 0;
    endcase
  endtask

  initial begin
    if ($value$plusargs("cycles=%d", cycles)) begin
    end
    // a falling rst_n, so that the asynchronous resets act before any edge
    #1ns;
    rst_n = 1'b0;

    // with random initial values the first reset is the whole test, because
    // the macros then hold different contents in the two copies
    if ($test$plusargs("power_up")) begin
      #2ns;
      $display("power-up: %0d of 22 stages set before rst_n, %0d with A_BIST_EN high", stages_before_reset, enables_before_reset);
      if (enables_before_reset == 0) begin
        $display("GATING FAIL 0 no A_BIST_EN high before rst_n, initial values not random");
        $fatal(1, "gating test failed");
      end
      if (failed) begin
        $fatal(1, "gating test failed");
      end
      $display("GATING PASS");
      $finish;
    end

    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    for (cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      step();
      if (cycle % 20000 == 19999) begin
        compare_memories();
      end
      if (failed) break;
    end
    compare_memories();
    $display("cycles %0d, runs %0d (with fails %0d), aborts %0d, resets %0d", cycle, runs_done, fails_seen, aborts, resets);
    $display("u_run_gate closed %0d cycles, u_stage_gate of band macro 0 closed %0d cycles", closed_run, closed_stage);
    if (failed) begin
      $fatal(1, "gating test failed");
    end
    if (runs_done == 0 || aborts == 0 || resets == 0) begin
      $display("GATING FAIL %0d stimulus reached no run, abort or reset", cycle);
      $fatal(1, "gating test failed");
    end
    $display("GATING PASS");
    $finish;
  end

endmodule
