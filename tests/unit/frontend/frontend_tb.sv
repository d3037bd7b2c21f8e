module frontend_tb;

  localparam int MaxBeats = 400000;
  localparam int MaxChunks = 131072;
  localparam int MaxWindows = 8192;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  always #4 clk = ~clk;

  // run settings from the generator
  int beats;
  int chunks;
  int frames;
  int windows;
  int short_mask;
  int expect_short_frames;
  int expect_dropped;
  int expect_short_rows;
  int expect_long_rows;
  int seed;
  int vsum_setting;
  int valid_gaps;
  int ready_random;
  int loop_delay;
  int corrupt;
  int mbist_at;
  int restart_at;
  int restart_after_loop;
  int skip_frame;
  int expect_inits;
  int frame_chunks [8];

  logic [67:0]  stim [MaxBeats + 1];
  logic [363:0] expected [MaxChunks + 1];
  logic [31:0]  window_words [MaxWindows + 1];
  string        dir;

  // pixel stream and front end
  logic [63:0]       s_pix_tdata;
  logic              s_pix_tvalid;
  logic              s_pix_tready;
  logic              s_pix_tlast;
  logic              s_pix_tuser;
  logic              mbist_active = 1'b0;
  logic              restart = 1'b0;

  logic              beat_valid;
  logic              beat_ready;
  logic [63:0]       beat_data;
  logic              beat_last;
  logic              beat_frame_start;
  logic              ev_short_frame;
  logic              ev_dropped_beat;
  logic              ev_short_row;
  logic              ev_long_row;

  logic [7:0]        keep_seq;
  logic              write_now;
  logic [8:0]        write_address;
  logic [7:0][31:0]  bank_din;
  logic [7:0]        band_rows;
  logic [31:0]       band_frame_start;

  logic [2:0]        vsum;
  logic              job_valid;
  logic              job_ready;
  logic [8:0]        job_row;
  logic [7:0]        job_seq;
  logic [31:0]       job_window;
  logic              chunk_taken;
  logic              read_idle;
  logic [7:0]        bank_men;
  logic [7:0]        bank_wen;
  logic [7:0]        bank_ren;
  logic [7:0][8:0]   bank_addr;
  logic [7:0][31:0]  bank_dout;

  logic              chunk_start;
  logic [10:0]       chunk_base;
  logic [2:0]        chunk_index;
  logic              chunk_marking;
  logic [8:0]        chunk_win_start;
  logic [8:0]        chunk_win_end;
  logic              chunk_win_empty;
  logic [8:0]        chunk_row;
  logic              pix_valid;
  logic              pix_first;
  logic              pix_last;
  logic [255:0]      pix_data;

  logic              col_valid;
  logic              col_ready = 1'b1;
  logic [319:0]      col_sum;
  logic [10:0]       col_base;
  logic [2:0]        col_index;
  logic              col_marking;
  logic [8:0]        col_win_start;
  logic [8:0]        col_win_end;
  logic              col_win_empty;
  logic [8:0]        col_row;

  logic [2:0]        cfg_vsum;
  logic              cfg_load;
  logic              frame_open;
  logic              frame_end;
  logic              acc_idle = 1'b1;
  logic              kal_start;
  logic              kal_init;
  logic              kal_done = 1'b0;
  logic              frame_short;
  logic              ev_frame_closed;
  logic              loop_busy;
  logic              init_pending;
  logic              active_half;
  logic              wt_we = 1'b0;
  logic [8:0]        wt_addr = 9'd0;
  logic [31:0]       wt_data = 32'd0;
  logic              table0_men;
  logic              table0_wen;
  logic              table0_ren;
  logic [8:0]        table0_addr;
  logic [31:0]       table0_din;
  logic [31:0]       table0_dout;
  logic              table1_men;
  logic              table1_wen;
  logic              table1_ren;
  logic [8:0]        table1_addr;
  logic [31:0]       table1_din;
  logic [31:0]       table1_dout;

  ldt_pixel_ingress u_pixel_ingress (.*);

  ldt_band_writer u_band_writer (.*);

  ldt_band_reader u_band_reader (
    .clk,
    .rst_n,
    .scan_en,
    .mbist_active,
    .vsum,
    .write_now,
    .write_address,
    .job_valid,
    .job_ready,
    .job_row,
    .job_slot(job_seq[4:0]),
    .job_window,
    .chunk_taken,
    .read_idle,
    .bank_men,
    .bank_wen,
    .bank_ren,
    .bank_addr,
    .bank_dout,
    .chunk_start,
    .chunk_base,
    .chunk_index,
    .chunk_marking,
    .chunk_win_start,
    .chunk_win_end,
    .chunk_win_empty,
    .chunk_row,
    .pix_valid,
    .pix_first,
    .pix_last,
    .pix_data
  );

  ldt_column_summer u_column_summer (.*);

  ldt_window_control u_window_control (.*);

  for (genvar b = 0; b < 8; b++) begin : g_bank
    tb_sram_512x32 u_bank (
      .clk,
      .men(bank_men[b]),
      .wen(bank_wen[b]),
      .ren(bank_ren[b]),
      .addr(bank_addr[b]),
      .din(bank_din[b]),
      .dout(bank_dout[b])
    );
  end

  tb_sram_512x32 u_table0 (
    .clk,
    .men(table0_men),
    .wen(table0_wen),
    .ren(table0_ren),
    .addr(table0_addr),
    .din(table0_din),
    .dout(table0_dout)
  );

  tb_sram_512x32 u_table1 (
    .clk,
    .men(table1_men),
    .wen(table1_wen),
    .ren(table1_ren),
    .addr(table1_addr),
    .din(table1_din),
    .dout(table1_dout)
  );

  // bookkeeping
  int     errors = 0;
  longint cycle = 0;
  int     pointer = 0;
  logic   gap = 1'b0;
  int     received = 0;
  int     skipped = 0;
  int     count_short_frame = 0;
  int     count_dropped = 0;
  int     count_short_row = 0;
  int     count_long_row = 0;
  int     count_closed = 0;
  int     count_open = 0;
  int     count_end = 0;
  int     count_init = 0;
  int     count_update = 0;
  int     idle_hold = 0;
  int     input_rows = 0;
  longint row_mark = 0;
  real    row_cycles = 0.0;
  int     row_cycles_frames = 0;
  longint read_mark = 0;
  real    read_cycles = 0.0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 12) begin
      $display("ERROR at cycle %0d: %s", cycle, text);
    end
  endtask

  initial begin
    if (!$value$plusargs("dir=%s", dir)) dir = ".";
    if (!$value$plusargs("beats=%d", beats)) beats = -1;
    if (!$value$plusargs("chunks=%d", chunks)) chunks = -1;
    if (!$value$plusargs("frames=%d", frames)) frames = -1;
    if (!$value$plusargs("windows=%d", windows)) windows = -1;
    if (!$value$plusargs("short_mask=%d", short_mask)) short_mask = 0;
    if (!$value$plusargs("short_frames=%d", expect_short_frames)) expect_short_frames = -1;
    if (!$value$plusargs("dropped=%d", expect_dropped)) expect_dropped = -1;
    if (!$value$plusargs("short_rows=%d", expect_short_rows)) expect_short_rows = -1;
    if (!$value$plusargs("long_rows=%d", expect_long_rows)) expect_long_rows = -1;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("vsum=%d", vsum_setting)) vsum_setting = 4;
    if (!$value$plusargs("valid_gaps=%d", valid_gaps)) valid_gaps = 0;
    if (!$value$plusargs("ready_random=%d", ready_random)) ready_random = 0;
    if (!$value$plusargs("loop_delay=%d", loop_delay)) loop_delay = 200;
    if (!$value$plusargs("corrupt=%d", corrupt)) corrupt = -1;
    if (!$value$plusargs("mbist_at=%d", mbist_at)) mbist_at = -1;
    if (!$value$plusargs("restart_at=%d", restart_at)) restart_at = -1;
    if (!$value$plusargs("restart_after_loop=%d", restart_after_loop)) restart_after_loop = -1;
    if (!$value$plusargs("skip_frame=%d", skip_frame)) skip_frame = -1;
    if (!$value$plusargs("inits=%d", expect_inits)) expect_inits = 1;
    for (int f = 0; f < 8; f++) begin
      frame_chunks[f] = -1;
    end
    void'($value$plusargs("fc0=%d", frame_chunks[0]));
    void'($value$plusargs("fc1=%d", frame_chunks[1]));
    void'($value$plusargs("fc2=%d", frame_chunks[2]));
    void'($value$plusargs("fc3=%d", frame_chunks[3]));
    void'($value$plusargs("fc4=%d", frame_chunks[4]));
    void'($value$plusargs("fc5=%d", frame_chunks[5]));
    void'($value$plusargs("fc6=%d", frame_chunks[6]));
    void'($value$plusargs("fc7=%d", frame_chunks[7]));
    void'($urandom(seed));

    // a run without its vectors must fail
    if (beats <= 0 || chunks <= 0 || frames <= 0 || windows <= 0 || beats > MaxBeats || chunks > MaxChunks || windows > MaxWindows) begin
      $display("FAIL: run settings missing or too large");
      $fatal(1);
    end
    $readmemh({dir, "/stim.hex"}, stim, 0, beats);
    $readmemh({dir, "/chunks.hex"}, expected, 0, chunks);
    $readmemh({dir, "/windows.hex"}, window_words, 0, windows);
    if (stim[beats] !== {68{1'b1}} || expected[chunks] !== {364{1'b1}} || window_words[windows] !== 32'hffff_ffff) begin
      $display("FAIL: vectors incomplete");
      $fatal(1);
    end
    if (corrupt >= 0) begin
      expected[corrupt][0] = ~expected[corrupt][0];
      $display("note: expected chunk %0d altered on purpose", corrupt);
    end

    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  end

  assign cfg_vsum = 3'(vsum_setting);

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // pixel source
  assign s_pix_tvalid = rst_n && (pointer < beats) && !gap;
  assign s_pix_tdata = stim[pointer][63:0];
  assign s_pix_tlast = stim[pointer][64];
  assign s_pix_tuser = stim[pointer][65];

  always @(posedge clk) begin
    if (s_pix_tvalid && s_pix_tready) begin
      pointer <= pointer + 1;
    end
    if (valid_gaps != 0 && (!s_pix_tvalid || s_pix_tready)) begin
      gap <= ($urandom % 4) == 0;
    end
  end

  always @(negedge clk) begin
    if (!rst_n && s_pix_tready) begin
      fail("s_pix_tready high in reset");
    end
    if (mbist_active && s_pix_tready) begin
      fail("s_pix_tready high in memory BIST");
    end
  end

  // memory BIST run at a given beat, restart pulse at a given beat or at the
  // edge after a given loop's kal_done. The pulse lasts two clk cycles, as one
  // axi_clk cycle does.
  int mbist_left = -1;
  int restart_left = -1;
  int kal_loop = 0;
  logic restart_now;

  assign restart_now = (restart_at >= 0 && pointer >= restart_at)
                       || (restart_after_loop >= 0 && kal_done && kal_loop == restart_after_loop + 1);

  always @(posedge clk) begin
    if (mbist_at >= 0 && pointer >= mbist_at && mbist_left < 0) begin
      mbist_active <= 1'b1;
      mbist_left <= 300;
    end else if (mbist_left > 0) begin
      mbist_left <= mbist_left - 1;
    end else if (mbist_left == 0) begin
      mbist_active <= 1'b0;
    end

    if (restart_now && restart_left < 0) begin
      restart <= 1'b1;
      restart_left <= 1;
    end else if (restart_left > 0) begin
      restart_left <= restart_left - 1;
    end else begin
      restart <= 1'b0;
    end
  end

  // row rate at the pixel port, last 256 rows of each whole frame
  always @(posedge clk) begin
    if (s_pix_tvalid && s_pix_tready) begin
      if (s_pix_tuser) begin
        input_rows <= s_pix_tlast ? 1 : 0;
      end else if (s_pix_tlast) begin
        input_rows <= input_rows + 1;
        if (input_rows + 1 == 256) begin
          row_mark <= cycle;
        end
        if (input_rows + 1 == 512) begin
          row_cycles = real'(cycle - row_mark) / 256.0;
          row_cycles_frames++;
          $display("frame rows 256 to 511 at the pixel port: %0.2f cycles a row", row_cycles);
        end
      end
    end
  end

  // scorer stand-in and chunk check
  logic         held_valid = 1'b0;
  logic [363:0] held_chunk;
  logic [363:0] got;

  assign got = {col_row, col_marking, col_index, col_base, col_win_start, col_win_end, col_win_empty, col_sum};

  always @(posedge clk) begin
    // 1: random, 2: every other cycle as a 16-lane scorer
    if (ready_random == 1) begin
      col_ready <= ($urandom % 3) != 0;
    end else if (ready_random == 2) begin
      col_ready <= ~col_ready;
    end

    if (held_valid && (!col_valid || got !== held_chunk)) begin
      fail("chunk changed or withdrawn before col_ready");
    end
    held_valid <= col_valid && !col_ready;
    held_chunk <= got;

    if (rst_n && col_valid && col_ready && count_open - 1 == skip_frame) begin
      skipped <= skipped + 1;
    end else if (rst_n && col_valid && col_ready) begin
      if (received >= chunks) begin
        fail($sformatf("extra chunk row %0d", col_row));
      end else if (got !== expected[received]) begin
        fail($sformatf("chunk %0d: row %0d marking %0d index %0d base %0d, expected row %0d marking %0d index %0d base %0d, sums %s",
                       received, col_row, col_marking, col_index, $signed(col_base),
                       expected[received][362:354], expected[received][353], expected[received][352:350],
                       $signed(expected[received][349:339]),
                       (got[319:0] == expected[received][319:0]) ? "equal" : "differ"));
        if (got[342:320] !== expected[received][342:320]) begin
          fail($sformatf("  window start %0d end %0d empty %0d, expected %0d %0d %0d", col_win_start, col_win_end,
                         col_win_empty, expected[received][338:330], expected[received][329:321], expected[received][320]));
        end
      end
      if (col_marking && col_index == 3'd5) begin
        if (col_row == 9'd255) begin
          read_mark <= cycle;
        end
        if (col_row == 9'd511) begin
          read_cycles = real'(cycle - read_mark) / 256.0;
          $display("frame rows 256 to 511 at the chunk stream: %0.2f cycles a row", read_cycles);
        end
      end
      received <= received + 1;
    end
  end

  // accumulator stand-in: folds for a while after frame_end
  always @(posedge clk) begin
    if (frame_end) begin
      idle_hold <= 20;
      acc_idle <= 1'b0;
    end else if (idle_hold > 1) begin
      idle_hold <= idle_hold - 1;
    end else begin
      idle_hold <= 0;
      acc_idle <= 1'b1;
    end
  end

  // Kalman engine and window writer stand-in
  int kal_state = 0;
  int kal_count = 0;
  int write_index = 0;

  always @(posedge clk) begin
    kal_done <= 1'b0;
    wt_we <= 1'b0;
    if (mbist_active) begin
      kal_state <= 0;
    end else case (kal_state)
      0: begin
        if (kal_start) begin
          kal_count <= loop_delay;
          kal_state <= 1;
          if (kal_init) begin
            count_init <= count_init + 1;
          end else begin
            if (!acc_idle || idle_hold != 0) begin
              fail("update loop started before acc_idle");
            end
            if (frame_short !== short_mask[count_update]) begin
              fail($sformatf("frame %0d: frame_short %0d", count_update, frame_short));
            end
            count_update <= count_update + 1;
          end
        end
      end
      1: begin
        if (kal_count == 0) begin
          kal_state <= 2;
          write_index <= 0;
        end else begin
          kal_count <= kal_count - 1;
        end
      end
      2: begin
        wt_we <= 1'b1;
        wt_addr <= 9'(write_index);
        wt_data <= window_words[kal_loop * 512 + write_index];
        write_index <= write_index + 1;
        if (write_index == 511) begin
          kal_state <= 3;
        end
      end
      default: begin
        kal_done <= 1'b1;
        kal_loop <= kal_loop + 1;
        kal_state <= 0;
      end
    endcase
  end

  always @(negedge clk) begin
    if (rst_n && !mbist_active && loop_busy !== (kal_state != 0 || kal_start || kal_done)) begin
      fail("loop_busy differs from the loop in progress");
    end
  end

  // events and frame boundaries
  always @(posedge clk) begin
    if (ev_short_frame) count_short_frame <= count_short_frame + 1;
    if (ev_dropped_beat) count_dropped <= count_dropped + 1;
    if (ev_short_row) count_short_row <= count_short_row + 1;
    if (ev_long_row) count_long_row <= count_long_row + 1;
    if (ev_frame_closed) count_closed <= count_closed + 1;
    if (frame_open) count_open <= count_open + 1;
    if (frame_end) begin
      count_end <= count_end + 1;
      if (count_end < 8 && frame_chunks[count_end] >= 0 && received != frame_chunks[count_end]) begin
        fail($sformatf("frame_end %0d after %0d chunks, expected %0d", count_end, received, frame_chunks[count_end]));
      end
      if (col_valid) begin
        fail("frame_end with a chunk still offered");
      end
    end
  end

  // end of run
  longint limit;
  initial begin
    wait (rst_n);
    limit = 4 * longint'(beats) + 20000 * longint'(frames) + 100000;
    while (!(pointer == beats && count_closed == frames) && cycle < limit) begin
      @(posedge clk);
    end
    repeat (200) @(posedge clk);
    if (cycle >= limit) fail("timeout");
    if (received != chunks) fail($sformatf("%0d chunks received, expected %0d", received, chunks));
    if (count_closed != frames) fail($sformatf("%0d frames closed, expected %0d", count_closed, frames));
    if (count_open != frames + (skip_frame >= 0 ? 1 : 0)) fail($sformatf("%0d frame_open for %0d frames", count_open, frames));
    if (count_end != frames) fail($sformatf("%0d frame_end, expected %0d", count_end, frames));
    if (count_init != expect_inits) fail($sformatf("%0d initialization loops, expected %0d", count_init, expect_inits));
    if (count_short_frame != expect_short_frames) fail($sformatf("ev_short_frame %0d, expected %0d", count_short_frame, expect_short_frames));
    if (expect_dropped >= 0 && count_dropped != expect_dropped) fail($sformatf("ev_dropped_beat %0d, expected %0d", count_dropped, expect_dropped));
    if (count_short_row != expect_short_rows) fail($sformatf("ev_short_row %0d, expected %0d", count_short_row, expect_short_rows));
    if (count_long_row != expect_long_rows) fail($sformatf("ev_long_row %0d, expected %0d", count_long_row, expect_long_rows));
    if (skip_frame >= 0 && skipped == 0) fail("no chunk of the lost frame seen");
    $display("chunks %0d/%0d, frames closed %0d, initializations %0d, short frames %0d, dropped beats %0d, short rows %0d, long rows %0d, cycles %0d",
             received, chunks, count_closed, count_init, count_short_frame, count_dropped, count_short_row, count_long_row, cycle);
    if (row_cycles_frames > 0) begin
      $display("FIGURE row_cycles %0.2f", row_cycles);
    end
    if (errors != 0) begin
      $display("FAIL: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS");
    $finish;
  end

endmodule
