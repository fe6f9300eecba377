// Splits a BF16 value into sign, 8-bit significand and biased exponent for the rotation
module attn_bf16_unpack (
  input  logic [15:0] value,
  output logic        sign,
  output logic        zero,
  output logic [7:0]  significand,
  output logic [7:0]  exponent,
  output logic        nan
);

  logic [7:0] field_exponent;
  logic [6:0] field_fraction;

  assign field_exponent = value[14:7];
  assign field_fraction = value[6:0];

  // Infinity becomes 448 and NaN +448. A subnormal input stands in as the
  // smallest normal of its sign: below 2^-125 after any rotation it can only
  // decide a tie, which depends on its sign alone.
  always_comb begin
    nan = 1'b0;
    sign = value[15];
    zero = 1'b0;
    significand = {1'b1, field_fraction};
    exponent = field_exponent;
    if (field_exponent == 8'hFF) begin
      nan = (field_fraction != 7'd0);
      sign = value[15] & (field_fraction == 7'd0);
      significand = 8'd224;
      exponent = 8'd135;
    end else if (field_exponent == 8'h00) begin
      zero = (field_fraction == 7'd0);
      significand = 8'd128;
      exponent = 8'd1;
    end
  end

endmodule
