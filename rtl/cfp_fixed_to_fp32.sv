module cfp_fixed_to_fp32 (
  input  logic        sign,
  input  logic [43:0] magnitude,

  // value rounded to nearest even: {sign, exponent, fraction}, plus one unit in the last place when round_up
  output logic [31:0] value,
  output logic        round_up
);

  // The magnitude has 17 fraction bits, so bit k set alone is 2^(k-17) and a biased exponent of 110 + k.
  logic [5:0]  leading_zeros;
  logic [43:0] normalized;
  logic        guard;
  logic        sticky;
  logic        zero;

  always_comb begin
    leading_zeros = 6'd44;
    for (int i = 0; i < 44; i++) begin
      if (magnitude[i]) begin
        leading_zeros = 6'(43 - i);
      end
    end
  end

  assign zero       = magnitude == 44'd0;
  assign normalized = magnitude << leading_zeros;
  assign guard      = normalized[19];
  assign sticky     = normalized[18:0] != 19'd0;
  assign round_up   = guard & (sticky | normalized[20]);

  assign value = zero ? 32'd0 : {sign, 8'd153 - {2'd0, leading_zeros}, normalized[42:20]};

endmodule
