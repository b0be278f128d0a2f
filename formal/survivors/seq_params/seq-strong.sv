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

  // both copies stay idle up to the first start word, and differ in nothing but pending_q until then
  always_comb begin
    if (cycle >= 7'd24) begin
      if (!started) begin
        idle_before_start: assert (gold_internal_active_q == '0 && gate_internal_active_q == '0
                                   && !gold_internal_initial_done_q && !gate_internal_initial_done_q
                                   && !gold_internal_prologue_active_q && !gate_internal_prologue_active_q
                                   && gold_internal_constant_ready_q == '0 && gate_internal_constant_ready_q == '0
                                   && gold_internal_constant_now == '0 && gate_internal_constant_now == '0
                                   && gold_internal_cma_context_hit_q == '0 && gate_internal_cma_context_hit_q == '0
                                   && gold_internal_cordic_context_hit_q == '0
                                   && gate_internal_cordic_context_hit_q == '0);
      end else begin
        same_pending: assert (gold_internal_pending_q[11:0] == gate_internal_pending_q[11:0]);
      end
      same_state: assert (gold_internal_cma_word_hit_q == gate_internal_cma_word_hit_q
                          && gold_internal_cordic_word_hit_q == gate_internal_cordic_word_hit_q
                          && gold_internal_cma_context_hit_q == gate_internal_cma_context_hit_q
                          && gold_internal_cordic_context_hit_q == gate_internal_cordic_context_hit_q
                          && gold_internal_constant_now == gate_internal_constant_now
                          && gold_internal_plus_1_address_q == gate_internal_plus_1_address_q
                          && gold_internal_plus_2_address_q == gate_internal_plus_2_address_q
                          && gold_internal_plus_2_late_address_q == gate_internal_plus_2_late_address_q
                          && gold_internal_entry_q == gate_internal_entry_q
                          && gold_internal_write_q == gate_internal_write_q
                          && gold_internal_port_1_q == gate_internal_port_1_q
                          && gold_internal_fused_q == gate_internal_fused_q
                          && gold_internal_plus_1_valid_q == gate_internal_plus_1_valid_q
                          && gold_internal_plus_2_valid_q == gate_internal_plus_2_valid_q
                          && gold_internal_plus_2_late_valid_q == gate_internal_plus_2_late_valid_q
                          && gold_internal_prologue_active_q == gate_internal_prologue_active_q
                          && gold_internal_prologue_index_q == gate_internal_prologue_index_q
                          && gold_internal_constant_ready_q == gate_internal_constant_ready_q
                          && gold_internal_initial_done_q == gate_internal_initial_done_q
                          && gold_internal_next_node_q == gate_internal_next_node_q
                          && gold_internal_active_q == gate_internal_active_q
                          && gold_internal_pc_q[3:0] == gate_internal_pc_q[3:0]
                          && gold_internal_older_q == gate_internal_older_q);
    end
  end
