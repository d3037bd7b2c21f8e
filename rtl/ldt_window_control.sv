module ldt_window_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        mbist_active,
  input  logic        restart,

  input  logic [2:0]  cfg_vsum,
  output logic        cfg_load,
  output logic [2:0]  vsum,

  input  logic [7:0]  band_rows,
  input  logic [31:0] band_frame_start,
  output logic [7:0]  keep_seq,

  output logic        job_valid,
  input  logic        job_ready,
  output logic [8:0]  job_row,
  output logic [7:0]  job_seq,
  output logic [31:0] job_window,
  input  logic        read_idle,

  output logic        frame_open,
  output logic        frame_end,
  input  logic        acc_idle,

  output logic        kal_start,
  output logic        kal_init,
  input  logic        kal_done,
  output logic        frame_short,
  output logic        ev_frame_closed,
  output logic        loop_busy,
  output logic        init_pending,
  output logic        active_half,

  input  logic        wt_we,
  input  logic [8:0]  wt_addr,
  input  logic [31:0] wt_data,

  output logic        table0_men,
  output logic        table0_wen,
  output logic        table0_ren,
  output logic [8:0]  table0_addr,
  output logic [31:0] table0_din,
  input  logic [31:0] table0_dout,

  output logic        table1_men,
  output logic        table1_wen,
  output logic        table1_ren,
  output logic [8:0]  table1_addr,
  output logic [31:0] table1_din,
  input  logic [31:0] table1_dout
);

  typedef enum logic [2:0] {
    Wait,
    Open,
    Init,
    Score,
    Drain,
    Settle,
    Loop
  } state_t;

  state_t      state;
  logic        need_init;
  logic        restart_last;
  logic        restart_once;
  logic        ended_short;
  logic [9:0]  row;
  logic [7:0]  seq;
  logic [2:0]  lookup_stage;
  logic [8:0]  lookup_row;
  logic [7:0]  lookup_seq;
  logic [31:0] table0_data;
  logic [31:0] table1_data;

  logic [1:0]  skip_rows;
  logic        row_written;
  logic        row_starts_frame;
  logic        frame_over;
  logic        lookup_idle;
  logic        skip_row;
  logic        lookup_start;
  logic        drained;
  logic        read0;
  logic        read1;
  logic        write0;
  logic        write1;
  logic        table_clk;

  // row availability
  // seq never passes band_rows, so any difference means the row is whole.
  assign skip_rows = 2'(vsum - 3'd1);
  assign row_written = band_rows != seq;
  assign row_starts_frame = band_frame_start[seq[4:0]];
  assign frame_over = row[9] | (row_written & row_starts_frame & (row != 10'd0));
  assign lookup_idle = lookup_stage == 3'd0;
  assign skip_row = (state == Score) & ~frame_over & row_written & (row[8:0] < {7'd0, skip_rows});
  assign lookup_start = (state == Score) & ~frame_over & row_written & ~skip_row & lookup_idle & ~job_valid;
  assign drained = lookup_idle & ~job_valid & read_idle;
  assign init_pending = need_init;

  // restart comes from axi_clk and lasts two cycles here
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_last <= 1'b0;
    end else begin
      restart_last <= restart;
    end
  end

  assign restart_once = restart && !restart_last;

  // frame sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= Wait;
      need_init <= 1'b1;
      ended_short <= 1'b0;
      row <= 10'd0;
      seq <= 8'd0;
      vsum <= 3'd4;
      active_half <= 1'b0;
      cfg_load <= 1'b0;
      frame_open <= 1'b0;
      frame_end <= 1'b0;
      kal_start <= 1'b0;
      kal_init <= 1'b0;
      frame_short <= 1'b0;
      ev_frame_closed <= 1'b0;
      loop_busy <= 1'b0;
    end else if (mbist_active) begin
      state <= Wait;
      need_init <= 1'b1;
      ended_short <= 1'b0;
      row <= 10'd0;
      seq <= 8'd0;
      active_half <= 1'b0;
      cfg_load <= 1'b0;
      frame_open <= 1'b0;
      frame_end <= 1'b0;
      kal_start <= 1'b0;
      kal_init <= 1'b0;
      frame_short <= 1'b0;
      ev_frame_closed <= 1'b0;
      loop_busy <= 1'b0;
    end else begin
      cfg_load <= 1'b0;
      frame_open <= 1'b0;
      frame_end <= 1'b0;
      kal_start <= 1'b0;
      ev_frame_closed <= 1'b0;

      case (state)
        Wait: begin
          if (row_written) begin
            cfg_load <= 1'b1;
            row <= 10'd0;
            state <= Open;
          end
        end

        // shadows are copied in this cycle, with cfg_load high
        Open: begin
          vsum <= cfg_vsum;
          if (need_init) begin
            kal_start <= 1'b1;
            kal_init <= 1'b1;
            loop_busy <= 1'b1;
            need_init <= 1'b0;
            state <= Init;
          end else begin
            active_half <= ~active_half;
            frame_open <= 1'b1;
            state <= Score;
          end
        end

        Init: begin
          if (kal_done) begin
            active_half <= ~active_half;
            frame_open <= 1'b1;
            loop_busy <= 1'b0;
            state <= Score;
          end
        end

        Score: begin
          if (frame_over) begin
            ended_short <= ~row[9];
            state <= Drain;
          end else if (skip_row || lookup_start) begin
            row <= row + 10'd1;
            seq <= seq + 8'd1;
          end
        end

        Drain: begin
          if (drained) begin
            frame_end <= 1'b1;
            state <= Settle;
          end
        end

        // acc_idle is looked at from the cycle after frame_end
        Settle: begin
          if (acc_idle && !frame_end) begin
            kal_start <= 1'b1;
            kal_init <= 1'b0;
            frame_short <= ended_short;
            loop_busy <= 1'b1;
            state <= Loop;
          end
        end

        Loop: begin
          if (kal_done) begin
            ev_frame_closed <= 1'b1;
            loop_busy <= 1'b0;
            state <= Wait;
          end
        end

        default: begin
          state <= Wait;
        end
      endcase

      if (restart_once) begin
        need_init <= 1'b1;
      end
    end
  end

  // band slots still in use
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      keep_seq <= 8'd0;
    end else if (mbist_active) begin
      keep_seq <= 8'd0;
    end else if (state == Drain && drained) begin
      keep_seq <= seq;
    end else if (job_valid && job_ready) begin
      keep_seq <= job_seq - {6'd0, skip_rows};
    end
  end

  // table bank: window writes, the read capture and the job, all rare
  ldt_clock_gate u_table_gate (
    .clk(clk),
    .enable(wt_we || lookup_stage[1] || lookup_stage[2]),
    .test_enable(scan_en),
    .gated_clk(table_clk)
  );

  // window lookup and row job
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_stage <= 3'd0;
      lookup_row <= 9'd0;
      lookup_seq <= 8'd0;
      job_valid <= 1'b0;
    end else if (mbist_active) begin
      lookup_stage <= 3'd0;
      job_valid <= 1'b0;
    end else begin
      lookup_stage <= {lookup_stage[1:0], lookup_start};
      if (lookup_start) begin
        lookup_row <= row[8:0];
        lookup_seq <= seq;
      end

      if (lookup_stage[2]) begin
        job_valid <= 1'b1;
      end else if (job_ready) begin
        job_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge table_clk or negedge rst_n) begin
    if (!rst_n) begin
      job_row <= 9'd0;
      job_seq <= 8'd0;
      job_window <= 32'd0;
    end else if (!mbist_active && lookup_stage[2]) begin
      job_row <= lookup_row;
      job_seq <= lookup_seq;
      job_window <= active_half ? table1_data : table0_data;
    end
  end

  // table ports
  // reads go to the active half and window writes to the idle half.
  assign read0 = lookup_start & ~active_half;
  assign read1 = lookup_start & active_half;
  assign write0 = wt_we & active_half;
  assign write1 = wt_we & ~active_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table0_men <= 1'b0;
      table0_wen <= 1'b0;
      table0_ren <= 1'b0;
      table0_addr <= 9'd0;
      table1_men <= 1'b0;
      table1_wen <= 1'b0;
      table1_ren <= 1'b0;
      table1_addr <= 9'd0;
    end else if (mbist_active) begin
      table0_men <= 1'b0;
      table0_wen <= 1'b0;
      table0_ren <= 1'b0;
      table1_men <= 1'b0;
      table1_wen <= 1'b0;
      table1_ren <= 1'b0;
    end else begin
      table0_men <= read0 | write0;
      table0_wen <= write0;
      table0_ren <= read0;
      if (write0) begin
        table0_addr <= wt_addr;
      end else if (read0) begin
        table0_addr <= row[8:0];
      end

      table1_men <= read1 | write1;
      table1_wen <= write1;
      table1_ren <= read1;
      if (write1) begin
        table1_addr <= wt_addr;
      end else if (read1) begin
        table1_addr <= row[8:0];
      end
    end
  end

  always_ff @(posedge table_clk or negedge rst_n) begin
    if (!rst_n) begin
      table0_din <= 32'd0;
      table1_din <= 32'd0;
    end else if (!mbist_active) begin
      if (write0) begin
        table0_din <= wt_data;
      end
      if (write1) begin
        table1_din <= wt_data;
      end
    end
  end

  // capture registers at the table outputs
  // they load only in the cycle before the job takes them, so the other cycles can hold
  always_ff @(posedge table_clk or negedge rst_n) begin
    if (!rst_n) begin
      table0_data <= 32'd0;
      table1_data <= 32'd0;
    end else if (lookup_stage[1]) begin
      table0_data <= table0_dout;
      table1_data <= table1_dout;
    end
  end

endmodule
