module cfp_const_mul_invln2_16 #(
  parameter int WIDTH = 22
) (
  input  logic signed [WIDTH-1:0]    value,
  output logic signed [WIDTH+16:0]   product
);

  // 94548 = 5 * 2^2 + 5 * 2^6 - 2^12 + 3 * 2^15
  localparam int P = WIDTH + 17;

  logic signed [P-1:0] times_1;
  logic signed [P-1:0] times_3;
  logic signed [P-1:0] times_5;

  assign times_1 = P'(value);
  assign times_3 = times_1 + (times_1 <<< 1);
  assign times_5 = times_1 + (times_1 <<< 2);

  assign product = (times_5 <<< 2) + (times_5 <<< 6) - (times_1 <<< 12) + (times_3 <<< 15);

endmodule
