module control_tb;

  localparam int CYCLES = 250000;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  // inputs from the bench
  logic        rst_n = 1'b0;
  logic        mbist_active = 1'b0;
  logic [63:0] s_pix_tdata = '0;
  logic        s_pix_tvalid = 1'b0;
  logic        s_pix_tlast = 1'b0;
  logic        s_pix_tuser = 1'b0;
  logic        restart = 1'b0;
  logic [2:0]  cfg_vsum = 3'd1;
  logic        job_ready = 1'b0;
  logic        read_idle = 1'b1;
  logic        acc_idle = 1'b1;
  logic        kal_done = 1'b0;
  logic        wt_we = 1'b0;
  logic [8:0]  wt_addr = '0;
  logic [31:0] wt_data = '0;
  logic [31:0] table0_dout = '0;
  logic [31:0] table1_dout = '0;
  logic        pkt_we = 1'b0;
  logic [2:0]  pkt_index = '0;
  logic [31:0] pkt_word = '0;
  logic        pkt_send = 1'b0;
  logic        m_st_tready = 1'b0;

  // units joined as in the chip, through the open copy and held from the falling edge
  logic        ingress_beat_ready = 1'b0;
  logic        beat_valid = 1'b0;
  logic [63:0] beat_data = '0;
  logic        beat_last = 1'b0;
  logic        beat_frame_start = 1'b0;
  logic [7:0]  keep_seq = '0;
  logic [7:0]  band_rows = '0;
  logic [31:0] band_frame_start = '0;

  logic [71:0]  ingress_out [2];
  logic [306:0] writer_out [2];
  logic [158:0] window_out [2];
  logic [194:0] egress_out [2];

  // copy 0 gated, copy 1 with every gate open
  for (genvar c = 0; c < 2; c++) begin : g_copy
    control_units u_units (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(c == 1),
      .mbist_active(mbist_active),
      .s_pix_tdata(s_pix_tdata),
      .s_pix_tvalid(s_pix_tvalid),
      .s_pix_tlast(s_pix_tlast),
      .s_pix_tuser(s_pix_tuser),
      .ingress_beat_ready(ingress_beat_ready),
      .beat_valid(beat_valid),
      .beat_data(beat_data),
      .beat_last(beat_last),
      .beat_frame_start(beat_frame_start),
      .keep_seq(keep_seq),
      .restart(restart),
      .cfg_vsum(cfg_vsum),
      .band_rows(band_rows),
      .band_frame_start(band_frame_start),
      .job_ready(job_ready),
      .read_idle(read_idle),
      .acc_idle(acc_idle),
      .kal_done(kal_done),
      .wt_we(wt_we),
      .wt_addr(wt_addr),
      .wt_data(wt_data),
      .table0_dout(table0_dout),
      .table1_dout(table1_dout),
      .pkt_we(pkt_we),
      .pkt_index(pkt_index),
      .pkt_word(pkt_word),
      .pkt_send(pkt_send),
      .m_st_tready(m_st_tready),
      .ingress_out(ingress_out[c]),
      .writer_out(writer_out[c]),
      .window_out(window_out[c]),
      .egress_out(egress_out[c])
    );
  end

`ifdef REFERENCE
  logic [71:0]  reference_ingress_out;
  logic [306:0] reference_writer_out;
  logic [158:0] reference_window_out;
  logic [194:0] reference_egress_out;

  control_units_reference u_reference (
    .*,
    .ingress_out(reference_ingress_out),
    .writer_out(reference_writer_out),
    .window_out(reference_window_out),
    .egress_out(reference_egress_out)
  );
`endif

  // pixel stream: frames of rows of about 64 beats, some short, long or cut by tuser
  int  cycle = 0;
  int  beats_left = 0;
  int  rows_left = 0;
  int  gap = 0;
  int  rate = 1;
  bit  frame_first = 1'b0;
  bit  pixel_taken = 1'b0;
  bit  packet_taken = 1'b0;

  // inputs change at the falling edge, so the handshakes are sampled at the rising one
  always @(posedge clk) begin
    pixel_taken <= s_pix_tvalid && ingress_out[1][0];
  end

  always @(negedge clk) begin
    cycle <= cycle + 1;

    // resets and memory BIST runs now and then
    if ($urandom_range(40000) == 0) begin
      rst_n <= 1'b0;
    end else if (!rst_n && $urandom_range(3) == 0) begin
      rst_n <= 1'b1;
    end
    if (mbist_active) begin
      mbist_active <= $urandom_range(40) != 0;
    end else begin
      mbist_active <= $urandom_range(12000) == 0;
    end

    // the chain through the open copy
    ingress_beat_ready <= writer_out[1][0];
    beat_valid <= ingress_out[1][1];
    beat_data <= ingress_out[1][65:2];
    beat_last <= ingress_out[1][66];
    beat_frame_start <= ingress_out[1][67];
    keep_seq <= window_out[1][11:4];
    band_rows <= writer_out[1][274:267];
    band_frame_start <= writer_out[1][306:275];

    // pixel stream
    if ($urandom_range(3000) == 0) begin
      rate <= $urandom_range(3);
    end
    if (pixel_taken) begin
      s_pix_tvalid <= 1'b0;
    end
    if (gap > 0) begin
      gap <= gap - 1;
    end else if (!s_pix_tvalid || pixel_taken) begin
      if (rows_left == 0) begin
        rows_left <= ($urandom_range(7) == 0) ? $urandom_range(4) : 24 + $urandom_range(16);
        frame_first <= 1'b1;
        gap <= $urandom_range(400);
      end else if (beats_left == 0) begin
        case ($urandom_range(9))
          0: beats_left <= 1 + $urandom_range(62);
          1: beats_left <= 65 + $urandom_range(10);
          default: beats_left <= 64;
        endcase
        gap <= $urandom_range(10);
      end else if (rate == 0 || $urandom_range(rate) == 0) begin
        s_pix_tvalid <= 1'b1;
        s_pix_tdata <= {$urandom, $urandom};
        s_pix_tuser <= frame_first || $urandom_range(4000) == 0;
        s_pix_tlast <= beats_left == 1;
        frame_first <= 1'b0;
        beats_left <= beats_left - 1;
        if (beats_left == 1) begin
          rows_left <= rows_left - 1;
        end
      end
    end

    // window control surroundings
    if ($urandom_range(2000) == 0) begin
      cfg_vsum <= 3'(1 + $urandom_range(3));
    end
    restart <= $urandom_range(5000) == 0;
    job_ready <= $urandom_range(3) != 0;
    read_idle <= $urandom_range(7) != 0;
    acc_idle <= $urandom_range(5) != 0;
    kal_done <= $urandom_range(60) == 0;
    if (wt_we) begin
      wt_we <= $urandom_range(30) != 0;
    end else begin
      wt_we <= $urandom_range(300) == 0;
    end
    wt_addr <= 9'($urandom);
    wt_data <= $urandom;
    table0_dout <= $urandom;
    table1_dout <= $urandom;

    // packet writes and sends
    pkt_we <= $urandom_range(15) == 0;
    pkt_index <= 3'($urandom);
    pkt_word <= $urandom;
    pkt_send <= $urandom_range(40) == 0;
    m_st_tready <= $urandom_range(2) != 0;
  end

  // comparison, ahead of the input changes at the same edge
  bit  failed = 1'b0;
  int  compared = 0;
  string gate_name [9] = '{"ingress beat", "ingress tail", "writer start", "writer gather0", "writer gather1", "writer gather2", "writer gather3", "window table", "egress packet"};
  logic [8:0] gate_enable;
  int  gate_closed [9] = '{default: 0};
  int  writes = 0;
  int  jobs = 0;
  int  frames = 0;
  int  packets = 0;

  always_comb begin
    gate_enable[0] = g_copy[0].u_units.u_pixel_ingress.u_beat_gate.enable;
    gate_enable[1] = g_copy[0].u_units.u_pixel_ingress.u_tail_gate.enable;
    gate_enable[2] = g_copy[0].u_units.u_band_writer.u_start_gate.enable;
    gate_enable[3] = g_copy[0].u_units.u_band_writer.g_gather[0].u_gather_gate.enable;
    gate_enable[4] = g_copy[0].u_units.u_band_writer.g_gather[1].u_gather_gate.enable;
    gate_enable[5] = g_copy[0].u_units.u_band_writer.g_gather[2].u_gather_gate.enable;
    gate_enable[6] = g_copy[0].u_units.u_band_writer.g_gather[3].u_gather_gate.enable;
    gate_enable[7] = g_copy[0].u_units.u_window_control.u_table_gate.enable;
    gate_enable[8] = g_copy[0].u_units.u_state_egress.u_packet_gate.enable;
  end

  task automatic compare(input string name, input logic [306:0] gated_value, input logic [306:0] open_value);
    if (gated_value !== open_value && !failed) begin
      failed = 1'b1;
      $display("GATING FAIL %0d %s", cycle, name);
    end
  endtask

  always @(negedge clk) begin
    if (cycle > 2) begin
      compared++;
      compare("pixel ingress", 307'(ingress_out[0]), 307'(ingress_out[1]));
      compare("band writer", writer_out[0], writer_out[1]);
      compare("window control", 307'(window_out[0]), 307'(window_out[1]));
      compare("state egress", 307'(egress_out[0]), 307'(egress_out[1]));
`ifdef REFERENCE
      compare("pixel ingress against reference", 307'(ingress_out[0]), 307'(reference_ingress_out));
      compare("band writer against reference", writer_out[0], reference_writer_out);
      compare("window control against reference", 307'(window_out[0]), 307'(reference_window_out));
      compare("state egress against reference", 307'(egress_out[0]), 307'(reference_egress_out));
`endif
    end
    for (int g = 0; g < 9; g++) begin
      if (!gate_enable[g]) begin
        gate_closed[g]++;
      end
    end
    writes += int'(writer_out[1][1]);
    jobs += int'(window_out[1][12] && job_ready);
    frames += int'(window_out[1][62]);
    packets += int'(egress_out[1][33] && egress_out[1][34] && m_st_tready);
    if (failed) begin
      $finish(1);
    end
    if (cycle == CYCLES) begin
      $display("compared %0d cycles, %0d band writes, %0d jobs, %0d frames, %0d packets", compared, writes, jobs, frames, packets);
      for (int g = 0; g < 9; g++) begin
        $display("gate %-14s closed %0d cycles", gate_name[g], gate_closed[g]);
        if (gate_closed[g] == 0 || gate_closed[g] == compared + 3) begin
          failed = 1'b1;
        end
      end
      if (failed) begin
        $display("GATING FAIL %0d a gate never opened or never closed", cycle);
        $finish(1);
      end
      $display("GATING PASS");
      $finish;
    end
  end

endmodule
