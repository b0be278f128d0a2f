module cfp_admission (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         slice_valid,
  output logic         slice_ready,
  input  logic [127:0] slice_data,
  input  logic         slice_last,
  input  logic [7:0]   slice_tag,
  input  logic [4:0]   slice_strikes,

  input  logic         config_valid,
  input  logic [8:0]   grid_n,
  input  logic [21:0]  trunc_u,

  input  logic         tiles_ready,
  input  logic         price_delivered,

  output logic         error_framing,
  output logic         error_strikes,
  output logic         error_input_invalid,

  output logic         bcast_valid,
  output logic         bcast_desc,
  output logic [4:0]   bcast_addr,
  output logic [63:0]  bcast_data,

  output logic         busy,
  output logic [31:0]  slice_count,
  output logic [31:0]  price_count,

  output logic         admit,
  output logic         slice_admitted,
  output logic         ingress_busy,

  output logic         probe_start_pending,
  output logic         probe_start_pending_delayed,
  output logic         probe_undelivered,
  output logic [2:0]   probe_beat,
  output logic         probe_drop,
  output logic         probe_discard
);

  // wired as in cfp_top, head of the spine
  cfp_ingress u_ingress (
    .clk                 (clk),
    .rst_n               (rst_n),
    .slice_valid         (slice_valid),
    .slice_ready         (slice_ready),
    .slice_data          (slice_data),
    .slice_last          (slice_last),
    .slice_tag           (slice_tag),
    .slice_strikes       (slice_strikes),
    .config_valid        (config_valid),
    .grid_n              (grid_n),
    .trunc_u             (trunc_u),
    .admit               (admit),
    .slice_admitted      (slice_admitted),
    .busy                (ingress_busy),
    .error_framing       (error_framing),
    .error_strikes       (error_strikes),
    .error_input_invalid (error_input_invalid),
    .bcast_valid         (bcast_valid),
    .bcast_desc          (bcast_desc),
    .bcast_addr          (bcast_addr),
    .bcast_data          (bcast_data)
  );

  cfp_slice_ctrl u_slice_ctrl (
    .clk             (clk),
    .rst_n           (rst_n),
    .slice_admitted  (slice_admitted),
    .ingress_busy    (ingress_busy),
    .bcast_valid     (bcast_valid),
    .bcast_desc      (bcast_desc),
    .bcast_addr      (bcast_addr),
    .bcast_strikes   (bcast_data[12:8]),
    .tiles_ready     (tiles_ready),
    .price_delivered (price_delivered),
    .admit           (admit),
    .busy            (busy),
    .slice_count     (slice_count),
    .price_count     (price_count)
  );

  // internal state that the invariants read
  logic start_pending_delayed_q;

  always_ff @(posedge clk) begin
    start_pending_delayed_q <= u_slice_ctrl.start_pending_q;
  end

  assign probe_start_pending         = u_slice_ctrl.start_pending_q;
  assign probe_start_pending_delayed = start_pending_delayed_q;
  assign probe_undelivered           = u_slice_ctrl.undelivered_q != 6'd0;
  assign probe_beat                  = u_ingress.beat_q;
  assign probe_drop                  = u_ingress.drop_q;
  assign probe_discard               = u_ingress.discard_q;

endmodule
