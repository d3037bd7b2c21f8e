module ldt_band_reader (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             mbist_active,
  input  logic [2:0]       vsum,

  input  logic             write_now,
  input  logic [8:0]       write_address,

  input  logic             job_valid,
  output logic             job_ready,
  input  logic [8:0]       job_row,
  input  logic [4:0]       job_slot,
  input  logic [31:0]      job_window,

  input  logic             chunk_taken,
  output logic             read_idle,

  output logic [7:0]       bank_men,
  output logic [7:0]       bank_wen,
  output logic [7:0]       bank_ren,
  output logic [7:0][8:0]  bank_addr,
  input  logic [7:0][31:0] bank_dout,

  output logic             chunk_start,
  output logic [10:0]      chunk_base,
  output logic [2:0]       chunk_index,
  output logic             chunk_marking,
  output logic [8:0]       chunk_win_start,
  output logic [8:0]       chunk_win_end,
  output logic             chunk_win_empty,
  output logic [8:0]       chunk_row,

  output logic             pix_valid,
  output logic             pix_first,
  output logic             pix_last,
  output logic [255:0]     pix_data
);

  logic             active;
  logic [8:0]       row;
  logic [31:0]      window;
  logic             marking;
  logic [2:0]       chunk;
  logic [1:0]       step;
  logic [4:0]       slot;
  logic [4:0]       first_slot;
  logic [6:0]       group;
  logic [2:0]       shift;
  logic [1:0]       credits;

  logic [1:0]       last_step_value;
  logic             last_step;
  logic             issue;
  logic             chunk_begin;
  logic             chunk_end;
  logic             window_end;
  logic             row_end;
  logic             take_job;

  logic [7:0]       left_origin;
  logic [7:0]       right_origin;
  logic [6:0]       group_upper;
  logic             lower_inside;
  logic             upper_inside;
  logic [7:0]       read_enable;
  logic [7:0][8:0]  read_address;

  logic [8:0]       window_width;
  logic [9:0]       window_end_sum;

  logic [2:0]       tag_valid;
  logic [2:0]       tag_first;
  logic [2:0]       tag_last;
  logic [2:0][2:0]  tag_shift;
  logic [2:0][7:0]  tag_mask;
  logic [7:0][31:0] capture;
  logic [7:0][31:0] masked;
  logic [7:0][31:0] rotated;

  logic             job_load;
  logic             read_done;
  logic             capture_load;
  logic             pixel_load;
  logic             job_clk;
  logic             capture_clk;
  logic             pixel_clk;

  // read sequence
  // reads go oldest row first, VSUM reads a chunk, six chunks a window,
  // left window then right. A chunk starts only with a free output credit.
  assign last_step_value = 2'(vsum - 3'd1);
  assign last_step = step == last_step_value;
  assign issue = active & ~write_now & ((step != 2'd0) | (credits != 2'd2) | chunk_taken);
  assign chunk_begin = issue & (step == 2'd0);
  assign chunk_end = issue & last_step;
  assign window_end = chunk_end & (chunk == 3'd5);
  assign row_end = window_end & marking;
  assign job_ready = ~active | row_end;
  assign take_job = job_valid & job_ready;
  assign read_idle = ~active & (credits == 2'd0);

  // word of the first chunk
  // origin = floor(start / 4) - 4, the word of column base; its upper bits
  // count groups of eight words and the lower three are the rotation.
  assign left_origin = {1'b0, job_window[8:2]} - 8'd4;
  assign right_origin = {1'b0, window[24:18]} - 8'd4;

  // job registers
  // a job is taken only in the last chunk of a marking window, or when idle
  assign job_load = job_valid & (~active | (marking & (chunk == 3'd5)));

  ldt_clock_gate u_job_gate (
    .clk(clk),
    .enable(job_load),
    .test_enable(scan_en),
    .gated_clk(job_clk)
  );

  always_ff @(posedge job_clk or negedge rst_n) begin
    if (!rst_n) begin
      row <= 9'd0;
      window <= 32'd0;
      first_slot <= 5'd0;
    end else if (!mbist_active && take_job) begin
      row <= job_row;
      window <= job_window;
      first_slot <= job_slot - {3'd0, last_step_value};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      marking <= 1'b0;
      chunk <= 3'd0;
      step <= 2'd0;
      slot <= 5'd0;
      group <= 7'd0;
      shift <= 3'd0;
      credits <= 2'd0;
    end else if (mbist_active) begin
      active <= 1'b0;
      credits <= 2'd0;
    end else begin
      credits <= credits + {1'b0, chunk_begin} - {1'b0, chunk_taken};

      if (take_job) begin
        active <= 1'b1;
        marking <= 1'b0;
        chunk <= 3'd0;
        step <= 2'd0;
        slot <= job_slot - {3'd0, last_step_value};
        group <= {{2{left_origin[7]}}, left_origin[7:3]};
        shift <= left_origin[2:0];
      end else if (row_end) begin
        active <= 1'b0;
      end else if (issue) begin
        if (last_step) begin
          step <= 2'd0;
          slot <= first_slot;
        end else begin
          step <= step + 2'd1;
          slot <= slot + 5'd1;
        end

        if (window_end) begin
          chunk <= 3'd0;
          marking <= 1'b1;
          group <= {{2{right_origin[7]}}, right_origin[7:3]};
          shift <= right_origin[2:0];
        end else if (chunk_end) begin
          chunk <= chunk + 3'd1;
          group <= group + 7'd1;
        end
      end
    end
  end

  // bank addresses
  // banks below the rotation hold the words of the next group of eight.
  // words outside 0 to 127 are not read and are zeroed in the crossbar.
  assign group_upper = group + 7'd1;
  assign lower_inside = group[6:4] == 3'd0;
  assign upper_inside = group_upper[6:4] == 3'd0;

  // no scored position uses a column more than 16 right of the window end, so
  // words past that are not read and are zeroed in the crossbar too
  logic [7:0] last_word;

  assign last_word = {1'b0, chunk_win_end[8:2]} + 8'd4;

  for (genvar b = 0; b < 8; b++) begin : g_address
    logic       use_upper;
    logic [7:0] word;

    assign use_upper = b < shift;
    assign word = {1'b0, use_upper ? group_upper[3:0] : group[3:0], 3'(b)};
    assign read_enable[b] = (use_upper ? upper_inside : lower_inside) & (word <= last_word);
    assign read_address[b] = {slot, use_upper ? group_upper[3:0] : group[3:0]};
  end

  // bank ports, writes first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_men <= 8'd0;
      bank_wen <= 8'd0;
      bank_ren <= 8'd0;
      bank_addr <= '0;
    end else if (mbist_active) begin
      bank_men <= 8'd0;
      bank_wen <= 8'd0;
      bank_ren <= 8'd0;
    end else if (write_now) begin
      bank_men <= 8'hff;
      bank_wen <= 8'hff;
      bank_ren <= 8'd0;
      for (int b = 0; b < 8; b++) begin
        bank_addr[b] <= write_address;
      end
    end else if (issue) begin
      bank_men <= read_enable;
      bank_wen <= 8'd0;
      bank_ren <= read_enable;
      bank_addr <= read_address;
    end else begin
      bank_men <= 8'd0;
      bank_wen <= 8'd0;
      bank_ren <= 8'd0;
    end
  end

  // read tags, aligned with the capture register after three stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
      tag_first <= '0;
      tag_last <= '0;
      tag_shift <= '0;
      tag_mask <= '0;
    end else if (mbist_active) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[1:0], issue};
      tag_first <= {tag_first[1:0], step == 2'd0};
      tag_last <= {tag_last[1:0], last_step};
      tag_shift <= {tag_shift[1:0], shift};
      tag_mask <= {tag_mask[1:0], read_enable};
    end
  end

  // capture register
  // bank data arrives late in the cycle, so it goes straight into a flop
  // placed at the macro pins. The macro holds its output between reads.
  // It is clocked after a functional read and while mbist_active is set,
  // because the last read of a memory test reaches the macro outputs at least
  // two cycles before mbist_active falls. The macros keep their outputs
  // through a reset, so read_done resets high to take them in once.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b1;
    end else begin
      read_done <= |bank_ren;
    end
  end

  assign capture_load = read_done | mbist_active;

  ldt_clock_gate u_capture_gate (
    .clk(clk),
    .enable(capture_load),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture <= '0;
    end else begin
      capture <= bank_dout;
    end
  end

  // rotation crossbar
  for (genvar b = 0; b < 8; b++) begin : g_crossbar
    assign masked[b] = capture[b] & {32{tag_mask[2][b]}};
    assign rotated[b] = masked[3'(tag_shift[2] + 3'(b))];
  end

  // pixel output
  // pix_data is seen in every cycle, so it is clocked whenever an input of
  // the crossbar changed at the edge before, not by pix_valid.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_load <= 1'b0;
    end else begin
      pixel_load <= capture_load | (tag_mask[1] != tag_mask[2]) | (tag_shift[1] != tag_shift[2]);
    end
  end

  ldt_clock_gate u_pixel_gate (
    .clk(clk),
    .enable(pixel_load),
    .test_enable(scan_en),
    .gated_clk(pixel_clk)
  );

  always_ff @(posedge pixel_clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_data <= '0;
    end else begin
      pix_data <= rotated;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_valid <= 1'b0;
      pix_first <= 1'b0;
      pix_last <= 1'b0;
    end else begin
      pix_valid <= tag_valid[2] & ~mbist_active;
      pix_first <= tag_first[2];
      pix_last <= tag_last[2];
    end
  end

  // chunk description, taken by the column summer at chunk_begin
  assign chunk_start = chunk_begin;
  assign chunk_base = {group[5:0], shift, 2'b00};
  assign chunk_index = chunk;
  assign chunk_marking = marking;
  assign chunk_win_start = marking ? window[24:16] : window[8:0];
  assign window_width = marking ? {2'b00, window[31:25]} : {2'b00, window[15:9]};
  assign window_end_sum = {1'b0, chunk_win_start} + {1'b0, window_width};
  assign chunk_win_end = window_end_sum[9] ? 9'd511 : window_end_sum[8:0];
  assign chunk_win_empty = (chunk_win_start == 9'd511) & (window_width == 9'd127);
  assign chunk_row = row;

endmodule
