  logic started;

  always_ff @(posedge clk_core) begin
    if (!gold_u_seq_rst_n) begin
      started <= 1'b0;
    end else if (gold_u_seq_slice_start) begin
      started <= 1'b1;
    end
  end

  // no result reaches the sequencer from its reset up to the cycle of the first start word
  always_comb begin
    if (cycle >= 7'd25 && !started) begin
      quiet_before_start: assert (!gold_u_seq_cma_ahead_valid && !gold_u_seq_cordic_ahead_valid);
    end
  end
