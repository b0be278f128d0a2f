module cfp_fp32_mul_serial (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,

  input  logic        start,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic        idle,

  // one-cycle pulse; result holds until the next product is done
  output logic        done,
  output logic [31:0] result
);

  localparam logic [1:0] KIND_NUMBER = 2'd0;
  localparam logic [1:0] KIND_ZERO   = 2'd1;
  localparam logic [1:0] KIND_INF    = 2'd2;
  localparam logic [1:0] KIND_NAN    = 2'd3;

  // operand classes, subnormal operands read as zero
  logic       a_zero;
  logic       a_inf;
  logic       a_nan;
  logic       b_zero;
  logic       b_inf;
  logic       b_nan;
  logic [1:0] kind;

  assign a_zero = a[30:23] == 8'd0;
  assign b_zero = b[30:23] == 8'd0;
  assign a_inf  = (a[30:23] == 8'hFF) & (a[22:0] == 23'd0);
  assign b_inf  = (b[30:23] == 8'hFF) & (b[22:0] == 23'd0);
  assign a_nan  = (a[30:23] == 8'hFF) & (a[22:0] != 23'd0);
  assign b_nan  = (b[30:23] == 8'hFF) & (b[22:0] != 23'd0);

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

  // control: operands, three byte steps, rounding
  logic       busy_q;
  logic [1:0] step_q;
  logic       done_q;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      busy_q <= 1'b0;
      step_q <= 2'd0;
      done_q <= 1'b0;
    end else begin
      done_q <= busy_q & (step_q == 2'd3);
      if (start & idle) begin
        busy_q <= 1'b1;
        step_q <= 2'd0;
      end else if (busy_q) begin
        busy_q <= step_q != 2'd3;
        step_q <= step_q + 2'd1;
      end
    end
  end

  assign idle = ~busy_q;

  // A byte of b a step, lowest first: each step settles eight more low bits of the product.
  logic        sign_q;
  logic [1:0]  kind_q;
  logic [9:0]  exponent_q;
  logic [23:0] a_significand_q;
  logic [23:0] b_bytes_q;
  logic [23:0] high_q;
  logic [23:0] low_q;
  logic [32:0] sum;
  logic [31:0] packed_value;
  logic [31:0] result_q;

  assign sum = 33'(high_q) + 33'(a_significand_q) * 33'(b_bytes_q[7:0]);

  always_ff @(posedge clk) begin
    if (start & idle) begin
      sign_q          <= a[31] ^ b[31];
      kind_q          <= kind;
      exponent_q      <= {2'd0, a[30:23]} + {2'd0, b[30:23]} - 10'd127;
      a_significand_q <= {1'b1, a[22:0]};
      b_bytes_q       <= {1'b1, b[22:0]};
      high_q          <= 24'd0;
    end else if (busy_q & (step_q != 2'd3)) begin
      b_bytes_q <= {8'd0, b_bytes_q[23:8]};
      high_q    <= sum[31:8];
      low_q     <= {sum[7:0], low_q[23:8]};
    end
    if (busy_q & (step_q == 2'd3)) begin
      result_q <= packed_value;
    end
  end

  cfp_fp32_product_round u_round (
    .sign     (sign_q),
    .kind     (kind_q),
    .exponent (exponent_q),
    .product  ({high_q, low_q}),
    .result   (packed_value)
  );

  assign done   = done_q;
  assign result = result_q;

endmodule
