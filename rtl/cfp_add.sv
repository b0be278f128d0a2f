// Parallel-prefix (Sklansky) adder. Synthesis maps a plain + on these widths to a
// ripple chain of full-adder cells, about 45 ps a bit at SS, which misses the clock
// on the CORDIC and reduction paths.
module cfp_add #(
  parameter int WIDTH = 20
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] propagate;
  logic [WIDTH-1:0] generate_bit;

  assign propagate    = a ^ b;
  assign generate_bit = a & b;

  // group generate and propagate, level by level; carry_in enters at bit 0
  logic [WIDTH-1:0] group_g [LEVELS+1];
  logic [WIDTH-1:0] group_p [LEVELS+1];

  always_comb begin
    group_g[0]    = generate_bit;
    group_p[0]    = propagate;
    group_g[0][0] = generate_bit[0] | (propagate[0] & carry_in);
    for (int level = 0; level < LEVELS; level++) begin
      for (int i = 0; i < WIDTH; i++) begin
        if ((i >> level) % 2 == 1) begin
          group_g[level+1][i] = group_g[level][i] | (group_p[level][i] & group_g[level][((i >> level) << level) - 1]);
          group_p[level+1][i] = group_p[level][i] & group_p[level][((i >> level) << level) - 1];
        end else begin
          group_g[level+1][i] = group_g[level][i];
          group_p[level+1][i] = group_p[level][i];
        end
      end
    end
  end

  // the carry into bit i is the group generate of bits i-1 down to 0
  assign sum[0] = propagate[0] ^ carry_in;

  for (genvar i = 1; i < WIDTH; i++) begin : gen_sum
    assign sum[i] = propagate[i] ^ group_g[LEVELS][i-1];
  end

endmodule
