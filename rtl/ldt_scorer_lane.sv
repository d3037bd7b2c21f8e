module ldt_scorer_lane (
  input  logic [15:0] excess,
  input  logic        enable,
  output logic [7:0]  weight
);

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
