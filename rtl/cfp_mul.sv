// Product of a and b, negated on request, plus an addend, modulo 2^WIDTH, left in carry-save
// form (sum + carry). b is recoded in radix-4 Booth digits, which halves the rows to compress.
// A negative digit adds the inverted multiple and a one; each one sits in the free low bits of
// the next row, the last one in a row of its own.
module cfp_mul #(
  parameter int A_WIDTH  = 20,
  parameter int B_WIDTH  = 20,
  parameter bit A_SIGNED = 1'b1,
  parameter bit B_SIGNED = 1'b1,
  parameter bit ADDEND   = 1'b1,
  parameter int WIDTH    = 40
) (
  input  logic [A_WIDTH-1:0] a,
  input  logic [B_WIDTH-1:0] b,
  input  logic               negate,
  input  logic [WIDTH-1:0]   addend,
  output logic [WIDTH-1:0]   sum,
  output logic [WIDTH-1:0]   carry
);

  localparam int DIGITS = (B_WIDTH + (B_SIGNED ? 0 : 1) + 1) / 2;
  localparam int ROWS   = DIGITS + 1 + (ADDEND ? 1 : 0);

  logic [WIDTH-1:0]           a_wide;
  logic [2*DIGITS:0]          b_wide;
  logic [DIGITS-1:0]          minus;
  logic [ROWS-1:0][WIDTH-1:0] rows;

  assign a_wide = A_SIGNED ? WIDTH'($signed(a)) : WIDTH'(a);
  assign b_wide = B_SIGNED ? {(2*DIGITS)'($signed(b)), 1'b0} : {(2*DIGITS)'(b), 1'b0};

  for (genvar j = 0; j < DIGITS; j++) begin : gen_digit
    logic             one;
    logic             two;
    logic [WIDTH-1:0] multiple;
    logic [WIDTH-1:0] row;

    assign one      = b_wide[2*j+1] ^ b_wide[2*j];
    assign two      = (b_wide[2*j+2] & ~b_wide[2*j+1] & ~b_wide[2*j])
                    | (~b_wide[2*j+2] & b_wide[2*j+1] & b_wide[2*j]);
    assign minus[j] = b_wide[2*j+2] ^ negate;
    assign multiple = ({WIDTH{one}} & a_wide) | ({WIDTH{two}} & (a_wide << 1));
    assign row      = (multiple ^ {WIDTH{minus[j]}}) << (2 * j);

    if (j == 0) begin : gen_first
      assign rows[j] = row;
    end else begin : gen_next
      assign rows[j] = row | (WIDTH'(minus[j-1]) << (2 * j - 2));
    end
  end

  assign rows[DIGITS] = WIDTH'(minus[DIGITS-1]) << (2 * DIGITS - 2);

  if (ADDEND) begin : gen_addend
    assign rows[DIGITS+1] = addend;
  end

  cfp_csa_tree #(
    .WIDTH (WIDTH),
    .ROWS  (ROWS)
  ) u_tree (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

endmodule
