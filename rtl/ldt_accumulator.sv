module ldt_accumulator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mbist_active,
  input  logic        frame_open,
  input  logic        frame_end,
  input  logic        row_valid,
  output logic        row_ready,
  input  logic        row_pending,
  input  logic        row_marking,
  input  logic [8:0]  row_index,
  input  logic [14:0] row_weight,
  input  logic [23:0] row_moment,
  input  logic [4:0]  acc_sel,
  output logic [63:0] acc_data,
  output logic        acc_idle
);

  // the sums circulate in one ring of 22 registers of 50 bits, the left marking's eleven in
  // fold order G0 H0 G1 H1 G2 H2 G3 H3 G4 G5 G6, then the right marking's. The ring never
  // stops, so no register needs a load enable, and a sum is found from the ring phase.
  localparam int ITEMS = 11;
  localparam int RING = 2 * ITEMS;

  logic        run_enable;
  logic [4:0]  phase;
  logic [4:0]  clear_count;
  logic        clearing;
  logic        frame_ended;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_enable <= 1'b0;
      phase <= '0;
      clear_count <= 5'(RING);
      frame_ended <= 1'b1;
    end else begin
      run_enable <= !mbist_active;
      phase <= (phase == 5'(RING - 1)) ? 5'd0 : phase + 5'd1;
      if (mbist_active || frame_open) begin
        clear_count <= 5'(RING);
      end else if (clearing) begin
        clear_count <= clear_count - 5'd1;
      end
      if (mbist_active) begin
        frame_ended <= 1'b1;
      end else if (frame_open) begin
        frame_ended <= 1'b0;
      end else if (frame_end) begin
        frame_ended <= 1'b1;
      end
    end
  end

  assign clearing = clear_count != 5'd0;

  // row result buffer
  logic        held;
  logic        held_marking;
  logic [8:0]  held_row;
  logic [14:0] held_weight;
  logic [23:0] held_moment;
  logic        start;

  assign row_ready = run_enable && !mbist_active && !held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
      held_marking <= 1'b0;
      held_row <= '0;
      held_weight <= '0;
      held_moment <= '0;
    end else if (mbist_active) begin
      held <= 1'b0;
    end else if (row_valid && row_ready) begin
      held <= 1'b1;
      held_marking <= row_marking;
      held_row <= row_index;
      held_weight <= row_weight;
      held_moment <= row_moment;
    end else if (start) begin
      held <= 1'b0;
    end
  end

  // fold sequence, one product a slot; slot 0 of a marking reaches the adder when the phase
  // is 0 (left) or 11 (right), and a fold may start in the last slot of the one before
  logic        busy;
  logic [3:0]  slot;
  logic [14:0] fold_weight;
  logic [23:0] fold_moment;
  logic signed [8:0]  fold_offset;
  logic signed [17:0] power;
  logic signed [17:0] power_next;
  logic        moment_slot;
  logic        advance;
  logic [23:0] factor;

  assign start = held && (!busy || slot == 4'(ITEMS - 1)) && !clearing && !frame_open &&
                 (phase == (held_marking ? 5'(ITEMS - 2) : 5'(RING - 2)));
  assign moment_slot = slot[0] && (slot <= 4'd7);
  assign advance = moment_slot || (slot == 4'd8) || (slot == 4'd9);
  assign power_next = 18'((27'(power) * 27'(fold_offset)) >>> 8);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      slot <= '0;
      fold_weight <= '0;
      fold_moment <= '0;
      fold_offset <= '0;
      power <= '0;
      factor <= '0;
    end else if (mbist_active || frame_open) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      slot <= '0;
      fold_weight <= held_weight;
      fold_moment <= held_moment;
      fold_offset <= $signed({!held_row[8], held_row[7:0]});
      power <= 18'sd65536;
      factor <= {9'd0, held_weight};
    end else if (busy) begin
      busy <= slot != 4'(ITEMS - 1);
      slot <= slot + 4'd1;
      factor <= (!slot[0] && slot <= 4'd6) ? fold_moment : {9'd0, fold_weight};
      if (advance) begin
        power <= power_next;
      end
    end
  end

  // product in two halves of the power, added together at the ring
  logic        product_valid;
  logic [32:0] product_low;
  logic signed [33:0] product_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_low <= '0;
      product_high <= '0;
    end else begin
      product_valid <= busy && !mbist_active && !frame_open;
      product_low <= {9'd0, factor} * {24'd0, power[8:0]};
      product_high <= $signed({10'd0, factor}) * 34'($signed(power[17:9]));
    end
  end

  // ring
  // the add is split at bit 25 to keep the carry chains short. The low half is added as
  // the sum enters the ring tail and the high half one cycle later, on the next move.
  logic signed [49:0] ring [RING];
  logic [26:0] low_sum;
  logic        upper_pending;
  logic [1:0]  upper_carry;
  logic [7:0]  upper_low;
  logic [17:0] upper_high;
  logic [24:0] upper_sum;

  assign low_sum = {2'b00, ring[0][24:0]} + (product_valid ? {2'b00, product_low[24:0]} + {2'b00, product_high[15:0], 9'd0} : 27'd0);
  assign upper_sum = ring[RING - 1][49:25] + 25'($signed(upper_high)) + {17'd0, upper_low} + {23'd0, upper_carry};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upper_pending <= 1'b0;
      upper_carry <= '0;
      upper_low <= '0;
      upper_high <= '0;
    end else begin
      upper_pending <= product_valid;
      upper_carry <= clearing ? 2'd0 : low_sum[26:25];
      upper_low <= (product_valid && !clearing) ? product_low[32:25] : 8'd0;
      upper_high <= (product_valid && !clearing) ? product_high[33:16] : 18'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < RING; p++) begin
        ring[p] <= '0;
      end
    end else begin
      for (int p = 0; p < RING - 2; p++) begin
        ring[p] <= ring[p + 1];
      end
      ring[RING - 2][24:0] <= ring[RING - 1][24:0];
      ring[RING - 2][49:25] <= upper_sum;
      if (clearing) begin
        ring[RING - 1] <= '0;
      end else begin
        ring[RING - 1] <= {ring[0][49:25], low_sum[24:0]};
      end
    end
  end

  // rows with weight, first and last of them
  logic [9:0]  rows [2];
  logic [8:0]  row_first [2];
  logic [8:0]  row_last [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int m = 0; m < 2; m++) begin
        rows[m] <= '0;
        row_first[m] <= 9'd511;
        row_last[m] <= '0;
      end
    end else if (mbist_active || frame_open) begin
      for (int m = 0; m < 2; m++) begin
        rows[m] <= '0;
        row_first[m] <= 9'd511;
        row_last[m] <= '0;
      end
    end else if (start && (held_weight != 15'd0)) begin
      rows[held_marking] <= rows[held_marking] + 10'd1;
      if (rows[held_marking] == 10'd0) begin
        row_first[held_marking] <= held_row;
      end
      row_last[held_marking] <= held_row;
    end
  end

  // read port
  logic        read_marking;
  logic [3:0]  read_item;
  logic [3:0]  ring_item;
  logic [5:0]  distance;
  logic [4:0]  position;
  logic [63:0] read_value;

  assign read_marking = acc_sel[4];
  assign read_item = acc_sel[3:0];

  always_comb begin
    if (read_item <= 4'd3) begin
      ring_item = {read_item[2:0], 1'b0};
    end else if (read_item <= 4'd6) begin
      ring_item = read_item + 4'd4;
    end else begin
      ring_item = {read_item[2:0] - 3'd7, 1'b1};
    end
    distance = (read_marking ? 6'(ITEMS) : 6'd0) + 6'(ring_item) - {1'b0, phase};
    position = distance[5] ? 5'(distance + 6'(RING)) : distance[4:0];

    if (read_item <= 4'd10) begin
      read_value = 64'(ring[(position < 5'(RING)) ? position : 5'd0]);
    end else if (read_item == 4'd11) begin
      read_value = {54'd0, rows[read_marking]};
    end else if (read_item == 4'd12) begin
      read_value = {55'd0, row_first[read_marking]};
    end else if (read_item == 4'd13) begin
      read_value = {55'd0, row_last[read_marking]};
    end else begin
      read_value = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_data <= '0;
    end else begin
      acc_data <= read_value;
    end
  end

  assign acc_idle = frame_ended && !row_pending && !held && !busy && !product_valid && !upper_pending && !clearing;

endmodule
