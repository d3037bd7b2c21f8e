module ldt_column_summer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         mbist_active,

  input  logic         pix_valid,
  input  logic         pix_first,
  input  logic         pix_last,
  input  logic [255:0] pix_data,

  input  logic         chunk_start,
  input  logic [10:0]  chunk_base,
  input  logic [2:0]   chunk_index,
  input  logic         chunk_marking,
  input  logic [8:0]   chunk_win_start,
  input  logic [8:0]   chunk_win_end,
  input  logic         chunk_win_empty,
  input  logic [8:0]   chunk_row,

  output logic         col_valid,
  input  logic         col_ready,
  output logic [319:0] col_sum,
  output logic [10:0]  col_base,
  output logic [2:0]   col_index,
  output logic         col_marking,
  output logic [8:0]   col_win_start,
  output logic [8:0]   col_win_end,
  output logic         col_win_empty,
  output logic [8:0]   col_row,
  output logic         chunk_taken
);

  localparam int TagWidth = 43;

  logic [1:0][TagWidth-1:0] tag_store;
  logic                     tag_write;
  logic                     tag_read;
  logic [TagWidth-1:0]      tag_in;
  logic [TagWidth-1:0]      tag_out;

  logic [31:0][9:0]         partial;
  logic [31:0][9:0]         sum;
  logic                     partial_full;
  logic                     out_free;
  logic                     chunk_done;
  logic                     load_from_sum;
  logic                     load_from_partial;
  logic                     out_load;
  logic                     tag_clk;
  logic                     partial_clk;
  logic                     out_clk;

  // chunk descriptions, two in flight at most
  assign tag_in = {chunk_row, chunk_win_empty, chunk_win_end, chunk_win_start, chunk_marking, chunk_index, chunk_base};
  assign tag_out = tag_store[tag_read];

  ldt_clock_gate u_tag_gate (
    .clk(clk),
    .enable(chunk_start),
    .test_enable(scan_en),
    .gated_clk(tag_clk)
  );

  always_ff @(posedge tag_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_store <= '0;
    end else if (!mbist_active && chunk_start) begin
      tag_store[tag_write] <= tag_in;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_write <= 1'b0;
    end else if (mbist_active) begin
      tag_write <= 1'b0;
    end else if (chunk_start) begin
      tag_write <= ~tag_write;
    end
  end

  // adders
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      sum[i] = (pix_first ? 10'd0 : partial[i]) + {2'b00, pix_data[8*i +: 8]};
    end
  end

  // a finished chunk waits in the partial register while the output is
  // held. The reader's two credits keep new reads out until it moves on.
  assign out_free = ~col_valid | col_ready;
  assign chunk_done = pix_valid & pix_last;
  assign load_from_partial = partial_full & out_free;
  assign load_from_sum = chunk_done & out_free & ~partial_full;
  assign chunk_taken = col_valid & col_ready;

  ldt_clock_gate u_partial_gate (
    .clk(clk),
    .enable(pix_valid),
    .test_enable(scan_en),
    .gated_clk(partial_clk)
  );

  always_ff @(posedge partial_clk or negedge rst_n) begin
    if (!rst_n) begin
      partial <= '0;
    end else if (!mbist_active && pix_valid && !load_from_sum) begin
      partial <= sum;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_full <= 1'b0;
    end else if (mbist_active) begin
      partial_full <= 1'b0;
    end else begin
      if (load_from_partial) begin
        partial_full <= 1'b0;
      end else if (chunk_done && !load_from_sum) begin
        partial_full <= 1'b1;
      end
    end
  end

  // output
  assign out_load = load_from_partial | load_from_sum;

  ldt_clock_gate u_out_gate (
    .clk(clk),
    .enable(out_load),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      col_sum <= '0;
      col_base <= 11'd0;
      col_index <= 3'd0;
      col_marking <= 1'b0;
      col_win_start <= 9'd0;
      col_win_end <= 9'd0;
      col_win_empty <= 1'b0;
      col_row <= 9'd0;
    end else if (!mbist_active && (load_from_partial || load_from_sum)) begin
      col_sum <= load_from_partial ? partial : sum;
      {col_row, col_win_empty, col_win_end, col_win_start, col_marking, col_index, col_base} <= tag_out;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      col_valid <= 1'b0;
      tag_read <= 1'b0;
    end else if (mbist_active) begin
      col_valid <= 1'b0;
      tag_read <= 1'b0;
    end else if (load_from_partial || load_from_sum) begin
      col_valid <= 1'b1;
      tag_read <= ~tag_read;
    end else if (col_ready) begin
      col_valid <= 1'b0;
    end
  end

endmodule
