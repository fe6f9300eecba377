// One column of the accumulator update, O = RNE32(O * 2^-shift + p * v), with
// O * 2^-shift flushed to +0 below 2^-126 and p * v exact. Stage 1 forms p * v
// as a normalized 8-bit significand while the register file reads O. Stage 2
// scales O and aligns the smaller operand with guard, round and sticky bits,
// stage 3 adds and counts leading zeros, and stage 4 normalizes and rounds
// straight into the register file, so a row read in one cycle can be read again
// four cycles later.
module attn_update_lane (
  input  logic        clk,
  input  logic        scan_en,

  // stage 1, probability message
  input  logic        message_valid,
  input  logic [7:0]  probability,
  input  logic [7:0]  shift,
  input  logic        first,
  input  logic [7:0]  value,

  // stage 2, accumulator read
  input  logic        stage1_valid,
  input  logic [31:0] accumulator,

  // stage 3
  input  logic        stage2_valid,

  // stage 4, to the write port
  output logic [31:0] result
);

  // E4M3 operands
  logic [3:0] probability_significand;
  logic [3:0] probability_exponent;
  logic [3:0] value_significand;
  logic [3:0] value_exponent;

  assign probability_significand = {probability[6:3] != 4'd0, probability[2:0]};
  assign probability_exponent = probability[6:3] == 4'd0 ? 4'd1 : probability[6:3];
  assign value_significand = {value[6:3] != 4'd0, value[2:0]};
  assign value_exponent = value[6:3] == 4'd0 ? 4'd1 : value[6:3];

  // Exact product
  logic [7:0] product_raw;
  logic [2:0] product_lead;
  logic [7:0] product_significand;
  logic [8:0] product_base;
  logic [8:0] product_shift_base;
  logic [7:0] product_exponent;
  logic [8:0] product_offset;

  assign product_raw = probability_significand * value_significand;

  always_comb begin
    product_lead = 3'd0;
    for (int bit_index = 1; bit_index < 8; bit_index++) begin
      if (product_raw[bit_index]) begin
        product_lead = 3'(bit_index);
      end
    end
  end

  assign product_significand = product_raw << (3'd7 - product_lead);

  // The biased FP32 exponent of the product is lead + Ep + Ev + 107, which lies
  // in 109..144. A zero product gets exponent 0, so that a nonzero O always wins
  // the swap. The offset adds the shift, so that stage 2 can compare O's own
  // exponent with it and save a subtraction there.
  assign product_base = 9'(probability_exponent) + 9'(value_exponent) + 9'd107;
  assign product_shift_base = product_base + 9'(shift);
  assign product_exponent = product_raw == 8'd0 ? 8'd0 : 8'(product_base + 9'(product_lead));
  assign product_offset = product_raw == 8'd0 ? 9'(shift) : product_shift_base + 9'(product_lead);

  // Stage 1 registers
  logic       stage1_clk;
  logic [7:0] product_significand_1;
  logic [7:0] product_exponent_1;
  logic [8:0] product_offset_1;
  logic       product_sign_1;
  logic [7:0] shift_1;
  logic       first_1;

  attn_clock_gate u_stage1_gate (
    .clk(clk),
    .enable(message_valid),
    .test_enable(scan_en),
    .gated_clk(stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    product_significand_1 <= product_significand;
    product_exponent_1 <= product_exponent;
    product_offset_1 <= product_offset;
    product_sign_1 <= probability[7] ^ value[7];
    shift_1 <= shift;
    first_1 <= first;
  end

  // Scaled accumulator
  logic        accumulator_sign;
  logic [7:0]  accumulator_exponent;
  logic [23:0] accumulator_significand;
  logic [9:0]  scaled_exponent;
  logic        accumulator_zero;

  assign accumulator_sign = accumulator[31];
  assign accumulator_exponent = accumulator[30:23];
  assign accumulator_significand = {1'b1, accumulator[22:0]};
  assign scaled_exponent = 10'(accumulator_exponent) - 10'(shift_1);
  assign accumulator_zero = first_1 || scaled_exponent[9] || scaled_exponent == 10'd0;

  // Operand order
  logic [9:0]  exponent_difference;
  logic [9:0]  reverse_difference;
  logic        product_larger;
  logic        swap;
  logic [9:0]  distance;
  logic [4:0]  distance_limited;
  logic [23:0] product_wide;
  logic [23:0] big_significand;
  logic [23:0] small_significand;
  logic [7:0]  big_exponent;

  assign exponent_difference = 10'(accumulator_exponent) - 10'(product_offset_1);
  assign reverse_difference = 10'(product_offset_1) - 10'(accumulator_exponent);
  assign product_larger = product_significand_1 > accumulator_significand[23:16];
  assign swap = accumulator_zero || exponent_difference[9] || (exponent_difference == 10'd0 && product_larger);
  assign distance = swap ? reverse_difference : exponent_difference;

  // A first load reads a row that may never have been written. Once O is
  // dropped, the shift and the operation no longer depend on it, so that an
  // unknown row cannot reach the sum in a four-state simulation.
  assign distance_limited = accumulator_zero ? 5'd0 : (distance > 10'd26 ? 5'd26 : distance[4:0]);
  assign product_wide = {product_significand_1, 16'd0};
  assign big_significand = swap ? product_wide : accumulator_significand;
  assign small_significand = swap ? (accumulator_zero ? 24'd0 : accumulator_significand) : product_wide;
  assign big_exponent = swap ? product_exponent_1 : scaled_exponent[7:0];

  // Alignment, significand at bits 26:3, then guard, round and sticky
  logic [49:0] small_shifted;
  logic [26:0] small_aligned;

  assign small_shifted = {small_significand, 26'd0} >> distance_limited;
  assign small_aligned = {small_shifted[49:24], small_shifted[23:0] != 24'd0};

  // Stage 2 registers
  logic        stage2_clk;
  logic [23:0] big_significand_2;
  logic [26:0] small_aligned_2;
  logic [7:0]  big_exponent_2;
  logic        result_sign_2;
  logic        subtract_2;

  attn_clock_gate u_stage2_gate (
    .clk(clk),
    .enable(stage1_valid),
    .test_enable(scan_en),
    .gated_clk(stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    big_significand_2 <= big_significand;
    small_aligned_2 <= small_aligned;
    big_exponent_2 <= big_exponent;
    result_sign_2 <= swap ? product_sign_1 : accumulator_sign;
    subtract_2 <= !accumulator_zero && accumulator_sign != product_sign_1;
  end

  // Sum, never negative since the big operand is the larger
  logic [27:0] big_aligned;
  logic [27:0] total;
  logic [4:0]  leading_zeros;

  assign big_aligned = {1'b0, big_significand_2, 3'd0};
  assign total = subtract_2 ? big_aligned - {1'b0, small_aligned_2} : big_aligned + {1'b0, small_aligned_2};

  always_comb begin
    leading_zeros = 5'd28;
    for (int bit_index = 0; bit_index < 28; bit_index++) begin
      if (total[bit_index]) begin
        leading_zeros = 5'(27 - bit_index);
      end
    end
  end

  // Stage 3 registers
  logic        stage3_clk;
  logic [27:0] total_3;
  logic [4:0]  leading_zeros_3;
  logic [7:0]  exponent_base_3;
  logic        result_sign_3;

  attn_clock_gate u_stage3_gate (
    .clk(clk),
    .enable(stage2_valid),
    .test_enable(scan_en),
    .gated_clk(stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    total_3 <= total;
    leading_zeros_3 <= leading_zeros;
    exponent_base_3 <= big_exponent_2 + 8'd1;
    result_sign_3 <= result_sign_2;
  end

  // Normalize so that the leading one sits at bit 27, which a zero sum leaves clear
  logic [27:0] normalized;
  logic [7:0]  result_exponent;
  logic        round_up;
  logic [30:0] result_magnitude;

  assign normalized = total_3 << leading_zeros_3;
  assign result_exponent = exponent_base_3 - 8'(leading_zeros_3);

  // Round to nearest even, with the carry running into the exponent. A nonzero
  // sum is at least 2^-42, since p * v is a multiple of 2^-18 and O can cancel it
  // only when its own ulp is at least 2^-42, so the result never needs flushing.
  assign round_up = normalized[3] && (normalized[2:0] != 3'd0 || normalized[4]);
  assign result_magnitude = {result_exponent, normalized[26:4]} + 31'(round_up);
  assign result = normalized[27] ? {result_sign_3, result_magnitude} : 32'd0;

endmodule
