`timescale 1ns / 1ps

module scorer_tb;

  parameter int SCORER_LANES = 32;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         mbist_active = 1'b0;
  logic         cfg_load = 1'b0;
  logic [4:0]   cfg_bar_width = 5'd6;
  logic [15:0]  cfg_threshold = 16'd64;
  logic         col_valid = 1'b0;
  logic         col_ready;
  logic [319:0] col_sum = '0;
  logic [10:0]  col_base = '0;
  logic [2:0]   col_index = '0;
  logic         col_marking = 1'b0;
  logic [8:0]   col_win_start = '0;
  logic [8:0]   col_win_end = '0;
  logic         col_win_empty = 1'b0;
  logic [8:0]   col_row = '0;
  logic         row_valid;
  logic         row_ready;
  logic         row_pending;
  logic         row_marking;
  logic [8:0]   row_index;
  logic [14:0]  row_weight;
  logic [23:0]  row_moment;
  logic         frame_open = 1'b0;
  logic         frame_end = 1'b0;
  logic [4:0]   acc_sel = '0;
  logic [63:0]  acc_data;
  logic         acc_idle;

  always #4.3475 clk = !clk;

  ldt_scorer_array #(
    .SCORER_LANES(SCORER_LANES)
  ) u_scorer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .mbist_active(mbist_active),
    .cfg_load(cfg_load),
    .cfg_bar_width(cfg_bar_width),
    .cfg_threshold(cfg_threshold),
    .col_valid(col_valid),
    .col_ready(col_ready),
    .col_sum(col_sum),
    .col_base(col_base),
    .col_index(col_index),
    .col_marking(col_marking),
    .col_win_start(col_win_start),
    .col_win_end(col_win_end),
    .col_win_empty(col_win_empty),
    .col_row(col_row),
    .row_valid(row_valid),
    .row_ready(row_ready),
    .row_pending(row_pending),
    .row_marking(row_marking),
    .row_index(row_index),
    .row_weight(row_weight),
    .row_moment(row_moment)
  );

  ldt_accumulator u_accumulator (
    .clk(clk),
    .rst_n(rst_n),
    .mbist_active(mbist_active),
    .frame_open(frame_open),
    .frame_end(frame_end),
    .row_valid(row_valid),
    .row_ready(row_ready),
    .row_pending(row_pending),
    .row_marking(row_marking),
    .row_index(row_index),
    .row_weight(row_weight),
    .row_moment(row_moment),
    .acc_sel(acc_sel),
    .acc_data(acc_data),
    .acc_idle(acc_idle)
  );

  // expected row results in arrival order
  int expected_marking [$];
  int expected_row [$];
  int expected_weight [$];
  int expected_moment [$];
  int row_errors = 0;
  int row_checks = 0;
  int errors = 0;
  int checks = 0;
  int rows_seen = 0;
  longint cycle = 0;

  bit ignore_rows = 1'b0;
  int pace_spacing = 0;
  int pace_row = 0;
  int pace_limit = 0;
  int paced_rows = 0;
  longint pace_start = 0;
  longint row_start = 0;
  longint chunk_start = 0;
  int chunks_taken = 0;
  int chunks_held = 0;

  always @(posedge clk) begin
    if (col_valid && col_ready) begin
      chunks_taken <= chunks_taken + 1;
    end
    if (col_valid && !col_ready) begin
      chunks_held <= chunks_held + 1;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && row_valid && row_ready && !ignore_rows) begin
      rows_seen <= rows_seen + 1;
      if (expected_row.size() == 0) begin
        $display("ERROR unexpected row result marking %0d row %0d", row_marking, row_index);
        row_errors <= row_errors + 1;
      end else begin
        row_checks <= row_checks + 1;
        if (row_marking != expected_marking[0][0] || row_index != expected_row[0][8:0] ||
            row_weight != expected_weight[0][14:0] || row_moment != expected_moment[0][23:0]) begin
          $display("ERROR row result marking %0d row %0d W %0d S %0d, expected marking %0d row %0d W %0d S %0d",
                   row_marking, row_index, row_weight, row_moment,
                   expected_marking[0], expected_row[0], expected_weight[0], expected_moment[0]);
          row_errors <= row_errors + 1;
        end
        void'(expected_marking.pop_front());
        void'(expected_row.pop_front());
        void'(expected_weight.pop_front());
        void'(expected_moment.pop_front());
      end
    end
  end

  // from the second cycle of mbist_active on the scorer must not take a chunk
  bit mbist_seen = 1'b0;

  always @(posedge clk) begin
    mbist_seen <= mbist_active;
    if (mbist_active && mbist_seen && col_ready) begin
      $display("ERROR col_ready high during mbist_active");
      row_errors <= row_errors + 1;
    end
  end

  // the testbench drives at falling edges only, so every rising edge sees settled inputs
  task automatic send_chunk(input int index, input int marking, input int base, input int row,
                            input int start, input int stop, input int empty, input logic [319:0] sum);
    bit taken;
    col_valid = 1'b1;
    col_index = 3'(index);
    col_marking = marking[0];
    col_base = 11'(base);
    col_row = 9'(row);
    col_win_start = 9'(start);
    col_win_end = 9'(stop);
    col_win_empty = empty[0];
    col_sum = sum;
    taken = 1'b0;
    while (!taken) begin
      #1;
      taken = col_ready;
      @(negedge clk);
    end
  endtask

  task automatic idle_chunk();
    col_valid = 1'b0;
    col_sum = {10{32'hDEADBEEF}};
  endtask

  initial begin
    int fd;
    int code;
    int a;
    int b;
    int c;
    int d;
    int e;
    int f;
    int g;
    int gap;
    int frames = 0;
    logic [319:0] word;
    logic [63:0] value;
    bit corrupt;

    corrupt = $test$plusargs("corrupt");
    fd = $fopen("scorer_stimulus.txt", "r");
    if (fd == 0) begin
      $fatal(1, "cannot open scorer_stimulus.txt");
    end
    gap = 0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    forever begin
      if ($fscanf(fd, "%d", code) != 1) begin
        $fatal(1, "stimulus ends without its end mark");
      end
      if (code == 9) begin
        break;
      end
      if (code != 3) begin
        idle_chunk();
      end
      case (code)
        1: begin
          void'($fscanf(fd, "%d %d %d", a, b, gap));
          cfg_bar_width = 5'(a);
          cfg_threshold = 16'(b);
          cfg_load = 1'b1;
          @(negedge clk);
          cfg_load = 1'b0;
          cfg_bar_width = 5'd0;
          cfg_threshold = 16'hFFFF;
          frame_open = 1'b1;
          @(negedge clk);
          frame_open = 1'b0;
          ignore_rows = 1'b0;
          frames++;
        end
        2: begin
          void'($fscanf(fd, "%d %d %d %d", a, b, c, d));
          expected_marking.push_back(a);
          expected_row.push_back(b);
          expected_weight.push_back(c);
          expected_moment.push_back(d);
        end
        3: begin
          void'($fscanf(fd, "%d %d %d %d %d %d %d %h", a, b, c, d, e, f, g, word));
          if (pace_limit != 0) begin
            idle_chunk();
            // a row's reads start no earlier than its shortest row time after the last row
            if (a == 0 && b == 0) begin
              if (paced_rows == 0) begin
                pace_start = cycle;
              end else begin
                while (cycle < row_start + pace_row) begin
                  @(negedge clk);
                end
              end
              row_start = cycle;
              paced_rows++;
            end
            while (cycle < chunk_start + pace_spacing) begin
              @(negedge clk);
            end
            chunk_start = cycle;
          end
          send_chunk(a, b, c, d, e, f, g, word);
          b = (gap < 0) ? $urandom_range(0, 4) : gap;
          if (b > 0) begin
            idle_chunk();
            repeat (b) @(negedge clk);
          end
        end
        4: begin
          frame_end = 1'b1;
          @(negedge clk);
          frame_end = 1'b0;
          while (!acc_idle) begin
            @(negedge clk);
          end
          if (expected_row.size() != 0) begin
            $display("ERROR frame %0d: %0d row results missing", frames, expected_row.size());
            errors++;
          end
          if (pace_limit != 0) begin
            checks++;
            $display("rate lanes %0d chunk spacing %0d: %0d rows, %0.1f cycles a row",
                     SCORER_LANES, pace_spacing, paced_rows, real'(cycle - pace_start) / paced_rows);
            if (cycle - pace_start > longint'(pace_limit) * paced_rows) begin
              $display("ERROR frame %0d: row period above %0d cycles", frames, pace_limit);
              errors++;
            end
            pace_limit = 0;
          end
          repeat ($urandom_range(0, 12)) @(negedge clk);
        end
        5: begin
          void'($fscanf(fd, "%d %h", a, value));
          if (corrupt) begin
            value[0] = !value[0];
            corrupt = 1'b0;
          end
          acc_sel = 5'(a);
          @(negedge clk);
          checks++;
          if (acc_data !== value) begin
            $display("ERROR frame %0d sum %0d is %h, expected %h", frames, a, acc_data, value);
            errors++;
          end
        end
        6: begin
          void'($fscanf(fd, "%d", a));
          mbist_active = 1'b1;
          repeat (a) @(negedge clk);
          mbist_active = 1'b0;
          expected_marking.delete();
          expected_row.delete();
          expected_weight.delete();
          expected_moment.delete();
          repeat (2) @(negedge clk);
        end
        7: begin
          ignore_rows = 1'b1;
        end
        8: begin
          void'($fscanf(fd, "%d %d %d", pace_spacing, pace_row, pace_limit));
          paced_rows = 0;
          chunk_start = 0;
        end
        default: begin
          $fatal(1, "bad stimulus code %0d", code);
        end
      endcase
    end

    errors += row_errors;
    checks += row_checks;
    $display("scorer_tb lanes %0d: %0d frames, %0d chunks, %0d cycles held, %0d row results, %0d checks, %0d errors, %0d cycles",
             SCORER_LANES, frames, chunks_taken, chunks_held, rows_seen, checks, errors, cycle);
    if (errors != 0 || row_checks == 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

  initial begin
    #100ms;
    $fatal(1, "timeout");
  end

endmodule
