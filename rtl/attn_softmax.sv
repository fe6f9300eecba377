// Online base-2 softmax of the spine. Each score sum is rounded once to FP32,
// folded into its row's integer running max, and turned into a probability p
// (E4M3) and a rescale shift for the tiles. The row sum l is accumulated behind
// the probability output, and m, l and a visible-key bit are kept for both sets.
module attn_softmax
  import attn_pkg::*;
#(
  parameter int RESIDENT_ROWS = 12
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             score_valid,
  input  logic [SUM_W-1:0] score_sum,
  input  logic [TAG_W-1:0] score_tag,
  output logic             prob_valid,
  output logic [7:0]       prob_p,
  output logic [7:0]       prob_shift,
  output logic [TAG_W-1:0] prob_tag,
  input  logic             ml_rd_set,
  input  logic [3:0]       ml_rd_row,
  output logic [31:0]      ml_m,
  output logic [31:0]      ml_l
);

  // The score has 18 fraction bits and FP32 keeps 24 significant bits, so
  // rounding drops at most the 18 fraction bits and |ceil(s)| <= 2^24.
  localparam int FRACTION_W = 18;
  localparam int KEEP_W = 24;
  localparam int DROP_W = SUM_W - 1 - KEEP_W;
  localparam int INTEGER_W = SUM_W - FRACTION_W;
  localparam int MAX_W = INTEGER_W + 1;
  localparam int ENTRIES = 2 * RESIDENT_ROWS;
  localparam int ROW_W = (RESIDENT_ROWS > 8) ? 4 : (RESIDENT_ROWS > 4) ? 3 : 2;
  localparam int ENTRY_W = ROW_W + 1;
  localparam int SLOTS = 1 << ENTRY_W;

  // row state, indexed by {row, set}
  logic [MAX_W-1:0]   max_state [SLOTS];
  logic               seen_state [SLOTS];
  logic [30:0]        sum_state [SLOTS];
  logic [ENTRIES-1:0] max_row_clk;
  logic [ENTRIES-1:0] sum_row_clk;

  // probability pipeline
  logic                  round_valid;
  logic [TAG_W-1:0]      round_tag;
  logic [INTEGER_W-1:0]  round_integer;
  logic [FRACTION_W-1:0] round_fraction;
  logic [FRACTION_W-1:0] round_lsb;
  logic                  round_up;
  logic                  round_clk;

  logic                  ceil_valid;
  logic [TAG_W-1:0]      ceil_tag;
  logic [MAX_W-1:0]      ceil_value;
  logic [8:0]            ceil_fraction;
  logic                  ceil_fraction_nonzero;
  logic [MAX_W-1:0]      ceil_max_old;
  logic                  ceil_seen_old;
  logic                  ceil_clk;

  logic                  max_valid;
  logic [TAG_W-1:0]      max_tag;
  logic [7:0]            max_shift;
  logic [3:0]            max_distance;
  logic                  max_carry;
  logic [12:0]           max_table;
  logic                  max_clk;

  // row sum pipeline
  logic                  scale_write;
  logic [ENTRY_W-1:0]    scale_entry;
  logic [7:0]            scale_exponent;
  logic [23:0]           scale_significand;
  logic                  scale_clk;

  logic                  align_write;
  logic [ENTRY_W-1:0]    align_entry;
  logic [7:0]            align_exponent;
  logic [23:0]           align_big;
  logic [24:0]           align_small;
  logic                  align_sticky;
  logic                  align_clk;

  logic                  total_write;
  logic [ENTRY_W-1:0]    total_entry;
  logic [30:0]           total_truncated;
  logic                  total_up;
  logic                  total_clk;

  // valid and write strobes
  logic max_write;
  logic scale_write_next;

  assign max_write = ceil_valid & (ceil_tag[TAG_FIRST] | ~ceil_tag[TAG_MASKED]);
  assign scale_write_next = max_valid & (max_tag[TAG_FIRST] | ~max_tag[TAG_MASKED]);

  always_ff @(posedge clk) begin
    if (rst) begin
      round_valid <= 1'b0;
      ceil_valid <= 1'b0;
      max_valid <= 1'b0;
      prob_valid <= 1'b0;
      scale_write <= 1'b0;
      align_write <= 1'b0;
      total_write <= 1'b0;
    end else begin
      round_valid <= score_valid;
      ceil_valid <= round_valid;
      max_valid <= ceil_valid;
      prob_valid <= max_valid;
      scale_write <= scale_write_next;
      align_write <= scale_write;
      total_write <= align_write;
    end
  end

  // Stage 1: FP32 rounding point of the score sum. Fraction bit j is dropped
  // when the magnitude has a one at j+24 or above. For a negative sum we look
  // at its complement, |sum| - 1, which moves the point only when |sum| is a
  // power of two, and the rounding is exact there either way.
  logic [SUM_W-2:0]      magnitude;
  logic [DROP_W:0]       drop;
  logic [DROP_W:0]       keep_lsb;
  logic [DROP_W-1:0]     guard_select;
  logic                  guard;
  logic                  sticky;
  logic                  lsb;

  assign magnitude = score_sum[SUM_W-2:0] ^ {(SUM_W - 1){score_sum[SUM_W-1]}};

  always_comb begin
    drop[DROP_W] = 1'b0;
    for (int j = DROP_W - 1; j >= 0; j--) begin
      drop[j] = drop[j+1] | magnitude[j+KEEP_W];
    end
  end

  always_comb begin
    keep_lsb[0] = ~drop[0];
    for (int j = 1; j <= DROP_W; j++) begin
      keep_lsb[j] = drop[j-1] & ~drop[j];
    end
    for (int j = 0; j < DROP_W; j++) begin
      guard_select[j] = drop[j] & ~drop[j+1];
    end
  end

  assign guard = |(score_sum[DROP_W-1:0] & guard_select);
  assign sticky = |(score_sum[DROP_W-2:0] & drop[DROP_W-1:1]);
  assign lsb = |(score_sum[DROP_W:0] & keep_lsb);

  attn_clock_gate u_round_gate (
    .clk(clk),
    .enable(score_valid),
    .test_enable(scan_en),
    .gated_clk(round_clk)
  );

  always_ff @(posedge round_clk) begin
    round_tag <= score_tag;
    round_integer <= score_sum[SUM_W-1:FRACTION_W];
    round_fraction <= score_sum[FRACTION_W-1:0] & ~drop[FRACTION_W-1:0];
    round_lsb <= keep_lsb[FRACTION_W-1:0];
    round_up <= guard & (sticky | lsb);
  end

  // Stage 2: ceil(s), the fraction of s rounded to 8 bits, and the row's old
  // max. A round up at bit 18 makes s an integer and only moves ceil(s).
  logic [FRACTION_W-1:0] score_fraction;
  logic                  score_nonzero;
  logic                  fraction_up;
  logic [ENTRY_W-1:0]    round_entry;

  assign score_fraction = round_fraction + (round_lsb & {FRACTION_W{round_up}});
  assign score_nonzero = round_up | (|round_fraction);
  assign fraction_up = score_fraction[9] & (score_fraction[10] | (|score_fraction[8:0]));
  assign round_entry = {round_tag[TAG_ROW_LSB+:ROW_W], round_tag[TAG_SET]};

  attn_clock_gate u_ceil_gate (
    .clk(clk),
    .enable(round_valid),
    .test_enable(scan_en),
    .gated_clk(ceil_clk)
  );

  always_ff @(posedge ceil_clk) begin
    ceil_tag <= round_tag;
    ceil_value <= {round_integer[INTEGER_W-1], round_integer} + {{(MAX_W - 1){1'b0}}, score_nonzero};
    ceil_fraction <= {1'b0, score_fraction[FRACTION_W-1:10]} + {8'd0, fraction_up};
    ceil_fraction_nonzero <= |score_fraction;
    ceil_max_old <= max_state[round_entry];
    ceil_seen_old <= seen_state[round_entry];
  end

  // Stage 3: running max and shift. The state is read in stage 2 and written
  // here without a bypass, because a row returns no sooner than four cycles.
  // d = m - s rounded to 8 fraction bits is (m - ceil(s)) + carry + f/256.
  logic                 seen;
  logic [MAX_W:0]       rise;
  logic [MAX_W-1:0]     fall;
  logic                 raise;
  logic [MAX_W-1:0]     max_new;
  logic [7:0]           shift_new;
  logic [3:0]           distance_new;
  logic [7:0]           table_index;
  logic [12:0]          table_value;
  logic [ENTRY_W-1:0]   ceil_entry;

  assign seen = ceil_seen_old & ~ceil_tag[TAG_FIRST];
  assign rise = {ceil_value[MAX_W-1], ceil_value} - {ceil_max_old[MAX_W-1], ceil_max_old};
  assign fall = ceil_max_old - ceil_value;
  assign raise = ~seen | (~rise[MAX_W] & (|rise[MAX_W-1:0]));
  assign max_new = raise ? ceil_value : ceil_max_old;
  assign ceil_entry = {ceil_tag[TAG_ROW_LSB+:ROW_W], ceil_tag[TAG_SET]};

  always_comb begin
    if (ceil_tag[TAG_MASKED] | ~seen | rise[MAX_W] | ~(|rise[MAX_W-1:0])) begin
      shift_new = 8'd0;
    end else if (|rise[MAX_W-1:8]) begin
      shift_new = 8'd255;
    end else begin
      shift_new = rise[7:0];
    end
  end

  always_comb begin
    if (raise) begin
      distance_new = 4'd0;
    end else if (|fall[MAX_W-1:4]) begin
      distance_new = 4'd15;
    end else begin
      distance_new = fall[3:0];
    end
  end

  assign table_index = 8'd0 - ceil_fraction[7:0];

  attn_exp2_rom u_exp2_rom (
    .fraction(table_index),
    .value(table_value)
  );

  attn_clock_gate u_max_gate (
    .clk(clk),
    .enable(ceil_valid),
    .test_enable(scan_en),
    .gated_clk(max_clk)
  );

  always_ff @(posedge max_clk) begin
    max_tag <= ceil_tag;
    max_shift <= shift_new;
    max_distance <= distance_new;
    max_carry <= ceil_fraction_nonzero & (ceil_fraction == 9'd0);
    max_table <= table_value;
  end

  // max and visible-key state, one gate per row
  for (genvar e = 0; e < ENTRIES; e++) begin : g_max_row
    logic [MAX_W-1:0] max_value;
    logic             seen_value;

    attn_clock_gate u_max_row_gate (
      .clk(clk),
      .enable(max_write & (ceil_entry == ENTRY_W'(e))),
      .test_enable(scan_en),
      .gated_clk(max_row_clk[e])
    );

    always_ff @(posedge max_row_clk[e]) begin
      max_value <= max_new;
      seen_value <= ~ceil_tag[TAG_MASKED];
    end

    assign max_state[e] = max_value;
    assign seen_state[e] = seen_value;
  end

  // Stage 4: p = E4M3(T[f] * 2^(-12-n)). For n <= 5 the result is normal with
  // exponent field 6 - n, and for n = 6 to 9 it is subnormal. A rounding carry
  // moves into the exponent field by itself.
  logic [4:0]  exponent_drop;
  logic        prob_zero;
  logic        prob_normal;
  logic [2:0]  subnormal_shift;
  logic [2:0]  exponent_base;
  logic [12:0] table_shifted;
  logic [12:0] table_lost;
  logic        table_up;
  logic [4:0]  significand;

  assign exponent_drop = {1'b0, max_distance} + {4'd0, max_carry};
  assign prob_zero = max_tag[TAG_MASKED] | (exponent_drop >= 5'd10);
  assign prob_normal = exponent_drop <= 5'd5;
  assign subnormal_shift = prob_normal ? 3'd0 : 3'(exponent_drop - 5'd5);
  assign exponent_base = prob_normal ? 3'(5'd5 - exponent_drop) : 3'd0;
  assign table_shifted = max_table >> subnormal_shift;
  assign table_lost = max_table & ~(13'h1fff << subnormal_shift);
  assign table_up = table_shifted[7] & (table_shifted[8] | (|table_shifted[6:0]) | (|table_lost));
  assign significand = table_shifted[12:8] + {4'd0, table_up};

  always_ff @(posedge clk) begin
    prob_tag <= max_tag;
    prob_shift <= max_shift;
    prob_p <= prob_zero ? 8'd0 : {1'b0, {1'b0, exponent_base, 3'd0} + {2'd0, significand}};
  end

  // Row sum l = RNE32(l * 2^-shift + p). Both terms are non-negative, so the
  // sum needs at most a one-bit right normalization. The loop reads l in
  // stage 4, beside the probability, and writes it at the end of stage 7, in
  // time for a row that returns four cycles later.

  // Stage 4: scale the old l, flushing below 2^-126
  logic [ENTRY_W-1:0] max_entry;
  logic [30:0]        sum_old;
  logic [8:0]         scaled_exponent;
  logic               scaled_zero;

  assign max_entry = {max_tag[TAG_ROW_LSB+:ROW_W], max_tag[TAG_SET]};
  assign sum_old = sum_state[max_entry];
  assign scaled_exponent = {1'b0, sum_old[30:23]} - {1'b0, max_shift};
  assign scaled_zero = max_tag[TAG_FIRST] | (sum_old[30:23] == 8'd0) | scaled_exponent[8] | (scaled_exponent == 9'd0);

  attn_clock_gate u_scale_gate (
    .clk(clk),
    .enable(scale_write_next),
    .test_enable(scan_en),
    .gated_clk(scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    scale_entry <= max_entry;
    scale_exponent <= scaled_zero ? 8'd0 : scaled_exponent[7:0];
    scale_significand <= scaled_zero ? 24'd0 : {1'b1, sum_old[22:0]};
  end

  // Stage 5: unpack p and align the smaller term, keeping one guard bit and a
  // sticky bit
  logic [7:0]  prob_exponent;
  logic [3:0]  prob_significand;
  logic        scale_bigger;
  logic [7:0]  exponent_gap;
  logic [23:0] small_significand;
  logic [4:0]  align_shift;
  logic [55:0] small_shifted;

  always_comb begin
    if (prob_p[6:3] != 4'd0) begin
      prob_exponent = {4'd0, prob_p[6:3]} + 8'd120;
      prob_significand = {1'b1, prob_p[2:0]};
    end else if (prob_p[2]) begin
      prob_exponent = 8'd120;
      prob_significand = {1'b1, prob_p[1:0], 1'b0};
    end else if (prob_p[1]) begin
      prob_exponent = 8'd119;
      prob_significand = {1'b1, prob_p[0], 2'd0};
    end else if (prob_p[0]) begin
      prob_exponent = 8'd118;
      prob_significand = 4'b1000;
    end else begin
      prob_exponent = 8'd0;
      prob_significand = 4'd0;
    end
  end

  assign scale_bigger = scale_exponent >= prob_exponent;
  assign exponent_gap = scale_bigger ? scale_exponent - prob_exponent : prob_exponent - scale_exponent;
  assign small_significand = scale_bigger ? {prob_significand, 20'd0} : scale_significand;
  assign align_shift = (exponent_gap > 8'd31) ? 5'd31 : exponent_gap[4:0];
  assign small_shifted = {small_significand, 1'b0, 31'd0} >> align_shift;

  attn_clock_gate u_align_gate (
    .clk(clk),
    .enable(scale_write),
    .test_enable(scan_en),
    .gated_clk(align_clk)
  );

  always_ff @(posedge align_clk) begin
    align_entry <= scale_entry;
    align_exponent <= scale_bigger ? scale_exponent : prob_exponent;
    align_big <= scale_bigger ? scale_significand : {prob_significand, 20'd0};
    align_small <= small_shifted[55:31];
    align_sticky <= |small_shifted[30:0];
  end

  // Stage 6: add, normalize and decide the rounding
  logic [25:0] sum_exact;
  logic        sum_carry;
  logic [22:0] sum_fraction;
  logic        sum_guard;
  logic        sum_sticky;

  assign sum_exact = {1'b0, align_big, 1'b0} + {1'b0, align_small};
  assign sum_carry = sum_exact[25];
  assign sum_fraction = sum_carry ? sum_exact[24:2] : sum_exact[23:1];
  assign sum_guard = sum_carry ? sum_exact[1] : sum_exact[0];
  assign sum_sticky = align_sticky | (sum_carry & sum_exact[0]);

  attn_clock_gate u_total_gate (
    .clk(clk),
    .enable(align_write),
    .test_enable(scan_en),
    .gated_clk(total_clk)
  );

  always_ff @(posedge total_clk) begin
    total_entry <= align_entry;
    total_truncated <= {align_exponent + {7'd0, sum_carry}, sum_fraction};
    total_up <= sum_guard & (sum_sticky | sum_fraction[0]);
  end

  // Stage 7: round and write l; a carry out of the fraction steps the exponent
  logic [30:0] sum_new;

  assign sum_new = total_truncated + {30'd0, total_up};

  for (genvar e = 0; e < ENTRIES; e++) begin : g_sum_row
    logic [30:0] sum_value;

    attn_clock_gate u_sum_row_gate (
      .clk(clk),
      .enable(total_write & (total_entry == ENTRY_W'(e))),
      .test_enable(scan_en),
      .gated_clk(sum_row_clk[e])
    );

    always_ff @(posedge sum_row_clk[e]) begin
      sum_value <= sum_new;
    end

    assign sum_state[e] = sum_value;
  end

  // rows past RESIDENT_ROWS read as zero
  for (genvar e = ENTRIES; e < SLOTS; e++) begin : g_unused_row
    assign max_state[e] = '0;
    assign seen_state[e] = 1'b0;
    assign sum_state[e] = '0;
  end

  // drain read port
  logic [ENTRY_W-1:0] read_entry;

  assign read_entry = {ml_rd_row[ROW_W-1:0], ml_rd_set};

  always_ff @(posedge clk) begin
    ml_m <= seen_state[read_entry] ? {{(32 - MAX_W){max_state[read_entry][MAX_W-1]}}, max_state[read_entry]} : 32'h8000_0000;
    ml_l <= {1'b0, sum_state[read_entry]};
  end

endmodule
