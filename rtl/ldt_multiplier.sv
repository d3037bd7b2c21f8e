module ldt_multiplier (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] a,
  input  logic [16:0] b,
  output logic [47:0] product
);

  // b holds eight radix-4 Booth digits, b[0] being the bit below the slice
  localparam int ROWS = 9;

  // the sign bit of every row is inverted, so this constant restores the sum
  function automatic logic [47:0] sign_correction();
    logic [47:0] total;
    total = '0;
    for (int i = 0; i < 8; i++) begin
      total = total - (48'd1 << (32 + 2 * i));
    end
    return total;
  endfunction

  localparam logic [47:0] CORRECTION = sign_correction();

  function automatic logic [47:0] carry(input logic [47:0] x, input logic [47:0] y, input logic [47:0] z);
    carry = ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // sklansky prefix adder, so that wide sums do not map to a ripple carry
  function automatic logic [63:0] prefix_sum(input logic [63:0] x, input logic [63:0] y, input logic carry_in);
    logic [63:0] propagate;
    logic [63:0] group_generate;
    logic [63:0] group_propagate;
    propagate = x ^ y;
    group_generate = x & y;
    group_propagate = propagate;
    group_generate[0] = group_generate[0] | (propagate[0] & carry_in);
    for (int level = 0; level < 6; level++) begin
      for (int i = 0; i < 64; i++) begin
        if (((i >> level) & 1) == 1) begin
          group_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[((i >> level) << level) - 1]);
          group_propagate[i] = group_propagate[i] & group_propagate[((i >> level) << level) - 1];
        end
      end
    end
    return propagate ^ {group_generate[62:0], carry_in};
  endfunction

  logic [7:0]  negative;
  logic [7:0]  single;
  logic [7:0]  double;
  logic [32:0] partial [8];
  logic [47:0] rows [ROWS];
  logic [47:0] level1 [6];
  logic [47:0] level2 [4];
  logic [47:0] level3 [3];
  logic [47:0] level4 [2];
  logic [47:0] sum;
  logic [47:0] carries;

  // digit select
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      negative[i] = b[2 * i + 2];
      single[i] = b[2 * i + 1] ^ b[2 * i];
      double[i] = (b[2 * i + 2] & ~b[2 * i + 1] & ~b[2 * i]) | (~b[2 * i + 2] & b[2 * i + 1] & b[2 * i]);
      partial[i] = ({33{single[i]}} & {a[31], a}) | ({33{double[i]}} & {a, 1'b0});
      partial[i] = partial[i] ^ {33{negative[i]}};
    end
  end

  // rows of the tree, the negation bits and the correction share the last row
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      rows[i] = '0;
      rows[i][2 * i +: 33] = {~partial[i][32], partial[i][31:0]};
    end
    rows[8] = CORRECTION;
    for (int i = 0; i < 8; i++) begin
      rows[8][2 * i] = negative[i];
    end
  end

  // carry-save tree, 9 rows to 2
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      level1[2 * k] = rows[3 * k] ^ rows[3 * k + 1] ^ rows[3 * k + 2];
      level1[2 * k + 1] = carry(rows[3 * k], rows[3 * k + 1], rows[3 * k + 2]);
    end
    for (int k = 0; k < 2; k++) begin
      level2[2 * k] = level1[3 * k] ^ level1[3 * k + 1] ^ level1[3 * k + 2];
      level2[2 * k + 1] = carry(level1[3 * k], level1[3 * k + 1], level1[3 * k + 2]);
    end
    level3[0] = level2[0] ^ level2[1] ^ level2[2];
    level3[1] = carry(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];
    level4[0] = level3[0] ^ level3[1] ^ level3[2];
    level4[1] = carry(level3[0], level3[1], level3[2]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum <= '0;
      carries <= '0;
    end else begin
      sum <= level4[0];
      carries <= level4[1];
    end
  end

  // carry-propagate add
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      product <= 48'(prefix_sum({16'd0, sum}, {16'd0, carries}, 1'b0));
    end
  end

endmodule
