module ldt_scorer_lane (
  input  logic [14:0] response,
  input  logic [13:0] threshold,
  input  logic        enable,
  output logic [7:0]  weight
);

  logic [15:0] excess;

  assign excess = {response[14], response} - {2'b00, threshold};

  always_comb begin
    if (!enable || excess[15]) begin
      weight = 8'd0;
    end else if (|excess[14:8]) begin
      weight = 8'd255;
    end else begin
      weight = excess[7:0];
    end
  end

endmodule
