module ldt_window_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic [6:0]  window_half,
  input  logic        param_we,
  input  logic [2:0]  param_index,
  input  logic [47:0] param_data,
  input  logic        start,
  output logic        busy,
  output logic        wt_we,
  output logic [8:0]  wt_addr,
  output logic [31:0] wt_data
);

  // per marking: position f and differences d1 to d3, Q32 columns
  logic [47:0] position [2];
  logic [39:0] first [2];
  logic [35:0] second [2];
  logic [31:0] third [2];

  logic        running;
  logic [8:0]  row;
  logic        edge_valid;
  logic [8:0]  edge_row;
  logic signed [17:0] low [2];
  logic signed [17:0] high [2];
  logic [8:0]  clamp_start [2];
  logic [6:0]  clamp_width [2];
  logic [15:0] field [2];

  // parameters and forward differencing
  always_ff @(posedge clk or negedge rst_n) begin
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
        2'd1: first[param_index[2]] <= param_data[39:0];
        2'd2: second[param_index[2]] <= param_data[35:0];
        default: third[param_index[2]] <= param_data[31:0];
      endcase
    end else if (running) begin
      for (int m = 0; m < 2; m++) begin
        position[m] <= position[m] + {{8{first[m][39]}}, first[m]};
        first[m] <= first[m] + {{4{second[m][35]}}, second[m]};
        second[m] <= second[m] + {{4{third[m][31]}}, third[m]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      row <= '0;
    end else if (clear) begin
      running <= 1'b0;
      row <= '0;
    end else if (start) begin
      running <= 1'b1;
      row <= '0;
    end else if (running) begin
      row <= row + 9'd1;
      if (row == 9'd511) begin
        running <= 1'b0;
      end
    end
  end

  // window edges of the current row
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_valid <= 1'b0;
      edge_row <= '0;
      for (int m = 0; m < 2; m++) begin
        low[m] <= '0;
        high[m] <= '0;
      end
    end else begin
      edge_valid <= running & ~clear;
      edge_row <= row;
      for (int m = 0; m < 2; m++) begin
        low[m] <= {{2{position[m][47]}}, position[m][47:32]} - {11'd0, window_half};
        high[m] <= {{2{position[m][47]}}, position[m][47:32]} + {11'd0, window_half} - 18'sd1;
      end
    end
  end

  // clamp to columns 0 to 511
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      clamp_start[m] = low[m][17] ? 9'd0 : low[m][8:0];
      clamp_width[m] = (high[m] > 18'sd511) ? 7'(9'd511 - clamp_start[m]) : 7'(high[m][8:0] - clamp_start[m]);
      if (high[m][17] || low[m] > 18'sd511) begin
        field[m] = {7'd127, 9'd511};
      end else begin
        field[m] = {clamp_width[m], clamp_start[m]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wt_we <= 1'b0;
      wt_addr <= '0;
      wt_data <= '0;
    end else begin
      wt_we <= edge_valid & ~clear;
      wt_addr <= edge_row;
      wt_data <= {field[1], field[0]};
    end
  end

  assign busy = running | edge_valid | wt_we;

endmodule
