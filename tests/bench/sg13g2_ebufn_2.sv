module sg13g2_ebufn_2 (
  output wire Z,
  input wire A,
  input wire TE_B
);

  assign Z = TE_B ? 1'bz : A;

endmodule
