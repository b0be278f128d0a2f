  logic started;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else if (slice_start) begin
      started <= 1'b1;
    end
  end

  // quiet_before_start of the tile, proved in the seq-lemma context
  always_comb begin
    if (rst_n && !started) begin
      quiet_before_start: assume (!cma_ahead_valid && !cordic_ahead_valid);
    end
  end
