module invariant_check (
  input logic         clk,
  input logic         slice_valid,
  input logic [127:0] slice_data,
  input logic         slice_last,
  input logic [7:0]   slice_tag,
  input logic [4:0]   slice_strikes,
  input logic         config_valid,
  input logic [8:0]   grid_n,
  input logic [21:0]  trunc_u,
  input logic         tiles_ready,
  input logic         price_delivered
);

  localparam logic [4:0] RESET_CYCLES = 5'd24;

  logic [4:0] cycle_q = 5'd0;
  logic       rst_n;

  assign rst_n = cycle_q == RESET_CYCLES;

  always_ff @(posedge clk) begin
    if (cycle_q != RESET_CYCLES) begin
      cycle_q <= cycle_q + 5'd1;
    end
  end

  logic         slice_ready;
  logic         error_framing;
  logic         error_strikes;
  logic         error_input_invalid;
  logic         bcast_valid;
  logic         bcast_desc;
  logic [4:0]   bcast_addr;
  logic [63:0]  bcast_data;
  logic         busy;
  logic [31:0]  slice_count;
  logic [31:0]  price_count;
  logic         admit;
  logic         slice_admitted;
  logic         ingress_busy;
  logic         start_pending;
  logic         start_pending_delayed;
  logic         undelivered;
  logic [2:0]   beat;
  logic         drop;
  logic         discard;

  admission_gold u_gold (
    .clk                         (clk),
    .rst_n                       (rst_n),
    .slice_valid                 (slice_valid),
    .slice_ready                 (slice_ready),
    .slice_data                  (slice_data),
    .slice_last                  (slice_last),
    .slice_tag                   (slice_tag),
    .slice_strikes               (slice_strikes),
    .config_valid                (config_valid),
    .grid_n                      (grid_n),
    .trunc_u                     (trunc_u),
    .tiles_ready                 (tiles_ready),
    .price_delivered             (price_delivered),
    .error_framing               (error_framing),
    .error_strikes               (error_strikes),
    .error_input_invalid         (error_input_invalid),
    .bcast_valid                 (bcast_valid),
    .bcast_desc                  (bcast_desc),
    .bcast_addr                  (bcast_addr),
    .bcast_data                  (bcast_data),
    .busy                        (busy),
    .slice_count                 (slice_count),
    .price_count                 (price_count),
    .admit                       (admit),
    .slice_admitted              (slice_admitted),
    .ingress_busy                (ingress_busy),
    .probe_start_pending         (start_pending),
    .probe_start_pending_delayed (start_pending_delayed),
    .probe_undelivered           (undelivered),
    .probe_beat                  (beat),
    .probe_drop                  (drop),
    .probe_discard               (discard)
  );

  // From a slice's admission to its start word the next slice cannot pass its beat 1, because the
  // descriptor engine is busy, and the ingress stays busy.
  always_comb begin
    if (rst_n) begin
      invariant_admit_unread: assert (!(start_pending_delayed && (beat == 3'd4 || beat == 3'd5) && !drop && !discard));
      invariant_busy: assert (!(start_pending && !ingress_busy && !undelivered));
    end
  end

endmodule
