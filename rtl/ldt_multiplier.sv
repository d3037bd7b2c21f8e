module ldt_multiplier (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [63:0] product
);

  // Baugh-Wooley rows: the sign row and column are inverted and 2^63 + 2^32 is added
  logic [63:0] rows [33];
  logic [63:0] level1 [22];
  logic [63:0] level2 [15];
  logic [63:0] level3 [10];
  logic [63:0] level4 [7];
  logic [63:0] stage1 [7];
  logic [63:0] level5 [5];
  logic [63:0] level6 [4];
  logic [63:0] level7 [3];
  logic [63:0] level8 [2];
  logic [63:0] stage2 [2];

  function automatic logic [63:0] carry(input logic [63:0] x, input logic [63:0] y, input logic [63:0] z);
    carry = ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // partial products
  always_comb begin
    for (int j = 0; j < 32; j++) begin
      rows[j] = '0;
      for (int i = 0; i < 32; i++) begin
        rows[j][i + j] = (a[i] & b[j]) ^ ((i == 31) != (j == 31));
      end
    end
    rows[32] = 64'h8000_0001_0000_0000;
  end

  // first half of the tree, 33 rows to 7
  always_comb begin
    for (int k = 0; k < 11; k++) begin
      level1[2 * k] = rows[3 * k] ^ rows[3 * k + 1] ^ rows[3 * k + 2];
      level1[2 * k + 1] = carry(rows[3 * k], rows[3 * k + 1], rows[3 * k + 2]);
    end
    for (int k = 0; k < 7; k++) begin
      level2[2 * k] = level1[3 * k] ^ level1[3 * k + 1] ^ level1[3 * k + 2];
      level2[2 * k + 1] = carry(level1[3 * k], level1[3 * k + 1], level1[3 * k + 2]);
    end
    level2[14] = level1[21];
    for (int k = 0; k < 5; k++) begin
      level3[2 * k] = level2[3 * k] ^ level2[3 * k + 1] ^ level2[3 * k + 2];
      level3[2 * k + 1] = carry(level2[3 * k], level2[3 * k + 1], level2[3 * k + 2]);
    end
    for (int k = 0; k < 3; k++) begin
      level4[2 * k] = level3[3 * k] ^ level3[3 * k + 1] ^ level3[3 * k + 2];
      level4[2 * k + 1] = carry(level3[3 * k], level3[3 * k + 1], level3[3 * k + 2]);
    end
    level4[6] = level3[9];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 7; k++) begin
        stage1[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 7; k++) begin
        stage1[k] <= level4[k];
      end
    end
  end

  // second half, 7 rows to 2
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      level5[2 * k] = stage1[3 * k] ^ stage1[3 * k + 1] ^ stage1[3 * k + 2];
      level5[2 * k + 1] = carry(stage1[3 * k], stage1[3 * k + 1], stage1[3 * k + 2]);
    end
    level5[4] = stage1[6];
    level6[0] = level5[0] ^ level5[1] ^ level5[2];
    level6[1] = carry(level5[0], level5[1], level5[2]);
    level6[2] = level5[3];
    level6[3] = level5[4];
    level7[0] = level6[0] ^ level6[1] ^ level6[2];
    level7[1] = carry(level6[0], level6[1], level6[2]);
    level7[2] = level6[3];
    level8[0] = level7[0] ^ level7[1] ^ level7[2];
    level8[1] = carry(level7[0], level7[1], level7[2]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2[0] <= '0;
      stage2[1] <= '0;
    end else begin
      stage2[0] <= level8[0];
      stage2[1] <= level8[1];
    end
  end

  // carry-propagate add
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      product <= stage2[0] + stage2[1];
    end
  end

endmodule
