// Partial score of one query row: the exact sum of four E4M3 products. Each
// product is an integer with its LSB at 2^-18, so the 4-bit significands are
// multiplied, signed and shifted by the exponent sum, then added in two pairs
// and once more into the output flop.
module attn_score_lane (
  input  logic        clk,
  input  logic        scan_en,

  // stage 2, products
  input  logic        query_valid,
  input  logic [31:0] query,
  input  logic [31:0] key,

  // stage 3, pair sums
  input  logic        product_valid,

  // stage 4, score
  input  logic        pair_valid,
  output logic [38:0] score
);

  // Signed products
  logic [36:0] product [4];

  for (genvar column = 0; column < 4; column++) begin : g_product
    logic [7:0] query_code;
    logic [7:0] key_code;
    logic [3:0] query_significand;
    logic [3:0] key_significand;
    logic [4:0] exponent_sum;
    logic [7:0] magnitude;
    logic [8:0] signed_magnitude;

    assign query_code = query[8*column +: 8];
    assign key_code = key[8*column +: 8];
    assign query_significand = {query_code[6:3] != 4'd0, query_code[2:0]};
    assign key_significand = {key_code[6:3] != 4'd0, key_code[2:0]};

    // Ep + Eq - 2 with each exponent at least 1, so 0..28
    assign exponent_sum = 5'(query_code[6:3] == 4'd0 ? 4'd1 : query_code[6:3])
                        + 5'(key_code[6:3] == 4'd0 ? 4'd1 : key_code[6:3])
                        - 5'd2;

    assign magnitude = query_significand * key_significand;
    assign signed_magnitude = query_code[7] ^ key_code[7] ? -{1'b0, magnitude} : {1'b0, magnitude};
    assign product[column] = {{28{signed_magnitude[8]}}, signed_magnitude} << exponent_sum;
  end

  // Product registers
  logic        product_clk;
  logic [36:0] product_2 [4];

  attn_clock_gate u_product_gate (
    .clk(clk),
    .enable(query_valid),
    .test_enable(scan_en),
    .gated_clk(product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_2 <= product;
  end

  // Pair sums
  logic        pair_clk;
  logic [37:0] pair_low_3;
  logic [37:0] pair_high_3;

  attn_clock_gate u_pair_gate (
    .clk(clk),
    .enable(product_valid),
    .test_enable(scan_en),
    .gated_clk(pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_low_3 <= {product_2[0][36], product_2[0]} + {product_2[1][36], product_2[1]};
    pair_high_3 <= {product_2[2][36], product_2[2]} + {product_2[3][36], product_2[3]};
  end

  // Score
  logic score_clk;

  attn_clock_gate u_score_gate (
    .clk(clk),
    .enable(pair_valid),
    .test_enable(scan_en),
    .gated_clk(score_clk)
  );

  always_ff @(posedge score_clk) begin
    score <= {pair_low_3[37], pair_low_3} + {pair_high_3[37], pair_high_3};
  end

endmodule
