module cfp_const_mul_inv2pi_t #(
  parameter int WIDTH = 36
) (
  input  logic signed [WIDTH-1:0]    value,
  output logic signed [WIDTH+21:0]   product
);

  // 2670177 = 33 + 2^6 - 33 * 2^9 + 33 * 2^16 + 2^19
  localparam int P = WIDTH + 22;

  logic signed [P-1:0] times_1;
  logic signed [P-1:0] times_33;

  assign times_1  = P'(value);
  assign times_33 = times_1 + (times_1 <<< 5);

  assign product = (times_1 <<< 19) + (times_33 <<< 16) - (times_33 <<< 9) + (times_1 <<< 6) + times_33;

endmodule
