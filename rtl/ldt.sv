module ldt #(
  parameter int SCORER_LANES = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_clk,
  input  logic        axi_rst_n,

  input  logic [63:0] s_pix_tdata,
  input  logic        s_pix_tvalid,
  output logic        s_pix_tready,
  input  logic        s_pix_tlast,
  input  logic        s_pix_tuser,

  output logic [31:0] m_st_tdata,
  output logic        m_st_tvalid,
  input  logic        m_st_tready,
  output logic        m_st_tlast,

  input  logic [7:0]  s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [7:0]  s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  input  logic        jtag_tck,
  input  logic        jtag_trst_n,
  input  logic        jtag_tms,
  input  logic        jtag_tdi,
  output wire         jtag_tdo,
  output logic        jtag_tdo_en,

  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out,
  input  logic        scan_en,
  input  logic        test_mode
);


  // resets

  logic core_rst_n;
  logic axi_rst_sync_n;
  logic axi_rst;

  ldt_reset_sync u_core_reset_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  // the AXI4-Lite domain takes its reset synchronously, so assertion is
  // synchronized too and never tears a value that the core copies
  ldt_sync2 #(
    .RESET_VALUE(1'b0)
  ) u_axi_reset_sync (
    .clk(axi_clk),
    .rst_n(1'b1),
    .d(axi_rst_n),
    .q(axi_rst_sync_n)
  );

  assign axi_rst = test_mode ? ~axi_rst_n : ~axi_rst_sync_n;

  // configuration and status

  logic [2:0]        cfg_vsum;
  logic [4:0]        cfg_bar_width;
  logic [15:0]       cfg_threshold;
  logic [6:0]        cfg_window_half;
  logic [15:0]       cfg_speed;
  logic [15:0]       cfg_yaw_rate;
  logic [31:0]       cfg_init_offset;
  logic [31:0]       cfg_init_heading;
  logic [31:0]       cfg_init_curvature;
  logic [31:0]       cfg_init_curv_rate;
  logic [31:0]       cfg_init_width;
  logic [15:0][31:0] cfg_kalman;
  logic              restart;
  logic              counter_clear;
  logic [5:0]        status;
  logic [15:0]       frame_count;
  logic [15:0]       short_frames;
  logic [15:0]       dropped_beats;
  logic [15:0]       short_rows;
  logic [15:0]       long_rows;
  logic [15:0]       left_lost;
  logic [15:0]       right_lost;
  logic [159:0]      state_last;

  logic ev_short_frame;
  logic ev_dropped_beat;
  logic ev_short_row;
  logic ev_long_row;
  logic ev_left_lost;
  logic ev_right_lost;
  logic ev_frame_closed;
  logic loop_busy;
  logic init_pending;
  logic mbist_active;

  ldt_register_file u_register_file (
    .axi_clk(axi_clk),
    .axi_rst(axi_rst),
    .scan_en(scan_en),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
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
    .rst_n(core_rst_n),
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

  // pixel ingress and band

  logic             beat_valid;
  logic             beat_ready;
  logic [63:0]      beat_data;
  logic             beat_last;
  logic             beat_frame_start;
  logic [7:0]       keep_seq;
  logic             write_now;
  logic [8:0]       write_address;
  logic [7:0][31:0] bank_din;
  logic [7:0]       band_rows;
  logic [31:0]      band_frame_start;

  ldt_pixel_ingress u_pixel_ingress (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .mbist_active(mbist_active),
    .s_pix_tdata(s_pix_tdata),
    .s_pix_tvalid(s_pix_tvalid),
    .s_pix_tready(s_pix_tready),
    .s_pix_tlast(s_pix_tlast),
    .s_pix_tuser(s_pix_tuser),
    .beat_valid(beat_valid),
    .beat_ready(beat_ready),
    .beat_data(beat_data),
    .beat_last(beat_last),
    .beat_frame_start(beat_frame_start),
    .ev_short_frame(ev_short_frame),
    .ev_dropped_beat(ev_dropped_beat),
    .ev_short_row(ev_short_row),
    .ev_long_row(ev_long_row)
  );

  ldt_band_writer u_band_writer (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .mbist_active(mbist_active),
    .beat_valid(beat_valid),
    .beat_ready(beat_ready),
    .beat_data(beat_data),
    .beat_last(beat_last),
    .beat_frame_start(beat_frame_start),
    .keep_seq(keep_seq),
    .write_now(write_now),
    .write_address(write_address),
    .bank_din(bank_din),
    .band_rows(band_rows),
    .band_frame_start(band_frame_start)
  );

  // band reader and column summer

  logic             job_valid;
  logic             job_ready;
  logic [8:0]       job_row;
  logic [7:0]       job_seq;
  logic [31:0]      job_window;
  logic             read_idle;
  logic             chunk_taken;
  logic [2:0]       vsum;
  logic [7:0]       bank_men;
  logic [7:0]       bank_wen;
  logic [7:0]       bank_ren;
  logic [7:0][8:0]  bank_addr;
  logic [7:0][31:0] bank_dout;
  logic             chunk_start;
  logic [10:0]      chunk_base;
  logic [2:0]       chunk_index;
  logic             chunk_marking;
  logic [8:0]       chunk_win_start;
  logic [8:0]       chunk_win_end;
  logic             chunk_win_empty;
  logic [8:0]       chunk_row;
  logic             pix_valid;
  logic             pix_first;
  logic             pix_last;
  logic [255:0]     pix_data;

  ldt_band_reader u_band_reader (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .mbist_active(mbist_active),
    .vsum(vsum),
    .write_now(write_now),
    .write_address(write_address),
    .job_valid(job_valid),
    .job_ready(job_ready),
    .job_row(job_row),
    .job_slot(job_seq[4:0]),
    .job_window(job_window),
    .chunk_taken(chunk_taken),
    .read_idle(read_idle),
    .bank_men(bank_men),
    .bank_wen(bank_wen),
    .bank_ren(bank_ren),
    .bank_addr(bank_addr),
    .bank_dout(bank_dout),
    .chunk_start(chunk_start),
    .chunk_base(chunk_base),
    .chunk_index(chunk_index),
    .chunk_marking(chunk_marking),
    .chunk_win_start(chunk_win_start),
    .chunk_win_end(chunk_win_end),
    .chunk_win_empty(chunk_win_empty),
    .chunk_row(chunk_row),
    .pix_valid(pix_valid),
    .pix_first(pix_first),
    .pix_last(pix_last),
    .pix_data(pix_data)
  );

  logic         col_valid;
  logic         col_ready;
  logic [319:0] col_sum;
  logic [10:0]  col_base;
  logic [2:0]   col_index;
  logic         col_marking;
  logic [8:0]   col_win_start;
  logic [8:0]   col_win_end;
  logic         col_win_empty;
  logic [8:0]   col_row;

  ldt_column_summer u_column_summer (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .mbist_active(mbist_active),
    .pix_valid(pix_valid),
    .pix_first(pix_first),
    .pix_last(pix_last),
    .pix_data(pix_data),
    .chunk_start(chunk_start),
    .chunk_base(chunk_base),
    .chunk_index(chunk_index),
    .chunk_marking(chunk_marking),
    .chunk_win_start(chunk_win_start),
    .chunk_win_end(chunk_win_end),
    .chunk_win_empty(chunk_win_empty),
    .chunk_row(chunk_row),
    .col_valid(col_valid),
    .col_ready(col_ready),
    .col_sum(col_sum),
    .col_base(col_base),
    .col_index(col_index),
    .col_marking(col_marking),
    .col_win_start(col_win_start),
    .col_win_end(col_win_end),
    .col_win_empty(col_win_empty),
    .col_row(col_row),
    .chunk_taken(chunk_taken)
  );

  // frame sequencer and window tables

  logic        cfg_load;
  logic        frame_open;
  logic        frame_end;
  logic        acc_idle;
  logic        kal_start;
  logic        kal_init;
  logic        kal_busy;
  logic        kal_done;
  logic        frame_short;
  logic        active_half;
  logic        wt_we;
  logic [8:0]  wt_addr;
  logic [31:0] wt_data;
  logic        table0_men;
  logic        table0_wen;
  logic        table0_ren;
  logic [8:0]  table0_addr;
  logic [31:0] table0_din;
  logic [31:0] table0_dout;
  logic        table1_men;
  logic        table1_wen;
  logic        table1_ren;
  logic [8:0]  table1_addr;
  logic [31:0] table1_din;
  logic [31:0] table1_dout;

  ldt_window_control u_window_control (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .mbist_active(mbist_active),
    .restart(restart),
    .cfg_vsum(cfg_vsum),
    .cfg_load(cfg_load),
    .vsum(vsum),
    .band_rows(band_rows),
    .band_frame_start(band_frame_start),
    .keep_seq(keep_seq),
    .job_valid(job_valid),
    .job_ready(job_ready),
    .job_row(job_row),
    .job_seq(job_seq),
    .job_window(job_window),
    .read_idle(read_idle),
    .frame_open(frame_open),
    .frame_end(frame_end),
    .acc_idle(acc_idle),
    .kal_start(kal_start),
    .kal_init(kal_init),
    .kal_done(kal_done),
    .frame_short(frame_short),
    .ev_frame_closed(ev_frame_closed),
    .loop_busy(loop_busy),
    .init_pending(init_pending),
    .active_half(active_half),
    .wt_we(wt_we),
    .wt_addr(wt_addr),
    .wt_data(wt_data),
    .table0_men(table0_men),
    .table0_wen(table0_wen),
    .table0_ren(table0_ren),
    .table0_addr(table0_addr),
    .table0_din(table0_din),
    .table0_dout(table0_dout),
    .table1_men(table1_men),
    .table1_wen(table1_wen),
    .table1_ren(table1_ren),
    .table1_addr(table1_addr),
    .table1_din(table1_din),
    .table1_dout(table1_dout)
  );

  // scorer and accumulator

  logic        row_valid;
  logic        row_ready;
  logic        row_pending;
  logic        row_marking;
  logic [8:0]  row_index;
  logic [14:0] row_weight;
  logic [23:0] row_moment;
  logic [4:0]  acc_sel;
  logic [63:0] acc_data;

  ldt_scorer_array #(
    .SCORER_LANES(SCORER_LANES)
  ) u_scorer_array (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .mbist_active(mbist_active),
    .cfg_load(cfg_load),
    .cfg_bar_width(cfg_bar_width),
    .cfg_threshold(cfg_threshold),
    .col_valid(col_valid),
    .col_ready(col_ready),
    .col_sum(col_sum),
    .col_base(col_base),
    .col_index(col_index),
    .col_marking(col_marking),
    .col_win_start(col_win_start),
    .col_win_end(col_win_end),
    .col_win_empty(col_win_empty),
    .col_row(col_row),
    .row_valid(row_valid),
    .row_ready(row_ready),
    .row_pending(row_pending),
    .row_marking(row_marking),
    .row_index(row_index),
    .row_weight(row_weight),
    .row_moment(row_moment)
  );

  ldt_accumulator u_accumulator (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .mbist_active(mbist_active),
    .frame_open(frame_open),
    .frame_end(frame_end),
    .row_valid(row_valid),
    .row_ready(row_ready),
    .row_pending(row_pending),
    .row_marking(row_marking),
    .row_index(row_index),
    .row_weight(row_weight),
    .row_moment(row_moment),
    .acc_sel(acc_sel),
    .acc_data(acc_data),
    .acc_idle(acc_idle)
  );

  // kalman engine and state egress

  logic        cov_men;
  logic        cov_wen;
  logic        cov_ren;
  logic [5:0]  cov_addr;
  logic [63:0] cov_din;
  logic [63:0] cov_dout;
  logic        pkt_we;
  logic [2:0]  pkt_index;
  logic [31:0] pkt_word;
  logic        pkt_send;
  logic        pkt_free;

  ldt_kalman_engine u_kalman_engine (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .mbist_active(mbist_active),
    .cfg_load(cfg_load),
    .cfg_window_half(cfg_window_half),
    .cfg_speed(cfg_speed),
    .cfg_yaw_rate(cfg_yaw_rate),
    .cfg_init_offset(cfg_init_offset),
    .cfg_init_heading(cfg_init_heading),
    .cfg_init_curvature(cfg_init_curvature),
    .cfg_init_curv_rate(cfg_init_curv_rate),
    .cfg_init_width(cfg_init_width),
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

  ldt_state_egress u_state_egress (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .pkt_we(pkt_we),
    .pkt_index(pkt_index),
    .pkt_word(pkt_word),
    .pkt_send(pkt_send),
    .pkt_free(pkt_free),
    .m_st_tdata(m_st_tdata),
    .m_st_tvalid(m_st_tvalid),
    .m_st_tready(m_st_tready),
    .m_st_tlast(m_st_tlast),
    .state_last(state_last)
  );

  // memory bist

  logic             mbist_select;
  logic             mbist_request;
  logic             mbist_acknowledge;
  logic [10:0]      mbist_fail;
  logic [10:0]      bist_en;
  logic [10:0]      bist_men;
  logic [10:0]      bist_wen;
  logic [10:0]      bist_ren;
  logic [9:0][8:0]  bist_addr_512x32;
  logic [5:0]       bist_addr_64x64;
  logic [9:0][31:0] bist_din_512x32;
  logic [63:0]      bist_din_64x64;
  logic [9:0][31:0] dout_512x32;

  ldt_mbist u_mbist (
    .clk(clk),
    .rst_n(core_rst_n),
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
    .dout_512x32(dout_512x32),
    .dout_64x64(cov_dout)
  );

  // macros

  assign dout_512x32[7:0] = bank_dout;
  assign dout_512x32[8] = table0_dout;
  assign dout_512x32[9] = table1_dout;

  ldt_sram_512x32 u_band_bank0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .men(bank_men[0]),
    .wen(bank_wen[0]),
    .ren(bank_ren[0]),
    .addr(bank_addr[0]),
    .din(bank_din[0]),
    .dout(bank_dout[0]),
    .bist_en(bist_en[0]),
    .bist_men(bist_men[0]),
    .bist_wen(bist_wen[0]),
    .bist_ren(bist_ren[0]),
    .bist_addr(bist_addr_512x32[0]),
    .bist_din(bist_din_512x32[0])
  );

  ldt_sram_512x32 u_band_bank1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .men(bank_men[1]),
    .wen(bank_wen[1]),
    .ren(bank_ren[1]),
    .addr(bank_addr[1]),
    .din(bank_din[1]),
    .dout(bank_dout[1]),
    .bist_en(bist_en[1]),
    .bist_men(bist_men[1]),
    .bist_wen(bist_wen[1]),
    .bist_ren(bist_ren[1]),
    .bist_addr(bist_addr_512x32[1]),
    .bist_din(bist_din_512x32[1])
  );

  ldt_sram_512x32 u_band_bank2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .men(bank_men[2]),
    .wen(bank_wen[2]),
    .ren(bank_ren[2]),
    .addr(bank_addr[2]),
    .din(bank_din[2]),
    .dout(bank_dout[2]),
    .bist_en(bist_en[2]),
    .bist_men(bist_men[2]),
    .bist_wen(bist_wen[2]),
    .bist_ren(bist_ren[2]),
    .bist_addr(bist_addr_512x32[2]),
    .bist_din(bist_din_512x32[2])
  );

  ldt_sram_512x32 u_band_bank3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .men(bank_men[3]),
    .wen(bank_wen[3]),
    .ren(bank_ren[3]),
    .addr(bank_addr[3]),
    .din(bank_din[3]),
    .dout(bank_dout[3]),
    .bist_en(bist_en[3]),
    .bist_men(bist_men[3]),
    .bist_wen(bist_wen[3]),
    .bist_ren(bist_ren[3]),
    .bist_addr(bist_addr_512x32[3]),
    .bist_din(bist_din_512x32[3])
  );

  ldt_sram_512x32 u_band_bank4 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .men(bank_men[4]),
    .wen(bank_wen[4]),
    .ren(bank_ren[4]),
    .addr(bank_addr[4]),
    .din(bank_din[4]),
    .dout(bank_dout[4]),
    .bist_en(bist_en[4]),
    .bist_men(bist_men[4]),
    .bist_wen(bist_wen[4]),
    .bist_ren(bist_ren[4]),
    .bist_addr(bist_addr_512x32[4]),
    .bist_din(bist_din_512x32[4])
  );

  ldt_sram_512x32 u_band_bank5 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .men(bank_men[5]),
    .wen(bank_wen[5]),
    .ren(bank_ren[5]),
    .addr(bank_addr[5]),
    .din(bank_din[5]),
    .dout(bank_dout[5]),
    .bist_en(bist_en[5]),
    .bist_men(bist_men[5]),
    .bist_wen(bist_wen[5]),
    .bist_ren(bist_ren[5]),
    .bist_addr(bist_addr_512x32[5]),
    .bist_din(bist_din_512x32[5])
  );

  ldt_sram_512x32 u_band_bank6 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .men(bank_men[6]),
    .wen(bank_wen[6]),
    .ren(bank_ren[6]),
    .addr(bank_addr[6]),
    .din(bank_din[6]),
    .dout(bank_dout[6]),
    .bist_en(bist_en[6]),
    .bist_men(bist_men[6]),
    .bist_wen(bist_wen[6]),
    .bist_ren(bist_ren[6]),
    .bist_addr(bist_addr_512x32[6]),
    .bist_din(bist_din_512x32[6])
  );

  ldt_sram_512x32 u_band_bank7 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .men(bank_men[7]),
    .wen(bank_wen[7]),
    .ren(bank_ren[7]),
    .addr(bank_addr[7]),
    .din(bank_din[7]),
    .dout(bank_dout[7]),
    .bist_en(bist_en[7]),
    .bist_men(bist_men[7]),
    .bist_wen(bist_wen[7]),
    .bist_ren(bist_ren[7]),
    .bist_addr(bist_addr_512x32[7]),
    .bist_din(bist_din_512x32[7])
  );

  ldt_sram_512x32 u_win_table0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .men(table0_men),
    .wen(table0_wen),
    .ren(table0_ren),
    .addr(table0_addr),
    .din(table0_din),
    .dout(table0_dout),
    .bist_en(bist_en[8]),
    .bist_men(bist_men[8]),
    .bist_wen(bist_wen[8]),
    .bist_ren(bist_ren[8]),
    .bist_addr(bist_addr_512x32[8]),
    .bist_din(bist_din_512x32[8])
  );

  ldt_sram_512x32 u_win_table1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .men(table1_men),
    .wen(table1_wen),
    .ren(table1_ren),
    .addr(table1_addr),
    .din(table1_din),
    .dout(table1_dout),
    .bist_en(bist_en[9]),
    .bist_men(bist_men[9]),
    .bist_wen(bist_wen[9]),
    .bist_ren(bist_ren[9]),
    .bist_addr(bist_addr_512x32[9]),
    .bist_din(bist_din_512x32[9])
  );

  ldt_sram_64x64 u_kalman_cov (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .men(cov_men),
    .wen(cov_wen),
    .ren(cov_ren),
    .addr(cov_addr),
    .din(cov_din),
    .dout(cov_dout),
    .bist_en(bist_en[10]),
    .bist_men(bist_men[10]),
    .bist_wen(bist_wen[10]),
    .bist_ren(bist_ren[10]),
    .bist_addr(bist_addr_64x64),
    .bist_din(bist_din_64x64)
  );

  // test access port

  logic tdo;
  logic tdo_enable;

  ldt_tap u_tap (
    .jtag_tck(jtag_tck),
    .jtag_trst_n(jtag_trst_n),
    .jtag_tms(jtag_tms),
    .jtag_tdi(jtag_tdi),
    .test_mode(test_mode),
    .tdo(tdo),
    .tdo_enable(tdo_enable),
    .mbist_select(mbist_select),
    .mbist_request(mbist_request),
    .mbist_acknowledge(mbist_acknowledge),
    .mbist_fail(mbist_fail)
  );

  ldt_tdo_buffer u_tdo_buffer (
    .data(tdo),
    .enable(tdo_enable),
    .tdo(jtag_tdo)
  );

  assign jtag_tdo_en = tdo_enable;

  // scan chains are stitched in the layout; the outputs stand tied low here
  assign scan_out = '0;

endmodule
