`timescale 1ns/1ps

module scan_tb;

  logic clk = 1'b0;

  `include "chains.svh"

  // flush 0, flush 1, flush 0011, one load for each bit of the element
  // code (position and chain), then pseudo-random loads
  localparam int CODE_BITS = $clog2(LONGEST * CHAINS);
  localparam int RANDOM_LOADS = 2;
  localparam int LOADS = 3 + CODE_BITS + RANDOM_LOADS;

  logic loaded [CHAINS][LONGEST];
  logic loading [CHAINS][LONGEST];
  int errors = 0;
  int checked = 0;
  int random_state = 32'h1d87_2b41;

  always #20 clk = ~clk;

  function automatic logic next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state[0];
  endfunction

  function automatic logic load_bit(int load, int chain, int position);
    if (load == 0) return 1'b0;
    if (load == 1) return 1'b1;
    if (load == 2) return position[1];
    if (load < 3 + CODE_BITS) return 1'((position * CHAINS + chain) >> (load - 3));
    return next_random();
  endfunction

  // shift LONGEST cycles from a falling edge: each chain takes its pattern in
  // the last LENGTH cycles and shows the previous load at scan_out in the first ones
  task automatic shift(input int load, input bit unload);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < LENGTH[chain]; position++) begin
        loading[chain][position] = load < 0 ? 1'b0 : load_bit(load, chain, position);
      end
    end
    for (int cycle = 0; cycle < LONGEST; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (unload && cycle < LENGTH[chain]) begin
          checked++;
          if (scan_out[CHAIN_OUT[chain]] !== loaded[chain][LENGTH[chain] - 1 - cycle]) begin
            errors++;
            if (errors <= 10) $display("ERROR chain %0d: scan_out bit %0d of the load before %0d is %b", chain, cycle, load, scan_out[CHAIN_OUT[chain]]);
          end
        end
        if (cycle >= LONGEST - LENGTH[chain]) begin
          scan_in[CHAIN_IN[chain]] = loading[chain][LONGEST - 1 - cycle];
        end else begin
          scan_in[CHAIN_IN[chain]] = 1'b0;
        end
      end
      @(negedge clk);
    end
    loaded = loading;
  endtask

  // every element of the definition holds the bit for its position
  task automatic check_state(input int load);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < LENGTH[chain]; position++) begin
        checked++;
        if (state[chain][position] !== loaded[chain][position]) begin
          errors++;
          if (errors <= 10) $display("ERROR chain %0d: element %0d holds %b after load %0d", chain, position, state[chain][position], load);
        end
      end
    end
  endtask

  // flush length: a single one behind zeros, counted to scan_out
  task automatic measure_lengths();
    int seen [CHAINS];
    for (int chain = 0; chain < CHAINS; chain++) seen[chain] = -1;
    for (int cycle = 0; cycle <= LONGEST + 8; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (seen[chain] < 0 && cycle > 0 && scan_out[CHAIN_OUT[chain]] === 1'b1) seen[chain] = cycle;
        scan_in[CHAIN_IN[chain]] = cycle == 0;
      end
      @(negedge clk);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops defined, %0d shifted", chain, LENGTH[chain], seen[chain]);
      if (seen[chain] != LENGTH[chain]) errors++;
    end
  endtask

  initial begin
    scan_in = '0;
    shift(0, 1'b0);
    check_state(0);
    measure_lengths();
    shift(0, 1'b0);
    for (int load = 1; load < LOADS; load++) begin
      shift(load, 1'b1);
      check_state(load);
    end
    shift(-1, 1'b1);
    $display("loads %0d, bits checked %0d, errors %0d", LOADS, checked, errors);
    if (errors == 0) $display("SCAN PASS");
    else $display("SCAN FAIL");
    $finish;
  end

endmodule
