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

  // stage 1: partial products reduced to a sum and a carry word
  // Radix-4 Booth digits of b give 13 rows, which five levels of 3:2 compressors take to two, so that the
  // only carry chain is the adder of stage 2. b_round_up stands in the zero below bit 0 of b, which takes
  // b's significand one unit larger and so folds a rounding of b into the product. Rows are two's
  // complement and everything is modulo 2^48, which holds the product. A negative row is inverted here,
  // and its +1 fills the free bit under the next row.
  localparam int ROWS   = 13;
  localparam int LEVELS = 5;

  function automatic int rows_after(int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  logic [26:0]     booth;
  logic [47:0]     partial [ROWS];
  logic [ROWS-1:0] negative;

  assign booth = {2'b00, b_significand, b_round_up};

  for (genvar r = 0; r < ROWS; r++) begin : gen_row
    logic [2:0]  digit;
    logic        one;
    logic        two;
    logic [47:0] magnitude;
    logic [47:0] signed_row;

    assign digit       = booth[2*r+2:2*r];
    assign one         = digit[1] ^ digit[0];
    assign two         = (digit == 3'b100) | (digit == 3'b011);
    assign negative[r] = digit[2] & ~(digit[1] & digit[0]);
    assign magnitude   = one ? {24'd0, a_significand} : (two ? {23'd0, a_significand, 1'b0} : 48'd0);
    assign signed_row  = (negative[r] ? ~magnitude : magnitude) << (2 * r);

    if (r == 0) begin : gen_first
      assign partial[r] = signed_row;
    end else begin : gen_next
      assign partial[r] = signed_row | ({47'd0, negative[r-1]} << (2 * r - 2));
    end
  end

  for (genvar l = 0; l < LEVELS; l++) begin : gen_level
    localparam int COUNT  = rows_after(l);
    localparam int GROUPS = COUNT / 3;

    logic [47:0] row_in  [COUNT];
    logic [47:0] row_out [rows_after(l + 1)];

    if (l == 0) begin : gen_first
      assign row_in = partial;
    end else begin : gen_next
      assign row_in = gen_level[l-1].row_out;
    end

    for (genvar g = 0; g < GROUPS; g++) begin : gen_group
      logic [47:0] x;
      logic [47:0] y;
      logic [47:0] z;
      logic [46:0] majority;

      assign x        = row_in[3*g];
      assign y        = row_in[3*g+1];
      assign z        = row_in[3*g+2];
      assign majority = (x[46:0] & y[46:0]) | (x[46:0] & z[46:0]) | (y[46:0] & z[46:0]);

      assign row_out[2*g]   = x ^ y ^ z;
      assign row_out[2*g+1] = {majority, 1'b0};
    end

    for (genvar r = 3 * GROUPS; r < COUNT; r++) begin : gen_pass
      assign row_out[r - GROUPS] = row_in[r];
    end
  end

  logic        valid_1_q;
  logic        sign_1_q;
  logic [1:0]  kind_1_q;
  logic [9:0]  exponent_1_q;
  logic [47:0] sum_1_q;
  logic [47:0] carry_1_q;

  always_ff @(posedge clk) begin
    sign_1_q     <= a[31] ^ b[31];
    kind_1_q     <= kind;
    exponent_1_q <= {2'd0, a[30:23]} + {2'd0, b[30:23]} - 10'd127;
    sum_1_q      <= gen_level[LEVELS-1].row_out[0];
    carry_1_q    <= gen_level[LEVELS-1].row_out[1];
  end

  // stage 2: full product
  logic        valid_2_q;
  logic        sign_2_q;
  logic [1:0]  kind_2_q;
  logic [9:0]  exponent_2_q;
  logic [47:0] product;
  logic [47:0] product_2_q;

  cfp_add #(
    .WIDTH (48)
  ) u_product_add (
    .a        (sum_1_q),
    .b        (carry_1_q),
    .carry_in (1'b0),
    .sum      (product)
  );

  always_ff @(posedge clk) begin
    sign_2_q     <= sign_1_q;
    kind_2_q     <= kind_1_q;
    exponent_2_q <= exponent_1_q;
    product_2_q  <= product;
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
