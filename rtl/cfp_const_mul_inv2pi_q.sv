module cfp_const_mul_inv2pi_q #(
  parameter int ADDENDS = 1,
  parameter int WIDTH   = 21
) (
  input  logic signed [WIDTH-1:0]               value,
  input  logic        [ADDENDS-1:0][WIDTH+23:0] addends,
  output logic signed [WIDTH+23:0]              product
);

  // 10680707 = 3 - 2^7 - 3 * 2^9 + 3 * 2^16 + 5 * 2^21, plus the addends
  localparam int P     = WIDTH + 24;
  localparam int TERMS = 9;

  logic [P-1:0]                    times_1;
  logic [P-1:0]                    inverted;
  logic [TERMS+ADDENDS-1:0][P-1:0] rows;
  logic [P-1:0]                    sum;
  logic [P-1:0]                    carry;

  assign times_1  = P'(value);
  assign inverted = ~times_1;

  // a subtracted term is the inverted value, shifted, plus the shifted one
  assign rows = {times_1,
                 times_1 << 1,
                 inverted << 7,
                 inverted << 9,
                 inverted << 10,
                 times_1 << 16,
                 times_1 << 17,
                 times_1 << 21,
                 (times_1 << 23) | P'(1664),
                 addends};

  cfp_csa_tree #(.WIDTH(P), .ROWS(TERMS + ADDENDS)) u_tree (.rows(rows), .sum(sum), .carry(carry));

  cfp_add #(.WIDTH(P)) u_add (.a(sum), .b(carry), .carry_in(1'b0), .sum(product));

endmodule
