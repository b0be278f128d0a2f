module cfp_fixed_to_fp32 (
  input  logic        sign,
  input  logic [43:0] magnitude,

  // value rounded to nearest even: {sign, exponent, fraction}, plus one unit in the last place when round_up
  output logic [31:0] value,
  output logic        round_up
);

  // The magnitude has 17 fraction bits, so bit k set alone is 2^(k-17) and a biased exponent of 110 + k.
  logic [5:0]  leading_zeros;
  logic [43:0] normalized;
  logic        guard;
  logic        sticky;
  logic        zero;

  // leading zeros by a tree over the magnitude padded to 64 bits: a node of level k covers 2^(k+1) bits,
  // and its count takes the lower half's when the upper half is all zero
  logic [63:0] padded;

  assign padded = {magnitude, 20'd0};

  for (genvar level = 0; level < 6; level++) begin : gen_level
    localparam int NODES = 32 >> level;

    logic [NODES-1:0] empty;
    logic [level:0]   count [NODES];

    for (genvar n = 0; n < NODES; n++) begin : gen_node
      if (level == 0) begin : gen_leaf
        assign empty[n] = ~(padded[2*n+1] | padded[2*n]);
        assign count[n] = ~padded[2*n+1];
      end else begin : gen_join
        logic upper_empty;

        assign upper_empty = gen_level[level-1].empty[2*n+1];
        assign empty[n]    = upper_empty & gen_level[level-1].empty[2*n];
        assign count[n]    = upper_empty ? {1'b1, gen_level[level-1].count[2*n]}
                                         : {1'b0, gen_level[level-1].count[2*n+1]};
      end
    end
  end

  assign leading_zeros = gen_level[5].count[0];
  assign zero          = gen_level[5].empty[0];
  assign normalized = magnitude << leading_zeros;
  assign guard      = normalized[19];
  assign sticky     = normalized[18:0] != 19'd0;
  assign round_up   = guard & (sticky | normalized[20]);

  assign value = zero ? 32'd0 : {sign, 8'd153 - {2'd0, leading_zeros}, normalized[42:20]};

endmodule
