module cfp_fp32_to_fixed (
  input  logic [31:0] value,
  input  logic        fixed_enable,
  input  logic        fixed_p,

  // broadcast word: [19:0] fixed value, [39:20] mantissa, [48:40] exponent
  output logic [48:0] word
);

  // fixed value: s7.12 (fixed_p = 0) or s3.16 (fixed_p = 1), round half up, saturated to 20 bits
  logic        normal;
  logic        negative;
  logic [23:0] significand;
  logic [7:0]  saturate_exponent;
  logic [7:0]  zero_exponent;
  logic [4:0]  shift;
  logic [19:0] shifted;
  logic        exact;
  logic [21:0] total;
  logic [20:0] halved;
  logic [19:0] fixed_value;

  assign normal      = (value[30:23] != 8'd0) & (value[30:23] != 8'hFF);
  assign negative    = value[31];
  assign significand = {1'b1, value[22:0]};

  // The value is significand * 2^(exponent - 150 + frac): it saturates when the right shift
  // 150 - frac - exponent is 4 or less, and is 0 when it is 25 or more.
  assign saturate_exponent = fixed_p ? 8'd130 : 8'd134;
  assign zero_exponent     = fixed_p ? 8'd109 : 8'd113;
  assign shift             = 5'((fixed_p ? 8'd133 : 8'd137) - value[30:23]);

  // Shift by one less than needed, then add one and halve; for a negative value the
  // complement of the truncated magnitude is used, with one more when no bits were lost.
  assign shifted = 20'(significand >> shift);
  assign exact   = (significand & ~(24'hFF_FFFF << shift)) == 24'd0;
  assign total   = negative ? ({2'b11, ~shifted} + 22'd1 + {21'd0, exact}) : ({2'b00, shifted} + 22'd1);
  assign halved  = total[21:1];

  always_comb begin
    if (!normal || !fixed_enable || value[30:23] <= zero_exponent) begin
      fixed_value = 20'd0;
    end else if (value[30:23] >= saturate_exponent) begin
      fixed_value = negative ? 20'h8_0000 : 20'h7_FFFF;
    end else if (!negative && halved[19]) begin
      fixed_value = 20'h7_FFFF;
    end else begin
      fixed_value = halved[19:0];
    end
  end

  // mantissa 1.f with 18 fraction bits, round half up, and the unbiased exponent; 0 for a non-normal or negative value
  logic [19:0] mantissa;
  logic [8:0]  exponent;

  assign mantissa = (normal & ~negative) ? 20'((25'(significand) + 25'd16) >> 5) : 20'd0;
  assign exponent = (normal & ~negative) ? 9'({1'b0, value[30:23]} - 9'd127) : 9'd0;

  assign word = {exponent, mantissa, fixed_value};

endmodule
