module cfp_const_mul_twopi_q #(
  parameter int WIDTH = 18
) (
  input  logic signed [WIDTH-1:0]    value,
  output logic signed [WIDTH+16:0]   product
);

  // 102944 = 17 * 2^5 + 17 * 2^12 + 2^15
  localparam int P = WIDTH + 17;

  logic signed [P-1:0] times_1;
  logic signed [P-1:0] times_17;

  assign times_1  = P'(value);
  assign times_17 = times_1 + (times_1 <<< 4);

  assign product = (times_1 <<< 15) + (times_17 <<< 12) + (times_17 <<< 5);

endmodule
