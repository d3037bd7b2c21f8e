module ldt_accumulator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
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

  // the sums sit in two rings that turn one entry a cycle: G0..G6 of the left marking then
  // of the right one (41 bits), and H0..H3 of both (50 bits). A ring entry is updated as it
  // passes from the head to the tail.
  localparam int G_ITEMS = 14;
  localparam int H_ITEMS = 8;

  typedef enum logic [1:0] {
    IDLE,
    POWERS,
    FOLD_G,
    FOLD_H
  } fold_state_t;

  logic [3:0]  g_phase;
  logic [2:0]  h_phase;
  logic [3:0]  clear_count;
  logic        clearing;
  logic        frame_ended;
  logic        fold_enable;
  logic        fold_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_count <= 4'(G_ITEMS);
      frame_ended <= 1'b1;
    end else begin
      if (mbist_active || frame_open) begin
        clear_count <= 4'(G_ITEMS);
      end else if (clearing) begin
        clear_count <= clear_count - 4'd1;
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

  assign clearing = clear_count != 4'd0;

  // both results of a row are held for the fold, so the scorer can go on with the next row
  fold_state_t state;
  logic        held [2];
  logic [8:0]  held_row;
  logic [14:0] held_weight [2];
  logic [23:0] held_moment [2];
  logic        start;
  logic        fold_end;
  logic [4:0]  count;

  logic        row_enable;
  logic        row_clk;

  assign start = held[0] && held[1] && state == IDLE && !clearing && !frame_open && !mbist_active;
  assign fold_end = state == FOLD_H && count == 5'd23;
  assign row_ready = !mbist_active && !held[row_marking];

  // row bank: held results and the row counts, loaded on a handshake or at the start of a fold
  assign row_enable = (row_valid && row_ready) || start || mbist_active || frame_open;

  ldt_clock_gate u_row_gate (
    .clk(clk),
    .enable(row_enable),
    .test_enable(scan_en),
    .gated_clk(row_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held[0] <= 1'b0;
      held[1] <= 1'b0;
    end else if (mbist_active) begin
      held[0] <= 1'b0;
      held[1] <= 1'b0;
    end else if (fold_end) begin
      held[0] <= 1'b0;
      held[1] <= 1'b0;
    end else if (row_valid && row_ready) begin
      held[row_marking] <= 1'b1;
    end
  end

  always_ff @(posedge row_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_row <= '0;
      for (int m = 0; m < 2; m++) begin
        held_weight[m] <= '0;
        held_moment[m] <= '0;
      end
    end else if (row_valid && row_ready && !fold_end) begin
      held_row <= row_index;
      held_weight[row_marking] <= row_weight;
      held_moment[row_marking] <= row_moment;
    end
  end

  // fold sequence: five power steps of three cycles, two turns of the G ring for the 9-bit
  // digits of W, three turns of the H ring for the digits of S
  logic        power_issue;
  logic [2:0]  power_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= '0;
    end else if (mbist_active || frame_open) begin
      state <= IDLE;
      count <= '0;
    end else begin
      case (state)
        IDLE: begin
          count <= '0;
          if (start) begin
            state <= POWERS;
          end
        end
        POWERS: begin
          count <= (count == 5'd14) ? 5'd0 : count + 5'd1;
          if (count == 5'd14) begin
            state <= FOLD_G;
          end
        end
        FOLD_G: begin
          count <= (count == 5'd27) ? 5'd0 : count + 5'd1;
          if (count == 5'd27) begin
            state <= FOLD_H;
          end
        end
        default: begin
          count <= count + 5'd1;
          if (fold_end) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_comb begin
    power_issue = 1'b0;
    power_index = 3'd1;
    if (state == POWERS) begin
      for (int k = 0; k < 5; k++) begin
        if (count == 5'(3 * k)) begin
          power_issue = 1'b1;
          power_index = 3'(k + 1);
        end
      end
    end
  end

  // powers t(k) of the row, t(0) = 65536 and t(1) = 256 u are formed from the row
  logic signed [8:0]  offset;
  logic signed [17:0] power [7];
  logic signed [17:0] power_store [2:6];

  assign offset = $signed({!held_row[8], held_row[7:0]});

  always_comb begin
    power[0] = 18'sd65536;
    power[1] = 18'($signed({offset, 8'd0}));
    for (int k = 2; k < 7; k++) begin
      power[k] = power_store[k];
    end
  end

  // multiplier operands
  logic        next_marking;
  logic [2:0]  next_item;
  logic [3:0]  g_next;
  logic [2:0]  h_next;
  logic [14:0] fold_weight;
  logic [23:0] fold_moment;
  logic [8:0]  digit;
  logic signed [17:0] factor;

  // operands are registered and then multiplied, so they are chosen for the entry that
  // reaches the head two cycles on
  assign g_next = (g_phase >= 4'(G_ITEMS - 2)) ? g_phase - 4'(G_ITEMS - 2) : g_phase + 4'd2;
  assign h_next = h_phase + 3'd2;

  always_comb begin
    next_marking = 1'b0;
    next_item = '0;
    if (state == FOLD_G) begin
      next_marking = g_next >= 4'd7;
      next_item = 3'(g_next >= 4'd7 ? g_next - 4'd7 : g_next);
    end else if (state == FOLD_H) begin
      next_marking = h_next[2];
      next_item = {1'b0, h_next[1:0]};
    end else begin
      next_item = power_index;
    end
    fold_weight = held_weight[next_marking];
    fold_moment = held_moment[next_marking];
    if (state == FOLD_G) begin
      digit = (count >= 5'd14) ? {3'd0, fold_weight[14:9]} : fold_weight[8:0];
    end else if (state == FOLD_H) begin
      if (count >= 5'd16) begin
        digit = {3'd0, fold_moment[23:18]};
      end else if (count >= 5'd8) begin
        digit = fold_moment[17:9];
      end else begin
        digit = fold_moment[8:0];
      end
    end else begin
      digit = held_row;
    end
    factor = power[next_item];
  end

  logic [8:0]  operand_digit;
  logic signed [17:0] operand_factor;
  logic        operand_g;
  logic        operand_h;
  logic        operand_power;
  logic [1:0]  operand_shift;

  always_ff @(posedge fold_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_digit <= '0;
      operand_factor <= '0;
      operand_g <= 1'b0;
      operand_h <= 1'b0;
      operand_power <= 1'b0;
      operand_shift <= '0;
    end else begin
      operand_digit <= digit;
      operand_factor <= factor;
      operand_g <= state == FOLD_G && !mbist_active && !frame_open;
      operand_h <= state == FOLD_H && !mbist_active && !frame_open;
      operand_power <= power_issue && !mbist_active && !frame_open;
      if (state == FOLD_H) begin
        operand_shift <= (count >= 5'd16) ? 2'd2 : ((count >= 5'd8) ? 2'd1 : 2'd0);
      end else begin
        operand_shift <= {1'b0, count >= 5'd14};
      end
    end
  end

  // digit times factor by radix-4 Booth recoding, five partial products
  logic [10:0] booth_digits;
  logic [18:0] booth_select [5];
  logic [26:0] booth_row [5];
  logic [26:0] booth_negate;
  logic signed [26:0] booth_sum;
  logic signed [44:0] aligned;

  always_comb begin
    booth_digits = {1'b0, operand_digit, 1'b0};
    booth_negate = '0;
    for (int j = 0; j < 5; j++) begin
      if (booth_digits[2*j+1] ^ booth_digits[2*j]) begin
        booth_select[j] = {operand_factor[17], operand_factor};
      end else if (booth_digits[2*j+2] != booth_digits[2*j+1]) begin
        booth_select[j] = {operand_factor, 1'b0};
      end else begin
        booth_select[j] = '0;
      end
      if (booth_digits[2*j+2]) begin
        booth_select[j] = ~booth_select[j];
      end
      booth_row[j] = 27'($signed(booth_select[j])) << (2 * j);
      booth_negate[2*j] = booth_digits[2*j+2];
    end
    booth_sum = $signed(booth_row[0] + booth_row[1] + booth_row[2] + booth_row[3] + booth_row[4] + booth_negate);
    case (operand_shift)
      2'd0: aligned = 45'(booth_sum);
      2'd1: aligned = 45'(booth_sum) <<< 9;
      default: aligned = 45'(booth_sum) <<< 18;
    endcase
  end

  // product, aligned to its digit, with its target ring
  logic signed [44:0] product;
  logic        product_g;
  logic        product_h;
  logic        product_power;
  logic signed [17:0] product_base;

  always_ff @(posedge fold_clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
      product_g <= 1'b0;
      product_h <= 1'b0;
      product_power <= 1'b0;
      product_base <= '0;
    end else begin
      product <= aligned;
      product_g <= operand_g && !mbist_active && !frame_open;
      product_h <= operand_h && !mbist_active && !frame_open;
      product_power <= operand_power && !mbist_active && !frame_open;
      product_base <= operand_factor;
    end
  end

  // t(k + 1) = floor(t(k) (r - 256) / 256) = floor(t(k) r / 256) - t(k)
  logic [2:0] power_target;
  logic [2:0] power_target_next;
  logic       power_clk;

  ldt_clock_gate u_power_gate (
    .clk(clk),
    .enable(operand_power || product_power),
    .test_enable(scan_en),
    .gated_clk(power_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_target_next <= 3'd2;
    end else if (power_issue) begin
      power_target_next <= power_index + 3'd1;
    end
  end

  always_ff @(posedge power_clk or negedge rst_n) begin
    if (!rst_n) begin
      power_target <= 3'd2;
      for (int k = 2; k < 7; k++) begin
        power_store[k] <= '0;
      end
    end else begin
      if (operand_power) begin
        power_target <= power_target_next;
      end
      if (product_power) begin
        for (int k = 2; k < 7; k++) begin
          if (power_target == 3'(k)) begin
            power_store[k] <= 18'((product[26:0] >>> 8) - 27'(product_base));
          end
        end
      end
    end
  end

  // rings
  logic signed [40:0] g_ring [G_ITEMS];
  logic signed [49:0] h_ring [H_ITEMS];
  logic signed [40:0] g_addend;
  logic signed [49:0] h_addend;

  assign g_addend = product_g ? 41'(product) : 41'sd0;
  assign h_addend = product_h ? 50'(product) : 50'sd0;

  // each add is split at bit 25 to keep the carry chains short: the low part is added as the
  // entry enters the tail and the upper part with the carry on its next move
  logic [25:0] g_low;
  logic [25:0] h_low;
  logic        g_carry;
  logic        h_carry;
  logic [15:0] g_upper;
  logic [24:0] h_upper;
  logic        upper_pending;

  assign g_low = {1'b0, g_ring[0][24:0]} + {1'b0, g_addend[24:0]};
  assign h_low = {1'b0, h_ring[0][24:0]} + {1'b0, h_addend[24:0]};

  // fold bank: operands, products and the upper halves of the adds, which hold zero
  // outside a fold
  assign fold_enable = state != IDLE || operand_g || operand_h || product_g || product_h || upper_pending;

  ldt_clock_gate u_fold_gate (
    .clk(clk),
    .enable(fold_enable),
    .test_enable(scan_en),
    .gated_clk(fold_clk)
  );

  always_ff @(posedge fold_clk or negedge rst_n) begin
    if (!rst_n) begin
      g_carry <= 1'b0;
      h_carry <= 1'b0;
      g_upper <= '0;
      h_upper <= '0;
      upper_pending <= 1'b0;
    end else begin
      g_carry <= !clearing && g_low[25];
      h_carry <= !clearing && h_low[25];
      g_upper <= clearing ? 16'd0 : g_addend[40:25];
      h_upper <= clearing ? 25'd0 : h_addend[49:25];
      upper_pending <= product_g || product_h;
    end
  end

  // ring bank: the rings and their phases stop together whenever no clear, fold step or
  // carry is in flight, since the read port finds an entry relative to the phase. A fold
  // then starts from another turn of the rings, so acc_data differs in mid-fold, where
  // reads are not valid, and agrees again once acc_idle is high.
  logic ring_enable;
  logic ring_clk;

  assign ring_enable = clearing || state == FOLD_G || state == FOLD_H || operand_g || operand_h || product_g || product_h || upper_pending;

  ldt_clock_gate u_ring_gate (
    .clk(clk),
    .enable(ring_enable),
    .test_enable(scan_en),
    .gated_clk(ring_clk)
  );

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      g_phase <= '0;
      h_phase <= '0;
      for (int p = 0; p < G_ITEMS; p++) begin
        g_ring[p] <= '0;
      end
      for (int p = 0; p < H_ITEMS; p++) begin
        h_ring[p] <= '0;
      end
    end else begin
      g_phase <= (g_phase == 4'(G_ITEMS - 1)) ? 4'd0 : g_phase + 4'd1;
      h_phase <= h_phase + 3'd1;
      for (int p = 0; p < G_ITEMS - 2; p++) begin
        g_ring[p] <= g_ring[p + 1];
      end
      for (int p = 0; p < H_ITEMS - 2; p++) begin
        h_ring[p] <= h_ring[p + 1];
      end
      g_ring[G_ITEMS - 2] <= {g_ring[G_ITEMS - 1][40:25] + g_upper + 16'(g_carry), g_ring[G_ITEMS - 1][24:0]};
      h_ring[H_ITEMS - 2] <= {h_ring[H_ITEMS - 1][49:25] + h_upper + 25'(h_carry), h_ring[H_ITEMS - 1][24:0]};
      g_ring[G_ITEMS - 1] <= clearing ? 41'sd0 : {g_ring[0][40:25], g_low[24:0]};
      h_ring[H_ITEMS - 1] <= clearing ? 50'sd0 : {h_ring[0][49:25], h_low[24:0]};
    end
  end

  // rows with weight, first and last of them
  logic [9:0]  rows [2];
  logic [8:0]  row_first [2];
  logic [8:0]  row_last [2];
  logic [14:0] start_weight [2];

  assign start_weight[0] = held_weight[0];
  assign start_weight[1] = held_weight[1];

  always_ff @(posedge row_clk or negedge rst_n) begin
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
    end else if (start) begin
      for (int m = 0; m < 2; m++) begin
        if (start_weight[m] != 15'd0) begin
          rows[m] <= rows[m] + 10'd1;
          if (rows[m] == 10'd0) begin
            row_first[m] <= held_row;
          end
          row_last[m] <= held_row;
        end
      end
    end
  end

  // read port
  logic        read_marking;
  logic [3:0]  read_item;
  logic [4:0]  g_distance;
  logic [3:0]  g_position;
  logic [2:0]  h_position;
  logic [49:0] read_value;

  assign read_marking = acc_sel[4];
  assign read_item = acc_sel[3:0];
  assign g_distance = (read_marking ? 5'd7 : 5'd0) + {2'b00, read_item[2:0]} - {1'b0, g_phase};
  assign g_position = g_distance[4] ? 4'(g_distance + 5'(G_ITEMS)) : g_distance[3:0];
  assign h_position = {read_marking, read_item[1:0] + 2'd1} - h_phase;

  always_comb begin
    if (read_item <= 4'd6) begin
      read_value = 50'(g_ring[(g_position < 4'(G_ITEMS)) ? g_position : 4'd0]);
    end else if (read_item <= 4'd10) begin
      read_value = h_ring[h_position];
    end else if (read_item == 4'd11) begin
      read_value = {40'd0, rows[read_marking]};
    end else if (read_item == 4'd12) begin
      read_value = {41'd0, row_first[read_marking]};
    end else if (read_item == 4'd13) begin
      read_value = {41'd0, row_last[read_marking]};
    end else begin
      read_value = '0;
    end
  end

  // bits 63:50 are copies of bit 49, since every item is a sign-extended value of 50 bits at most
  logic [49:0] read_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= read_value;
    end
  end

  assign acc_data = {{14{read_data[49]}}, read_data};

  assign acc_idle = frame_ended && !row_pending && !held[0] && !held[1] && state == IDLE && !operand_g && !operand_h && !product_g && !product_h && !upper_pending && !clearing;

endmodule
