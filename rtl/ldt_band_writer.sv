module ldt_band_writer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             mbist_active,

  input  logic             beat_valid,
  output logic             beat_ready,
  input  logic [63:0]      beat_data,
  input  logic             beat_last,
  input  logic             beat_frame_start,

  input  logic [7:0]       keep_seq,

  output logic             write_now,
  output logic [8:0]       write_address,
  output logic [7:0][31:0] bank_din,

  output logic [7:0]       band_rows,
  output logic [31:0]      band_frame_start
);

  logic [3:0][63:0] gather;
  logic [1:0]       beat_slot;
  logic [3:0]       group;
  logic             padding;
  logic             data_cycle;
  logic [7:0]       row_seq;
  logic [7:0]       row_seq_next;
  logic             slot_free;

  logic             row_start;
  logic             accept;
  logic             group_end;
  logic             row_end;
  logic             start_clk;
  logic [3:0]       gather_clk;

  assign row_start = (group == 4'd0) & (beat_slot == 2'd0) & ~padding;
  assign beat_ready = ~padding & (~row_start | slot_free);
  assign accept = beat_valid & beat_ready;
  assign group_end = accept & ((beat_slot == 2'd3) | beat_last);

  // a short row ends with its last beat and the rest of its groups are
  // written from the cleared gather register, one group a cycle.
  assign write_now = group_end | padding;
  assign write_address = {row_seq[4:0], group};
  assign row_end = write_now & (group == 4'd15);

  // the banks write the gather register in the cycle after write_now
  assign bank_din = gather;

  assign band_rows = row_seq;

  // slot check for the next row
  // keep_seq only moves forward, so a value one cycle old is safe.
  assign row_seq_next = row_end ? row_seq + 8'd1 : row_seq;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_slot <= 2'd0;
      group <= 4'd0;
      padding <= 1'b0;
      data_cycle <= 1'b0;
      row_seq <= 8'd0;
      slot_free <= 1'b1;
    end else if (mbist_active) begin
      beat_slot <= 2'd0;
      group <= 4'd0;
      padding <= 1'b0;
      data_cycle <= 1'b0;
      row_seq <= 8'd0;
      slot_free <= 1'b1;
    end else begin
      if (group_end) begin
        beat_slot <= 2'd0;
      end else if (accept) begin
        beat_slot <= beat_slot + 2'd1;
      end

      if (write_now) begin
        group <= group + 4'd1;
      end

      if (group_end && beat_last && (group != 4'd15)) begin
        padding <= 1'b1;
      end else if (row_end) begin
        padding <= 1'b0;
      end

      data_cycle <= write_now;
      row_seq <= row_seq_next;
      slot_free <= (row_seq_next - keep_seq) < 8'd32;
    end
  end

  // frame start flag of each band slot
  ldt_clock_gate u_start_gate (
    .clk(clk),
    .enable((accept && row_start) || mbist_active),
    .test_enable(scan_en),
    .gated_clk(start_clk)
  );

  always_ff @(posedge start_clk or negedge rst_n) begin
    if (!rst_n) begin
      band_frame_start <= '0;
    end else if (mbist_active) begin
      band_frame_start <= '0;
    end else if (accept && row_start) begin
      band_frame_start[row_seq[4:0]] <= beat_frame_start;
    end
  end

  // gather register, one clock gate a word
  for (genvar k = 0; k < 4; k++) begin : g_gather
    logic [63:0] word;

    ldt_clock_gate u_gather_gate (
      .clk(clk),
      .enable((accept && (beat_slot == 2'(k))) || data_cycle || mbist_active),
      .test_enable(scan_en),
      .gated_clk(gather_clk[k])
    );

    always_ff @(posedge gather_clk[k] or negedge rst_n) begin
      if (!rst_n) begin
        word <= '0;
      end else if (accept && (beat_slot == 2'(k))) begin
        word <= beat_data;
      end else if (data_cycle || mbist_active) begin
        word <= 64'd0;
      end
    end

    assign gather[k] = word;
  end

endmodule
