// Exact sum of the sixteen partial scores, reduced along the spine toward the
// center. Tiles 4g to 4g+3 (columns 2g and 2g+1) form column pair g: we capture
// and add each pair beside its own tiles, then add the pairs into a west and an
// east half, and the last adder sits at the center.
module attn_score_tree
  import attn_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic [TILES*PART_W-1:0] tile_score,
  input  logic                     tile_score_valid,
  output logic                     sum_valid,
  output logic [SUM_W-1:0]         sum
);

  localparam int PAIRS = TILES / 4;
  localparam int PAIR_W = PART_W + 2;
  localparam int HALF_W = PART_W + 3;

  logic                    capture_valid;
  logic                    pair_valid;
  logic                    half_valid;
  logic [PAIR_W-1:0]       pair_sum [PAIRS];
  logic [HALF_W-1:0]       half_sum [2];
  logic [PAIRS-1:0]        capture_clk;
  logic [PAIRS-1:0]        pair_clk;
  logic [1:0]              half_clk;
  logic                    sum_clk;

  // valid pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid <= 1'b0;
      pair_valid <= 1'b0;
      half_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      capture_valid <= tile_score_valid;
      pair_valid <= capture_valid;
      half_valid <= pair_valid;
      sum_valid <= half_valid;
    end
  end

  // input flops and column pair sums
  for (genvar g = 0; g < PAIRS; g++) begin : g_pair
    attn_clock_gate u_capture_gate (
      .clk(clk),
      .enable(tile_score_valid),
      .test_enable(scan_en),
      .gated_clk(capture_clk[g])
    );

    logic [PART_W-1:0] captured [4];
    logic [PAIR_W-1:0] total;

    always_ff @(posedge capture_clk[g]) begin
      for (int t = 0; t < 4; t++) begin
        captured[t] <= tile_score[(4*g+t)*PART_W +: PART_W];
      end
    end

    attn_clock_gate u_pair_gate (
      .clk(clk),
      .enable(capture_valid),
      .test_enable(scan_en),
      .gated_clk(pair_clk[g])
    );

    always_ff @(posedge pair_clk[g]) begin
      total <= {{2{captured[0][PART_W-1]}}, captured[0]}
             + {{2{captured[1][PART_W-1]}}, captured[1]}
             + {{2{captured[2][PART_W-1]}}, captured[2]}
             + {{2{captured[3][PART_W-1]}}, captured[3]};
    end

    assign pair_sum[g] = total;
  end

  // west and east halves
  for (genvar h = 0; h < 2; h++) begin : g_half
    attn_clock_gate u_half_gate (
      .clk(clk),
      .enable(pair_valid),
      .test_enable(scan_en),
      .gated_clk(half_clk[h])
    );

    logic [HALF_W-1:0] total;

    always_ff @(posedge half_clk[h]) begin
      total <= {pair_sum[2*h][PAIR_W-1], pair_sum[2*h]} + {pair_sum[2*h+1][PAIR_W-1], pair_sum[2*h+1]};
    end

    assign half_sum[h] = total;
  end

  // center
  attn_clock_gate u_sum_gate (
    .clk(clk),
    .enable(half_valid),
    .test_enable(scan_en),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum <= {half_sum[0][HALF_W-1], half_sum[0]} + {half_sum[1][HALF_W-1], half_sum[1]};
  end

endmodule
