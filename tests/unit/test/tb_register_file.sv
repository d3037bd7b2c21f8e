`timescale 1ns/1ps

module tb_register_file;

  localparam realtime CLK_HALF = 4.348ns;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst = 1'b1;

  logic [7:0] awaddr = '0;
  logic awvalid = 1'b0;
  logic awready;
  logic [31:0] wdata = '0;
  logic [3:0] wstrb = '0;
  logic wvalid = 1'b0;
  logic wready;
  logic [1:0] bresp;
  logic bvalid;
  logic bready = 1'b0;
  logic [7:0] araddr = '0;
  logic arvalid = 1'b0;
  logic arready;
  logic [31:0] rdata;
  logic [1:0] rresp;
  logic rvalid;
  logic rready = 1'b0;

  logic [2:0] cfg_vsum;
  logic [4:0] cfg_bar_width;
  logic [15:0] cfg_threshold;
  logic [6:0] cfg_window_half;
  logic [15:0] cfg_speed;
  logic [15:0] cfg_yaw_rate;
  logic [31:0] cfg_init_offset;
  logic [31:0] cfg_init_heading;
  logic [31:0] cfg_init_curvature;
  logic [31:0] cfg_init_curv_rate;
  logic [31:0] cfg_init_width;
  logic [15:0][31:0] cfg_kalman;
  logic restart;
  logic counter_clear;
  logic [5:0] status;
  logic [15:0] frame_count;
  logic [15:0] short_frames;
  logic [15:0] dropped_beats;
  logic [15:0] short_rows;
  logic [15:0] long_rows;
  logic [15:0] left_lost;
  logic [15:0] right_lost;
  logic [159:0] state_last = '0;

  logic ev_short_frame = 1'b0;
  logic ev_dropped_beat = 1'b0;
  logic ev_short_row = 1'b0;
  logic ev_long_row = 1'b0;
  logic ev_left_lost = 1'b0;
  logic ev_right_lost = 1'b0;
  logic ev_frame_closed = 1'b0;
  logic loop_busy = 1'b0;
  logic init_pending = 1'b0;
  logic mbist_active = 1'b0;

  int errors = 0;
  int checks = 0;

  // clk and axi_clk with aligned rising edges
  always #(CLK_HALF) clk = ~clk;
  always #(2 * CLK_HALF) axi_clk = ~axi_clk;

  initial begin
    #20ms;
    $fatal(1, "tb_register_file FAILED: watchdog");
  end

  ldt_register_file u_register_file (
    .axi_clk(axi_clk),
    .axi_rst(axi_rst),
    .scan_en(1'b0),
    .s_axil_awaddr(awaddr),
    .s_axil_awvalid(awvalid),
    .s_axil_awready(awready),
    .s_axil_wdata(wdata),
    .s_axil_wstrb(wstrb),
    .s_axil_wvalid(wvalid),
    .s_axil_wready(wready),
    .s_axil_bresp(bresp),
    .s_axil_bvalid(bvalid),
    .s_axil_bready(bready),
    .s_axil_araddr(araddr),
    .s_axil_arvalid(arvalid),
    .s_axil_arready(arready),
    .s_axil_rdata(rdata),
    .s_axil_rresp(rresp),
    .s_axil_rvalid(rvalid),
    .s_axil_rready(rready),
    .cfg_vsum(cfg_vsum),
    .cfg_bar_width(cfg_bar_width),
    .cfg_threshold(cfg_threshold),
    .cfg_window_half(cfg_window_half),
    .cfg_speed(cfg_speed),
    .cfg_yaw_rate(cfg_yaw_rate),
    .cfg_init_offset(cfg_init_offset),
    .cfg_init_heading(cfg_init_heading),
    .cfg_init_curvature(cfg_init_curvature),
    .cfg_init_curv_rate(cfg_init_curv_rate),
    .cfg_init_width(cfg_init_width),
    .cfg_kalman(cfg_kalman),
    .restart(restart),
    .counter_clear(counter_clear),
    .status(status),
    .frame_count(frame_count),
    .short_frames(short_frames),
    .dropped_beats(dropped_beats),
    .short_rows(short_rows),
    .long_rows(long_rows),
    .left_lost(left_lost),
    .right_lost(right_lost),
    .state_last(state_last)
  );

  ldt_status_counters u_status_counters (
    .clk(clk),
    .rst_n(rst_n),
    .counter_clear(counter_clear),
    .ev_short_frame(ev_short_frame),
    .ev_dropped_beat(ev_dropped_beat),
    .ev_short_row(ev_short_row),
    .ev_long_row(ev_long_row),
    .ev_left_lost(ev_left_lost),
    .ev_right_lost(ev_right_lost),
    .ev_frame_closed(ev_frame_closed),
    .loop_busy(loop_busy),
    .init_pending(init_pending),
    .mbist_active(mbist_active),
    .status(status),
    .frame_count(frame_count),
    .short_frames(short_frames),
    .dropped_beats(dropped_beats),
    .short_rows(short_rows),
    .long_rows(long_rows),
    .left_lost(left_lost),
    .right_lost(right_lost)
  );

  task automatic check(input logic condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("FAIL %0t %s", $time, message);
    end
  endtask

  // register model, by word index
  logic [31:0] model [64];
  int restarts_expected = 0;
  int clears_expected = 0;

  function automatic logic [31:0] merge(input logic [31:0] old_value, input logic [31:0] data, input logic [3:0] strobe, input int bytes);
    logic [31:0] result;
    result = old_value;
    for (int b = 0; b < bytes; b++) begin
      if (strobe[b]) begin
        result[8*b +: 8] = data[8*b +: 8];
      end
    end
    return result;
  endfunction

  task automatic model_reset();
    for (int i = 0; i < 64; i++) begin
      model[i] = 32'd0;
    end
    model[3] = 32'd2;
    model[4] = 32'd6;
    model[5] = 32'd64;
    model[6] = 32'd32;
    model[13] = 32'h0064_0000;
    model[14] = 32'h0055_5555;
    model[15] = 32'h0088_8889;
    model[16] = 32'h0000_A3D7;
    model[17] = 32'h0000_A3D7;
    model[18] = 32'h0002_8F5C;
    model[19] = 32'h0000_A3D7;
    model[20] = 32'h0000_068E;
    model[21] = 32'h0002_0000;
    model[22] = 32'h0000_8000;
    model[23] = 32'h0000_0010;
    model[24] = 32'h1000_0000;
    model[25] = 32'h1000_0000;
    model[26] = 32'h1000_0000;
    model[27] = 32'h0400_0000;
    model[28] = 32'h1000_0000;
    model[29] = 32'h6400_0000;
  endtask

  task automatic model_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe);
    int index;
    index = address[7:2];
    case (index)
      1: begin
        if (strobe[0] && data[0]) begin
          restarts_expected++;
        end
      end
      3: begin
        if (strobe[0] && ((data[2:0] == 1) || (data[2:0] == 2) || (data[2:0] == 4))) begin
          model[3] = {29'd0, data[2:0]};
        end
      end
      4: begin
        if (strobe[0] && (data[4:0] >= 2) && (data[4:0] <= 16)) begin
          model[4] = {27'd0, data[4:0]};
        end
      end
      6: begin
        if (strobe[0] && (data[6:0] >= 1) && (data[6:0] <= 64)) begin
          model[6] = {25'd0, data[6:0]};
        end
      end
      5, 7, 8: model[index] = merge(model[index], data, strobe, 2);
      39: clears_expected++;
      default: begin
        if ((index >= 9) && (index <= 29)) begin
          model[index] = merge(model[index], data, strobe, 4);
        end
      end
    endcase
  endtask

  function automatic logic [31:0] expected_read(input logic [7:0] address);
    int index;
    index = address[7:2];
    case (index)
      0: return 32'h4C44_5401;
      2: return {26'd0, status};
      32: return {16'd0, frame_count};
      33: return {16'd0, short_frames};
      34: return {16'd0, dropped_beats};
      35: return {16'd0, short_rows};
      36: return {16'd0, long_rows};
      37: return {16'd0, left_lost};
      38: return {16'd0, right_lost};
      40, 41, 42, 43, 44: return state_last[32*(index - 40) +: 32];
      default: return model[index];
    endcase
  endfunction

  // configuration outputs follow the model
  always @(negedge axi_clk) begin
    if (!axi_rst) begin
      check(cfg_vsum == model[3][2:0], "cfg_vsum");
      check(cfg_bar_width == model[4][4:0], "cfg_bar_width");
      check(cfg_threshold == model[5][15:0], "cfg_threshold");
      check(cfg_window_half == model[6][6:0], "cfg_window_half");
      check(cfg_speed == model[7][15:0], "cfg_speed");
      check(cfg_yaw_rate == model[8][15:0], "cfg_yaw_rate");
      check({cfg_init_width, cfg_init_curv_rate, cfg_init_curvature, cfg_init_heading, cfg_init_offset} == {model[13], model[12], model[11], model[10], model[9]}, "cfg_init");
      for (int k = 0; k < 16; k++) begin
        check(cfg_kalman[k] == model[14 + k], $sformatf("cfg_kalman[%0d]", k));
      end
    end
  end

  // handshake rules, seen in mid-cycle
  logic bvalid_held = 1'b0;
  logic rvalid_held = 1'b0;
  logic [31:0] rdata_held = '0;
  int restart_pulses = 0;
  int clear_pulses = 0;
  int restart_length = 0;
  int clear_length = 0;

  always @(negedge axi_clk) begin
    check((bresp == 2'b00) && (rresp == 2'b00), "responses OKAY");
    check(awready == wready, "awready equals wready");
    if (axi_rst) begin
      check(!awready && !wready && !bvalid && !arready && !rvalid, "ready and valid low in reset");
    end else begin
      if (bvalid_held) begin
        check(bvalid, "bvalid dropped before bready");
      end
      if (rvalid_held) begin
        check(rvalid && (rdata == rdata_held), "rvalid or rdata changed before rready");
      end
    end
    bvalid_held = !axi_rst && bvalid && !bready;
    rvalid_held = !axi_rst && rvalid && !rready;
    rdata_held = rdata;
    if (restart) begin
      restart_length++;
    end else if (restart_length != 0) begin
      check(restart_length == 1, "restart lasts one axi_clk cycle");
      restart_pulses++;
      restart_length = 0;
    end
    if (counter_clear) begin
      clear_length++;
    end else if (clear_length != 0) begin
      check(clear_length == 1, "counter_clear lasts one axi_clk cycle");
      clear_pulses++;
      clear_length = 0;
    end
  end

  // AXI4-Lite master, driving and sampling at the falling edge
  int write_handshake_cycle = -1;
  int read_handshake_cycle = -1;
  int axi_cycle = 0;

  always @(posedge axi_clk) begin
    axi_cycle <= axi_cycle + 1;
  end

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe, input int w_delay, input int b_delay);
    @(negedge axi_clk);
    awaddr = address;
    awvalid = 1'b1;
    if (w_delay == 0) begin
      wdata = data;
      wstrb = strobe;
      wvalid = 1'b1;
    end
    for (int i = 0; i < w_delay; i++) begin
      check(!awready, "awready without wvalid");
      @(negedge axi_clk);
    end
    wdata = data;
    wstrb = strobe;
    wvalid = 1'b1;
    while (!awready) begin
      @(negedge axi_clk);
    end
    @(posedge axi_clk);
    write_handshake_cycle = axi_cycle;
    model_write(address, data, strobe);
    @(negedge axi_clk);
    awvalid = 1'b0;
    wvalid = 1'b0;
    awaddr = 8'($urandom);
    wdata = $urandom;
    check(bvalid, "B the cycle after the handshake");
    repeat (b_delay) begin
      @(negedge axi_clk);
    end
    bready = 1'b1;
    while (!bvalid) begin
      @(negedge axi_clk);
    end
    @(negedge axi_clk);
    bready = 1'b0;
  endtask

  task automatic axi_read(input logic [7:0] address, input int r_delay, output logic [31:0] data, output logic [31:0] expected);
    @(negedge axi_clk);
    araddr = address;
    arvalid = 1'b1;
    while (!arready) begin
      @(negedge axi_clk);
    end
    @(posedge axi_clk);
    read_handshake_cycle = axi_cycle;
    expected = expected_read(address);
    @(negedge axi_clk);
    arvalid = 1'b0;
    araddr = 8'($urandom);
    check(rvalid, "R the cycle after the handshake");
    repeat (r_delay) begin
      @(negedge axi_clk);
    end
    rready = 1'b1;
    while (!rvalid) begin
      @(negedge axi_clk);
    end
    data = rdata;
    @(negedge axi_clk);
    rready = 1'b0;
  endtask

  task automatic read_check(input logic [7:0] address, input string what);
    logic [31:0] data;
    logic [31:0] expected;
    axi_read(address, $urandom_range(2), data, expected);
    check(data == expected, $sformatf("%s: read %h at %h, expected %h", what, data, address, expected));
  endtask

  task automatic read_all(input string what);
    for (int a = 0; a < 256; a += 4) begin
      read_check(8'(a), what);
    end
  endtask

  task automatic pulse(ref logic event_line);
    @(negedge clk);
    event_line = 1'b1;
    @(negedge clk);
    event_line = 1'b0;
  endtask

  task automatic reset_axi();
    @(negedge axi_clk);
    axi_rst = 1'b1;
    repeat (2) @(negedge axi_clk);
    model_reset();
    axi_rst = 1'b0;
  endtask

  initial begin
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] old_value;
    int counts [6];

    model_reset();
    state_last = {$urandom, $urandom, $urandom, $urandom, $urandom};
    repeat (3) @(negedge axi_clk);
    rst_n = 1'b1;
    axi_rst = 1'b0;

    // every address after reset
    read_all("reset value");

    // every register and byte lane
    for (int a = 0; a < 256; a += 4) begin
      for (int b = 0; b < 4; b++) begin
        axi_write(8'(a), $urandom, 4'(1) << b, 0, 0);
        read_check(8'(a), $sformatf("byte lane %0d", b));
      end
      axi_write(8'(a), $urandom, 4'hF, $urandom_range(2), $urandom_range(2));
      read_check(8'(a), "word write");
      axi_write(8'(a), $urandom, 4'h0, 0, 0);
      read_check(8'(a), "write without strobes");
    end

    // legal and illegal values of the checked fields
    for (int v = 0; v < 256; v++) begin
      axi_write(8'h0C, 32'(v) | (32'($urandom) << 8), 4'h1, 0, 0);
      read_check(8'h0C, $sformatf("VSUM write %0d", v));
      axi_write(8'h10, 32'(v), 4'hF, 0, 0);
      read_check(8'h10, $sformatf("BAR_WIDTH write %0d", v));
      axi_write(8'h18, 32'(v), 4'hF, 0, 0);
      read_check(8'h18, $sformatf("WINDOW_HALF write %0d", v));
    end

    // random traffic
    for (int i = 0; i < 3000; i++) begin
      if ($urandom_range(1)) begin
        axi_write(8'($urandom_range(255)), $urandom, 4'($urandom), $urandom_range(3), $urandom_range(3));
      end else begin
        read_check(8'($urandom_range(63) * 4), "random read");
      end
    end
    repeat (3) @(negedge axi_clk);
    check(restart_pulses == restarts_expected, $sformatf("restart pulses %0d, expected %0d", restart_pulses, restarts_expected));
    check(clear_pulses == clears_expected, $sformatf("counter_clear pulses %0d, expected %0d", clear_pulses, clears_expected));

    // a read and a write of one register accepted in the same cycle
    axi_write(8'h14, 32'h0000_1111, 4'hF, 0, 0);
    fork
      axi_write(8'h14, 32'h0000_2222, 4'hF, 0, 0);
      begin
        axi_read(8'h14, 0, data, expected);
      end
    join
    check(write_handshake_cycle == read_handshake_cycle, "write and read accepted together");
    check(data == 32'h0000_1111, $sformatf("same-cycle read returned %h, not the old value", data));
    read_check(8'h14, "after the same-cycle write");

    // AW and AR together on different registers
    fork
      axi_write(8'h40, 32'hCAFE_F00D, 4'hF, 0, 1);
      axi_read(8'h44, 1, data, expected);
    join
    check(write_handshake_cycle == read_handshake_cycle, "different registers accepted together");
    check(data == expected, "read beside a write");
    read_check(8'h40, "write beside a read");

    // the counters and the clear
    for (int i = 0; i < 2000; i++) begin
      @(negedge clk);
      ev_short_frame = ($urandom_range(7) == 0);
      ev_dropped_beat = ($urandom_range(3) == 0);
      ev_short_row = ($urandom_range(5) == 0);
      ev_long_row = ($urandom_range(9) == 0);
      ev_left_lost = ($urandom_range(4) == 0);
      ev_right_lost = ($urandom_range(6) == 0);
      ev_frame_closed = ($urandom_range(11) == 0);
      counts[0] += ev_short_frame;
      counts[1] += ev_dropped_beat;
      counts[2] += ev_short_row;
      counts[3] += ev_long_row;
      counts[4] += ev_left_lost;
      counts[5] += ev_right_lost;
    end
    @(negedge clk);
    {ev_short_frame, ev_dropped_beat, ev_short_row, ev_long_row, ev_left_lost, ev_right_lost, ev_frame_closed} = '0;
    check({short_frames, dropped_beats, short_rows, long_rows, left_lost, right_lost} == {16'(counts[0]), 16'(counts[1]), 16'(counts[2]), 16'(counts[3]), 16'(counts[4]), 16'(counts[5])}, "event counts");
    for (int a = 8'h80; a <= 8'h98; a += 4) begin
      read_check(8'(a), "counter");
    end
    old_value = {16'd0, frame_count};
    axi_write(8'h9C, 32'd0, 4'h0, 0, 0);
    @(negedge clk);
    check({short_frames, dropped_beats, short_rows, long_rows, left_lost, right_lost} == '0, "COUNTER_CLEAR clears 0x84 to 0x98");
    check(frame_count == old_value[15:0], "COUNTER_CLEAR keeps FRAME_COUNT");

    // events in both clk cycles of the clear pulse are counted
    fork
      axi_write(8'h9C, 32'd0, 4'hF, 0, 0);
      begin
        @(negedge clk iff counter_clear);
        ev_long_row = 1'b1;
        @(negedge clk);
        check(counter_clear, "clear pulse lasts two clk cycles");
        @(negedge clk);
        ev_long_row = 1'b0;
      end
    join
    check(long_rows == 16'd2, $sformatf("events beside the clear give %0d", long_rows));

    // saturation and wrap
    @(negedge clk);
    {ev_short_frame, ev_dropped_beat, ev_short_row, ev_long_row, ev_left_lost, ev_right_lost, ev_frame_closed} = '1;
    repeat (65536 + 5) @(negedge clk);
    {ev_short_frame, ev_dropped_beat, ev_short_row, ev_long_row, ev_left_lost, ev_right_lost, ev_frame_closed} = '0;
    check({short_frames, dropped_beats, short_rows, long_rows, left_lost, right_lost} == {6{16'hFFFF}}, "counters saturate");
    check(frame_count == old_value[15:0] + 16'd5, "FRAME_COUNT wraps");
    read_check(8'h88, "saturated counter");

    // status levels and the frame status latched at each close
    loop_busy = 1'b1;
    mbist_active = 1'b1;
    @(negedge clk);
    check({status[5], status[1:0]} == 3'b101, $sformatf("status levels %b", status));
    loop_busy = 1'b0;
    init_pending = 1'b1;
    mbist_active = 1'b0;
    @(negedge clk);
    check({status[5], status[1:0]} == 3'b010, $sformatf("status levels %b", status));
    init_pending = 1'b0;
    pulse(ev_frame_closed);
    pulse(ev_frame_closed);
    check(status[4:2] == 3'b000, "status clear after a clean close");
    pulse(ev_short_frame);
    pulse(ev_left_lost);
    check(status[4:2] == 3'b000, "status moves only at the close");
    pulse(ev_frame_closed);
    check(status[4:2] == 3'b011, $sformatf("short frame and left lost %b", status[4:2]));
    @(negedge clk);
    ev_right_lost = 1'b1;
    ev_frame_closed = 1'b1;
    ev_short_frame = 1'b1;
    @(negedge clk);
    {ev_right_lost, ev_frame_closed, ev_short_frame} = '0;
    check(status[4:2] == 3'b100, $sformatf("right lost in the closing cycle %b", status[4:2]));
    pulse(ev_frame_closed);
    check(status[4:2] == 3'b001, $sformatf("short frame in the closing cycle goes to the next frame %b", status[4:2]));
    read_check(8'h08, "STATUS");

    // a memory BIST run cuts a loop after its packet, before its close
    pulse(ev_frame_closed);
    pulse(ev_short_frame);
    @(negedge clk);
    ev_left_lost = 1'b1;
    ev_right_lost = 1'b1;
    @(negedge clk);
    {ev_left_lost, ev_right_lost} = '0;
    repeat (20) @(negedge clk);
    mbist_active = 1'b1;
    repeat (50) @(negedge clk);
    mbist_active = 1'b0;
    repeat (20) @(negedge clk);
    pulse(ev_frame_closed);
    check(status[4:3] == 2'b00, $sformatf("lost flags of a loop cut by memory BIST at the next close %b", status[4:2]));
    pulse(ev_frame_closed);
    check(status[4:2] == 3'b000, $sformatf("second close after a cut loop %b", status[4:2]));
    pulse(ev_right_lost);
    pulse(ev_frame_closed);
    check(status[4:2] == 3'b100, $sformatf("right lost after a cut loop %b", status[4:2]));
    read_check(8'h08, "STATUS after a cut loop");

    // axi reset with a response pending, then an access in the first cycle after it
    axi_write(8'h20, 32'h0000_ABCD, 4'hF, 0, 0);
    fork
      begin
        @(negedge axi_clk);
        awaddr = 8'h1C;
        wdata = 32'h1234;
        wstrb = 4'hF;
        awvalid = 1'b1;
        wvalid = 1'b1;
        while (!awready) begin
          @(negedge axi_clk);
        end
        @(posedge axi_clk);
        model_write(8'h1C, 32'h1234, 4'hF);
        @(negedge axi_clk);
        awvalid = 1'b0;
        wvalid = 1'b0;
        check(bvalid, "response pending before reset");
      end
    join
    reset_axi();
    check(bvalid == 1'b0, "reset ends the pending response");
    axi_write(8'h1C, 32'h0000_0077, 4'hF, 0, 0);
    read_check(8'h1C, "first write after reset");
    read_check(8'h20, "YAW_RATE back at its reset value");

    // axi reset in the cycle that would accept a write
    @(negedge axi_clk);
    awaddr = 8'h24;
    wdata = 32'h5555_5555;
    wstrb = 4'hF;
    awvalid = 1'b1;
    wvalid = 1'b1;
    while (!awready) begin
      @(negedge axi_clk);
    end
    axi_rst = 1'b1;
    #1;
    check(!awready && !wready, "ready withdrawn as the reset starts");
    repeat (3) @(negedge axi_clk);
    model_reset();
    awvalid = 1'b0;
    wvalid = 1'b0;
    axi_rst = 1'b0;
    bready = 1'b1;
    @(negedge axi_clk);
    check(!bvalid, "nothing accepted in reset");
    bready = 1'b0;
    read_all("after reset in mid-write");

    // rst_n alone keeps the configuration and clears the counters
    axi_write(8'h38, 32'h0BAD_CAFE, 4'hF, 0, 0);
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    read_all("after rst_n");

    $display("tb_register_file: %0d checks, %0d errors", checks, errors);
    if (errors != 0) begin
      $fatal(1, "tb_register_file FAILED");
    end
    $display("tb_register_file PASSED");
    $finish;
  end

endmodule
