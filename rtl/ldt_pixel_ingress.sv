module ldt_pixel_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        mbist_active,

  input  logic [63:0] s_pix_tdata,
  input  logic        s_pix_tvalid,
  output logic        s_pix_tready,
  input  logic        s_pix_tlast,
  input  logic        s_pix_tuser,

  output logic        beat_valid,
  input  logic        beat_ready,
  output logic [63:0] beat_data,
  output logic        beat_last,
  output logic        beat_frame_start,

  output logic        ev_short_frame,
  output logic        ev_dropped_beat,
  output logic        ev_short_row,
  output logic        ev_long_row
);

  logic        accept_enable;
  logic [1:0]  queue_count;
  logic [65:0] queue_head;
  logic [65:0] queue_tail;
  logic [65:0] queue_in;
  logic        push;
  logic        pop;

  logic        in_frame;
  logic [9:0]  row_count;
  logic [5:0]  beat_count;
  logic        long_drop;
  logic        long_counted;

  logic [63:0] head_data;
  logic        head_last;
  logic        head_user;
  logic        out_free;
  logic        step;
  logic        pad_row;
  logic        start_frame;
  logic        drop_long;
  logic        drop_outside;
  logic        pass_beat;
  logic        row_full;
  logic        pass_row_end;
  logic        row_done;
  logic        emit;
  logic        beat_clk;
  logic        tail_clk;

  // input queue
  // two entries let tready come straight from flops at full rate.
  assign s_pix_tready = accept_enable & ~mbist_active & (queue_count != 2'd2);
  assign push = s_pix_tvalid & s_pix_tready;
  assign queue_in = {s_pix_tuser, s_pix_tlast, s_pix_tdata};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept_enable <= 1'b0;
    end else begin
      accept_enable <= 1'b1;
    end
  end

  // the queue keeps its beats through a memory BIST run
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
    end else begin
      if (push && !pop) begin
        queue_count <= queue_count + 2'd1;
      end else if (pop && !push) begin
        queue_count <= queue_count - 2'd1;
      end
    end
  end

  // the head shares the gate of the beat registers, as step covers every pop
  ldt_clock_gate u_beat_gate (
    .clk(clk),
    .enable(push || step),
    .test_enable(scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= '0;
    end else begin
      if (push && !pop) begin
        if (queue_count == 2'd0) begin
          queue_head <= queue_in;
        end
      end else if (pop && !push) begin
        queue_head <= queue_tail;
      end else if (pop && push) begin
        if (queue_count == 2'd1) begin
          queue_head <= queue_in;
        end else begin
          queue_head <= queue_tail;
        end
      end
    end
  end

  // a push with a pop never loads the tail, since a pop needs an entry and a push a free one
  ldt_clock_gate u_tail_gate (
    .clk(clk),
    .enable(push && !pop && queue_count != 2'd0),
    .test_enable(scan_en),
    .gated_clk(tail_clk)
  );

  always_ff @(posedge tail_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_tail <= '0;
    end else begin
      if (push && !pop) begin
        if (queue_count != 2'd0) begin
          queue_tail <= queue_in;
        end
      end else if (pop && push) begin
        if (queue_count != 2'd1) begin
          queue_tail <= queue_in;
        end
      end
    end
  end

  // framing of the head beat
  assign head_data = queue_head[63:0];
  assign head_last = queue_head[64];
  assign head_user = queue_head[65];
  assign out_free = ~beat_valid | beat_ready;
  assign step = (queue_count != 2'd0) & out_free & ~mbist_active;

  // an early tuser in mid-row first closes the row with a zero beat and
  // stays at the head, so the next step starts the new frame with it.
  assign pad_row = step & head_user & (beat_count != 6'd0);
  assign start_frame = step & head_user & (beat_count == 6'd0);
  assign drop_long = step & ~head_user & long_drop;
  assign drop_outside = step & ~head_user & ~long_drop & ~in_frame;
  assign pass_beat = step & ~head_user & ~long_drop & in_frame;
  assign pop = start_frame | drop_long | drop_outside | pass_beat;

  assign row_full = beat_count == 6'd63;
  assign pass_row_end = pass_beat & (head_last | row_full);
  assign row_done = pad_row | (start_frame & head_last) | pass_row_end;
  assign emit = pad_row | start_frame | pass_beat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      row_count <= 10'd0;
      beat_count <= 6'd0;
      long_drop <= 1'b0;
      long_counted <= 1'b0;
    end else if (mbist_active) begin
      in_frame <= 1'b0;
      row_count <= 10'd0;
      beat_count <= 6'd0;
      long_drop <= 1'b0;
      long_counted <= 1'b0;
    end else begin
      if (start_frame) begin
        in_frame <= 1'b1;
        row_count <= {9'd0, head_last};
        beat_count <= head_last ? 6'd0 : 6'd1;
      end else begin
        if (row_done) begin
          row_count <= row_count + 10'd1;
          beat_count <= 6'd0;
          if (row_count == 10'd511) begin
            in_frame <= 1'b0;
          end
        end else if (pass_beat) begin
          beat_count <= beat_count + 6'd1;
        end
      end

      // long rows
      if (start_frame) begin
        long_drop <= 1'b0;
      end else if (pass_beat && row_full && !head_last) begin
        long_drop <= 1'b1;
        long_counted <= 1'b0;
      end else if (drop_long) begin
        long_counted <= 1'b1;
        if (head_last) begin
          long_drop <= 1'b0;
        end
      end
    end
  end

  // beat to the band writer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else if (mbist_active) begin
      beat_valid <= 1'b0;
    end else if (emit) begin
      beat_valid <= 1'b1;
    end else if (beat_ready) begin
      beat_valid <= 1'b0;
    end
  end

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_data <= '0;
      beat_last <= 1'b0;
      beat_frame_start <= 1'b0;
    end else if (!mbist_active && emit) begin
      beat_data <= pad_row ? 64'd0 : head_data;
      beat_last <= row_done;
      beat_frame_start <= start_frame;
    end
  end

  // event pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_short_frame <= 1'b0;
      ev_dropped_beat <= 1'b0;
      ev_short_row <= 1'b0;
      ev_long_row <= 1'b0;
    end else begin
      ev_short_frame <= start_frame & in_frame;
      ev_dropped_beat <= drop_outside;
      ev_short_row <= pad_row | (start_frame & head_last) | (pass_beat & head_last & ~row_full);
      ev_long_row <= drop_long & ~long_counted;
    end
  end

endmodule
