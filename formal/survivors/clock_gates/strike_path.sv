module strike_path (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         scan_en,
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
  output logic [2:0]   queue_space,
  output logic         last_issued,
  output logic         last_done,
  output logic         psum_valid,
  output logic [3:0]   psum_strike,
  output logic [39:0]  psum_data
);

  // connected as in cfp_tile, where the accumulators are the only reader of these
  logic        acc_valid;
  logic [3:0]  acc_strike;
  logic [19:0] acc_value;
  logic        acc_load;

  cfp_strike_rot u_strike_rot (
    .clk_core     (clk_core),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .slice_start  (slice_start),
    .strike_count (strike_count),
    .node_count   (node_count),
    .kt_flat      (kt_flat),
    .kt_ready     (kt_ready),
    .fin_issue    (fin_issue),
    .fin_uf       (fin_uf),
    .fin_valid    (fin_valid),
    .fin_x0       (fin_x0),
    .fin_theta    (fin_theta),
    .queue_space  (queue_space),
    .acc_valid    (acc_valid),
    .acc_strike   (acc_strike),
    .acc_value    (acc_value),
    .acc_load     (acc_load),
    .last_issued  (last_issued),
    .last_done    (last_done)
  );

  cfp_strike_acc u_strike_acc (
    .clk_core     (clk_core),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .slice_start  (slice_start),
    .strike_count (strike_count),
    .acc_valid    (acc_valid),
    .acc_strike   (acc_strike),
    .acc_value    (acc_value),
    .acc_load     (acc_load),
    .last_done    (last_done),
    .psum_ready   (psum_ready),
    .psum_valid   (psum_valid),
    .psum_strike  (psum_strike),
    .psum_data    (psum_data)
  );

endmodule
