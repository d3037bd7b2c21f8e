module tb_gating_datapath;

  parameter int SCORER_LANES = 16;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #4.3475 clk = !clk;

  // shared stimulus
  logic        mbist_active = 1'b0;
  logic [2:0]  vsum = 3'd2;
  logic        write_now = 1'b0;
  logic [8:0]  write_address = '0;
  logic [31:0] write_data = '0;
  logic        job_valid = 1'b0;
  logic [8:0]  job_row = '0;
  logic [4:0]  job_slot = '0;
  logic [31:0] job_window = '0;
  logic        cfg_load = 1'b0;
  logic [4:0]  cfg_bar_width = 5'd6;
  logic [15:0] cfg_threshold = 16'd64;
  logic        row_ready = 1'b1;
  logic        bist_read = 1'b0;
  logic [31:0] bist_data = '0;

  // copy 0 is gated, copy 1 has every gate held open by scan_en
  for (genvar c = 0; c < 2; c++) begin : g_copy
    logic             job_ready;
    logic             chunk_taken;
    logic             read_idle;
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
    logic             col_valid;
    logic             col_ready;
    logic [319:0]     col_sum;
    logic [10:0]      col_base;
    logic [2:0]       col_index;
    logic             col_marking;
    logic [8:0]       col_win_start;
    logic [8:0]       col_win_end;
    logic             col_win_empty;
    logic [8:0]       col_row;
    logic             row_valid;
    logic             row_pending;
    logic             row_marking;
    logic [8:0]       row_index;
    logic [14:0]      row_weight;
    logic [23:0]      row_moment;

    ldt_band_reader u_band_reader (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(c == 1),
      .mbist_active(mbist_active),
      .vsum(vsum),
      .write_now(write_now),
      .write_address(write_address),
      .job_valid(job_valid),
      .job_ready(job_ready),
      .job_row(job_row),
      .job_slot(job_slot),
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

    ldt_column_summer u_column_summer (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(c == 1),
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

    ldt_scorer_array #(
      .SCORER_LANES(SCORER_LANES)
    ) u_scorer_array (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(c == 1),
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

    // band banks
    // like the macro, the output changes only with a read and keeps its value
    // through a reset. Memory test reads put bist_data on every output.
    for (genvar b = 0; b < 8; b++) begin : g_bank
      logic [31:0] memory [512];

      initial begin
        for (int a = 0; a < 512; a++) begin
          memory[a] = 32'(a * 32'h9e37_79b1) ^ (32'h0101_0101 * 32'(b));
        end
        bank_dout[b] = 32'hbad0_bad0;
      end

      always @(posedge clk) begin
        if (bist_read) begin
          bank_dout[b] <= bist_data ^ 32'(b);
        end else if (bank_men[b] && bank_wen[b]) begin
          memory[bank_addr[b]] <= write_data ^ 32'(b * 32'h0005_0003);
        end else if (bank_men[b] && bank_ren[b]) begin
          bank_dout[b] <= memory[bank_addr[b]];
        end
      end
    end
  end

  // comparison of every output of the three units
  longint cycle = 0;
  longint cycles = 200000;
  int     failures = 0;

  task automatic compare(input logic same, input string name);
    if (!same && failures == 0) begin
      $display("GATING FAIL %0d %s", cycle, name);
      failures++;
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    compare(g_copy[0].job_ready === g_copy[1].job_ready, "job_ready");
    compare(g_copy[0].read_idle === g_copy[1].read_idle, "read_idle");
    compare(g_copy[0].bank_men === g_copy[1].bank_men, "bank_men");
    compare(g_copy[0].bank_wen === g_copy[1].bank_wen, "bank_wen");
    compare(g_copy[0].bank_ren === g_copy[1].bank_ren, "bank_ren");
    compare(g_copy[0].bank_addr === g_copy[1].bank_addr, "bank_addr");
    compare(g_copy[0].chunk_start === g_copy[1].chunk_start, "chunk_start");
    compare(g_copy[0].chunk_base === g_copy[1].chunk_base, "chunk_base");
    compare(g_copy[0].chunk_index === g_copy[1].chunk_index, "chunk_index");
    compare(g_copy[0].chunk_marking === g_copy[1].chunk_marking, "chunk_marking");
    compare(g_copy[0].chunk_win_start === g_copy[1].chunk_win_start, "chunk_win_start");
    compare(g_copy[0].chunk_win_end === g_copy[1].chunk_win_end, "chunk_win_end");
    compare(g_copy[0].chunk_win_empty === g_copy[1].chunk_win_empty, "chunk_win_empty");
    compare(g_copy[0].chunk_row === g_copy[1].chunk_row, "chunk_row");
    compare(g_copy[0].pix_valid === g_copy[1].pix_valid, "pix_valid");
    compare(g_copy[0].pix_first === g_copy[1].pix_first, "pix_first");
    compare(g_copy[0].pix_last === g_copy[1].pix_last, "pix_last");
    compare(g_copy[0].pix_data === g_copy[1].pix_data, "pix_data");
    compare(g_copy[0].chunk_taken === g_copy[1].chunk_taken, "chunk_taken");
    compare(g_copy[0].col_valid === g_copy[1].col_valid, "col_valid");
    compare(g_copy[0].col_sum === g_copy[1].col_sum, "col_sum");
    compare(g_copy[0].col_base === g_copy[1].col_base, "col_base");
    compare(g_copy[0].col_index === g_copy[1].col_index, "col_index");
    compare(g_copy[0].col_marking === g_copy[1].col_marking, "col_marking");
    compare(g_copy[0].col_win_start === g_copy[1].col_win_start, "col_win_start");
    compare(g_copy[0].col_win_end === g_copy[1].col_win_end, "col_win_end");
    compare(g_copy[0].col_win_empty === g_copy[1].col_win_empty, "col_win_empty");
    compare(g_copy[0].col_row === g_copy[1].col_row, "col_row");
    compare(g_copy[0].col_ready === g_copy[1].col_ready, "col_ready");
    compare(g_copy[0].row_valid === g_copy[1].row_valid, "row_valid");
    compare(g_copy[0].row_pending === g_copy[1].row_pending, "row_pending");
    compare(g_copy[0].row_marking === g_copy[1].row_marking, "row_marking");
    compare(g_copy[0].row_index === g_copy[1].row_index, "row_index");
    compare(g_copy[0].row_weight === g_copy[1].row_weight, "row_weight");
    compare(g_copy[0].row_moment === g_copy[1].row_moment, "row_moment");
  end

  // coverage of the gated copy
  localparam int GATES = 15;

  longint closed [GATES];
  longint pixels = 0;
  longint chunks = 0;
  longint rows = 0;
  longint resets = 0;
  longint tests = 0;
  longint test_reads = 0;
  logic [GATES-1:0] enable;
  logic   job_taken = 1'b0;
  string gate_name [GATES] = '{"u_band_reader.u_job_gate", "u_band_reader.u_capture_gate",
                               "u_band_reader.u_pixel_gate",
                               "u_column_summer.u_tag_gate", "u_column_summer.u_partial_gate",
                               "u_column_summer.u_out_gate", "u_scorer_array.u_config_gate",
                               "u_scorer_array.u_stage1_gate", "u_scorer_array.u_stage2_gate",
                               "u_scorer_array.u_stage3_gate", "u_scorer_array.u_stage3b_gate",
                               "u_scorer_array.u_stage4_gate", "u_scorer_array.u_stage5a_gate",
                               "u_scorer_array.u_sum_gate", "u_scorer_array.u_result_gate"};

  assign enable = {g_copy[0].u_scorer_array.u_result_gate.enable,
                   g_copy[0].u_scorer_array.u_sum_gate.enable,
                   g_copy[0].u_scorer_array.u_stage5a_gate.enable,
                   g_copy[0].u_scorer_array.u_stage4_gate.enable,
                   g_copy[0].u_scorer_array.u_stage3b_gate.enable,
                   g_copy[0].u_scorer_array.u_stage3_gate.enable,
                   g_copy[0].u_scorer_array.u_stage2_gate.enable,
                   g_copy[0].u_scorer_array.u_stage1_gate.enable,
                   g_copy[0].u_scorer_array.u_config_gate.enable,
                   g_copy[0].u_column_summer.u_out_gate.enable,
                   g_copy[0].u_column_summer.u_partial_gate.enable,
                   g_copy[0].u_column_summer.u_tag_gate.enable,
                   g_copy[0].u_band_reader.u_pixel_gate.enable,
                   g_copy[0].u_band_reader.u_capture_gate.enable,
                   g_copy[0].u_band_reader.u_job_gate.enable};

  initial begin
    for (int g = 0; g < GATES; g++) begin
      closed[g] = 0;
    end
  end

  always @(negedge clk) begin
    job_taken = job_valid && g_copy[1].job_ready;
    for (int g = 0; g < GATES; g++) begin
      if (!enable[g]) begin
        closed[g]++;
      end
    end
    if (g_copy[1].pix_valid) begin
      pixels++;
    end
    if (g_copy[1].chunk_taken) begin
      chunks++;
    end
    if (g_copy[1].row_valid && row_ready) begin
      rows++;
    end
  end

  // stimulus
  // stretches of traffic, idle, backpressure and memory test follow each
  // other, with resets at random points
  typedef enum int {Busy, Stalled, Idle, Test} mode_t;

  mode_t  mode = Busy;
  int     mode_left = 0;
  int     test_left = 0;
  int     write_percent = 20;
  int     job_percent = 50;
  int     ready_percent = 100;
  logic   test_next;

  function automatic logic chance(input int percent);
    return $urandom_range(99) < percent;
  endfunction

  task automatic new_mode();
    int pick;
    pick = $urandom_range(99);
    mode_left = $urandom_range(4000, 200);
    if (pick < 50) begin
      mode = Busy;
      write_percent = $urandom_range(30, 5);
      job_percent = $urandom_range(100, 20);
      ready_percent = chance(70) ? 100 : $urandom_range(100, 50);
      vsum = chance(40) ? 3'd4 : (chance(50) ? 3'd1 : 3'd2);
    end else if (pick < 62) begin
      mode = Stalled;
      write_percent = $urandom_range(30, 0);
      job_percent = $urandom_range(100, 20);
      ready_percent = $urandom_range(10, 0);
    end else if (pick < 75) begin
      mode = Idle;
      write_percent = chance(50) ? 0 : 5;
      job_percent = 0;
      ready_percent = 100;
    end else begin
      mode = Test;
      mode_left = $urandom_range(chance(80) ? 40 : 400, 8);
      test_left = mode_left;
    end
  endtask

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    // the reset must fall, since gated registers see no clock edge in reset
    #1;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;

    while (cycle < cycles && failures == 0) begin
      // inputs change 1 ns after the edge, away from the gated clocks
      @(posedge clk);
      #1;

      if (mode_left == 0) begin
        new_mode();
      end
      mode_left--;

      // memory test: mbist_active rises and falls with the mode, macro
      // reads only inside, the last one two cycles before the fall
      test_next = (mode == Test) && (mode_left > 0);
      if (test_next && !mbist_active) begin
        tests++;
      end
      bist_read = mbist_active && test_next && (mode_left > 2) && chance(50);
      if (bist_read) begin
        test_reads++;
      end
      bist_data = $urandom;
      mbist_active = test_next;

      // writes
      write_now = chance(write_percent);
      write_address = 9'($urandom);
      write_data = $urandom;

      // jobs, held until taken
      if (job_taken) begin
        job_valid = 1'b0;
      end
      if (!job_valid && chance(job_percent)) begin
        job_valid = 1'b1;
        job_row = 9'($urandom);
        job_slot = 5'($urandom);
        job_window = chance(10) ? {7'd127, 9'd511, 7'd127, 9'd511} : $urandom;
      end

      // scorer configuration and result handshake
      cfg_load = chance(1) && chance(10);
      if (chance(20)) begin
        cfg_bar_width = 5'($urandom_range(16, 2));
        cfg_threshold = chance(10) ? 16'($urandom) : 16'($urandom_range(2000));
      end
      row_ready = chance(ready_percent);

      // reset in mid-run, a few cycles long, released away from the edge
      if (chance(1) && $urandom_range(999) < 20) begin
        rst_n = 1'b0;
        resets++;
        repeat ($urandom_range(4, 1)) @(posedge clk);
        #2;
        rst_n = 1'b1;
      end
    end

    $display("cycles %0d, pixel words %0d, chunks %0d, rows %0d, resets %0d, memory tests %0d with %0d read cycles",
             cycle, pixels, chunks, rows, resets, tests, test_reads);
    for (int g = 0; g < GATES; g++) begin
      $display("%s closed %.3f", gate_name[g], real'(closed[g]) / real'(cycle));
    end
    if (failures == 0) begin
      $display("GATING PASS");
      $finish;
    end
    $fatal(1, "gated and open copies differ");
  end

endmodule
