`timescale 1ns/1ps

module tb_tap;

  localparam logic [31:0] IDCODE_VALUE = 32'h14C4_4001;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST = 4'b1000;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  // IEEE 1149.1 state codes
  localparam logic [3:0] S_EXIT2_DR = 4'h0;
  localparam logic [3:0] S_EXIT1_DR = 4'h1;
  localparam logic [3:0] S_SHIFT_DR = 4'h2;
  localparam logic [3:0] S_PAUSE_DR = 4'h3;
  localparam logic [3:0] S_SELECT_IR = 4'h4;
  localparam logic [3:0] S_UPDATE_DR = 4'h5;
  localparam logic [3:0] S_CAPTURE_DR = 4'h6;
  localparam logic [3:0] S_SELECT_DR = 4'h7;
  localparam logic [3:0] S_EXIT2_IR = 4'h8;
  localparam logic [3:0] S_EXIT1_IR = 4'h9;
  localparam logic [3:0] S_SHIFT_IR = 4'hA;
  localparam logic [3:0] S_PAUSE_IR = 4'hB;
  localparam logic [3:0] S_IDLE = 4'hC;
  localparam logic [3:0] S_UPDATE_IR = 4'hD;
  localparam logic [3:0] S_CAPTURE_IR = 4'hE;
  localparam logic [3:0] S_RESET = 4'hF;

  wire jtag_tdo;
  logic jtag_tdo_en;
  logic tdo_data;
  logic test_mode = 1'b0;
  logic mbist_select;
  logic mbist_request;
  logic mbist_acknowledge = 1'b0;
  logic [10:0] mbist_fail = 11'h5A3;
  int errors = 0;
  int checks = 0;

  `include "jtag_host.svh"

  ldt_tap u_tap (
    .jtag_tck(jtag_tck),
    .jtag_trst_n(jtag_trst_n),
    .jtag_tms(jtag_tms),
    .jtag_tdi(jtag_tdi),
    .test_mode(test_mode),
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

  initial begin
    #5ms;
    $fatal(1, "tb_tap FAILED: watchdog");
  end

  task automatic check(input logic condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("FAIL %0t %s", $time, message);
    end
  endtask

  // reference controller
  function automatic logic [3:0] next_state(input logic [3:0] state, input logic tms);
    case (state)
      S_RESET: return tms ? S_RESET : S_IDLE;
      S_IDLE: return tms ? S_SELECT_DR : S_IDLE;
      S_SELECT_DR: return tms ? S_SELECT_IR : S_CAPTURE_DR;
      S_CAPTURE_DR: return tms ? S_EXIT1_DR : S_SHIFT_DR;
      S_SHIFT_DR: return tms ? S_EXIT1_DR : S_SHIFT_DR;
      S_EXIT1_DR: return tms ? S_UPDATE_DR : S_PAUSE_DR;
      S_PAUSE_DR: return tms ? S_EXIT2_DR : S_PAUSE_DR;
      S_EXIT2_DR: return tms ? S_UPDATE_DR : S_SHIFT_DR;
      S_UPDATE_DR: return tms ? S_SELECT_DR : S_IDLE;
      S_SELECT_IR: return tms ? S_RESET : S_CAPTURE_IR;
      S_CAPTURE_IR: return tms ? S_EXIT1_IR : S_SHIFT_IR;
      S_SHIFT_IR: return tms ? S_EXIT1_IR : S_SHIFT_IR;
      S_EXIT1_IR: return tms ? S_UPDATE_IR : S_PAUSE_IR;
      S_PAUSE_IR: return tms ? S_EXIT2_IR : S_PAUSE_IR;
      S_EXIT2_IR: return tms ? S_UPDATE_IR : S_SHIFT_IR;
      default: return tms ? S_SELECT_DR : S_IDLE;
    endcase
  endfunction

  logic [3:0] model_state = S_RESET;
  logic [1:0] model_release = 2'b00;

  // the controller leaves reset two rising edges after jtag_trst_n rises
  always @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      model_state <= S_RESET;
      model_release <= 2'b00;
    end else begin
      model_release <= {model_release[0], 1'b1};
      if (model_release[1]) begin
        model_state <= next_state(model_state, jtag_tms);
      end
    end
  end

  // state, enable and tri-state after every edge
  realtime last_falling = 0;

  always @(negedge jtag_tck) begin
    last_falling = $realtime;
    #1;
    if (jtag_trst_n) begin
      check(4'(u_tap.state) == model_state, $sformatf("state %h, model %h", u_tap.state, model_state));
      check(jtag_tdo_en == ((model_state == S_SHIFT_DR) || (model_state == S_SHIFT_IR)), "tdo enable outside the shift states");
`ifdef FOUR_STATE
      if (jtag_tdo_en) begin
        check(jtag_tdo === tdo_data, "tdo not driven while enabled");
      end else begin
        check(jtag_tdo === 1'bz, "tdo not high impedance");
      end
`endif
    end
  end

  always @(posedge jtag_tck) begin
    #1;
    if (jtag_trst_n) begin
      check(4'(u_tap.state) == model_state, $sformatf("state %h, model %h", u_tap.state, model_state));
    end
  end

  // tdo and its enable move on the falling edge only
  always @(tdo_data or jtag_tdo_en) begin
    if (jtag_trst_n && ($realtime != last_falling)) begin
      check(1'b0, "tdo changed away from a falling edge");
    end
  end

  task automatic read_idcode(input string where);
    logic [63:0] captured;
    shift_dr(64'd0, 32, captured);
    check(captured[31:0] == IDCODE_VALUE, $sformatf("IDCODE %h %s", captured[31:0], where));
  endtask

  task automatic check_bypass(input logic [3:0] code);
    logic [63:0] pattern;
    logic [63:0] captured;
    logic [3:0] ir_captured;
    shift_ir(code, ir_captured);
    check(ir_captured == 4'b0001, "IR capture");
    pattern = {$urandom, $urandom};
    shift_dr(pattern, 40, captured);
    check(captured[0] == 1'b0, $sformatf("BYPASS capture, code %b", code));
    check(captured[39:1] == pattern[38:0], $sformatf("BYPASS one-bit path, code %b", code));
  endtask

  task automatic walk(input logic [7:0] path, input int length);
    logic unused;
    for (int i = 0; i < length; i++) begin
      tck_cycle(path[i], $urandom_range(1), unused);
    end
  endtask

  task automatic read_mbist(output logic [12:0] status);
    logic [63:0] captured;
    shift_dr(64'd0, 13, captured);
    status = captured[12:0];
  endtask

  // TMS paths from Run-Test/Idle to each state, first bit first
  logic [7:0] paths [16];
  int path_lengths [16];

  initial begin
    logic [3:0] ir_captured;
    logic [12:0] status;
    logic unused;
    logic [3:0] state_before;
    int request_before;

    paths[S_IDLE] = 8'b0; path_lengths[S_IDLE] = 0;
    paths[S_SELECT_DR] = 8'b1; path_lengths[S_SELECT_DR] = 1;
    paths[S_CAPTURE_DR] = 8'b01; path_lengths[S_CAPTURE_DR] = 2;
    paths[S_SHIFT_DR] = 8'b001; path_lengths[S_SHIFT_DR] = 3;
    paths[S_EXIT1_DR] = 8'b101; path_lengths[S_EXIT1_DR] = 3;
    paths[S_PAUSE_DR] = 8'b0101; path_lengths[S_PAUSE_DR] = 4;
    paths[S_EXIT2_DR] = 8'b10101; path_lengths[S_EXIT2_DR] = 5;
    paths[S_UPDATE_DR] = 8'b1101; path_lengths[S_UPDATE_DR] = 4;
    paths[S_SELECT_IR] = 8'b11; path_lengths[S_SELECT_IR] = 2;
    paths[S_CAPTURE_IR] = 8'b011; path_lengths[S_CAPTURE_IR] = 3;
    paths[S_SHIFT_IR] = 8'b0011; path_lengths[S_SHIFT_IR] = 4;
    paths[S_EXIT1_IR] = 8'b1011; path_lengths[S_EXIT1_IR] = 4;
    paths[S_PAUSE_IR] = 8'b01011; path_lengths[S_PAUSE_IR] = 5;
    paths[S_EXIT2_IR] = 8'b101011; path_lengths[S_EXIT2_IR] = 6;
    paths[S_UPDATE_IR] = 8'b11011; path_lengths[S_UPDATE_IR] = 5;
    paths[S_RESET] = 8'b111; path_lengths[S_RESET] = 3;

    // power-up reset
    repeat (3) @(negedge jtag_tck);
    check(jtag_tdo_en == 1'b0, "tdo enable in reset");
    jtag_trst_n = 1'b1;
    tap_reset_by_tms();
    check(!mbist_select && !mbist_request, "memory test idle after reset");
    tck_idle(3);
    read_idcode("after jtag_trst_n");

    // instruction capture and every BYPASS code
    for (int code = 0; code < 16; code++) begin
      if ((code != IR_IDCODE) && (code != IR_MBIST)) begin
        check_bypass(4'(code));
      end
    end
    shift_ir(IR_IDCODE, ir_captured);
    check(ir_captured == 4'b0001, "IR capture");
    read_idcode("after loading IDCODE");

    // Test-Logic-Reset by TMS from every state, with BYPASS loaded before
    for (int target = 0; target < 16; target++) begin
      shift_ir(IR_BYPASS, ir_captured);
      walk(paths[target], path_lengths[target]);
      check(4'(u_tap.state) == 4'(target), $sformatf("path to state %h", target));
      for (int i = 0; i < 5; i++) begin
        tck_cycle(1'b1, 1'b0, unused);
      end
      check(4'(u_tap.state) == S_RESET, $sformatf("five TMS edges from state %h", target));
      tck_cycle(1'b0, 1'b0, unused);
      read_idcode($sformatf("after TMS reset from state %h", target));
    end

    // four TMS edges are not enough from Shift-DR
    shift_ir(IR_BYPASS, ir_captured);
    walk(paths[S_SHIFT_DR], path_lengths[S_SHIFT_DR]);
    for (int i = 0; i < 4; i++) begin
      tck_cycle(1'b1, 1'b0, unused);
    end
    check(4'(u_tap.state) == S_SELECT_IR, "four TMS edges from Shift-DR");
    tap_reset_by_tms();

    // random walk against the model
    for (int i = 0; i < 4000; i++) begin
      tck_cycle($urandom_range(99) < 35, $urandom_range(1), unused);
    end
    tap_reset_by_tms();

    // memory test status and handshake, the acknowledge starting level with the request
    mbist_acknowledge = mbist_request;
    tck_idle(4);
    request_before = mbist_request;
    shift_ir(IR_MBIST, ir_captured);
    check(mbist_select, "MBIST selects the memory test");
    check(mbist_request != request_before, "loading MBIST toggles the request");
    read_mbist(status);
    check(status == 13'b0_0000_0000_0001, $sformatf("MBIST before acknowledge %b", status));
    mbist_acknowledge = mbist_request;
    tck_idle(4);
    read_mbist(status);
    check(status == {mbist_fail, 2'b10}, $sformatf("MBIST after acknowledge %b", status));

    // reload while MBIST is the current instruction
    request_before = mbist_request;
    shift_ir(IR_MBIST, ir_captured);
    check(mbist_request != request_before, "reload toggles the request");
    read_mbist(status);
    check(status == 13'b1, $sformatf("MBIST after reload %b", status));

    // a second reload brings the request back to the old acknowledge
    shift_ir(IR_MBIST, ir_captured);
    check(mbist_request == mbist_acknowledge, "request back at the old acknowledge");
    tck_idle(4);
    read_mbist(status);
    check(status == 13'b1, $sformatf("MBIST never done on an old acknowledge %b", status));
    mbist_acknowledge = !mbist_request;
    tck_idle(4);
    read_mbist(status);
    check(status == 13'b1, $sformatf("MBIST busy on a mismatching acknowledge %b", status));
    mbist_fail = 11'h2C7;
    mbist_acknowledge = mbist_request;
    tck_idle(4);
    read_mbist(status);
    check(status == {mbist_fail, 2'b10}, $sformatf("MBIST done on the matching acknowledge %b", status));

    // leaving the instruction, Test-Logic-Reset and jtag_trst_n drop the select
    shift_ir(IR_BYPASS, ir_captured);
    check(!mbist_select, "BYPASS ends the memory test");
    shift_ir(IR_MBIST, ir_captured);
    check(mbist_select, "MBIST again");
    tap_reset_by_tms();
    check(!mbist_select, "Test-Logic-Reset ends the memory test");

    // MBIST left at the edge that enters Test-Logic-Reset, from every state
    for (int target = 0; target < 16; target++) begin
      shift_ir(IR_MBIST, ir_captured);
      walk(paths[target], path_lengths[target]);
      for (int i = 0; i < 5; i++) begin
        state_before = 4'(u_tap.state);
        tck_cycle(1'b1, 1'b0, unused);
        if ((state_before != S_RESET) && (4'(u_tap.state) == S_RESET)) begin
          check(!mbist_select, $sformatf("MBIST still selected on entering Test-Logic-Reset from state %h", target));
        end
      end
      check(4'(u_tap.state) == S_RESET, $sformatf("five TMS edges with MBIST from state %h", target));
      tck_cycle(1'b0, 1'b0, unused);
      read_idcode($sformatf("after leaving MBIST by TMS from state %h", target));
    end
    shift_ir(IR_MBIST, ir_captured);
    walk(paths[S_SHIFT_DR], path_lengths[S_SHIFT_DR]);
    #7;
    check(jtag_tdo_en, "shifting before jtag_trst_n");
    jtag_trst_n = 1'b0;
    #1;
    check(!jtag_tdo_en && !mbist_select && !mbist_request, "jtag_trst_n resets at once");
    check(4'(u_tap.state) == S_RESET, "jtag_trst_n gives Test-Logic-Reset");
    repeat (2) @(negedge jtag_tck);
    jtag_trst_n = 1'b1;
    jtag_tms = 1'b1;
    repeat (2) @(negedge jtag_tck);
    tck_cycle(1'b0, 1'b0, unused);
    read_idcode("after jtag_trst_n in Shift-DR");

    $display("tb_tap: %0d checks, %0d errors", checks, errors);
    if (errors != 0) begin
      $fatal(1, "tb_tap FAILED");
    end
    $display("tb_tap PASSED");
    $finish;
  end

endmodule
