module cfp_fp32_sub (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic [31:0] a,
  input  logic [31:0] b,

  // a - b, combinational from the last pipeline register
  output logic        out_valid,
  output logic [31:0] result
);

  // every NaN result is the x86 default NaN, as in cfp_fp32_product_round
  localparam logic [31:0] DEFAULT_NAN = 32'hFFC0_0000;

  localparam logic [1:0] KIND_NUMBER = 2'd0;
  localparam logic [1:0] KIND_INF    = 2'd2;
  localparam logic [1:0] KIND_NAN    = 2'd3;

  // operand classes, subnormal operands read as zero
  logic        a_inf;
  logic        a_nan;
  logic        b_inf;
  logic        b_nan;
  logic [30:0] a_magnitude;
  logic [30:0] b_magnitude;
  logic        effective_sub;
  logic        a_larger;
  logic [30:0] larger;
  logic [30:0] smaller;
  logic [7:0]  exponent_difference;
  logic [1:0]  kind;
  logic        special_sign;

  assign a_inf = (a[30:23] == 8'hFF) & (a[22:0] == 23'd0);
  assign b_inf = (b[30:23] == 8'hFF) & (b[22:0] == 23'd0);
  assign a_nan = (a[30:23] == 8'hFF) & (a[22:0] != 23'd0);
  assign b_nan = (b[30:23] == 8'hFF) & (b[22:0] != 23'd0);

  assign a_magnitude = (a[30:23] == 8'd0) ? 31'd0 : a[30:0];
  assign b_magnitude = (b[30:23] == 8'd0) ? 31'd0 : b[30:0];

  assign effective_sub       = a[31] == b[31];
  assign a_larger            = a_magnitude >= b_magnitude;
  assign larger              = a_larger ? a_magnitude : b_magnitude;
  assign smaller             = a_larger ? b_magnitude : a_magnitude;
  assign exponent_difference = larger[30:23] - smaller[30:23];

  always_comb begin
    if (a_nan | b_nan | (a_inf & b_inf & effective_sub)) begin
      kind = KIND_NAN;
    end else if (a_inf | b_inf) begin
      kind = KIND_INF;
    end else begin
      kind = KIND_NUMBER;
    end
  end

  assign special_sign = a_inf ? a[31] : ~b[31];

  // stage 1: order the operands by magnitude
  logic        sign_1_q;
  logic        zero_sign_1_q;
  logic        effective_sub_1_q;
  logic [1:0]  kind_1_q;
  logic        special_sign_1_q;
  logic [7:0]  exponent_1_q;
  logic [23:0] larger_1_q;
  logic [23:0] smaller_1_q;
  logic [4:0]  shift_1_q;

  always_ff @(posedge clk) begin
    sign_1_q          <= a_larger ? a[31] : ~b[31];
    zero_sign_1_q     <= effective_sub ? 1'b0 : a[31];
    effective_sub_1_q <= effective_sub;
    kind_1_q          <= kind;
    special_sign_1_q  <= special_sign;
    exponent_1_q      <= larger[30:23];
    larger_1_q        <= {larger[30:23] != 8'd0, larger[22:0]};
    smaller_1_q       <= {smaller[30:23] != 8'd0, smaller[22:0]};
    shift_1_q         <= (exponent_difference > 8'd27) ? 5'd27 : exponent_difference[4:0];
  end

  // stage 2: align with guard, round and sticky bits, then add or subtract
  logic [26:0] smaller_extended;
  logic [26:0] smaller_shifted;
  logic        smaller_lost;
  logic [26:0] smaller_aligned;
  logic [27:0] sum;

  assign smaller_extended = {smaller_1_q, 3'b000};
  assign smaller_shifted  = smaller_extended >> shift_1_q;
  assign smaller_lost     = (smaller_extended & ~(27'h7FF_FFFF << shift_1_q)) != 27'd0;
  assign smaller_aligned  = {smaller_shifted[26:1], smaller_shifted[0] | smaller_lost};

  assign sum = effective_sub_1_q ? {1'b0, larger_1_q, 3'b000} - {1'b0, smaller_aligned}
                                 : {1'b0, larger_1_q, 3'b000} + {1'b0, smaller_aligned};

  logic        sign_2_q;
  logic        zero_sign_2_q;
  logic [1:0]  kind_2_q;
  logic        special_sign_2_q;
  logic [7:0]  exponent_2_q;
  logic [27:0] sum_2_q;

  always_ff @(posedge clk) begin
    sign_2_q         <= sign_1_q;
    zero_sign_2_q    <= zero_sign_1_q;
    kind_2_q         <= kind_1_q;
    special_sign_2_q <= special_sign_1_q;
    exponent_2_q     <= exponent_1_q;
    sum_2_q          <= sum;
  end

  // stage 3: normalize
  logic [4:0]  leading_zeros;
  logic [26:0] sum_normalized;
  logic [23:0] significand;
  logic        guard;
  logic        sticky;
  logic [9:0]  exponent;

  always_comb begin
    leading_zeros = 5'd27;
    for (int i = 0; i < 27; i++) begin
      if (sum_2_q[i]) begin
        leading_zeros = 5'(26 - i);
      end
    end
  end

  assign sum_normalized = sum_2_q[26:0] << leading_zeros;

  always_comb begin
    if (sum_2_q[27]) begin
      significand = sum_2_q[27:4];
      guard       = sum_2_q[3];
      sticky      = sum_2_q[2:0] != 3'd0;
      exponent    = {2'd0, exponent_2_q} + 10'd1;
    end else begin
      significand = sum_normalized[26:3];
      guard       = sum_normalized[2];
      sticky      = sum_normalized[1:0] != 2'd0;
      exponent    = {2'd0, exponent_2_q} - {5'd0, leading_zeros};
    end
  end

  logic        sign_3_q;
  logic        zero_sign_3_q;
  logic        zero_3_q;
  logic [1:0]  kind_3_q;
  logic        special_sign_3_q;
  logic [9:0]  exponent_3_q;
  logic [23:0] significand_3_q;
  logic        guard_3_q;
  logic        sticky_3_q;

  always_ff @(posedge clk) begin
    sign_3_q         <= sign_2_q;
    zero_sign_3_q    <= zero_sign_2_q;
    zero_3_q         <= sum_2_q == 28'd0;
    kind_3_q         <= kind_2_q;
    special_sign_3_q <= special_sign_2_q;
    exponent_3_q     <= exponent;
    significand_3_q  <= significand;
    guard_3_q        <= guard;
    sticky_3_q       <= sticky;
  end

  // round to nearest even; a result below the normal range is exact and is flushed to a signed zero
  logic        round_up;
  logic [24:0] rounded;
  logic [9:0]  exponent_r;

  assign round_up   = guard_3_q & (sticky_3_q | significand_3_q[0]);
  assign rounded    = {1'b0, significand_3_q} + {24'd0, round_up};
  assign exponent_r = exponent_3_q + {9'd0, rounded[24]};

  always_comb begin
    if (kind_3_q == KIND_NAN) begin
      result = DEFAULT_NAN;
    end else if (kind_3_q == KIND_INF) begin
      result = {special_sign_3_q, 8'hFF, 23'd0};
    end else if (zero_3_q) begin
      result = {zero_sign_3_q, 31'd0};
    end else if (exponent_3_q[9] | (exponent_3_q == 10'd0)) begin
      result = {sign_3_q, 31'd0};
    end else if (exponent_r >= 10'd255) begin
      result = {sign_3_q, 8'hFF, 23'd0};
    end else begin
      result = {sign_3_q, exponent_r[7:0], rounded[22:0]};
    end
  end

  // valid
  logic valid_1_q;
  logic valid_2_q;
  logic valid_3_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1_q <= 1'b0;
      valid_2_q <= 1'b0;
      valid_3_q <= 1'b0;
    end else begin
      valid_1_q <= in_valid;
      valid_2_q <= valid_1_q;
      valid_3_q <= valid_2_q;
    end
  end

  assign out_valid = valid_3_q;

endmodule
