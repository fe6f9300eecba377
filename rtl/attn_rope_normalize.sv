// Sign and left-justified magnitude of an 18-bit cos or sin value
module attn_rope_normalize (
  input  logic [17:0] value,
  output logic        sign,
  output logic        zero,
  output logic [17:0] magnitude,
  output logic [4:0]  shift
);

  logic [17:0] absolute;

  assign sign = value[17];
  assign absolute = value[17] ? (18'd0 - value) : value;
  assign zero = (absolute == 18'd0);

  always_comb begin
    shift = 5'd0;
    for (int bit_index = 0; bit_index < 18; bit_index++) begin
      if (absolute[bit_index]) begin
        shift = 5'(17 - bit_index);
      end
    end
  end

  assign magnitude = absolute << shift;

endmodule
