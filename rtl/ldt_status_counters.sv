module ldt_status_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        counter_clear,
  input  logic        ev_short_frame,
  input  logic        ev_dropped_beat,
  input  logic        ev_short_row,
  input  logic        ev_long_row,
  input  logic        ev_left_lost,
  input  logic        ev_right_lost,
  input  logic        ev_frame_closed,
  input  logic        loop_busy,
  input  logic        init_pending,
  input  logic        mbist_active,
  output logic [5:0]  status,
  output logic [15:0] frame_count,
  output logic [15:0] short_frames,
  output logic [15:0] dropped_beats,
  output logic [15:0] short_rows,
  output logic [15:0] long_rows,
  output logic [15:0] left_lost,
  output logic [15:0] right_lost
);

  logic [5:0] events;
  logic [5:0][15:0] counts;
  logic clear_last;
  logic clear_once;
  logic short_pending;
  logic left_pending;
  logic right_pending;
  logic short_status;
  logic left_status;
  logic right_status;

  assign events = {ev_right_lost, ev_left_lost, ev_long_row, ev_short_row, ev_dropped_beat, ev_short_frame};

  // the clear comes from axi_clk and lasts two cycles here
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_last <= 1'b0;
    end else begin
      clear_last <= counter_clear;
    end
  end

  assign clear_once = counter_clear && !clear_last;

  // saturating event counters, an event in the clearing cycle is kept
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counts <= '0;
    end else begin
      for (int i = 0; i < 6; i++) begin
        if (clear_once) begin
          counts[i] <= {15'd0, events[i]};
        end else if (events[i] && (counts[i] != 16'hFFFF)) begin
          counts[i] <= counts[i] + 16'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= 16'd0;
    end else if (ev_frame_closed) begin
      frame_count <= frame_count + 16'd1;
    end
  end

  assign short_frames = counts[0];
  assign dropped_beats = counts[1];
  assign short_rows = counts[2];
  assign long_rows = counts[3];
  assign left_lost = counts[4];
  assign right_lost = counts[5];

  // frame status, taken over when a loop closes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      short_pending <= 1'b0;
      left_pending <= 1'b0;
      right_pending <= 1'b0;
      short_status <= 1'b0;
      left_status <= 1'b0;
      right_status <= 1'b0;
    end else if (ev_frame_closed) begin
      short_status <= short_pending;
      left_status <= left_pending || ev_left_lost;
      right_status <= right_pending || ev_right_lost;
      short_pending <= ev_short_frame;
      left_pending <= 1'b0;
      right_pending <= 1'b0;
    end else if (mbist_active) begin
      // a memory test run abandons the loop before its close
      short_pending <= short_pending || ev_short_frame;
      left_pending <= 1'b0;
      right_pending <= 1'b0;
    end else begin
      short_pending <= short_pending || ev_short_frame;
      left_pending <= left_pending || ev_left_lost;
      right_pending <= right_pending || ev_right_lost;
    end
  end

  assign status = {mbist_active, right_status, left_status, short_status, init_pending, loop_busy};

endmodule
