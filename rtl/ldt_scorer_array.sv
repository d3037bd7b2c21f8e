module ldt_scorer_array #(
  parameter int SCORER_LANES = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         mbist_active,
  input  logic         cfg_load,
  input  logic [4:0]   cfg_bar_width,
  input  logic [15:0]  cfg_threshold,
  input  logic         col_valid,
  output logic         col_ready,
  input  logic [319:0] col_sum,
  input  logic [10:0]  col_base,
  input  logic [2:0]   col_index,
  input  logic         col_marking,
  input  logic [8:0]   col_win_start,
  input  logic [8:0]   col_win_end,
  input  logic         col_win_empty,
  input  logic [8:0]   col_row,
  output logic         row_valid,
  input  logic         row_ready,
  output logic         row_pending,
  output logic         row_marking,
  output logic [8:0]   row_index,
  output logic [14:0]  row_weight,
  output logic [23:0]  row_moment
);

  localparam int LANES = SCORER_LANES;
  localparam int PASSES = (LANES >= 32) ? 1 : 2;
  localparam int GROUPS = LANES / 4;

  // configuration shadows
  logic [4:0]  bar_width;
  logic [3:0]  wide_shift;
  logic [2:0]  left_shift;
  logic [2:0]  right_shift;
  logic [3:0]  half_width;
  logic [13:0] threshold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bar_width <= 5'd6;
      wide_shift <= 4'd4;
      left_shift <= 3'd5;
      right_shift <= 3'd2;
      half_width <= 4'd3;
      threshold <= 14'd64;
    end else if (cfg_load) begin
      bar_width <= cfg_bar_width;
      wide_shift <= 4'(cfg_bar_width - 5'd2);
      left_shift <= 3'(5'd8 - (cfg_bar_width - {1'b0, cfg_bar_width[4:1]}));
      right_shift <= 3'(cfg_bar_width[4:1] - 4'd1);
      half_width <= cfg_bar_width[4:1];
      threshold <= (|cfg_threshold[15:14]) ? 14'h3FFF : cfg_threshold[13:0];
    end
  end

  // chunk acceptance
  // col_ready comes from a flop because the reader plans its bank reads on it. Up to two row
  // results may be outstanding, so the chunk that completes a row always finds a place in
  // the two-entry result queue.
  logic       ready;
  logic       phase;
  logic [1:0] outstanding;
  logic [1:0] outstanding_next;
  logic       last_chunk;
  logic       issue;
  logic       issue_last;
  logic       result_taken;

  assign last_chunk = col_index == 3'd5;
  assign col_ready = ready;
  assign result_taken = row_valid && row_ready;

  generate
    if (PASSES == 1) begin : g_single_pass
      assign issue = col_valid && ready;
      assign issue_last = 1'b1;
      assign phase = 1'b0;
    end else begin : g_double_pass
      // the sender holds the chunk for both passes, and it is taken on the second
      assign issue = col_valid && (ready || (!mbist_active && outstanding != 2'd2));
      assign issue_last = ready;
      assign phase = ready;
    end
  endgenerate

  assign outstanding_next = outstanding + 2'(issue && last_chunk && !phase) - 2'(result_taken);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
      outstanding <= '0;
    end else if (mbist_active) begin
      ready <= 1'b0;
      outstanding <= '0;
    end else begin
      outstanding <= outstanding_next;
      if (PASSES == 1) begin
        ready <= outstanding_next != 2'd2;
      end else begin
        ready <= issue && !phase;
      end
    end
  end

  assign row_pending = outstanding != 2'd0;

  // prefix sums within groups of four columns
  logic [9:0]  column [32];
  logic [10:0] pair [32];
  logic [11:0] quad [32];
  logic signed [10:0] first_position;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      column[i] = col_sum[10*i +: 10];
    end
    for (int i = 0; i < 32; i++) begin
      if (i % 2 == 1) begin
        pair[i] = column[i - 1] + column[i];
      end else begin
        pair[i] = {1'b0, column[i]};
      end
    end
    for (int i = 0; i < 32; i++) begin
      if (i % 4 >= 2) begin
        quad[i] = pair[i - i % 4 + 1] + pair[i];
      end else begin
        quad[i] = {1'b0, pair[i]};
      end
    end
  end

  assign first_position = col_base - 11'sd24 + (phase ? 11'(LANES) : 11'sd0) + 11'(half_width);

  logic        valid1;
  logic        pass1;
  logic        last1;
  logic        first1;
  logic        final1;
  logic        marking1;
  logic [8:0]  row1;
  logic signed [10:0] position1;
  logic [8:0]  start1;
  logic [8:0]  end1;
  logic        empty1;
  logic [11:0] quad1 [32];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      pass1 <= 1'b0;
      last1 <= 1'b0;
      first1 <= 1'b0;
      final1 <= 1'b0;
      marking1 <= 1'b0;
      row1 <= '0;
      position1 <= '0;
      start1 <= '0;
      end1 <= '0;
      empty1 <= 1'b0;
      for (int i = 0; i < 32; i++) begin
        quad1[i] <= '0;
      end
    end else begin
      valid1 <= issue && !mbist_active;
      pass1 <= (PASSES == 2) && phase;
      last1 <= issue_last;
      first1 <= (col_index == 3'd0) && !((PASSES == 2) && phase);
      final1 <= last_chunk && issue_last;
      marking1 <= col_marking;
      row1 <= col_row;
      position1 <= first_position;
      start1 <= col_win_start;
      end1 <= col_win_end;
      empty1 <= col_win_empty;
      for (int i = 0; i < 32; i++) begin
        quad1[i] <= quad[i];
      end
    end
  end

  // prefix sums within each half chunk, window bounds by lane
  logic [12:0] octet [32];
  logic [13:0] sixteen [32];
  logic signed [11:0] low_lane;
  logic signed [11:0] high_lane;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      if (i % 8 >= 4) begin
        octet[i] = quad1[i - i % 8 + 3] + quad1[i];
      end else begin
        octet[i] = {1'b0, quad1[i]};
      end
    end
    for (int i = 0; i < 32; i++) begin
      if (i % 16 >= 8) begin
        sixteen[i] = octet[i - i % 16 + 7] + octet[i];
      end else begin
        sixteen[i] = {1'b0, octet[i]};
      end
    end
  end

  assign low_lane = $signed({3'b000, start1}) - 12'(position1);
  assign high_lane = empty1 ? -12'sd1 : $signed({3'b000, end1}) - 12'(position1);

  logic        valid2;
  logic        pass2;
  logic        last2;
  logic        first2;
  logic        final2;
  logic        marking2;
  logic [8:0]  row2;
  logic signed [10:0] position2;
  logic signed [11:0] low2;
  logic signed [11:0] high2;
  logic [13:0] half_prefix [32];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid2 <= 1'b0;
      pass2 <= 1'b0;
      last2 <= 1'b0;
      first2 <= 1'b0;
      final2 <= 1'b0;
      marking2 <= 1'b0;
      row2 <= '0;
      position2 <= '0;
      low2 <= '0;
      high2 <= '0;
      for (int i = 0; i < 32; i++) begin
        half_prefix[i] <= '0;
      end
    end else begin
      valid2 <= valid1 && !mbist_active;
      pass2 <= pass1;
      last2 <= last1;
      first2 <= first1;
      final2 <= final1;
      marking2 <= marking1;
      row2 <= row1;
      position2 <= position1;
      low2 <= low_lane;
      high2 <= high_lane;
      for (int i = 0; i < 32; i++) begin
        half_prefix[i] <= sixteen[i];
      end
    end
  end

  // box sums F(m) = P(m + w) - P(m) for m = -16 .. 15 around the chunk start
  // the prefix P is kept modulo 2^14, which is exact for the differences because a box sum stays below 2^14.
  // the upper half chunk is summed from column 16, so a box crossing column 16 adds the lower half total.
  logic [13:0] previous_prefix [16];
  logic [13:0] prefix_source [46];
  logic [13:0] prefix_shift8 [39];
  logic [13:0] prefix_shift4 [35];
  logic [13:0] prefix_shift2 [33];
  logic [13:0] prefix_far [32];
  logic [13:0] prefix_near [32];
  logic [13:0] box [32];

  always_comb begin
    for (int q = 0; q < 46; q++) begin
      if (q < 14) begin
        prefix_source[q] = previous_prefix[q + 2];
      end else if (q == 14) begin
        prefix_source[q] = '0;
      end else begin
        prefix_source[q] = half_prefix[q - 15];
      end
    end
    for (int o = 0; o < 32; o++) begin
      if (o < 16) begin
        prefix_near[o] = previous_prefix[o];
      end else if (o == 16) begin
        prefix_near[o] = '0;
      end else begin
        prefix_near[o] = half_prefix[o - 17];
      end
    end

    for (int q = 0; q < 39; q++) begin
      prefix_shift8[q] = (wide_shift[3] && q + 8 < 46) ? prefix_source[(q + 8 < 46) ? q + 8 : 0] : prefix_source[q];
    end
    for (int q = 0; q < 35; q++) begin
      prefix_shift4[q] = wide_shift[2] ? prefix_shift8[q + 4] : prefix_shift8[q];
    end
    for (int q = 0; q < 33; q++) begin
      prefix_shift2[q] = wide_shift[1] ? prefix_shift4[q + 2] : prefix_shift4[q];
    end
    for (int o = 0; o < 32; o++) begin
      prefix_far[o] = wide_shift[0] ? prefix_shift2[o + 1] : prefix_shift2[o];
    end

    // only boxes from m = 1 on can reach past column 16
    for (int o = 0; o < 32; o++) begin
      if (o >= 17 && o + 32'(bar_width) >= 33) begin
        box[o] = prefix_far[o] - prefix_near[o] + half_prefix[15];
      end else begin
        box[o] = prefix_far[o] - prefix_near[o];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < 16; j++) begin
        previous_prefix[j] <= '0;
      end
    end else if (valid2 && last2) begin
      previous_prefix[0] <= 14'(0) - half_prefix[31];
      for (int j = 1; j < 16; j++) begin
        previous_prefix[j] <= half_prefix[j + 15] - half_prefix[31];
      end
    end
  end

  logic        valid3;
  logic        pass3;
  logic        last3;
  logic        first3;
  logic        final3;
  logic        marking3;
  logic [8:0]  row3;
  logic signed [10:0] position3;
  logic signed [11:0] low3;
  logic signed [11:0] high3;
  logic [13:0] box3 [32];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid3 <= 1'b0;
      pass3 <= 1'b0;
      last3 <= 1'b0;
      first3 <= 1'b0;
      final3 <= 1'b0;
      marking3 <= 1'b0;
      row3 <= '0;
      position3 <= '0;
      low3 <= '0;
      high3 <= '0;
      for (int i = 0; i < 32; i++) begin
        box3[i] <= '0;
      end
    end else begin
      valid3 <= valid2 && !mbist_active;
      pass3 <= pass2;
      last3 <= last2;
      first3 <= first2;
      final3 <= final2;
      marking3 <= marking2;
      row3 <= row2;
      position3 <= position2;
      low3 <= low2;
      high3 <= high2;
      for (int i = 0; i < 32; i++) begin
        box3[i] <= box[i];
      end
    end
  end

  // response R(y + h) = 2F(y) - F(y - hc) - F(y + h) per lane, window gate
  logic [13:0] previous_box [16];
  logic [13:0] box_all [48];
  logic [13:0] pass_box [LANES + 16];
  logic [13:0] left_shift4 [LANES + 3];
  logic [13:0] left_shift2 [LANES + 1];
  logic [13:0] left_box [LANES];
  logic [13:0] right_shift4 [LANES + 3];
  logic [13:0] right_shift2 [LANES + 1];
  logic [13:0] right_box [LANES];
  logic [LANES-1:0] lane_enable;
  logic [14:0] response [LANES];
  logic [7:0]  weight [LANES];

  always_comb begin
    for (int j = 0; j < 48; j++) begin
      if (j < 16) begin
        box_all[j] = previous_box[j];
      end else begin
        box_all[j] = box3[j - 16];
      end
    end
    for (int q = 0; q < LANES + 16; q++) begin
      if (PASSES == 2 && pass3) begin
        pass_box[q] = (q + LANES < 48) ? box_all[(q + LANES < 48) ? q + LANES : 0] : 14'd0;
      end else begin
        pass_box[q] = (q < 48) ? box_all[(q < 48) ? q : 0] : 14'd0;
      end
    end

    for (int q = 0; q < LANES + 3; q++) begin
      left_shift4[q] = left_shift[2] ? pass_box[q + 4] : pass_box[q];
      right_shift4[q] = right_shift[2] ? pass_box[q + 13] : pass_box[q + 9];
    end
    for (int q = 0; q < LANES + 1; q++) begin
      left_shift2[q] = left_shift[1] ? left_shift4[q + 2] : left_shift4[q];
      right_shift2[q] = right_shift[1] ? right_shift4[q + 2] : right_shift4[q];
    end
    for (int i = 0; i < LANES; i++) begin
      left_box[i] = left_shift[0] ? left_shift2[i + 1] : left_shift2[i];
      right_box[i] = right_shift[0] ? right_shift2[i + 1] : right_shift2[i];
    end

    for (int i = 0; i < LANES; i++) begin
      lane_enable[i] = (12'(i) >= low3) && (12'(i) <= high3) && !(pass3 && (i + LANES >= 32));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < 16; j++) begin
        previous_box[j] <= '0;
      end
    end else if (valid3 && last3) begin
      for (int j = 0; j < 16; j++) begin
        previous_box[j] <= box3[j + 16];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      response[i] = {pass_box[i + 8], 1'b0} - {1'b0, left_box[i]} - {1'b0, right_box[i]};
    end
  end

  logic        response_valid;
  logic        response_first;
  logic        response_final;
  logic        response_marking;
  logic [8:0]  response_row;
  logic signed [10:0] response_position;
  logic [14:0] response_lane [LANES];
  logic [LANES-1:0] response_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
      response_first <= 1'b0;
      response_final <= 1'b0;
      response_marking <= 1'b0;
      response_row <= '0;
      response_position <= '0;
      response_enable <= '0;
      for (int i = 0; i < LANES; i++) begin
        response_lane[i] <= '0;
      end
    end else begin
      response_valid <= valid3 && !mbist_active;
      response_first <= first3;
      response_final <= final3;
      response_marking <= marking3;
      response_row <= row3;
      response_position <= position3;
      response_enable <= lane_enable;
      for (int i = 0; i < LANES; i++) begin
        response_lane[i] <= response[i];
      end
    end
  end

  // threshold, saturation and window gate
  generate
    for (genvar i = 0; i < LANES; i++) begin : g_lane
      ldt_scorer_lane u_lane (
        .response(response_lane[i]),
        .threshold(threshold),
        .enable(response_enable[i]),
        .weight(weight[i])
      );
    end
  endgenerate

  logic        valid4;
  logic        first4;
  logic        final4;
  logic        marking4;
  logic [8:0]  row4;
  logic signed [10:0] position4;
  logic [7:0]  weight4 [LANES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid4 <= 1'b0;
      first4 <= 1'b0;
      final4 <= 1'b0;
      marking4 <= 1'b0;
      row4 <= '0;
      position4 <= '0;
      for (int i = 0; i < LANES; i++) begin
        weight4[i] <= '0;
      end
    end else begin
      valid4 <= response_valid && !mbist_active;
      first4 <= response_first;
      final4 <= response_final;
      marking4 <= response_marking;
      row4 <= response_row;
      position4 <= response_position;
      for (int i = 0; i < LANES; i++) begin
        weight4[i] <= weight[i];
      end
    end
  end

  // group sums, lane i = 4a + b
  logic [9:0]  group_sum [GROUPS];
  logic [12:0] column_sum [4];

  always_comb begin
    for (int a = 0; a < GROUPS; a++) begin
      group_sum[a] = 10'(weight4[4*a]) + 10'(weight4[4*a + 1]) + 10'(weight4[4*a + 2]) + 10'(weight4[4*a + 3]);
    end
    for (int b = 0; b < 4; b++) begin
      column_sum[b] = '0;
      for (int a = 0; a < GROUPS; a++) begin
        column_sum[b] = column_sum[b] + 13'(weight4[4*a + b]);
      end
    end
  end

  logic        valid5;
  logic        first5;
  logic        final5;
  logic        marking5;
  logic [8:0]  row5;
  logic signed [10:0] position5;
  logic [9:0]  group5 [GROUPS];
  logic [12:0] column5 [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid5 <= 1'b0;
      first5 <= 1'b0;
      final5 <= 1'b0;
      marking5 <= 1'b0;
      row5 <= '0;
      position5 <= '0;
      for (int a = 0; a < GROUPS; a++) begin
        group5[a] <= '0;
      end
      for (int b = 0; b < 4; b++) begin
        column5[b] <= '0;
      end
    end else begin
      valid5 <= valid4 && !mbist_active;
      first5 <= first4;
      final5 <= final4;
      marking5 <= marking4;
      row5 <= row4;
      position5 <= position4;
      for (int a = 0; a < GROUPS; a++) begin
        group5[a] <= group_sum[a];
      end
      for (int b = 0; b < 4; b++) begin
        column5[b] <= column_sum[b];
      end
    end
  end

  // pass weight and lane moment
  logic [12:0] pass_weight;
  logic [16:0] lane_moment;

  always_comb begin
    pass_weight = '0;
    lane_moment = '0;
    for (int a = 0; a < GROUPS; a++) begin
      pass_weight = pass_weight + 13'(group5[a]);
      lane_moment = lane_moment + 17'(group5[a]) * 17'(4 * a);
    end
    for (int b = 1; b < 4; b++) begin
      lane_moment = lane_moment + 17'(column5[b]) * 17'(b);
    end
  end

  logic        valid6;
  logic        first6;
  logic        final6;
  logic        marking6;
  logic [8:0]  row6;
  logic signed [10:0] position6;
  logic [12:0] weight6;
  logic [16:0] moment6;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid6 <= 1'b0;
      first6 <= 1'b0;
      final6 <= 1'b0;
      marking6 <= 1'b0;
      row6 <= '0;
      position6 <= '0;
      weight6 <= '0;
      moment6 <= '0;
    end else begin
      valid6 <= valid5 && !mbist_active;
      first6 <= first5;
      final6 <= final5;
      marking6 <= marking5;
      row6 <= row5;
      position6 <= position5;
      weight6 <= pass_weight;
      moment6 <= lane_moment;
    end
  end

  // moment of the pass, position of lane 0 times weight plus lane moment
  // the pass moment is never negative and below 2^24, so it is formed modulo 2^24
  logic [23:0] pass_moment;

  assign pass_moment = 24'(position6) * 24'(weight6) + 24'(moment6);

  logic        valid7;
  logic        first7;
  logic        final7;
  logic        marking7;
  logic [8:0]  row7;
  logic [12:0] weight7;
  logic [23:0] moment7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid7 <= 1'b0;
      first7 <= 1'b0;
      final7 <= 1'b0;
      marking7 <= 1'b0;
      row7 <= '0;
      weight7 <= '0;
      moment7 <= '0;
    end else begin
      valid7 <= valid6 && !mbist_active;
      first7 <= first6;
      final7 <= final6;
      marking7 <= marking6;
      row7 <= row6;
      weight7 <= weight6;
      moment7 <= pass_moment;
    end
  end

  // row sums and row result
  logic [14:0] window_weight;
  logic [23:0] window_moment;
  logic [14:0] next_weight;
  logic [23:0] next_moment;

  assign next_weight = (first7 ? 15'd0 : window_weight) + 15'(weight7);
  assign next_moment = (first7 ? 24'd0 : window_moment) + moment7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_weight <= '0;
      window_moment <= '0;
    end else if (valid7) begin
      window_weight <= next_weight;
      window_moment <= next_moment;
    end
  end

  // two-entry result queue
  logic        spare_valid;
  logic        spare_marking;
  logic [8:0]  spare_row;
  logic [14:0] spare_weight;
  logic [23:0] spare_moment;
  logic        result_in;

  assign result_in = valid7 && final7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
      row_marking <= 1'b0;
      row_index <= '0;
      row_weight <= '0;
      row_moment <= '0;
      spare_valid <= 1'b0;
      spare_marking <= 1'b0;
      spare_row <= '0;
      spare_weight <= '0;
      spare_moment <= '0;
    end else if (mbist_active) begin
      row_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (!row_valid || row_ready) begin
        if (spare_valid) begin
          row_valid <= 1'b1;
          row_marking <= spare_marking;
          row_index <= spare_row;
          row_weight <= spare_weight;
          row_moment <= spare_moment;
        end else begin
          row_valid <= result_in;
          row_marking <= marking7;
          row_index <= row7;
          row_weight <= next_weight;
          row_moment <= next_moment;
        end
      end
      if (result_in && row_valid && !row_ready) begin
        spare_valid <= 1'b1;
        spare_marking <= marking7;
        spare_row <= row7;
        spare_weight <= next_weight;
        spare_moment <= next_moment;
      end else if (result_in && spare_valid) begin
        spare_marking <= marking7;
        spare_row <= row7;
        spare_weight <= next_weight;
        spare_moment <= next_moment;
      end else if (!row_valid || row_ready) begin
        spare_valid <= 1'b0;
      end
    end
  end

endmodule
