`timescale 1ns/1ps

module tb_primitives;

  localparam realtime CLK_HALF = 5ns;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic d = 1'b0;
  logic q_low;
  logic q_high;
  logic rst_n_in = 1'b1;
  logic test_mode = 1'b0;
  logic rst_n_out;
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic gated_clk;
  logic tdo_data = 1'b0;
  logic tdo_enable = 1'b0;
  wire tdo;

  int errors = 0;
  int checks = 0;

  always #(CLK_HALF) clk = ~clk;

  initial begin
    #1ms;
    $fatal(1, "tb_primitives FAILED: watchdog");
  end

  ldt_sync2 #(
    .RESET_VALUE(1'b0)
  ) u_sync_low (
    .clk(clk),
    .rst_n(rst_n),
    .d(d),
    .q(q_low)
  );

  ldt_sync2 #(
    .RESET_VALUE(1'b1)
  ) u_sync_high (
    .clk(clk),
    .rst_n(rst_n),
    .d(d),
    .q(q_high)
  );

  ldt_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n_in(rst_n_in),
    .test_mode(test_mode),
    .rst_n_out(rst_n_out)
  );

  ldt_clock_gate u_clock_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(test_enable),
    .gated_clk(gated_clk)
  );

  ldt_tdo_buffer u_tdo_buffer (
    .data(tdo_data),
    .enable(tdo_enable),
    .tdo(tdo)
  );

  task automatic check(input logic condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("FAIL %0t %s", $time, message);
    end
  endtask

  // gated clock: whole pulses only, and only inside clk high
  int gated_pulses = 0;

  always @(posedge gated_clk) begin
    gated_pulses++;
    check(clk, "gated clock rises outside clk high");
  end

  always @(negedge gated_clk) begin
    check(!clk, "gated clock cut short");
  end

  initial begin
    int pulses_before;

    // synchronizers hold their reset value, then delay by two edges
    #0.5;
    rst_n = 1'b0;
    rst_n_in = 1'b0;
    #0.5;
    check(!q_low && q_high, "sync2 reset values");
    @(negedge clk);
    rst_n = 1'b1;
    d = 1'b1;
    @(negedge clk);
    check(!q_low && q_high, "sync2 after one edge");
    @(negedge clk);
    check(q_low && q_high, "sync2 after two edges");
    d = 1'b0;
    @(negedge clk);
    check(q_low && q_high, "sync2 falling, one edge");
    @(negedge clk);
    check(!q_low && !q_high, "sync2 falling, two edges");

    // reset synchronizer: asserts at once, releases on the second edge
    check(!rst_n_out, "reset synchronizer in reset");
    @(negedge clk);
    rst_n_in = 1'b1;
    @(negedge clk);
    check(!rst_n_out, "reset held after one edge");
    @(negedge clk);
    check(rst_n_out, "reset released after two edges");
    #2;
    rst_n_in = 1'b0;
    #0.1;
    check(!rst_n_out, "reset asserted between edges");
    test_mode = 1'b1;
    #1;
    check(!rst_n_out, "test_mode passes the reset low");
    rst_n_in = 1'b1;
    #0.1;
    check(rst_n_out, "test_mode passes the reset high at once");
    test_mode = 1'b0;
    #0.1;
    check(!rst_n_out, "the synchronizer was still in reset");

    // clock gate
    @(negedge clk);
    pulses_before = gated_pulses;
    repeat (4) @(negedge clk);
    check(gated_pulses == pulses_before, "gate closed");
    enable = 1'b1;
    repeat (4) @(negedge clk);
    check(gated_pulses == pulses_before + 4, "gate open");
    @(posedge clk);
    #1;
    enable = 1'b0;
    @(negedge clk);
    check(gated_pulses == pulses_before + 5, "enable falling in clk high keeps the pulse");
    @(posedge clk);
    #1;
    enable = 1'b1;
    @(negedge clk);
    check(gated_pulses == pulses_before + 5, "enable rising in clk high waits for the next pulse");
    enable = 1'b0;
    test_enable = 1'b1;
    pulses_before = gated_pulses;
    repeat (3) @(negedge clk);
    check(gated_pulses == pulses_before + 3, "test_enable opens the gate");
    test_enable = 1'b0;

    // tri-state buffer, driven when enabled
    tdo_enable = 1'b1;
    tdo_data = 1'b1;
    #1;
    check(tdo == 1'b1, "tdo buffer drives 1");
    tdo_data = 1'b0;
    #1;
    check(tdo == 1'b0, "tdo buffer drives 0");

    $display("tb_primitives: %0d checks, %0d errors", checks, errors);
    if (errors != 0) begin
      $fatal(1, "tb_primitives FAILED");
    end
    $display("tb_primitives PASSED");
    $finish;
  end

endmodule
