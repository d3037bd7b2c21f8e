`timescale 1ns/1ps

module tb_state_egress;

  localparam realtime CLK_HALF = 4.348ns;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic pkt_we = 1'b0;
  logic [2:0] pkt_index = '0;
  logic [31:0] pkt_word = '0;
  logic pkt_send = 1'b0;
  logic pkt_free;
  logic [31:0] m_st_tdata;
  logic m_st_tvalid;
  logic m_st_tready = 1'b0;
  logic m_st_tlast;
  logic [159:0] state_last;

  int errors = 0;
  int checks = 0;

  always #(CLK_HALF) clk = ~clk;

  initial begin
    #20ms;
    $fatal(1, "tb_state_egress FAILED: watchdog");
  end

  ldt_state_egress u_state_egress (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .pkt_we(pkt_we),
    .pkt_index(pkt_index),
    .pkt_word(pkt_word),
    .pkt_send(pkt_send),
    .pkt_free(pkt_free),
    .m_st_tdata(m_st_tdata),
    .m_st_tvalid(m_st_tvalid),
    .m_st_tready(m_st_tready),
    .m_st_tlast(m_st_tlast),
    .state_last(state_last)
  );

  task automatic check(input logic condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("FAIL %0t %s", $time, message);
    end
  endtask

  // scoreboard, everything sampled in mid-cycle
  logic [191:0] accepted [$];
  int word = 0;
  int packets_sent = 0;
  int cycles = 0;
  logic held_valid = 1'b0;
  logic [31:0] held_data = '0;
  logic held_last = 1'b0;
  int ready_percent = 100;
  int drop_percent = 0;

  logic [5:0][31:0] written = '0;

  always @(negedge clk) begin
    #3;
    cycles++;
    if (!rst_n) begin
      check(!m_st_tvalid, "tvalid low in reset");
      accepted.delete();
      word = 0;
      written = '0;
      held_valid = 1'b0;
    end else begin
      check(state_last == written[5:1], "state_last is the packet in the buffer");
      check(pkt_free == !m_st_tvalid, "pkt_free only while idle");
      if (held_valid) begin
        check(m_st_tvalid && (m_st_tdata == held_data) && (m_st_tlast == held_last), "word changed or dropped before the handshake");
      end
      if (m_st_tvalid) begin
        check(accepted.size() != 0, "tvalid without a packet");
        if (accepted.size() != 0) begin
          check(m_st_tdata == accepted[0][32*word +: 32], $sformatf("word %0d of packet %0d", word, packets_sent));
          check(m_st_tlast == (word == 5), "tlast on the sixth word only");
        end
      end
      held_valid = m_st_tvalid && !m_st_tready;
      held_data = m_st_tdata;
      held_last = m_st_tlast;
      if (m_st_tvalid && m_st_tready) begin
        if (word == 5) begin
          void'(accepted.pop_front());
          packets_sent++;
          word = 0;
        end else begin
          word++;
        end
      end
      if (pkt_send && pkt_free) begin
        accepted.push_back(written);
      end
      if (pkt_we && pkt_free) begin
        written[pkt_index] = pkt_word;
      end
    end
  end

  // consumer
  always @(negedge clk) begin
    #1;
    m_st_tready = ($urandom_range(99) < ready_percent);
  end

  // producer: writes the six words while the egress is free, with random
  // gaps, then hands the packet over
  logic producing = 1'b1;
  int next_word = 0;

  always @(negedge clk) begin
    #2;
    pkt_we = 1'b0;
    pkt_send = 1'b0;
    if (!rst_n || !producing) begin
      next_word = 0;
    end else if (pkt_free && ($urandom_range(99) >= drop_percent)) begin
      if (next_word == 6) begin
        pkt_send = 1'b1;
        next_word = 0;
      end else begin
        pkt_we = 1'b1;
        pkt_index = 3'(next_word);
        pkt_word = $urandom;
        next_word++;
      end
    end
  end

  // tready moves at +1, the offer at +2 and the scoreboard samples at +3 after each falling edge
  initial begin
    int sent_before;

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // full rate
    repeat (2000) @(negedge clk);
    check(packets_sent > 2000 / 14, $sformatf("%0d packets at full rate", packets_sent));

    // backpressure and withdrawn offers
    ready_percent = 40;
    drop_percent = 20;
    repeat (20000) @(negedge clk);
    ready_percent = 5;
    repeat (5000) @(negedge clk);
    ready_percent = 100;
    drop_percent = 0;
    repeat (200) @(negedge clk);

    // a memory test starts in mid-packet with tready low: the producer is
    // cleared and the egress finishes the packet from its own copy
    for (int trial = 0; trial < 6; trial++) begin
      ready_percent = 100;
      @(negedge clk iff (m_st_tvalid && (word == trial)));
      ready_percent = 0;
      producing = 1'b0;
      sent_before = packets_sent;
      repeat (50) @(negedge clk);
      check(m_st_tvalid, "tvalid kept while the producer is cleared");
      ready_percent = 100;
      repeat (10) @(negedge clk);
      check(packets_sent == sent_before + 1, "packet completed after the producer was cleared");
      check(!m_st_tvalid, "no packet after the clear");
      producing = 1'b1;
    end

    // rst_n in mid-packet, then a packet in the first cycle after it
    ready_percent = 30;
    @(negedge clk iff (m_st_tvalid && (word == 3)));
    rst_n = 1'b0;
    #1;
    check(!m_st_tvalid && (state_last == '0), "rst_n clears the egress at once");
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    ready_percent = 100;
    sent_before = packets_sent;
    repeat (500) @(negedge clk);
    check(packets_sent > sent_before, "packets after rst_n");

    $display("tb_state_egress: %0d packets, %0d checks, %0d errors", packets_sent, checks, errors);
    if (errors != 0) begin
      $fatal(1, "tb_state_egress FAILED");
    end
    $display("tb_state_egress PASSED");
    $finish;
  end

endmodule
