module ldt_state_egress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pkt_valid,
  output logic         pkt_ready,
  input  logic [191:0] pkt_data,
  output logic [31:0]  m_st_tdata,
  output logic         m_st_tvalid,
  input  logic         m_st_tready,
  output logic         m_st_tlast,
  output logic [159:0] state_last
);

  logic [5:0][31:0] packet;
  logic [2:0] word;
  logic sending;

  assign pkt_ready = !sending;
  assign m_st_tvalid = sending;
  assign m_st_tdata = packet[word];
  assign m_st_tlast = (word == 3'd5);

  // the packet is sent from its own copy, so a clear of the Kalman engine
  // in mid-packet cannot drop tvalid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet <= '0;
      word <= 3'd0;
      sending <= 1'b0;
      state_last <= '0;
    end else if (!sending) begin
      if (pkt_valid) begin
        packet <= pkt_data;
        word <= 3'd0;
        sending <= 1'b1;
      end
    end else if (m_st_tready) begin
      if (word == 3'd5) begin
        sending <= 1'b0;
        word <= 3'd0;
        state_last <= packet[5:1];
      end else begin
        word <= word + 3'd1;
      end
    end
  end

endmodule
