module ldt_state_egress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         pkt_we,
  input  logic [2:0]   pkt_index,
  input  logic [31:0]  pkt_word,
  input  logic         pkt_send,
  output logic         pkt_free,
  output logic [31:0]  m_st_tdata,
  output logic         m_st_tvalid,
  input  logic         m_st_tready,
  output logic         m_st_tlast,
  output logic [159:0] state_last
);

  logic [5:0][31:0] packet;
  logic [2:0]       word;
  logic             sending;
  logic             packet_clk;

  assign pkt_free = !sending;
  assign m_st_tvalid = sending;
  assign m_st_tdata = packet[word];
  assign m_st_tlast = (word == 3'd5);
  assign state_last = packet[5:1];

  // packet buffer, written word by word while the egress is free
  ldt_clock_gate u_packet_gate (
    .clk(clk),
    .enable(pkt_we && !sending),
    .test_enable(scan_en),
    .gated_clk(packet_clk)
  );

  always_ff @(posedge packet_clk or negedge rst_n) begin
    if (!rst_n) begin
      packet <= '0;
    end else if (pkt_we && !sending) begin
      packet[pkt_index] <= pkt_word;
    end
  end

  // the packet leaves from the buffer, so a clear of the Kalman engine in
  // mid-packet cannot drop tvalid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= 3'd0;
      sending <= 1'b0;
    end else if (!sending) begin
      if (pkt_send) begin
        word <= 3'd0;
        sending <= 1'b1;
      end
    end else if (m_st_tready) begin
      if (word == 3'd5) begin
        sending <= 1'b0;
        word <= 3'd0;
      end else begin
        word <= word + 3'd1;
      end
    end
  end

endmodule
