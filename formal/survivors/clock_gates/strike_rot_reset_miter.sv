module strike_rot_reset_miter (
  input  logic         clk_core,
  input  logic         slice_start,
  input  logic [4:0]   strike_count,
  input  logic [4:0]   node_count,
  input  logic [383:0] kt_flat,
  input  logic         kt_ready,
  input  logic         fin_issue,
  input  logic [24:0]  fin_uf,
  input  logic         fin_valid,
  input  logic [18:0]  fin_x0,
  input  logic [17:0]  fin_theta,
  output logic         bad
);

  (* keep *) logic start_cycle;
  logic rst_n;

  // functional mode: scan_en is 1 only in scan shift, where the flops take their scan inputs
  logic scan_en;

  assign scan_en = 1'b0;

  formal_reset u_reset (.clk(clk_core), .start_cycle(start_cycle), .rst_n(rst_n));

  // queue_space, acc_valid, acc_strike, acc_value, acc_load, last_issued, last_done
  logic [30:0] reference_out;
  logic [30:0] mutant_out;

  reference_unit reference (
    .clk_core (clk_core), .rst_n (rst_n), .scan_en (scan_en), .slice_start (slice_start),
    .strike_count (strike_count), .node_count (node_count), .kt_flat (kt_flat), .kt_ready (kt_ready),
    .fin_issue (fin_issue), .fin_uf (fin_uf), .fin_valid (fin_valid), .fin_x0 (fin_x0), .fin_theta (fin_theta),
    .queue_space (reference_out[30:28]), .acc_valid (reference_out[27]), .acc_strike (reference_out[26:23]),
    .acc_value (reference_out[22:3]), .acc_load (reference_out[2]), .last_issued (reference_out[1]),
    .last_done (reference_out[0])
  );

  mutant_unit mutant (
    .clk_core (clk_core), .rst_n (rst_n), .scan_en (scan_en), .slice_start (slice_start),
    .strike_count (strike_count), .node_count (node_count), .kt_flat (kt_flat), .kt_ready (kt_ready),
    .fin_issue (fin_issue), .fin_uf (fin_uf), .fin_valid (fin_valid), .fin_x0 (fin_x0), .fin_theta (fin_theta),
    .queue_space (mutant_out[30:28]), .acc_valid (mutant_out[27]), .acc_strike (mutant_out[26:23]),
    .acc_value (mutant_out[22:3]), .acc_load (mutant_out[2]), .last_issued (mutant_out[1]),
    .last_done (mutant_out[0])
  );

  // in the tile fin_valid is the CORDIC's out_valid_q, which a reset clears at its first edge
  logic quiet;

  formal_quiet u_quiet (.clk(clk_core), .start_cycle(start_cycle), .rst_n(rst_n), .signal(fin_valid), .quiet(quiet));

  assign bad = rst_n & quiet & (reference_out != mutant_out);

endmodule
