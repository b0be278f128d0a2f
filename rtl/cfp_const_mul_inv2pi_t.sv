module cfp_const_mul_inv2pi_t #(
  parameter int ADDENDS = 1,
  parameter int WIDTH   = 36
) (
  input  logic signed [WIDTH-1:0]               value,
  input  logic        [ADDENDS-1:0][WIDTH+21:0] addends,
  output logic        [WIDTH+21:0]              sum,
  output logic        [WIDTH+21:0]              carry
);

  // 2670177 = 33 + 2^6 - 33 * 2^9 + 33 * 2^16 + 2^19, plus the addends, left as a sum and a carry row
  localparam int P     = WIDTH + 22;
  localparam int TERMS = 8;

  logic [P-1:0]                    times_1;
  logic [P-1:0]                    inverted;
  logic [TERMS+ADDENDS-1:0][P-1:0] rows;

  assign times_1  = P'(value);
  assign inverted = ~times_1;

  // a subtracted term is the inverted value, shifted, plus the shifted one
  assign rows = {times_1,
                 times_1 << 5,
                 times_1 << 6,
                 inverted << 9,
                 inverted << 14,
                 times_1 << 16,
                 times_1 << 19,
                 (times_1 << 21) | P'(16896),
                 addends};

  cfp_csa_tree #(.WIDTH(P), .ROWS(TERMS + ADDENDS)) u_tree (.rows(rows), .sum(sum), .carry(carry));

endmodule
