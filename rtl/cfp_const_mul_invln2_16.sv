module cfp_const_mul_invln2_16 #(
  parameter int ADDENDS = 1,
  parameter int WIDTH   = 22
) (
  input  logic signed [WIDTH-1:0]               value,
  input  logic        [ADDENDS-1:0][WIDTH+16:0] addends,
  output logic signed [WIDTH+16:0]              product
);

  // 94548 = 5 * 2^2 + 5 * 2^6 - 2^12 + 3 * 2^15, plus the addends
  localparam int P     = WIDTH + 17;
  localparam int TERMS = 7;

  logic [P-1:0]                    times_1;
  logic [P-1:0]                    inverted;
  logic [TERMS+ADDENDS-1:0][P-1:0] rows;
  logic [P-1:0]                    sum;
  logic [P-1:0]                    carry;

  assign times_1  = P'(value);
  assign inverted = ~times_1;

  // a subtracted term is the inverted value, shifted, plus the shifted one
  assign rows = {times_1 << 2,
                 times_1 << 4,
                 times_1 << 6,
                 times_1 << 8,
                 inverted << 12,
                 times_1 << 15,
                 (times_1 << 16) | P'(4096),
                 addends};

  cfp_csa_tree #(.WIDTH(P), .ROWS(TERMS + ADDENDS)) u_tree (.rows(rows), .sum(sum), .carry(carry));

  cfp_add #(.WIDTH(P)) u_add (.a(sum), .b(carry), .carry_in(1'b0), .sum(product));

endmodule
