module ldt_tdo_buffer (
  input  logic data,
  input  logic enable,
  output wire  tdo
);

  logic enable_n;

  assign enable_n = ~enable;

  sg13g2_ebufn_2 u_buffer (
    .A(data),
    .TE_B(enable_n),
    .Z(tdo)
  );

endmodule
