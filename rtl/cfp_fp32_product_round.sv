module cfp_fp32_product_round (
  input  logic        sign,
  input  logic [1:0]  kind,
  input  logic [9:0]  exponent,
  input  logic [47:0] product,
  output logic [31:0] result
);

  // Every NaN result is the x86 default NaN, which the model gives for inf * 0. No NaN operand reaches
  // a product of a slice that is priced, so NaN payloads are not carried.
  localparam logic [31:0] DEFAULT_NAN = 32'hFFC0_0000;

  localparam logic [1:0] KIND_ZERO = 2'd1;
  localparam logic [1:0] KIND_INF  = 2'd2;
  localparam logic [1:0] KIND_NAN  = 2'd3;

  // normalize, round to nearest even, flush results below the normal range
  logic        normalized;
  logic [23:0] significand;
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic [24:0] rounded;
  logic [9:0]  exponent_n;
  logic [9:0]  exponent_r;
  logic        underflow;
  logic        overflow;

  assign normalized  = product[47];
  assign significand = normalized ? product[47:24] : product[46:23];
  assign guard       = normalized ? product[23] : product[22];
  assign sticky      = normalized ? (product[22:0] != 23'd0) : (product[21:0] != 22'd0);
  assign round_up    = guard & (sticky | significand[0]);
  assign rounded     = {1'b0, significand} + {24'd0, round_up};
  assign exponent_n  = exponent + {9'd0, normalized};
  assign exponent_r  = exponent_n + {9'd0, rounded[24]};
  assign underflow   = exponent_n[9] | (exponent_n == 10'd0);
  assign overflow    = ~exponent_r[9] & (exponent_r >= 10'd255);

  // A product just below the smallest normal rounds up to it on the subnormal grid when its
  // top 24 bits are all ones (at least 2^-126 - 2^-150), and is flushed otherwise.
  always_comb begin
    if (kind == KIND_NAN) begin
      result = DEFAULT_NAN;
    end else if (kind == KIND_INF) begin
      result = {sign, 8'hFF, 23'd0};
    end else if (kind == KIND_ZERO) begin
      result = {sign, 31'd0};
    end else if (underflow) begin
      result = ((exponent_n == 10'd0) & (&significand)) ? {sign, 8'd1, 23'd0} : {sign, 31'd0};
    end else if (overflow) begin
      result = {sign, 8'hFF, 23'd0};
    end else begin
      result = {sign, exponent_r[7:0], rounded[22:0]};
    end
  end

endmodule
