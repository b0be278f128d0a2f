// Carry-save reduction of ROWS operands to a sum and a carry row, modulo 2^WIDTH. Synthesis
// would chain a list of + as ripple adders, so the rows are compressed three into two, level by
// level, and one cfp_add finishes the sum.
module cfp_csa_tree #(
  parameter int WIDTH = 20,
  parameter int ROWS  = 3
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count  = ROWS;
    levels = 0;
    while (count > 2) begin
      count  = count - count / 3;
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // The simulator is told to split the array into its elements: held as one variable, each level reads
  // the level before it in the same array, which it can only settle as a loop in every evaluation.
  wire [WIDTH-1:0] level_rows [LEVELS+1][ROWS] /*verilator split_var*/;

  for (genvar r = 0; r < ROWS; r++) begin : gen_input
    assign level_rows[0][r] = rows[r];
  end

  for (genvar l = 0; l < LEVELS; l++) begin : gen_level
    localparam int COUNT  = rows_after(l);
    localparam int GROUPS = COUNT / 3;

    for (genvar g = 0; g < GROUPS; g++) begin : gen_group
      wire [WIDTH-1:0] a = level_rows[l][3*g];
      wire [WIDTH-1:0] b = level_rows[l][3*g+1];
      wire [WIDTH-1:0] c = level_rows[l][3*g+2];

      assign level_rows[l+1][2*g]   = a ^ b ^ c;
      assign level_rows[l+1][2*g+1] = {(a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0])
                                       | (b[WIDTH-2:0] & c[WIDTH-2:0]), 1'b0};
    end

    for (genvar r = 3 * GROUPS; r < COUNT; r++) begin : gen_pass
      assign level_rows[l+1][r - GROUPS] = level_rows[l][r];
    end
  end

  if (rows_after(LEVELS) == 1) begin : gen_single
    assign sum   = level_rows[LEVELS][0];
    assign carry = '0;
  end else begin : gen_pair
    assign sum   = level_rows[LEVELS][0];
    assign carry = level_rows[LEVELS][1];
  end

endmodule
