module accumulator_tb;

  localparam int CYCLES = 250000;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  // shared inputs
  logic        rst_n = 1'b0;
  logic        mbist_active = 1'b0;
  logic        frame_open = 1'b0;
  logic        frame_end = 1'b0;
  logic        row_valid = 1'b0;
  logic        row_pending = 1'b0;
  logic        row_marking = 1'b0;
  logic [8:0]  row_index = '0;
  logic [14:0] row_weight = '0;
  logic [23:0] row_moment = '0;
  logic [4:0]  acc_sel = '0;

  // copy 0 gated, copy 1 with every gate open
  logic        row_ready [2];
  logic [63:0] acc_data [2];
  logic        acc_idle [2];

  for (genvar c = 0; c < 2; c++) begin : g_copy
    ldt_accumulator u_accumulator (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(c == 1),
      .mbist_active(mbist_active),
      .frame_open(frame_open),
      .frame_end(frame_end),
      .row_valid(row_valid),
      .row_ready(row_ready[c]),
      .row_pending(row_pending),
      .row_marking(row_marking),
      .row_index(row_index),
      .row_weight(row_weight),
      .row_moment(row_moment),
      .acc_sel(acc_sel),
      .acc_data(acc_data[c]),
      .acc_idle(acc_idle[c])
    );
  end

`ifdef REFERENCE
  // tied low for a reference revision that already has scan_en, as ports connect by name
  logic        scan_en = 1'b0;
  logic        reference_row_ready;
  logic [63:0] reference_acc_data;
  logic        reference_acc_idle;

  ldt_accumulator_reference u_reference (
    .*,
    .row_ready(reference_row_ready),
    .acc_data(reference_acc_data),
    .acc_idle(reference_acc_idle)
  );
`endif

  // stimulus
  // A frame is a run of rows, each row one result per marking with a gap that is
  // sometimes short enough to queue behind a fold and sometimes long enough to idle.
  int  cycle = 0;
  int  phase_left = 0;
  int  gap = 0;
  bit  in_frame = 1'b0;
  int  rows_left = 0;
  bit  sweep = 1'b0;
  logic [1:0] results_left = '0;
  bit  taken = 1'b0;

  // inputs change at the falling edge, so the handshake is sampled at the rising one
  always @(posedge clk) begin
    taken <= row_valid && row_ready[1];
  end

  function automatic logic [14:0] pick_weight();
    int choice = $urandom_range(9);
    if (choice < 2) begin
      return 15'd0;
    end else if (choice < 4) begin
      return 15'h7fff - 15'($urandom_range(3));
    end
    return 15'($urandom);
  endfunction

  always @(negedge clk) begin
    cycle <= cycle + 1;
    frame_open <= 1'b0;
    frame_end <= 1'b0;

    // resets and memory BIST runs now and then
    if ($urandom_range(40000) == 0) begin
      rst_n <= 1'b0;
    end else if (!rst_n && $urandom_range(3) == 0) begin
      rst_n <= 1'b1;
    end
    if (mbist_active) begin
      mbist_active <= $urandom_range(30) != 0;
    end else begin
      mbist_active <= $urandom_range(10000) == 0;
    end

    // read select: still for long stretches, or sweeping every item
    if ($urandom_range(500) == 0) begin
      sweep <= !sweep;
    end
    if (sweep || $urandom_range(60) == 0) begin
      acc_sel <= 5'($urandom);
    end

    row_pending <= $urandom_range(3) == 0;

    // row result handshake, against the open copy
    if (taken) begin
      row_valid <= 1'b0;
    end

    if (!in_frame) begin
      if (gap > 0) begin
        gap <= gap - 1;
      end else begin
        frame_open <= 1'b1;
        in_frame <= 1'b1;
        rows_left <= 1 + $urandom_range(40);
        gap <= $urandom_range(20);
        results_left <= 2'd0;
      end
    end else if (gap > 0) begin
      gap <= gap - 1;
      if ($urandom_range(3000) == 0) begin
        frame_open <= 1'b1;
      end
    end else if (!row_valid || taken) begin
      if (results_left == 2'd0) begin
        if (rows_left == 0) begin
          frame_end <= 1'b1;
          in_frame <= 1'b0;
          gap <= ($urandom_range(3) == 0) ? $urandom_range(2000) : $urandom_range(100);
        end else begin
          rows_left <= rows_left - 1;
          results_left <= 2'd2;
          row_index <= 9'($urandom);
          row_marking <= 1'($urandom);
        end
      end else begin
        row_valid <= 1'b1;
        row_weight <= pick_weight();
        row_moment <= 24'($urandom);
        if (results_left == 2'd1) begin
          row_marking <= !row_marking;
        end
        results_left <= results_left - 2'd1;
        if (results_left == 2'd1) begin
          case ($urandom_range(3))
            0: gap <= $urandom_range(8);
            1: gap <= 60 + $urandom_range(30);
            2: gap <= 80 + $urandom_range(10);
            default: gap <= $urandom_range(300);
          endcase
        end
      end
    end
  end

  // coverage
  int  handshakes = 0;
  int  folds = 0;
  int  frames = 0;
  int  reset_cycles = 0;
  int  mbist_cycles = 0;
  int  fold_reads = 0;

  always @(posedge clk) begin
    handshakes <= handshakes + int'(row_valid && row_ready[1]);
    folds <= folds + int'(g_copy[1].u_accumulator.start);
    frames <= frames + int'(frame_open);
    reset_cycles <= reset_cycles + int'(!rst_n);
    mbist_cycles <= mbist_cycles + int'(mbist_active);
    fold_reads <= fold_reads + int'(g_copy[1].u_accumulator.state != g_copy[1].u_accumulator.IDLE && acc_sel[3:0] <= 4'd10);
  end

  // comparison
  int  closed_fold = 0;
  int  closed_row = 0;
  int  closed_power = 0;
  int  closed_ring = 0;
  int  compared = 0;
  int  valid_reads = 0;
  int  busy_differences = 0;
  bit  read_valid = 1'b0;
  bit  failed = 1'b0;

  task automatic compare(input string name, input logic [63:0] gated_value, input logic [63:0] open_value);
    if (gated_value !== open_value && !failed) begin
      failed = 1'b1;
      $display("GATING FAIL %0d %s", cycle, name);
    end
  endtask

  always @(negedge clk) begin
    if (cycle > 2) begin
      compared++;
      compare("row_ready", 64'(row_ready[0]), 64'(row_ready[1]));
      compare("acc_idle", 64'(acc_idle[0]), 64'(acc_idle[1]));
      // acc_data is valid one cycle after a read with acc_idle high; in mid-fold the
      // gated rings stand at another turn, so there only the differences are counted
      if (read_valid) begin
        valid_reads++;
        compare("acc_data", acc_data[0], acc_data[1]);
      end else if (acc_data[0] !== acc_data[1]) begin
        busy_differences++;
      end
`ifdef REFERENCE
      compare("row_ready against reference", 64'(row_ready[0]), 64'(reference_row_ready));
      if (read_valid) begin
        compare("acc_data against reference", acc_data[0], reference_acc_data);
      end
      compare("acc_idle against reference", 64'(acc_idle[0]), 64'(reference_acc_idle));
`endif
    end
    if (!g_copy[0].u_accumulator.u_fold_gate.enable) begin
      closed_fold++;
    end
    if (!g_copy[0].u_accumulator.u_row_gate.enable) begin
      closed_row++;
    end
    if (!g_copy[0].u_accumulator.u_power_gate.enable) begin
      closed_power++;
    end
    if (!g_copy[0].u_accumulator.u_ring_gate.enable) begin
      closed_ring++;
    end
    read_valid = rst_n && acc_idle[1];
    if (failed) begin
      $finish(1);
    end
    if (cycle == CYCLES) begin
      $display("compared %0d cycles, gate closed: fold %0d, row %0d, power %0d, ring %0d", compared, closed_fold, closed_row, closed_power, closed_ring);
      $display("acc_data compared after %0d valid reads, differing in %0d busy cycles", valid_reads, busy_differences);
      $display("%0d handshakes, %0d folds, %0d frames, %0d reset cycles, %0d BIST cycles, %0d ring reads in mid-fold", handshakes, folds, frames, reset_cycles, mbist_cycles, fold_reads);
      if (closed_fold == 0 || closed_row == 0 || closed_power == 0 || closed_ring == 0 || folds == 0 || valid_reads == 0) begin
        $display("GATING FAIL %0d a gate never closed", cycle);
        $finish(1);
      end
      $display("GATING PASS");
      $finish;
    end
  end

endmodule
