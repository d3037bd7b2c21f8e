module ldt_window_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic [6:0]  window_half,
  input  logic        param_we,
  input  logic [2:0]  param_index,
  input  logic [39:0] param_data,
  input  logic        start,
  output logic        busy,
  output logic        wt_we,
  output logic [8:0]  wt_addr,
  output logic [31:0] wt_data
);

  // position and its three forward differences, 28 fractional bits; set 0 is
  // stepped and set 1 waits, and they swap every cycle, so one adder set serves both markings
  logic [39:0] position [2];
  logic [35:0] first [2];
  logic [29:0] second [2];
  logic [21:0] third [2];

  logic        running;
  logic        phase;
  logic [8:0]  row;
  logic signed [12:0] low;
  logic signed [12:0] high;
  logic [8:0]  clamp_start;
  logic [6:0]  clamp_width;
  logic [15:0] field;
  logic [15:0] left_field;
  logic        difference_clk;

  // sklansky prefix adder, so that wide sums do not map to a ripple carry
  function automatic logic [63:0] prefix_sum(input logic [63:0] x, input logic [63:0] y, input logic carry_in);
    logic [63:0] propagate;
    logic [63:0] group_generate;
    logic [63:0] group_propagate;
    propagate = x ^ y;
    group_generate = x & y;
    group_propagate = propagate;
    group_generate[0] = group_generate[0] | (propagate[0] & carry_in);
    for (int level = 0; level < 6; level++) begin
      for (int i = 0; i < 64; i++) begin
        if (((i >> level) & 1) == 1) begin
          group_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[((i >> level) << level) - 1]);
          group_propagate[i] = group_propagate[i] & group_propagate[((i >> level) << level) - 1];
        end
      end
    end
    return propagate ^ {group_generate[62:0], carry_in};
  endfunction

  ldt_clock_gate u_difference_gate (
    .clk(clk),
    .enable(param_we | running),
    .test_enable(scan_en),
    .gated_clk(difference_clk)
  );

  always_ff @(posedge difference_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int m = 0; m < 2; m++) begin
        position[m] <= '0;
        first[m] <= '0;
        second[m] <= '0;
        third[m] <= '0;
      end
    end else if (param_we) begin
      case (param_index[1:0])
        2'd0: position[param_index[2]] <= param_data;
        2'd1: first[param_index[2]] <= param_data[35:0];
        2'd2: second[param_index[2]] <= param_data[29:0];
        default: third[param_index[2]] <= param_data[21:0];
      endcase
    end else if (running) begin
      position[0] <= position[1];
      first[0] <= first[1];
      second[0] <= second[1];
      third[0] <= third[1];
      position[1] <= 40'(prefix_sum({24'd0, position[0]}, {{28{first[0][35]}}, first[0]}, 1'b0));
      first[1] <= 36'(prefix_sum({28'd0, first[0]}, {{34{second[0][29]}}, second[0]}, 1'b0));
      second[1] <= 30'(prefix_sum({34'd0, second[0]}, {{42{third[0][21]}}, third[0]}, 1'b0));
      third[1] <= third[0];
    end
  end

  // two cycles a row, left marking first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      phase <= 1'b0;
      row <= '0;
    end else if (clear) begin
      running <= 1'b0;
      phase <= 1'b0;
      row <= '0;
    end else if (start) begin
      running <= 1'b1;
      phase <= 1'b0;
      row <= '0;
    end else if (running) begin
      phase <= ~phase;
      if (phase) begin
        row <= row + 9'd1;
        if (row == 9'd511) begin
          running <= 1'b0;
        end
      end
    end
  end

  // window of the marking in set 0, clamped to columns 0 to 511
  always_comb begin
    low = $signed({position[0][39], position[0][39:28]}) - $signed({6'd0, window_half});
    high = $signed({position[0][39], position[0][39:28]}) + $signed({6'd0, window_half}) - 13'sd1;
    clamp_start = low[12] ? 9'd0 : low[8:0];
    clamp_width = (high > 13'sd511) ? 7'(9'd511 - clamp_start) : 7'(high[8:0] - clamp_start);
    if (high[12] || low > 13'sd511) begin
      field = {7'd127, 9'd511};
    end else begin
      field = {clamp_width, clamp_start};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      left_field <= '0;
      wt_we <= 1'b0;
      wt_addr <= '0;
      wt_data <= '0;
    end else begin
      if (running & ~phase) begin
        left_field <= field;
      end
      wt_we <= running & phase & ~clear;
      wt_addr <= row;
      wt_data <= {field, left_field};
    end
  end

  assign busy = running | wt_we;

endmodule
