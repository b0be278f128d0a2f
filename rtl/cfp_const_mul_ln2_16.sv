module cfp_const_mul_ln2_16 #(
  parameter int WIDTH = 12
) (
  input  logic signed [WIDTH-1:0]    value,
  output logic signed [WIDTH+15:0]   product
);

  // 45426 = -7 * 2^1 - 2^7 - 7 * 2^9 + 3 * 2^14
  localparam int P = WIDTH + 16;

  logic signed [P-1:0] times_1;
  logic signed [P-1:0] times_3;
  logic signed [P-1:0] times_7;

  assign times_1 = P'(value);
  assign times_3 = times_1 + (times_1 <<< 1);
  assign times_7 = (times_1 <<< 3) - times_1;

  assign product = (times_3 <<< 14) - (times_7 <<< 9) - (times_1 <<< 7) - (times_7 <<< 1);

endmodule
