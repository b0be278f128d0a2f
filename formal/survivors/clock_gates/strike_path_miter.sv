module strike_path_miter (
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
  input  logic         psum_ready,
  output logic         bad
);

  (* keep *) logic start_cycle;
  logic rst_n;

  // functional mode: scan_en is 1 only in scan shift, where the flops take their scan inputs
  logic scan_en;

  assign scan_en = 1'b0;

  formal_reset u_reset (.clk(clk_core), .start_cycle(start_cycle), .rst_n(rst_n));

  // queue_space, last_issued, last_done, psum_valid, psum_strike, psum_data
  logic [49:0] reference_out;
  logic [49:0] mutant_out;

  reference_unit reference (
    .clk_core (clk_core), .rst_n (rst_n), .scan_en (scan_en), .slice_start (slice_start),
    .strike_count (strike_count), .node_count (node_count), .kt_flat (kt_flat), .kt_ready (kt_ready),
    .fin_issue (fin_issue), .fin_uf (fin_uf), .fin_valid (fin_valid), .fin_x0 (fin_x0), .fin_theta (fin_theta),
    .psum_ready (psum_ready), .queue_space (reference_out[49:47]), .last_issued (reference_out[46]),
    .last_done (reference_out[45]), .psum_valid (reference_out[44]), .psum_strike (reference_out[43:40]),
    .psum_data (reference_out[39:0])
  );

  mutant_unit mutant (
    .clk_core (clk_core), .rst_n (rst_n), .scan_en (scan_en), .slice_start (slice_start),
    .strike_count (strike_count), .node_count (node_count), .kt_flat (kt_flat), .kt_ready (kt_ready),
    .fin_issue (fin_issue), .fin_uf (fin_uf), .fin_valid (fin_valid), .fin_x0 (fin_x0), .fin_theta (fin_theta),
    .psum_ready (psum_ready), .queue_space (mutant_out[49:47]), .last_issued (mutant_out[46]),
    .last_done (mutant_out[45]), .psum_valid (mutant_out[44]), .psum_strike (mutant_out[43:40]),
    .psum_data (mutant_out[39:0])
  );

  assign bad = rst_n & (reference_out != mutant_out);

endmodule
