module cfp_const_mul_twopi_q #(
  parameter int ADDENDS = 1,
  parameter int WIDTH   = 18
) (
  input  logic signed [WIDTH-1:0]               value,
  input  logic        [ADDENDS-1:0][WIDTH+16:0] addends,
  output logic signed [WIDTH+16:0]              product
);

  // 102944 = 17 * 2^5 + 17 * 2^12 + 2^15, plus the addends
  localparam int P     = WIDTH + 17;
  localparam int TERMS = 5;

  logic [P-1:0]                    times_1;
  logic [TERMS+ADDENDS-1:0][P-1:0] rows;
  logic [P-1:0]                    sum;
  logic [P-1:0]                    carry;

  assign times_1 = P'(value);

  assign rows = {times_1 << 5,
                 times_1 << 9,
                 times_1 << 12,
                 times_1 << 15,
                 times_1 << 16,
                 addends};

  cfp_csa_tree #(.WIDTH(P), .ROWS(TERMS + ADDENDS)) u_tree (.rows(rows), .sum(sum), .carry(carry));

  cfp_add #(.WIDTH(P)) u_add (.a(sum), .b(carry), .carry_in(1'b0), .sum(product));

endmodule
