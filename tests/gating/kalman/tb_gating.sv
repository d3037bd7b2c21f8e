`timescale 1ns / 1ps

module tb_gating;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic mbist_active = 1'b0;
  logic cfg_load = 1'b0;
  logic [6:0] cfg_window_half = 7'd32;
  logic [15:0] cfg_speed = '0;
  logic [15:0] cfg_yaw_rate = '0;
  logic [31:0] cfg_init [5];
  logic [15:0][31:0] cfg_kalman = '0;
  logic kal_start = 1'b0;
  logic kal_init = 1'b0;
  logic frame_short = 1'b0;
  logic [63:0] acc_data = '0;
  logic [63:0] cov_dout = '0;
  logic pkt_free;

  always #5 clk = ~clk;

  // outputs of copy 0, gated, and of copy 1, with every gate open
  typedef struct packed {
    logic        kal_busy;
    logic        kal_done;
    logic [4:0]  acc_sel;
    logic        cov_men;
    logic        cov_wen;
    logic        cov_ren;
    logic [5:0]  cov_addr;
    logic [63:0] cov_din;
    logic        pkt_we;
    logic [2:0]  pkt_index;
    logic [31:0] pkt_word;
    logic        pkt_send;
    logic        ev_left_lost;
    logic        ev_right_lost;
    logic        wt_we;
    logic [8:0]  wt_addr;
    logic [31:0] wt_data;
  } outputs_t;

  outputs_t copy_out [2];

  for (genvar c = 0; c < 2; c++) begin : g_copy
    ldt_kalman_engine u_engine (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(c == 1),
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
      .kal_busy(copy_out[c].kal_busy),
      .kal_done(copy_out[c].kal_done),
      .acc_sel(copy_out[c].acc_sel),
      .acc_data(acc_data),
      .cov_men(copy_out[c].cov_men),
      .cov_wen(copy_out[c].cov_wen),
      .cov_ren(copy_out[c].cov_ren),
      .cov_addr(copy_out[c].cov_addr),
      .cov_din(copy_out[c].cov_din),
      .cov_dout(cov_dout),
      .pkt_we(copy_out[c].pkt_we),
      .pkt_index(copy_out[c].pkt_index),
      .pkt_word(copy_out[c].pkt_word),
      .pkt_send(copy_out[c].pkt_send),
      .pkt_free(pkt_free),
      .ev_left_lost(copy_out[c].ev_left_lost),
      .ev_right_lost(copy_out[c].ev_right_lost),
      .wt_we(copy_out[c].wt_we),
      .wt_addr(copy_out[c].wt_addr),
      .wt_data(copy_out[c].wt_data)
    );
  end

  // covariance memory behind copy 1, and memory BIST reads while mbist_active is high
  logic [63:0] cov_array [64];
  logic        disturb;

  always_ff @(posedge clk) begin
    if (copy_out[1].cov_men & copy_out[1].cov_wen) begin
      cov_array[copy_out[1].cov_addr] <= copy_out[1].cov_din;
    end
    if (copy_out[1].cov_men & copy_out[1].cov_ren) begin
      cov_dout <= cov_array[copy_out[1].cov_addr];
    end else if (disturb) begin
      cov_dout <= {$urandom, $urandom};
    end
  end

  // egress buffer, busy for a random time after each packet, sometimes held
  int drain = 0;
  logic hold_free = 1'b0;

  assign pkt_free = (drain == 0) & ~hold_free;

  always_ff @(posedge clk) begin
    if (copy_out[1].pkt_send) begin
      drain <= 4 + int'($urandom_range(0, 20));
    end else if (drain > 0) begin
      drain <= drain - 1;
    end
  end

  // comparison after the inputs of the cycle have settled
  longint cycle = 0;
  longint cycles = 1000000;
  int seed = 1;
  string names [17] = '{"kal_busy", "kal_done", "acc_sel", "cov_men", "cov_wen", "cov_ren", "cov_addr", "cov_din",
    "pkt_we", "pkt_index", "pkt_word", "pkt_send", "ev_left_lost", "ev_right_lost", "wt_we", "wt_addr", "wt_data"};

  function automatic string first_difference(input outputs_t x, input outputs_t y);
    if (x.kal_busy != y.kal_busy) return names[0];
    if (x.kal_done != y.kal_done) return names[1];
    if (x.acc_sel != y.acc_sel) return names[2];
    if (x.cov_men != y.cov_men) return names[3];
    if (x.cov_wen != y.cov_wen) return names[4];
    if (x.cov_ren != y.cov_ren) return names[5];
    if (x.cov_addr != y.cov_addr) return names[6];
    if (x.cov_din != y.cov_din) return names[7];
    if (x.pkt_we != y.pkt_we) return names[8];
    if (x.pkt_index != y.pkt_index) return names[9];
    if (x.pkt_word != y.pkt_word) return names[10];
    if (x.pkt_send != y.pkt_send) return names[11];
    if (x.ev_left_lost != y.ev_left_lost) return names[12];
    if (x.ev_right_lost != y.ev_right_lost) return names[13];
    if (x.wt_we != y.wt_we) return names[14];
    if (x.wt_addr != y.wt_addr) return names[15];
    return names[16];
  endfunction

  // coverage of the copy under test
  longint closed [5];
  longint runs = 0;
  longint done = 0;
  longint packets = 0;
  longint rows = 0;
  longint second_passes = 0;
  longint bist_in_run = 0;
  longint reset_in_run = 0;
  longint starts_while_copying = 0;
  logic    busy_before = 1'b0;

  always @(negedge clk) begin
    cycle++;
    #1;
    if (copy_out[0] !== copy_out[1]) begin
      $display("GATING FAIL %0d %s", cycle, first_difference(copy_out[0], copy_out[1]));
      $display("gated %h", copy_out[0]);
      $display("open  %h", copy_out[1]);
      $fatal(1);
    end
    closed[0] += longint'(!g_copy[0].u_engine.engine_active);
    closed[1] += longint'(!g_copy[0].u_engine.write2_valid);
    closed[2] += longint'(!(g_copy[0].u_engine.load_valid[1] | g_copy[0].u_engine.product_valid[4]));
    closed[3] += longint'(!g_copy[0].u_engine.product_active);
    closed[4] += longint'(!(g_copy[0].u_engine.u_window_writer.param_we | g_copy[0].u_engine.u_window_writer.running));
    runs += longint'(copy_out[0].kal_busy & ~busy_before);
    busy_before = copy_out[0].kal_busy;
    done += longint'(copy_out[0].kal_done);
    packets += longint'(copy_out[0].pkt_send);
    rows += longint'(copy_out[0].wt_we);
    second_passes += longint'(g_copy[0].u_engine.issue & g_copy[0].u_engine.needs_second_pass);
  end

  // stimulus, applied on the falling edge
  task automatic randomize_settings();
    cfg_window_half = 7'($urandom);
    cfg_speed = 16'($urandom);
    cfg_yaw_rate = 16'($urandom);
    for (int i = 0; i < 5; i++) begin
      cfg_init[i] = $urandom;
    end
    for (int i = 0; i < 16; i++) begin
      cfg_kalman[i] = $urandom;
    end
  endtask

  task automatic pulse_reset();
    // asserted inside the cycle, released on a falling edge
    #2;
    rst_n = 1'b0;
    repeat (1 + $urandom_range(0, 3)) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic step();
    int dice;
    @(negedge clk);
    cfg_load = 1'b0;
    kal_start = 1'b0;
    kal_init = 1'b0;
    frame_short = 1'b0;
    disturb = 1'b0;
    if ($urandom_range(0, 3) == 0) begin
      acc_data = {$urandom, $urandom};
    end
    if ($urandom_range(0, 99) == 0) begin
      randomize_settings();
    end
    if (!g_copy[1].u_engine.kal_busy && $urandom_range(0, 31) == 0) begin
      disturb = 1'b1;
    end
    dice = int'($urandom_range(0, 99999));
    if (dice < 25) begin
      kal_start = 1'b1;
      kal_init = 1'($urandom);
      frame_short = 1'($urandom);
      starts_while_copying += longint'(g_copy[1].u_engine.copying);
    end else if (dice < 40) begin
      cfg_load = 1'b1;
    end else if (dice < 50) begin
      hold_free = ~hold_free;
    end
  endtask

  task automatic bist(input int length);
    bist_in_run += longint'(g_copy[1].u_engine.kal_busy);
    mbist_active = 1'b1;
    for (int i = 0; i < length; i++) begin
      step();
      disturb = 1'b1;
    end
    @(negedge clk);
    mbist_active = 1'b0;
  endtask

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int i = 0; i < 5; i++) begin
      closed[i] = 0;
      cfg_init[i] = '0;
    end
    for (int i = 0; i < 64; i++) begin
      cov_array[i] = {$urandom, $urandom};
    end
    disturb = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    while (cycle < cycles) begin
      int dice;
      dice = int'($urandom_range(0, 999));
      if (dice < 3) begin
        // reset in mid-run or idle
        reset_in_run += longint'(g_copy[1].u_engine.kal_busy);
        pulse_reset();
      end else if (dice < 8) begin
        // memory BIST, at least two cycles as its controller gives
        bist(2 + int'($urandom_range(0, (dice < 6) ? 3 : 300)));
      end else if (dice < 20) begin
        // a frame loop: settings, start, run to the end
        @(negedge clk);
        randomize_settings();
        cfg_load = 1'b1;
        @(negedge clk);
        cfg_load = 1'b0;
        kal_start = 1'b1;
        starts_while_copying += longint'(g_copy[1].u_engine.copying);
        kal_init = ($urandom_range(0, 3) == 0);
        frame_short = 1'($urandom);
        @(negedge clk);
        kal_start = 1'b0;
        repeat (int'($urandom_range(10, 7000))) begin
          step();
        end
        // cut some runs short
        dice = int'($urandom_range(0, 7));
        if (dice == 0) begin
          reset_in_run += longint'(g_copy[1].u_engine.kal_busy);
          pulse_reset();
        end else if (dice == 1) begin
          bist(2 + int'($urandom_range(0, 40)));
        end
      end else if (dice < 60) begin
        // idle stretch
        repeat (int'($urandom_range(1, 4000))) begin
          step();
        end
      end else begin
        repeat (int'($urandom_range(1, 40))) begin
          step();
        end
      end
    end

    $display("cycles %0d runs %0d done %0d packets %0d rows %0d second_passes %0d", cycle, runs, done, packets, rows, second_passes);
    $display("bist_in_run %0d reset_in_run %0d starts_while_copying %0d", bist_in_run, reset_in_run, starts_while_copying);
    $display("closed engine %.3f registers %.3f accumulator %.3f product %.3f difference %.3f",
      real'(closed[0]) / real'(cycle), real'(closed[1]) / real'(cycle), real'(closed[2]) / real'(cycle),
      real'(closed[3]) / real'(cycle), real'(closed[4]) / real'(cycle));
    if (runs == 0 || done == 0 || packets == 0 || rows == 0 || second_passes == 0 || bist_in_run == 0 || reset_in_run == 0) begin
      $display("GATING FAIL %0d coverage", cycle);
      $fatal(1);
    end
    $display("GATING PASS");
    $finish;
  end

endmodule
