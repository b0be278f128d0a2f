  // the CORDIC's result port never writes slice constant 0
  always_comb begin
    if (cycle >= 7'd25) begin
      no_constant_0_from_cordic: assert (!(gold_u_params_constant_write_1 && gold_u_params_constant_index_1 == 4'd0));
    end
  end
