module cfp_const_mul_ln2_24 #(
  parameter int WIDTH = 11
) (
  input  logic signed [WIDTH-1:0]    value,
  output logic signed [WIDTH+23:0]   product
);

  // 11629080 = 3 * 2^3 - 7 * 2^9 - 2^15 - 7 * 2^17 + 3 * 2^22
  localparam int P = WIDTH + 24;

  logic signed [P-1:0] times_1;
  logic signed [P-1:0] times_3;
  logic signed [P-1:0] times_7;

  assign times_1 = P'(value);
  assign times_3 = times_1 + (times_1 <<< 1);
  assign times_7 = (times_1 <<< 3) - times_1;

  assign product = (times_3 <<< 22) - (times_7 <<< 17) - (times_1 <<< 15) - (times_7 <<< 9) + (times_3 <<< 3);

endmodule
