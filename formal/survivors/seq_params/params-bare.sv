  // no_constant_0_from_cordic of the tile, proved in the params-lemma context
  always_comb begin
    if (rst_n) begin
      no_constant_0_from_cordic: assume (!(constant_write_1 && constant_index_1 == 4'd0));
    end
  end
