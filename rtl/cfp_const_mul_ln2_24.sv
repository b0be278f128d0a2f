module cfp_const_mul_ln2_24 #(
  parameter int ADDENDS = 1,
  parameter int WIDTH   = 11
) (
  input  logic signed [WIDTH-1:0]               value,
  input  logic        [ADDENDS-1:0][WIDTH+23:0] addends,
  output logic        [WIDTH+23:0]              sum,
  output logic        [WIDTH+23:0]              carry
);

  // 11629080 = 3 * 2^3 - 7 * 2^9 - 2^15 - 7 * 2^17 + 3 * 2^22, plus the addends, left as a sum and a carry row
  localparam int P     = WIDTH + 24;
  localparam int TERMS = 9;

  logic [P-1:0]                    times_1;
  logic [P-1:0]                    inverted;
  logic [TERMS+ADDENDS-1:0][P-1:0] rows;

  assign times_1  = P'(value);
  assign inverted = ~times_1;

  // a subtracted term is the inverted value, shifted, plus the shifted one
  assign rows = {times_1 << 3,
                 times_1 << 4,
                 times_1 << 9,
                 inverted << 12,
                 inverted << 15,
                 times_1 << 17,
                 inverted << 20,
                 times_1 << 22,
                 (times_1 << 23) | P'(1085440),
                 addends};

  cfp_csa_tree #(.WIDTH(P), .ROWS(TERMS + ADDENDS)) u_tree (.rows(rows), .sum(sum), .carry(carry));

endmodule
