module cfp_const_mul_ln2_16 #(
  parameter int ADDENDS = 1,
  parameter int WIDTH   = 12
) (
  input  logic signed [WIDTH-1:0]               value,
  input  logic        [ADDENDS-1:0][WIDTH+15:0] addends,
  output logic signed [WIDTH+15:0]              product
);

  // 45426 = -7 * 2^1 - 2^7 - 7 * 2^9 + 3 * 2^14, plus the addends
  localparam int P     = WIDTH + 16;
  localparam int TERMS = 7;

  logic [P-1:0]                    times_1;
  logic [P-1:0]                    inverted;
  logic [TERMS+ADDENDS-1:0][P-1:0] rows;
  logic [P-1:0]                    sum;
  logic [P-1:0]                    carry;

  assign times_1  = P'(value);
  assign inverted = ~times_1;

  // a subtracted term is the inverted value, shifted, plus the shifted one
  assign rows = {times_1 << 1,
                 inverted << 4,
                 inverted << 7,
                 times_1 << 9,
                 inverted << 12,
                 times_1 << 14,
                 (times_1 << 15) | P'(4240),
                 addends};

  cfp_csa_tree #(.WIDTH(P), .ROWS(TERMS + ADDENDS)) u_tree (.rows(rows), .sum(sum), .carry(carry));

  cfp_add #(.WIDTH(P)) u_add (.a(sum), .b(carry), .carry_in(1'b0), .sum(product));

endmodule
