`timescale 1ns/1ps

module tb_mbist;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST = 4'b1000;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam realtime CLK_HALF = 4.3475ns;
  localparam int MACROS = 11;
  localparam logic [10:0] ALL_FAIL = 11'h7FF;

  wire jtag_tdo;
  logic jtag_tdo_en;
  logic tdo_data;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic mbist_select;
  logic mbist_request;
  logic mbist_acknowledge;
  logic [10:0] mbist_fail;
  logic mbist_active;
  logic [10:0] bist_en;
  logic [10:0] bist_men;
  logic [10:0] bist_wen;
  logic [10:0] bist_ren;
  logic [9:0][8:0] bist_addr_512x32;
  logic [5:0] bist_addr_64x64;
  logic [9:0][31:0] bist_din_512x32;
  logic [63:0] bist_din_64x64;
  logic [9:0][31:0] dout_512x32;
  logic [63:0] dout_64x64;
  logic [9:0][31:0] seen_512x32;
  logic [63:0] seen_64x64;

  // stuck bits between the macro outputs and the comparators
  logic [10:0][63:0] stuck_one = '0;
  logic [10:0][63:0] stuck_zero = '0;

  // functional ports, quiet while the units would be held
  logic [10:0] men = '0;
  logic [10:0] wen = '0;
  logic [10:0] ren = '0;
  logic [8:0] addr = '0;
  logic [63:0] din = '0;
  logic [2:0] held = '0;
  logic traffic = 1'b1;

  int errors = 0;
  int checks = 0;

  `include "jtag_host.svh"

  always #(CLK_HALF) clk = ~clk;

  initial begin
    #10ms;
    $fatal(1, "tb_mbist FAILED: watchdog");
  end

  ldt_tap u_tap (
    .jtag_tck(jtag_tck),
    .jtag_trst_n(jtag_trst_n),
    .jtag_tms(jtag_tms),
    .jtag_tdi(jtag_tdi),
    .test_mode(1'b0),
    .tdo(tdo_data),
    .tdo_enable(jtag_tdo_en),
    .mbist_select(mbist_select),
    .mbist_request(mbist_request),
    .mbist_acknowledge(mbist_acknowledge),
    .mbist_fail(mbist_fail)
  );

  ldt_tdo_buffer u_tdo_buffer (
    .data(tdo_data),
    .enable(jtag_tdo_en),
    .tdo(jtag_tdo)
  );

  ldt_mbist u_mbist (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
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
      .scan_en(1'b0),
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
    .scan_en(1'b0),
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

  // a second controller driven at its ports, for select and request orders
  // that the TAP never makes
  logic handshake_select = 1'b0;
  logic handshake_request = 1'b0;
  logic handshake_acknowledge;
  logic handshake_active;
  logic [10:0] handshake_bist_en;

  ldt_mbist u_handshake (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .mbist_select(handshake_select),
    .mbist_request(handshake_request),
    .mbist_acknowledge(handshake_acknowledge),
    .mbist_fail(),
    .mbist_active(handshake_active),
    .bist_en(handshake_bist_en),
    .bist_men(),
    .bist_wen(),
    .bist_ren(),
    .bist_addr_512x32(),
    .bist_addr_64x64(),
    .bist_din_512x32(),
    .bist_din_64x64(),
    .dout_512x32('0),
    .dout_64x64('0)
  );

  task automatic check(input logic condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("FAIL %0t %s", $time, message);
    end
  endtask

  // functional traffic may go on up to the third edge after mbist_active rises
  always @(posedge clk) begin
    held <= {held[1:0], mbist_active};
  end

  always @(negedge clk) begin
    for (int i = 0; i < MACROS; i++) begin
      men[i] = traffic && !held[2] && ($urandom_range(3) != 0);
      wen[i] = $urandom_range(1);
      ren[i] = !wen[i];
    end
    addr = 9'($urandom);
    din = {$urandom, $urandom};
  end

  // BIST pins of the macros, behind the stage in each wrapper
  logic [10:0] pin_bist_en;
  logic [10:0] pin_bist_men;
  logic [10:0] pin_bist_wen;
  logic [10:0] pin_bist_ren;
  logic [10:0][8:0] pin_bist_addr;
  logic [10:0][63:0] pin_bist_din;

  for (genvar i = 0; i < 10; i++) begin : g_pins
    assign pin_bist_en[i] = g_macro[i].u_sram.u_macro.A_BIST_EN;
    assign pin_bist_men[i] = g_macro[i].u_sram.u_macro.A_BIST_MEN;
    assign pin_bist_wen[i] = g_macro[i].u_sram.u_macro.A_BIST_WEN;
    assign pin_bist_ren[i] = g_macro[i].u_sram.u_macro.A_BIST_REN;
    assign pin_bist_addr[i] = g_macro[i].u_sram.u_macro.A_BIST_ADDR;
    assign pin_bist_din[i] = {32'd0, g_macro[i].u_sram.u_macro.A_BIST_DIN};
  end

  assign pin_bist_en[10] = u_cov.u_macro.A_BIST_EN;
  assign pin_bist_men[10] = u_cov.u_macro.A_BIST_MEN;
  assign pin_bist_wen[10] = u_cov.u_macro.A_BIST_WEN;
  assign pin_bist_ren[10] = u_cov.u_macro.A_BIST_REN;
  assign pin_bist_addr[10] = {3'd0, u_cov.u_macro.A_BIST_ADDR};
  assign pin_bist_din[10] = u_cov.u_macro.A_BIST_DIN;

  function automatic logic bist_pins_low();
    return (pin_bist_en == '0) && (pin_bist_men == '0) && (pin_bist_wen == '0) && (pin_bist_ren == '0)
        && (pin_bist_addr == '0) && (pin_bist_din == '0);
  endfunction

  // one idle edge before and after every change of A_BIST_EN, on both ports
  logic [10:0] en_last = '0;
  logic [10:0] access_last = '0;
  int bist_accesses [MACROS];
  int en_changes = 0;

  always @(posedge clk) begin
    logic [10:0] access_now;
    access_now = men | pin_bist_men;
    if (rst_n) begin
      for (int i = 0; i < MACROS; i++) begin
        if (pin_bist_en[i] != en_last[i]) begin
          en_changes++;
          check(!access_last[i] && !access_now[i], $sformatf("macro %0d accessed next to an A_BIST_EN change", i));
        end
        if (pin_bist_en[i] && pin_bist_men[i]) begin
          bist_accesses[i]++;
        end
        check(!(pin_bist_men[i] && !pin_bist_en[i]), $sformatf("macro %0d BIST access with A_BIST_EN low", i));
        check(!(men[i] && pin_bist_en[i]), $sformatf("macro %0d functional access during BIST", i));
      end
      check(!(bist_men[10] && (u_mbist.address[8:6] != 3'd0)), "64x64 access beyond address 63");
    end
    en_last <= pin_bist_en;
    access_last <= access_now;
  end

  // run length, from mbist_active or a restart to the acknowledge
  int run_cycles = 0;
  int last_run_cycles = 0;
  logic counting = 1'b0;

  always @(posedge clk) begin
    if (u_mbist.start) begin
      counting <= 1'b1;
      run_cycles <= 0;
    end else if (counting) begin
      run_cycles <= run_cycles + 1;
      if (u_mbist.state == 3'd5) begin
        counting <= 1'b0;
        last_run_cycles <= run_cycles + 1;
      end
    end
  end

  task automatic read_mbist(output logic [12:0] status);
    logic [63:0] captured;
    shift_dr(64'd0, 13, captured);
    status = captured[12:0];
  endtask

  // polls until done; every read before it must show busy and no fail bit
  task automatic wait_done(output logic [10:0] fail, input string what);
    logic [12:0] status;
    int polls;
    polls = 0;
    read_mbist(status);
    while (status[1:0] == 2'b01) begin
      check(status[12:2] == 11'd0, $sformatf("%s: fail bits shown while busy", what));
      polls++;
      if (polls > 400) begin
        check(1'b0, $sformatf("%s: never done", what));
        break;
      end
      tck_idle(20);
      read_mbist(status);
    end
    check(status[1:0] == 2'b10, $sformatf("%s: status %b", what, status));
    check(polls > 0, $sformatf("%s: done at the first read after loading", what));
    fail = status[12:2];
  endtask

  task automatic load(input logic [3:0] code);
    logic [3:0] ir_captured;
    shift_ir(code, ir_captured);
  endtask

  task automatic run_expect(input logic [10:0] expected, input string what);
    logic [10:0] fail;
    load(IR_MBIST);
    wait_done(fail, what);
    check(fail == expected, $sformatf("%s: fail %b, expected %b", what, fail, expected));
  endtask

  task automatic clear_faults();
    stuck_one = '0;
    stuck_zero = '0;
  endtask

  // clk cycles from a port change of u_handshake to its acknowledge, with
  // the three request flops and the controller
  localparam int HANDSHAKE_CYCLES = 8;

  task automatic handshake_quiet(input int cycles, input string what);
    for (int i = 0; i < cycles; i++) begin
      @(negedge clk);
      if (handshake_active || (handshake_bist_en != '0)) break;
    end
    check(!handshake_active && (handshake_bist_en == '0), $sformatf("%s: run started", what));
  endtask

  task automatic handshake_toggle(input string what);
    handshake_request = !handshake_request;
    handshake_quiet(HANDSHAKE_CYCLES, what);
    check(handshake_acknowledge == handshake_request,
      $sformatf("%s: acknowledge %b, request %b", what, handshake_acknowledge, handshake_request));
  endtask

  initial begin
    logic [10:0] fail;
    logic [12:0] status;
    logic unused;
    realtime entered;

    repeat (4) @(negedge jtag_tck);
    jtag_trst_n = 1'b1;
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    tap_reset_by_tms();

    // requests without the select are acknowledged without a run
    @(negedge clk);
    check(handshake_acknowledge == handshake_request, "handshake acknowledge out of reset");
    handshake_toggle("rising request without select");
    handshake_toggle("falling request without select");
    handshake_toggle("second rising request without select");

    // the select alone starts nothing, as every request has been served
    handshake_select = 1'b1;
    handshake_quiet(4 * HANDSHAKE_CYCLES, "select after served requests");
    check(handshake_acknowledge == handshake_request, "select after served requests: acknowledge changed");

    // and a request with the select opens a run, which leaving it closes
    handshake_request = !handshake_request;
    repeat (HANDSHAKE_CYCLES) @(negedge clk);
    check(handshake_active && (handshake_acknowledge != handshake_request), "request with select opens no run");
    handshake_select = 1'b0;
    repeat (2 * HANDSHAKE_CYCLES) @(negedge clk);
    check(!handshake_active && (handshake_acknowledge == handshake_request), "run left without its acknowledge");

    // passing run on the kit models, counting every access
    for (int i = 0; i < MACROS; i++) begin
      bist_accesses[i] = 0;
    end
    run_expect(11'd0, "first run");
    for (int i = 0; i < 10; i++) begin
      check(bist_accesses[i] == 5120, $sformatf("macro %0d got %0d accesses", i, bist_accesses[i]));
    end
    check(bist_accesses[10] == 640, $sformatf("64x64 macro got %0d accesses", bist_accesses[10]));
    check(mbist_active, "mbist_active held while MBIST is loaded");
    check(bist_en == 11'd0, "bist_en low after the run");
    check((last_run_cycles > 5120) && (last_run_cycles < 50000), $sformatf("run of %0d cycles", last_run_cycles));
    $display("tb_mbist: run length %0d clk cycles", last_run_cycles);
    for (int a = 0; a < 512; a++) begin
      check(g_macro[3].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a] == 32'd0, "bank 3 left all zero");
    end

    // leaving the instruction ends mbist_active
    load(IR_BYPASS);
    tck_idle(4);
    check(!mbist_active, "BYPASS ends mbist_active");

    // one stuck bit per macro in turn, both polarities
    for (int m = 0; m < MACROS; m++) begin
      clear_faults();
      if (m % 2 == 0) begin
        stuck_one[m][$urandom_range(m == 10 ? 63 : 31)] = 1'b1;
      end else begin
        stuck_zero[m][$urandom_range(31)] = 1'b1;
      end
      run_expect(11'(1) << m, $sformatf("stuck bit in macro %0d", m));
    end
    clear_faults();
    load(IR_BYPASS);

    // a repeated run after a pass, with a fault injected between the runs
    run_expect(11'd0, "pass before the repeat");
    stuck_one[8][5] = 1'b1;
    load(IR_MBIST);
    read_mbist(status);
    check(status == 13'b1, $sformatf("repeat shows busy at once, %b", status));
    wait_done(fail, "repeat after a pass");
    check(fail == 11'h100, $sformatf("repeat reports %b", fail));
    clear_faults();

    // and the other way round
    load(IR_MBIST);
    wait_done(fail, "repeat after a fail");
    check(fail == 11'd0, $sformatf("pass after a fail reports %b", fail));

    // a cell that loses its value between the first and second element
    fork
      begin
        @(posedge clk iff (u_mbist.element == 3'd1));
        g_macro[6].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[300] = 32'h0001_0000;
      end
      run_expect(11'h040, "flipped cell in macro 6");
    join
    load(IR_BYPASS);

    // a second load in mid-run restarts the run and never shows done early
    stuck_zero[10][63] = 1'b1;
    load(IR_MBIST);
    repeat (1500) @(posedge clk);
    load(IR_MBIST);
    wait_done(fail, "reload in mid-run");
    check(fail == 11'h400, $sformatf("reload in mid-run reports %b", fail));
    check(last_run_cycles > 5120, "the restarted run is a whole run");
    clear_faults();
    load(IR_BYPASS);
    tck_idle(4);

    // leaving in mid-run ends the run after idle edges
    load(IR_MBIST);
    repeat (2000) @(posedge clk);
    check(bist_en[0] && mbist_active, "run in progress");
    load(IR_BYPASS);
    tck_idle(3);
    check(!mbist_active && (bist_en == 11'd0), "BYPASS in mid-run ends it");
    run_expect(11'd0, "run after an abort");

    // Test-Logic-Reset in mid-run
    repeat (1000) @(posedge clk);
    load(IR_MBIST);
    repeat (1000) @(posedge clk);
    tap_reset_by_tms();
    tck_idle(3);
    check(!mbist_active && (bist_en == 11'd0), "Test-Logic-Reset ends the run");

    // jtag_trst_n in mid-run
    load(IR_MBIST);
    repeat (1000) @(posedge clk);
    jtag_trst_n = 1'b0;
    tck_idle(2);
    jtag_trst_n = 1'b1;
    tap_reset_by_tms();
    check(!mbist_active && (bist_en == 11'd0), "jtag_trst_n ends the run");
    run_expect(11'd0, "run after jtag_trst_n");

    // rst_n alone in mid-run: the lost result reads as every macro failing
    load(IR_MBIST);
    wait_done(fail, "before rst_n");
    load(IR_MBIST);
    repeat (1000) @(posedge clk);
    @(negedge clk);
    check(&pin_bist_en, "BIST pins enabled before rst_n");
    rst_n = 1'b0;
    #1ns;
    check(bist_pins_low(), $sformatf("BIST pins at rst_n before an edge: en %b men %b wen %b ren %b",
      pin_bist_en, pin_bist_men, pin_bist_wen, pin_bist_ren));
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    check(!mbist_active && (bist_en == 11'd0), "rst_n ends the run");
    tck_idle(6);
    read_mbist(status);
    check(status == {ALL_FAIL, 2'b10}, $sformatf("after rst_n in mid-run %b", status));
    run_expect(11'd0, "run after rst_n");
    load(IR_BYPASS);

    // rst_n with a passing result on show
    run_expect(11'd0, "pass before rst_n");
    @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    tck_idle(6);
    read_mbist(status);
    check(status == {ALL_FAIL, 2'b10}, $sformatf("pass lost to rst_n %b", status));
    check(en_changes > 0, "bist_en changes were seen");

    // Test-Logic-Reset by TMS in mid-run, TCK stopped after the entering edge
    load(IR_MBIST);
    repeat (1000) @(posedge clk);
    check(mbist_active && bist_en[0], "run in progress before Test-Logic-Reset");
    tck_cycle(1'b1, 1'b0, unused);
    tck_cycle(1'b0, 1'b0, unused);
    tck_cycle(1'b0, 1'b0, unused);
    for (int i = 0; i < 5; i++) begin
      tck_cycle(1'b1, 1'b0, unused);
    end
    tck_stopped = 1'b1;
    entered = $realtime - TCK_HALF;
    #(entered + 14 * CLK_HALF - $realtime + 0.1ns);
    check(!mbist_select, "TCK stopped in Test-Logic-Reset: MBIST still selected");
    check(!mbist_active && (bist_en == 11'd0), "TCK stopped in Test-Logic-Reset: run not ended within seven clk cycles");
    repeat (2000) @(posedge clk);
    check(!mbist_active && (bist_en == 11'd0), "TCK stopped in Test-Logic-Reset: run open");
    @(negedge clk);
    tck_stopped = 1'b0;
    @(negedge jtag_tck);
    tck_idle(3);
    check(!mbist_active && !mbist_select, "MBIST back after TCK restarts");

    // MBIST loaded during rst_n, with the request set to either level by the load
    for (int level = 0; level < 2; level++) begin
      load(IR_MBIST);
      wait_done(fail, "run before an MBIST load in rst_n");
      if (mbist_request == 1'(level)) begin
        load(IR_MBIST);
        wait_done(fail, "second run before an MBIST load in rst_n");
      end
      load(IR_IDCODE);
      @(negedge clk);
      rst_n = 1'b0;
      load(IR_MBIST);
      check(mbist_request == 1'(level), $sformatf("request %b after the load in rst_n", mbist_request));
      read_mbist(status);
      check(status == 13'b1, $sformatf("MBIST loaded in rst_n, request %0d: %b before the release", level, status));
      repeat (3) @(negedge clk);
      rst_n = 1'b1;
      tck_idle(6);
      read_mbist(status);
      check(status == {ALL_FAIL, 2'b10}, $sformatf("MBIST loaded in rst_n, request %0d: %b after the release", level, status));
      check(!mbist_active && (bist_en == 11'd0), $sformatf("MBIST loaded in rst_n, request %0d: run started", level));
    end
    load(IR_BYPASS);

    $display("tb_mbist: %0d checks, %0d errors", checks, errors);
    if (errors != 0) begin
      $fatal(1, "tb_mbist FAILED");
    end
    $display("tb_mbist PASSED");
    $finish;
  end

endmodule
