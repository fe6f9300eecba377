// Rounds a normalized magnitude to E4M3 (nearest even, subnormals kept, +-448 at most)
module attn_e4m3_round (
  input  logic              sign,
  input  logic              zero,
  input  logic [29:0]       magnitude,
  input  logic signed [9:0] exponent,
  output logic [7:0]        code
);

  // magnitude has its leading one at bit 29 and the value 1.f x 2^exponent

  logic       saturate;
  logic       underflow;
  logic       subnormal;
  logic [2:0] shift;
  logic [28:0] shifted;
  logic       sticky_low;
  logic [7:0] truncated;
  logic       round_bit;
  logic       sticky;
  logic       round_up;
  logic [7:0] rounded;
  logic [3:0] biased;

  assign saturate = (exponent > 10'sd8);
  assign underflow = (exponent < -10'sd10);
  assign subnormal = (exponent < -10'sd6);
  assign shift = subnormal ? 3'(-10'sd6 - exponent) : 3'd0;
  assign shifted = 29'(magnitude >> shift);
  assign biased = 4'(exponent + 10'sd7);

  // bits that the subnormal shift pushes out only feed the sticky bit
  always_comb begin
    sticky_low = 1'b0;
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      if (bit_index < int'(shift)) begin
        sticky_low = sticky_low | magnitude[bit_index];
      end
    end
  end

  assign truncated = subnormal ? {4'd0, 1'b0, shifted[28:26]} : {1'b0, biased, magnitude[28:26]};
  assign round_bit = shifted[25];
  assign sticky = (|shifted[24:0]) | sticky_low;
  assign round_up = round_bit & (sticky | truncated[0]);
  assign rounded = truncated + {7'd0, round_up};

  always_comb begin
    if (zero | underflow) begin
      code = 8'h00;
    end else if (saturate | (rounded > 8'h7E)) begin
      code = {sign, 7'h7E};
    end else if (rounded == 8'h00) begin
      code = 8'h00;
    end else begin
      code = {sign, rounded[6:0]};
    end
  end

endmodule
