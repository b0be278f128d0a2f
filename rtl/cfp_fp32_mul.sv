module cfp_fp32_mul (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic        b_round_up,

  output logic        out_valid,
  output logic [31:0] result
);

  localparam logic [1:0] KIND_NUMBER = 2'd0;
  localparam logic [1:0] KIND_ZERO   = 2'd1;
  localparam logic [1:0] KIND_INF    = 2'd2;
  localparam logic [1:0] KIND_NAN    = 2'd3;

  // operand classes, subnormal operands read as zero
  logic        a_zero;
  logic        a_inf;
  logic        a_nan;
  logic        b_zero;
  logic        b_inf;
  logic        b_nan;
  logic [23:0] a_significand;
  logic [23:0] b_significand;
  logic [1:0]  kind;

  assign a_zero = a[30:23] == 8'd0;
  assign b_zero = b[30:23] == 8'd0;
  assign a_inf  = (a[30:23] == 8'hFF) & (a[22:0] == 23'd0);
  assign b_inf  = (b[30:23] == 8'hFF) & (b[22:0] == 23'd0);
  assign a_nan  = (a[30:23] == 8'hFF) & (a[22:0] != 23'd0);
  assign b_nan  = (b[30:23] == 8'hFF) & (b[22:0] != 23'd0);

  assign a_significand = {1'b1, a[22:0]};
  assign b_significand = {1'b1, b[22:0]};

  always_comb begin
    if (a_nan | b_nan | (a_inf & b_zero) | (a_zero & b_inf)) begin
      kind = KIND_NAN;
    end else if (a_inf | b_inf) begin
      kind = KIND_INF;
    end else if (a_zero | b_zero) begin
      kind = KIND_ZERO;
    end else begin
      kind = KIND_NUMBER;
    end
  end

  // stage 1: three partial products
  // b_round_up takes b's significand one unit larger, so that a rounding of b can be folded into the product.
  logic        valid_1_q;
  logic        sign_1_q;
  logic [1:0]  kind_1_q;
  logic [9:0]  exponent_1_q;
  logic [31:0] low_1_q;
  logic [31:0] middle_1_q;
  logic [31:0] high_1_q;

  always_ff @(posedge clk) begin
    sign_1_q     <= a[31] ^ b[31];
    kind_1_q     <= kind;
    exponent_1_q <= {2'd0, a[30:23]} + {2'd0, b[30:23]} - 10'd127;
    low_1_q      <= a_significand * b_significand[7:0] + (b_round_up ? {8'd0, a_significand} : 32'd0);
    middle_1_q   <= a_significand * b_significand[15:8];
    high_1_q     <= a_significand * b_significand[23:16];
  end

  // stage 2: full product
  logic        valid_2_q;
  logic        sign_2_q;
  logic [1:0]  kind_2_q;
  logic [9:0]  exponent_2_q;
  logic [47:0] product_2_q;

  always_ff @(posedge clk) begin
    sign_2_q     <= sign_1_q;
    kind_2_q     <= kind_1_q;
    exponent_2_q <= exponent_1_q;
    product_2_q  <= {high_1_q, 16'd0} + {8'd0, middle_1_q, 8'd0} + {16'd0, low_1_q};
  end

  // stage 3: round and pack
  logic [31:0] packed_value;

  cfp_fp32_product_round u_round (
    .sign     (sign_2_q),
    .kind     (kind_2_q),
    .exponent (exponent_2_q),
    .product  (product_2_q),
    .result   (packed_value)
  );

  logic        valid_3_q;
  logic [31:0] result_3_q;

  always_ff @(posedge clk) begin
    result_3_q <= packed_value;
  end

  // valid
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
  assign result    = result_3_q;

endmodule
