`timescale 1ns / 1ps

module tb_kalman;

  localparam int PORTS = 24;
  localparam int RECORD = 3 + PORTS + 32 + 6 + 2 + 512;
  localparam int MAX_LOOPS = 32;
  localparam int STALL_PACKET = 1;
  localparam int ABORT_BIST = 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic mbist_active = 1'b0;
  logic cfg_load = 1'b0;
  logic [6:0] cfg_window_half;
  logic [15:0] cfg_speed;
  logic [15:0] cfg_yaw_rate;
  logic [31:0] cfg_init [5];
  logic [15:0][31:0] cfg_kalman;
  logic kal_start = 1'b0;
  logic kal_init = 1'b0;
  logic frame_short = 1'b0;
  logic kal_busy;
  logic kal_done;
  logic [4:0] acc_sel;
  logic [63:0] acc_data;
  logic cov_men;
  logic cov_wen;
  logic cov_ren;
  logic [5:0] cov_addr;
  logic [63:0] cov_din;
  logic [63:0] cov_dout;
  logic pkt_we;
  logic [2:0] pkt_index;
  logic [31:0] pkt_word;
  logic pkt_send;
  logic pkt_free;
  logic ev_left_lost;
  logic ev_right_lost;
  logic wt_we;
  logic [8:0] wt_addr;
  logic [31:0] wt_data;

  always #4.3475 clk = ~clk;

  ldt_kalman_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .mbist_active(mbist_active),
    .cfg_load(cfg_load),
    .cfg_window_half(cfg_window_half),
    .cfg_speed(cfg_speed),
    .cfg_yaw_rate(cfg_yaw_rate),
    .cfg_init_offset(cfg_init[0]),
    .cfg_init_heading(cfg_init[1]),
    .cfg_init_curvature(cfg_init[2]),
    .cfg_init_curv_rate(cfg_init[3]),
    .cfg_init_width(cfg_init[4]),
    .cfg_kalman(cfg_kalman),
    .kal_start(kal_start),
    .kal_init(kal_init),
    .frame_short(frame_short),
    .kal_busy(kal_busy),
    .kal_done(kal_done),
    .acc_sel(acc_sel),
    .acc_data(acc_data),
    .cov_men(cov_men),
    .cov_wen(cov_wen),
    .cov_ren(cov_ren),
    .cov_addr(cov_addr),
    .cov_din(cov_din),
    .cov_dout(cov_dout),
    .pkt_we(pkt_we),
    .pkt_index(pkt_index),
    .pkt_word(pkt_word),
    .pkt_send(pkt_send),
    .pkt_free(pkt_free),
    .ev_left_lost(ev_left_lost),
    .ev_right_lost(ev_right_lost),
    .wt_we(wt_we),
    .wt_addr(wt_addr),
    .wt_data(wt_data)
  );

  // behavioral stand-in for the 64x64 macro behind its wrapper
  logic [63:0] cov_array [64];

  always_ff @(posedge clk) begin
    if (cov_men & cov_wen) begin
      cov_array[cov_addr] <= cov_din;
    end
    if (cov_men & cov_ren) begin
      cov_dout <= cov_array[cov_addr];
    end
  end

  // accumulator read port
  logic [63:0] items [32];

  always_ff @(posedge clk) begin
    acc_data <= items[acc_sel];
  end

  // egress stand-in: a six-word buffer that drains for 12 cycles after pkt_send
  logic [31:0] buffer [6];
  logic [5:0] buffer_written;
  logic [31:0] packet [6];
  int drain = 0;
  bit hold_free = 1'b0;
  int early_writes = 0;
  int double_writes = 0;

  assign pkt_free = (drain == 0) & ~hold_free;

  // observed loop results
  logic [31:0] table_word [512];
  int table_writes [512];
  int packets;
  int left_events;
  int right_events;

  always_ff @(posedge clk) begin
    if (wt_we) begin
      table_word[wt_addr] <= wt_data;
      table_writes[wt_addr] <= table_writes[wt_addr] + 1;
    end
    if (drain > 0) begin
      drain <= drain - 1;
    end
    if (pkt_we) begin
      if (!pkt_free) begin
        early_writes <= early_writes + 1;
      end
      if (buffer_written[pkt_index]) begin
        double_writes <= double_writes + 1;
      end
      buffer[pkt_index] <= pkt_word;
      buffer_written[pkt_index] <= 1'b1;
    end
    if (pkt_send) begin
      if (buffer_written != 6'h3F || pkt_we) begin
        early_writes <= early_writes + 1;
      end
      packet <= buffer;
      buffer_written <= '0;
      packets <= packets + 1;
      drain <= 12;
    end
    if (ev_left_lost) begin
      left_events <= left_events + 1;
    end
    if (ev_right_lost) begin
      right_events <= right_events + 1;
    end
  end

  logic [63:0] vectors [1 + MAX_LOOPS * RECORD];
  int errors = 0;
  int errors_before;
  int loops;
  int base;
  int cycles;
  int flags;
  string path;

  task automatic check(input string what, input int index, input logic [63:0] seen, input logic [63:0] expected);
    if (seen !== expected) begin
      errors++;
      if (errors <= 20) begin
        $display("MISMATCH loop %0d %s %0d: got %h expected %h", loops, what, index, seen, expected);
      end
    end
  endtask

  initial begin
    buffer_written = '0;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "vectors.hex";
    end
    $readmemh(path, vectors);
    if (vectors[0] == 0 || vectors[0] > MAX_LOOPS) begin
      $fatal(1, "no vectors in %s", path);
    end
    for (int i = 0; i < 64; i++) begin
      cov_array[i] = 64'hDEAD_0000_0000_0000 | 64'(i);
    end
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);

    for (loops = 0; loops < int'(vectors[0]); loops++) begin
      base = 1 + loops * RECORD;
      flags = int'(vectors[base + 2]);
      errors_before = errors;
      for (int i = 0; i < 16; i++) begin
        cfg_kalman[i] = vectors[base + 3 + i][31:0];
      end
      cfg_speed = vectors[base + 3 + 16][15:0];
      cfg_yaw_rate = vectors[base + 3 + 17][15:0];
      for (int i = 0; i < 5; i++) begin
        cfg_init[i] = vectors[base + 3 + 18 + i][31:0];
      end
      cfg_window_half = vectors[base + 3 + 23][6:0];
      for (int i = 0; i < 32; i++) begin
        items[i] = vectors[base + 3 + PORTS + i];
      end
      for (int i = 0; i < 512; i++) begin
        table_writes[i] = 0;
      end
      packets = 0;
      left_events = 0;
      right_events = 0;

      @(negedge clk);
      cfg_load = 1'b1;
      @(negedge clk);
      cfg_load = 1'b0;
      kal_start = 1'b1;
      kal_init = vectors[base][0];
      frame_short = vectors[base + 1][0];
      if ((flags & STALL_PACKET) != 0) begin
        hold_free = 1'b1;
      end
      @(negedge clk);
      kal_start = 1'b0;
      kal_init = 1'b0;
      frame_short = 1'b0;
      cycles = 1;

      if ((flags & ABORT_BIST) != 0) begin
        repeat (700) @(negedge clk);
        mbist_active = 1'b1;
        for (int i = 0; i < 64; i++) begin
          cov_array[i] = {32'h5555_AAAA, 32'(i)};
        end
        repeat (20) @(negedge clk);
        check("busy after memory BIST", 0, 64'(kal_busy), 64'd0);
        check("writes after memory BIST", 0, 64'(wt_we), 64'd0);
        mbist_active = 1'b0;
        repeat (5) @(negedge clk);
        $display("loop %0d aborted by memory BIST", loops);
        continue;
      end

      while (!kal_done) begin
        @(negedge clk);
        cycles++;
        if ((flags & STALL_PACKET) != 0 && cycles == 6000) begin
          check("busy while the packet is held", 0, 64'(kal_busy), 64'd1);
          check("packet words while held", 0, 64'(buffer_written), 64'd0);
          hold_free = 1'b0;
        end
        if (cycles > 20000) begin
          $fatal(1, "loop %0d does not end", loops);
        end
      end
      @(negedge clk);
      $display("loop %0d %s cycles %0d", loops, vectors[base][0] ? "initialization" : "update", cycles);

      for (int i = 0; i < 512; i++) begin
        check("table writes", i, 64'(table_writes[i]), 64'd1);
        check("table word", i, 64'(table_word[i]), vectors[base + 3 + PORTS + 32 + 8 + i]);
      end
      if (vectors[base][0]) begin
        check("packets", 0, 64'(packets), 64'd0);
      end else begin
        check("packets", 0, 64'(packets), 64'd1);
        for (int w = 0; w < 6; w++) begin
          check("packet word", w, 64'(packet[w]), vectors[base + 3 + PORTS + 32 + w]);
        end
        check("left lost event", 0, 64'(left_events), vectors[base + 3 + PORTS + 32 + 6]);
        check("right lost event", 0, 64'(right_events), vectors[base + 3 + PORTS + 32 + 7]);
      end
      if (errors != errors_before) begin
        $display("MISMATCH loop %0d: %0d mismatches", loops, errors - errors_before);
      end
    end

    check("packet words written while the buffer was full or twice", 0, 64'(early_writes + double_writes), 64'd0);
    if (errors != 0) begin
      $fatal(1, "FAIL %0d mismatches", errors);
    end
    $display("PASS %0d loops", loops);
    $finish;
  end

endmodule
