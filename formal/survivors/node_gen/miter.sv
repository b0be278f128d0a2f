module node_gen_miter (
  input  logic        clk_core,
  input  logic        slice_start,
  input  logic [3:0]  tile_index,
  input  logic [4:0]  node_count,
  input  logic [19:0] du_fixed,
  input  logic [19:0] sigma_fixed,
  input  logic [19:0] constant_a,
  input  logic [19:0] constant_sr,
  input  logic        sr_ready,
  input  logic        lu_issue,
  input  logic [3:0]  lu_context,
  input  logic        d2s_issue,
  input  logic [3:0]  d2s_context,
  input  logic [3:0]  cordic_context,
  input  logic [3:0]  cma_context,
  input  logic [3:0]  addend_context
);

  localparam int RESET_CYCLES = 24;

  // reset for the first 24 cycles, then released for good
  logic [4:0] cycle_q = 5'd0;
  logic       rst_n;

  always_ff @(posedge clk_core) begin
    if (cycle_q != 5'(RESET_CYCLES)) begin
      cycle_q <= cycle_q + 5'd1;
    end
  end

  assign rst_n = cycle_q == 5'(RESET_CYCLES);

  // both copies, same inputs, scan shift off
  logic        gold_uq_valid;
  logic [23:0] gold_uq_value;
  logic        gold_xs_valid;
  logic [39:0] gold_xs_head;
  logic [39:0] gold_suh_head;
  logic [2:0]  gold_cordic_s;
  logic [24:0] gold_cordic_uf;
  logic [2:0]  gold_cma_s;
  logic [39:0] gold_addend_xs;

  logic        mutant_uq_valid;
  logic [23:0] mutant_uq_value;
  logic        mutant_xs_valid;
  logic [39:0] mutant_xs_head;
  logic [39:0] mutant_suh_head;
  logic [2:0]  mutant_cordic_s;
  logic [24:0] mutant_cordic_uf;
  logic [2:0]  mutant_cma_s;
  logic [39:0] mutant_addend_xs;

  cfp_node_gen gold (
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .slice_start    (slice_start),
    .tile_index     (tile_index),
    .node_count     (node_count),
    .du_fixed       (du_fixed),
    .sigma_fixed    (sigma_fixed),
    .constant_a     (constant_a),
    .constant_sr    (constant_sr),
    .sr_ready       (sr_ready),
    .uq_valid       (gold_uq_valid),
    .uq_value       (gold_uq_value),
    .lu_issue       (lu_issue),
    .lu_context     (lu_context),
    .xs_valid       (gold_xs_valid),
    .xs_head        (gold_xs_head),
    .suh_head       (gold_suh_head),
    .d2s_issue      (d2s_issue),
    .d2s_context    (d2s_context),
    .cordic_context (cordic_context),
    .cordic_s       (gold_cordic_s),
    .cordic_uf      (gold_cordic_uf),
    .cma_context    (cma_context),
    .cma_s          (gold_cma_s),
    .addend_context (addend_context),
    .addend_xs      (gold_addend_xs)
  );

  cfp_node_gen_mutant mutant (
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .slice_start    (slice_start),
    .tile_index     (tile_index),
    .node_count     (node_count),
    .du_fixed       (du_fixed),
    .sigma_fixed    (sigma_fixed),
    .constant_a     (constant_a),
    .constant_sr    (constant_sr),
    .sr_ready       (sr_ready),
    .uq_valid       (mutant_uq_valid),
    .uq_value       (mutant_uq_value),
    .lu_issue       (lu_issue),
    .lu_context     (lu_context),
    .xs_valid       (mutant_xs_valid),
    .xs_head        (mutant_xs_head),
    .suh_head       (mutant_suh_head),
    .d2s_issue      (d2s_issue),
    .d2s_context    (d2s_context),
    .cordic_context (cordic_context),
    .cordic_s       (mutant_cordic_s),
    .cordic_uf      (mutant_cordic_uf),
    .cma_context    (cma_context),
    .cma_s          (mutant_cma_s),
    .addend_context (addend_context),
    .addend_xs      (mutant_addend_xs)
  );

  // inputs as the tile drives them
  logic        past_valid_q = 1'b0;
  logic        past_rst_n_q = 1'b0;
  logic        past_slice_start_q = 1'b0;
  logic        past_uq_valid_q = 1'b0;
  logic [4:0]  past_node_count_q = 5'd0;
  logic [19:0] past_du_fixed_q = 20'd0;
  logic [19:0] past_sigma_fixed_q = 20'd0;

  always_ff @(posedge clk_core) begin
    past_valid_q       <= 1'b1;
    past_rst_n_q       <= rst_n;
    past_slice_start_q <= slice_start;
    past_uq_valid_q    <= gold_uq_valid;
    past_node_count_q  <= node_count;
    past_du_fixed_q    <= du_fixed;
    past_sigma_fixed_q <= sigma_fixed;
  end

  always_comb begin
    if (past_valid_q) begin
`ifdef PARENT_START
      // cfp_tile_params resets word_q, whose bit 0 is slice_start
      if (!past_rst_n_q) begin
        assume (!slice_start);
      end
`endif
`ifdef PARENT_SLICE
      // node_count, du_fixed and sigma_fixed load behind the start gate (enable ~rst_n | slice_start)
      assume (node_count >= 5'd1 && node_count <= 5'd16);
      if (past_rst_n_q && !past_slice_start_q) begin
        assume (node_count == past_node_count_q);
        assume (du_fixed == past_du_fixed_q);
        assume (sigma_fixed == past_sigma_fixed_q);
      end
`endif
`ifdef PARENT_LU
      // cfp_seq registers lu_issue from an LU pick, which needs uq_valid, and resets it
      if (lu_issue) begin
        assume (past_rst_n_q && past_uq_valid_q);
      end
`endif
    end
  end

`ifdef LEMMA_OUTSTANDING
  // u_outstanding_q is read only while lane U runs, and the slice start before that clears it
  always_comb begin
    if (gold.u_running_q || gold.init_q) begin
      assert (mutant.u_outstanding_q == gold.u_outstanding_q);
    end
  end
`endif

  // every output in every cycle after reset
  always_comb begin
    if (rst_n) begin
      assert (mutant_uq_valid == gold_uq_valid);
      assert (mutant_uq_value == gold_uq_value);
      assert (mutant_xs_valid == gold_xs_valid);
      assert (mutant_xs_head == gold_xs_head);
      assert (mutant_suh_head == gold_suh_head);
      assert (mutant_cordic_s == gold_cordic_s);
      assert (mutant_cordic_uf == gold_cordic_uf);
      assert (mutant_cma_s == gold_cma_s);
      assert (mutant_addend_xs == gold_addend_xs);
    end
  end

endmodule
