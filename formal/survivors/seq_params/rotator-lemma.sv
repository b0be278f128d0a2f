  logic unit_reset_q = 1'b0;

  always_ff @(posedge clk_core) begin
    unit_reset_q <= !gold_u_strike_rot_rst_n;
  end

  // the rotator's reset harness assumes this of the tile: fin_valid is low from the second cycle of a reset
  always_comb begin
    if (cycle >= 7'd1 && unit_reset_q && !gold_u_strike_rot_rst_n) begin
      fin_valid_low_in_reset: assert (!gold_u_strike_rot_fin_valid);
    end
  end
