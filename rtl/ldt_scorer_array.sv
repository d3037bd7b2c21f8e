module ldt_scorer_array #(
  parameter int SCORER_LANES = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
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

  // a step scores LANES positions from LANES new columns, and a window of six chunks is
  // 192 columns, so it takes 192 / LANES steps
  localparam int LANES = SCORER_LANES;
  localparam int GROUPS = LANES / 8;
  localparam int PHASES = (LANES == 24) ? 4 : ((LANES == 16) ? 2 : 1);
  localparam int SPAN = 1 << $clog2(LANES);
  localparam int LEVELS = $clog2(LANES);
  localparam int COPIES = (LANES + 16) / 8;

  // configuration shadows
  // the shift selects are copied once per eight buffer entries to keep their fanout low
  logic [3:0]  wide_shift [COPIES];
  logic [2:0]  half_shift [COPIES];
  logic [3:0]  lag;
  logic [7:0]  end_offset;
  logic [15:0] start_level;
  logic        config_clk;

  ldt_clock_gate u_config_gate (
    .clk(clk),
    .enable(cfg_load),
    .test_enable(scan_en),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < COPIES; c++) begin
        wide_shift[c] <= 4'd10;
        half_shift[c] <= 3'd5;
      end
      lag <= 4'd5;
      end_offset <= 8'd187;
      start_level <= -16'sd64;
    end else if (cfg_load) begin
      for (int c = 0; c < COPIES; c++) begin
        wide_shift[c] <= 4'(5'd16 - cfg_bar_width);
        half_shift[c] <= 3'(4'd8 - {1'b0, cfg_bar_width[4:1]});
      end
      lag <= 4'(cfg_bar_width - 5'd1);
      end_offset <= 8'(9'd193 - {4'd0, cfg_bar_width});
      start_level <= (|cfg_threshold[15:14]) ? -16'sd16383 : -{2'b00, cfg_threshold[13:0]};
    end
  end

  // step sequencing and chunk acceptance
  // col_ready is a flop because the reader plans its bank reads on it. A chunk is held by
  // the sender until its last step, which takes it.
  logic [3:0] step;
  logic [3:0] step_next;
  logic [1:0] phase;
  logic [1:0] phase_next;
  logic       take;
  logic       take_next;
  logic       ready;
  logic       advance;
  logic       window_last;
  logic [1:0] outstanding;
  logic [1:0] outstanding_next;
  logic       result_taken;

  assign phase = 2'(step % 4'(PHASES));
  assign step_next = window_last ? 4'd0 : step + 4'd1;
  assign phase_next = 2'(step_next % 4'(PHASES));
  assign take = (PHASES == 1) || (PHASES == 2 && phase == 2'd1) || (PHASES == 4 && phase != 2'd2);
  assign take_next = (PHASES == 1) || (PHASES == 2 && phase_next == 2'd1) || (PHASES == 4 && phase_next != 2'd2);
  assign advance = col_valid && !mbist_active && (take ? ready : outstanding != 2'd2);
  assign window_last = take && col_index == 3'd5;
  assign result_taken = row_valid && row_ready;
  assign outstanding_next = outstanding + 2'(advance && window_last) - 2'(result_taken);
  assign col_ready = ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
      ready <= 1'b0;
      outstanding <= '0;
    end else if (mbist_active) begin
      step <= '0;
      ready <= 1'b0;
      outstanding <= '0;
    end else begin
      if (advance) begin
        step <= step_next;
      end
      outstanding <= outstanding_next;
      ready <= (advance ? take_next : take) && outstanding_next != 2'd2;
    end
  end

  assign row_pending = outstanding != 2'd0;

  // pipeline clocks
  // A stage's data is clocked only when the stage before it is valid. What a
  // stage holds while it is not valid reaches no output, because the window
  // sums and the carry that finally take it load only under a valid.
  logic valid1;
  logic valid2;
  logic valid3;
  logic valid3b;
  logic valid4;
  logic valid5a;
  logic valid5;
  logic stage1_clk;
  logic stage2_clk;
  logic stage3_clk;
  logic stage3b_clk;
  logic stage4_clk;
  logic stage5a_clk;
  logic sum_clk;

  ldt_clock_gate u_stage1_gate (
    .clk(clk),
    .enable(advance),
    .test_enable(scan_en),
    .gated_clk(stage1_clk)
  );

  ldt_clock_gate u_stage2_gate (
    .clk(clk),
    .enable(valid1 | mbist_active),
    .test_enable(scan_en),
    .gated_clk(stage2_clk)
  );

  ldt_clock_gate u_stage3_gate (
    .clk(clk),
    .enable(valid2),
    .test_enable(scan_en),
    .gated_clk(stage3_clk)
  );

  ldt_clock_gate u_stage3b_gate (
    .clk(clk),
    .enable(valid3),
    .test_enable(scan_en),
    .gated_clk(stage3b_clk)
  );

  ldt_clock_gate u_stage4_gate (
    .clk(clk),
    .enable(valid3b),
    .test_enable(scan_en),
    .gated_clk(stage4_clk)
  );

  ldt_clock_gate u_stage5a_gate (
    .clk(clk),
    .enable(valid4),
    .test_enable(scan_en),
    .gated_clk(stage5a_clk)
  );

  ldt_clock_gate u_sum_gate (
    .clk(clk),
    .enable(valid5a | valid5),
    .test_enable(scan_en),
    .gated_clk(sum_clk)
  );

  // columns of the step
  // with 24 lanes four steps cover three chunks, and the last two groups of a chunk are kept
  // for the step after it
  logic [79:0] live [4];
  logic [79:0] lane_group [GROUPS];
  logic [9:0]  column [LANES];

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      live[g] = col_sum[80*g +: 80];
    end
  end

  generate
    if (PHASES == 1) begin : g_whole
      for (genvar g = 0; g < GROUPS; g++) begin : g_group
        assign lane_group[g] = live[g];
      end
    end else begin : g_parts
      logic [1:0] group_phase [GROUPS];

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          for (int g = 0; g < GROUPS; g++) begin
            group_phase[g] <= '0;
          end
        end else if (mbist_active) begin
          for (int g = 0; g < GROUPS; g++) begin
            group_phase[g] <= '0;
          end
        end else if (advance) begin
          for (int g = 0; g < GROUPS; g++) begin
            group_phase[g] <= phase_next;
          end
        end
      end

      if (PHASES == 2) begin : g_halves
        for (genvar g = 0; g < GROUPS; g++) begin : g_group
          assign lane_group[g] = group_phase[g][0] ? live[g + 2] : live[g];
        end
      end else begin : g_thirds
        logic [79:0] kept [2];

        always_ff @(posedge stage1_clk or negedge rst_n) begin
          if (!rst_n) begin
            kept[0] <= '0;
            kept[1] <= '0;
          end else if (advance) begin
            kept[0] <= live[2];
            kept[1] <= live[3];
          end
        end

        always_comb begin
          case (group_phase[0])
            2'd0: lane_group[0] = live[0];
            2'd1: lane_group[0] = kept[1];
            2'd2: lane_group[0] = kept[0];
            default: lane_group[0] = live[1];
          endcase
          case (group_phase[1])
            2'd0: lane_group[1] = live[1];
            2'd1: lane_group[1] = live[0];
            2'd2: lane_group[1] = kept[1];
            default: lane_group[1] = live[2];
          endcase
          case (group_phase[2])
            2'd0: lane_group[2] = live[2];
            2'd1: lane_group[2] = live[1];
            2'd2: lane_group[2] = live[0];
            default: lane_group[2] = live[3];
          endcase
        end
      end
    end
  endgenerate

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      column[i] = lane_group[i / 8][10*(i % 8) +: 10];
    end
  end

  // window of the step: position of lane 0, lanes inside the window, position after the window
  // col_base is the column of the chunk's first sum, 32 col_index columns past the window base
  logic signed [11:0] window_base;
  logic signed [11:0] position;
  logic signed [11:0] low_offset;
  logic signed [11:0] high_offset;
  logic [5:0]  low_lane;
  logic [5:0]  high_lane;
  logic [9:0]  end_position;

  assign window_base = 12'($signed(col_base)) - {4'd0, col_index, 5'd0};
  assign position = window_base + 12'(LANES * 32'(step)) - 12'(lag);
  assign low_offset = $signed({3'b000, col_win_start}) - position;
  assign high_offset = $signed({3'b000, col_win_end}) - position + 12'sd1;
  assign low_lane = (low_offset < 0) ? 6'd0 : ((low_offset > 12'(LANES)) ? 6'(LANES) : 6'(low_offset));
  assign high_lane = (col_win_empty || high_offset < 0) ? 6'd0 : ((high_offset > 12'(LANES)) ? 6'(LANES) : 6'(high_offset));
  assign end_position = 10'(window_base) + 10'(end_offset);

  // column differences D(j) = C(j) - C(j - w)
  // the column history may hold the previous window's columns, since only differences at
  // negative j must be zero and those come from the cleared difference history
  logic [9:0]  column_history [16];
  logic [9:0]  column_shift0 [LANES + 16];
  logic [9:0]  column_shift3 [LANES + 7];
  logic [9:0]  column_shift2 [LANES + 3];
  logic [9:0]  column_shift1 [LANES + 1];
  logic [9:0]  column_back [LANES];
  logic [10:0] difference [LANES];

  always_comb begin
    for (int k = 0; k < LANES + 16; k++) begin
      column_shift0[k] = (k < 16) ? column_history[(k < 16) ? k : 0] : column[(k >= 16) ? k - 16 : 0];
    end
    for (int k = 0; k < LANES + 7; k++) begin
      column_shift3[k] = wide_shift[k / 8][3] ? column_shift0[k + 8] : column_shift0[k];
    end
    for (int k = 0; k < LANES + 3; k++) begin
      column_shift2[k] = wide_shift[k / 8][2] ? column_shift3[k + 4] : column_shift3[k];
    end
    for (int k = 0; k < LANES + 1; k++) begin
      column_shift1[k] = wide_shift[k / 8][1] ? column_shift2[k + 2] : column_shift2[k];
    end
    for (int i = 0; i < LANES; i++) begin
      column_back[i] = wide_shift[i / 8][0] ? column_shift1[i + 1] : column_shift1[i];
      difference[i] = {1'b0, column[i]} - {1'b0, column_back[i]};
    end
  end

  always_ff @(posedge stage1_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 16; k++) begin
        column_history[k] <= '0;
      end
    end else if (advance) begin
      for (int k = 0; k < 16; k++) begin
        column_history[k] <= column[LANES - 16 + k];
      end
    end
  end

  logic        first1;
  logic        last1;
  logic [5:0]  low1;
  logic [5:0]  high1;
  logic [10:0] difference1 [LANES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
    end else begin
      valid1 <= advance;
    end
  end

  always_ff @(posedge stage1_clk or negedge rst_n) begin
    if (!rst_n) begin
      first1 <= 1'b0;
      last1 <= 1'b0;
      low1 <= '0;
      high1 <= '0;
      for (int i = 0; i < LANES; i++) begin
        difference1[i] <= '0;
      end
    end else begin
      first1 <= step == 4'd0;
      last1 <= window_last;
      low1 <= low_lane;
      high1 <= high_lane;
      for (int i = 0; i < LANES; i++) begin
        difference1[i] <= difference[i];
      end
    end
  end

  // response steps E(x) = R(x) - R(x - 1) = 2 D(z - h) - D(z) - D(z - w) with z = x + w - 1
  logic [10:0] difference_history [16];
  logic [10:0] difference_all [LANES + 16];
  logic [10:0] half_shift4 [LANES + 3];
  logic [10:0] half_shift2 [LANES + 1];
  logic [10:0] half_back [LANES];
  logic [10:0] wide_shift8 [LANES + 7];
  logic [10:0] wide_shift4 [LANES + 3];
  logic [10:0] wide_shift2 [LANES + 1];
  logic [10:0] wide_back [LANES];
  logic [12:0] response_step [LANES];

  always_comb begin
    for (int k = 0; k < LANES + 16; k++) begin
      difference_all[k] = (k < 16) ? difference_history[(k < 16) ? k : 0] : difference1[(k >= 16) ? k - 16 : 0];
    end
    for (int k = 0; k < LANES + 3; k++) begin
      half_shift4[k] = half_shift[k / 8][2] ? difference_all[k + 12] : difference_all[k + 8];
    end
    for (int k = 0; k < LANES + 1; k++) begin
      half_shift2[k] = half_shift[k / 8][1] ? half_shift4[k + 2] : half_shift4[k];
    end
    for (int i = 0; i < LANES; i++) begin
      half_back[i] = half_shift[i / 8][0] ? half_shift2[i + 1] : half_shift2[i];
    end
    for (int k = 0; k < LANES + 7; k++) begin
      wide_shift8[k] = wide_shift[k / 8][3] ? difference_all[k + 8] : difference_all[k];
    end
    for (int k = 0; k < LANES + 3; k++) begin
      wide_shift4[k] = wide_shift[k / 8][2] ? wide_shift8[k + 4] : wide_shift8[k];
    end
    for (int k = 0; k < LANES + 1; k++) begin
      wide_shift2[k] = wide_shift[k / 8][1] ? wide_shift4[k + 2] : wide_shift4[k];
    end
    for (int i = 0; i < LANES; i++) begin
      wide_back[i] = wide_shift[i / 8][0] ? wide_shift2[i + 1] : wide_shift2[i];
      response_step[i] = {half_back[i][10], half_back[i], 1'b0} - {{2{difference1[i][10]}}, difference1[i]}
                         - {{2{wide_back[i][10]}}, wide_back[i]};
    end
  end

  always_ff @(posedge stage2_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 16; k++) begin
        difference_history[k] <= '0;
      end
    end else if (mbist_active || (valid1 && last1)) begin
      for (int k = 0; k < 16; k++) begin
        difference_history[k] <= '0;
      end
    end else if (valid1) begin
      for (int k = 0; k < 16; k++) begin
        difference_history[k] <= difference1[LANES - 16 + k];
      end
    end
  end

  logic        first2;
  logic        last2;
  logic [5:0]  low2;
  logic [5:0]  high2;
  logic [12:0] response_step2 [LANES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid2 <= 1'b0;
    end else begin
      valid2 <= valid1 && !mbist_active;
    end
  end

  always_ff @(posedge stage2_clk or negedge rst_n) begin
    if (!rst_n) begin
      first2 <= 1'b0;
      last2 <= 1'b0;
      low2 <= '0;
      high2 <= '0;
      for (int i = 0; i < LANES; i++) begin
        response_step2[i] <= '0;
      end
    end else begin
      first2 <= first1;
      last2 <= last1;
      low2 <= low1;
      high2 <= high1;
      for (int i = 0; i < LANES; i++) begin
        response_step2[i] <= response_step[i];
      end
    end
  end

  // the result fields of a window are kept from its last step and moved on two cycles later,
  // so they last until its product starts, seven cycles on, while the next window can end
  // six cycles after this one
  logic        taken_marking;
  logic [8:0]  taken_row;
  logic [9:0]  taken_end;
  logic        window_marking;
  logic [8:0]  window_row;
  logic [9:0]  window_end;

  always_ff @(posedge stage1_clk or negedge rst_n) begin
    if (!rst_n) begin
      taken_marking <= 1'b0;
      taken_row <= '0;
      taken_end <= '0;
    end else if (advance && window_last) begin
      taken_marking <= col_marking;
      taken_row <= col_row;
      taken_end <= end_position;
    end
  end

  always_ff @(posedge stage3_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_marking <= 1'b0;
      window_row <= '0;
      window_end <= '0;
    end else if (valid2 && last2) begin
      window_marking <= taken_marking;
      window_row <= taken_row;
      window_end <= taken_end;
    end
  end

  // running response less threshold, Q(x) = Q(x - 1) + E(x), by a Brent-Kung prefix
  // the up-sweep and the down-sweep are registered in turn, and the carry from the
  // previous step is added to every lane after them.
  // Q stays within -32,703 to 16,320, so 16 bits modulo 2^16 are exact.
  logic [15:0] sweep_up [SPAN];

  always_comb begin
    for (int i = 0; i < SPAN; i++) begin
      sweep_up[i] = (i < LANES) ? 16'($signed(response_step2[(i < LANES) ? i : 0])) : 16'd0;
    end
    for (int d = 0; d < LEVELS; d++) begin
      for (int i = (2 << d) - 1; i < SPAN; i += (2 << d)) begin
        sweep_up[i] = sweep_up[i - (1 << d)] + sweep_up[i];
      end
    end
  end

  logic        first3;
  logic        last3;
  logic [5:0]  low3;
  logic [5:0]  high3;
  logic [15:0] partial3 [LANES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid3 <= 1'b0;
    end else begin
      valid3 <= valid2 && !mbist_active;
    end
  end

  always_ff @(posedge stage3_clk or negedge rst_n) begin
    if (!rst_n) begin
      first3 <= 1'b0;
      last3 <= 1'b0;
      low3 <= '0;
      high3 <= '0;
      for (int i = 0; i < LANES; i++) begin
        partial3[i] <= '0;
      end
    end else begin
      first3 <= first2;
      last3 <= last2;
      low3 <= low2;
      high3 <= high2;
      for (int i = 0; i < LANES; i++) begin
        partial3[i] <= sweep_up[i];
      end
    end
  end

  // down-sweep of the step's own prefix, registered before the carry joins
  logic [15:0] sweep_down [SPAN];

  always_comb begin
    for (int i = 0; i < SPAN; i++) begin
      sweep_down[i] = (i < LANES) ? partial3[(i < LANES) ? i : 0] : 16'd0;
    end
    for (int d = LEVELS - 2; d >= 0; d--) begin
      for (int i = 3 * (1 << d) - 1; i < SPAN; i += (2 << d)) begin
        sweep_down[i] = sweep_down[i - (1 << d)] + sweep_down[i];
      end
    end
  end

  logic        first3b;
  logic        last3b;
  logic [5:0]  low3b;
  logic [5:0]  high3b;
  logic [15:0] prefix3b [LANES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid3b <= 1'b0;
    end else begin
      valid3b <= valid3 && !mbist_active;
    end
  end

  always_ff @(posedge stage3b_clk or negedge rst_n) begin
    if (!rst_n) begin
      first3b <= 1'b0;
      last3b <= 1'b0;
      low3b <= '0;
      high3b <= '0;
      for (int i = 0; i < LANES; i++) begin
        prefix3b[i] <= '0;
      end
    end else begin
      first3b <= first3;
      last3b <= last3;
      low3b <= low3;
      high3b <= high3;
      for (int i = 0; i < LANES; i++) begin
        prefix3b[i] <= sweep_down[i];
      end
    end
  end

  // carry from the previous step
  logic [15:0] carry;
  logic [15:0] carry_in;
  logic [15:0] excess [LANES];
  logic [7:0]  weight [LANES];

  assign carry_in = first3b ? start_level : carry;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      excess[i] = prefix3b[i] + carry_in;
    end
  end

  always_ff @(posedge stage4_clk or negedge rst_n) begin
    if (!rst_n) begin
      carry <= '0;
    end else if (valid3b) begin
      carry <= excess[LANES - 1];
    end
  end

  // threshold, saturation and window gate
  generate
    for (genvar i = 0; i < LANES; i++) begin : g_lane
      ldt_scorer_lane u_lane (
        .excess(excess[i]),
        .enable((6'(i) >= low3b) && (6'(i) < high3b)),
        .weight(weight[i])
      );
    end
  endgenerate

  logic        first4;
  logic        last4;
  logic [7:0]  weight4 [LANES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid4 <= 1'b0;
    end else begin
      valid4 <= valid3b && !mbist_active;
    end
  end

  always_ff @(posedge stage4_clk or negedge rst_n) begin
    if (!rst_n) begin
      first4 <= 1'b0;
      last4 <= 1'b0;
      for (int i = 0; i < LANES; i++) begin
        weight4[i] <= '0;
      end
    end else begin
      first4 <= first3b;
      last4 <= last3b;
      for (int i = 0; i < LANES; i++) begin
        weight4[i] <= weight[i];
      end
    end
  end

  // weight and lane moment of the step, in groups of four lanes and then across groups
  localparam int QUADS = LANES / 4;
  localparam int QUAD_SPAN = SPAN / 4;
  localparam int QUAD_LEVELS = LEVELS - 2;

  logic [9:0]  quad_weight [QUADS];
  logic [10:0] quad_moment [QUADS];

  always_comb begin
    for (int q = 0; q < QUADS; q++) begin
      quad_weight[q] = 10'(weight4[4*q]) + 10'(weight4[4*q + 1]) + 10'(weight4[4*q + 2]) + 10'(weight4[4*q + 3]);
      quad_moment[q] = 11'(weight4[4*q + 1]) + 11'(weight4[4*q + 3]) + {1'b0, 9'(weight4[4*q + 2]) + 9'(weight4[4*q + 3]), 1'b0};
    end
  end

  logic        first5a;
  logic        last5a;
  logic [9:0]  quad_weight5 [QUADS];
  logic [10:0] quad_moment5 [QUADS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid5a <= 1'b0;
    end else begin
      valid5a <= valid4 && !mbist_active;
    end
  end

  always_ff @(posedge stage5a_clk or negedge rst_n) begin
    if (!rst_n) begin
      first5a <= 1'b0;
      last5a <= 1'b0;
      for (int q = 0; q < QUADS; q++) begin
        quad_weight5[q] <= '0;
        quad_moment5[q] <= '0;
      end
    end else begin
      first5a <= first4;
      last5a <= last4;
      for (int q = 0; q < QUADS; q++) begin
        quad_weight5[q] <= quad_weight[q];
        quad_moment5[q] <= quad_moment[q];
      end
    end
  end

  // node sums over aligned blocks of groups; the moment adds the odd blocks of each size
  logic [12:0] node [QUAD_LEVELS + 1][QUAD_SPAN];
  logic [12:0] odd [QUAD_LEVELS][QUAD_SPAN];
  logic [15:0] local_moment;
  logic [12:0] step_weight;
  logic [17:0] lane_moment;

  always_comb begin
    local_moment = '0;
    for (int q = 0; q < QUADS; q++) begin
      local_moment = local_moment + 16'(quad_moment5[q]);
    end
    for (int k = 0; k < QUAD_SPAN; k++) begin
      node[0][k] = (k < QUADS) ? 13'(quad_weight5[(k < QUADS) ? k : 0]) : 13'd0;
    end
    for (int l = 1; l <= QUAD_LEVELS; l++) begin
      for (int k = 0; k < QUAD_SPAN; k++) begin
        if (k < (QUAD_SPAN >> l)) begin
          node[l][k] = node[l - 1][2 * k] + node[l - 1][2 * k + 1];
        end else begin
          node[l][k] = '0;
        end
      end
    end
    step_weight = node[QUAD_LEVELS][0];
    for (int l = 0; l < QUAD_LEVELS; l++) begin
      for (int k = 0; k < QUAD_SPAN; k++) begin
        odd[l][k] = (k < (QUAD_SPAN >> (l + 1))) ? node[l][2 * k + 1] : 13'd0;
      end
      for (int d = 0; d < QUAD_LEVELS - 1 - l; d++) begin
        for (int k = 0; k < (QUAD_SPAN >> (l + 2 + d)); k++) begin
          odd[l][k] = odd[l][2 * k] + odd[l][2 * k + 1];
        end
      end
    end
    lane_moment = 18'(local_moment);
    for (int l = 0; l < QUAD_LEVELS; l++) begin
      lane_moment = lane_moment + (18'(odd[l][0]) << (l + 2));
    end
  end

  logic        first5;
  logic        last5;
  logic [12:0] weight5;
  logic [17:0] moment5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid5 <= 1'b0;
    end else begin
      valid5 <= valid5a && !mbist_active;
    end
  end

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      first5 <= 1'b0;
      last5 <= 1'b0;
      weight5 <= '0;
      moment5 <= '0;
    end else begin
      first5 <= first5a;
      last5 <= last5a;
      weight5 <= step_weight;
      moment5 <= lane_moment;
    end
  end

  // window sums
  // with lane 0 at p(t) = p(0) + LANES t, S = p(STEPS) W - LANES sum of running W + sum of
  // lane moments. The product p(STEPS) W is formed afterwards, two bits a cycle.
  logic [14:0] window_weight;
  logic [14:0] running_weight;
  logic [23:0] window_rest;
  logic        window_done;

  assign running_weight = (first5 ? 15'd0 : window_weight) + 15'(weight5);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_done <= 1'b0;
    end else begin
      window_done <= valid5 && last5 && !mbist_active;
    end
  end

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_weight <= '0;
      window_rest <= '0;
    end else if (valid5) begin
      window_weight <= running_weight;
      window_rest <= (first5 ? 24'd0 : window_rest) + 24'(moment5) - 24'(running_weight) * 24'(LANES);
    end
  end

  logic [2:0]  product_count;
  logic        product_done;
  logic [23:0] product;
  logic [23:0] multiplicand;
  logic [9:0]  multiplier;
  logic [14:0] product_weight;
  logic        product_marking;
  logic [8:0]  product_row;
  logic        head_free;
  logic        product_busy;
  logic        row_stale;
  logic        result_clk;

  assign head_free = !row_valid || row_ready;

  // result clock
  // the result register copies the product in every cycle with head_free, which changes
  // it only while it differs from the product, from a product change until the next load
  assign product_busy = window_done || product_count != 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_stale <= 1'b0;
    end else begin
      row_stale <= product_busy || (row_stale && (mbist_active || !head_free));
    end
  end

  ldt_clock_gate u_result_gate (
    .clk(clk),
    .enable(product_busy | row_stale),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  // at most two results are outstanding, so a finished product waiting for the head of the
  // queue is never overwritten by the next window
  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
      multiplicand <= '0;
      multiplier <= '0;
      product_weight <= '0;
      product_marking <= 1'b0;
      product_row <= '0;
    end else if (!mbist_active) begin
      if (window_done) begin
        product <= window_rest;
        multiplicand <= 24'(window_weight);
        multiplier <= window_end;
        product_weight <= window_weight;
        product_marking <= window_marking;
        product_row <= window_row;
      end else if (product_count != 3'd0) begin
        product <= product + (multiplier[0] ? multiplicand : 24'd0) + (multiplier[1] ? {multiplicand[22:0], 1'b0} : 24'd0);
        multiplicand <= {multiplicand[21:0], 2'b00};
        multiplier <= {2'b00, multiplier[9:2]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_count <= '0;
      product_done <= 1'b0;
    end else if (mbist_active) begin
      product_count <= '0;
      product_done <= 1'b0;
    end else begin
      if (window_done) begin
        product_count <= 3'd5;
      end else if (product_count != 3'd0) begin
        product_count <= product_count - 3'd1;
      end
      if (product_count == 3'd1) begin
        product_done <= 1'b1;
      end else if (head_free) begin
        product_done <= 1'b0;
      end
    end
  end

  // result register, the finished product being the second queue entry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
    end else if (mbist_active) begin
      row_valid <= 1'b0;
    end else if (head_free) begin
      row_valid <= product_done;
    end
  end

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_marking <= 1'b0;
      row_index <= '0;
      row_weight <= '0;
      row_moment <= '0;
    end else if (!mbist_active && head_free) begin
      row_marking <= product_marking;
      row_index <= product_row;
      row_weight <= product_weight;
      row_moment <= product;
    end
  end

endmodule
