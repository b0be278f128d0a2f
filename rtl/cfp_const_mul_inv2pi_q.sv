module cfp_const_mul_inv2pi_q #(
  parameter int WIDTH = 21
) (
  input  logic signed [WIDTH-1:0]    value,
  output logic signed [WIDTH+23:0]   product
);

  // 10680707 = 3 - 2^7 - 3 * 2^9 + 3 * 2^16 + 5 * 2^21
  localparam int P = WIDTH + 24;

  logic signed [P-1:0] times_1;
  logic signed [P-1:0] times_3;
  logic signed [P-1:0] times_5;

  assign times_1 = P'(value);
  assign times_3 = times_1 + (times_1 <<< 1);
  assign times_5 = times_1 + (times_1 <<< 2);

  assign product = (times_5 <<< 21) + (times_3 <<< 16) - (times_3 <<< 9) - (times_1 <<< 7) + times_3;

endmodule
