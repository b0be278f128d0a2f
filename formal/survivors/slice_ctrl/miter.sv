module miter (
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

  // rst_n is held low for the specification's minimum of 24 clk_core cycles, then high for good
  localparam logic [4:0] RESET_CYCLES = 5'd24;

  logic [4:0] cycle_q = 5'd0;
  logic       rst_n;
  (* keep *) logic first_cycle;

  assign rst_n       = cycle_q == RESET_CYCLES;
  assign first_cycle = cycle_q == 5'd0;

  always_ff @(posedge clk) begin
    if (cycle_q != RESET_CYCLES) begin
      cycle_q <= cycle_q + 5'd1;
    end
  end

  // both copies
  logic         gold_slice_ready;
  logic         gold_error_framing;
  logic         gold_error_strikes;
  logic         gold_error_input_invalid;
  logic         gold_bcast_valid;
  logic         gold_bcast_desc;
  logic [4:0]   gold_bcast_addr;
  logic [63:0]  gold_bcast_data;
  logic         gold_busy;
  logic [31:0]  gold_slice_count;
  logic [31:0]  gold_price_count;
  logic         gold_admit;
  logic         gold_slice_admitted;
  logic         gold_ingress_busy;
  logic         gold_start_pending;
  logic         gold_start_pending_delayed;
  logic         gold_undelivered;
  logic [2:0]   gold_beat;
  logic         gold_drop;
  logic         gold_discard;

  logic         gate_slice_ready;
  logic         gate_error_framing;
  logic         gate_error_strikes;
  logic         gate_error_input_invalid;
  logic         gate_bcast_valid;
  logic         gate_bcast_desc;
  logic [4:0]   gate_bcast_addr;
  logic [63:0]  gate_bcast_data;
  logic         gate_busy;
  logic [31:0]  gate_slice_count;
  logic [31:0]  gate_price_count;
  logic         gate_admit;
  logic         gate_slice_admitted;
  logic         gate_ingress_busy;
  logic         gate_start_pending;
  logic         gate_start_pending_delayed;
  logic         gate_undelivered;
  logic [2:0]   gate_beat;
  logic         gate_drop;
  logic         gate_discard;

  admission_gold u_gold (
    .clk                 (clk),
    .rst_n               (rst_n),
    .slice_valid         (slice_valid),
    .slice_ready         (gold_slice_ready),
    .slice_data          (slice_data),
    .slice_last          (slice_last),
    .slice_tag           (slice_tag),
    .slice_strikes       (slice_strikes),
    .config_valid        (config_valid),
    .grid_n              (grid_n),
    .trunc_u             (trunc_u),
    .tiles_ready         (tiles_ready),
    .price_delivered     (price_delivered),
    .error_framing       (gold_error_framing),
    .error_strikes       (gold_error_strikes),
    .error_input_invalid (gold_error_input_invalid),
    .bcast_valid         (gold_bcast_valid),
    .bcast_desc          (gold_bcast_desc),
    .bcast_addr          (gold_bcast_addr),
    .bcast_data          (gold_bcast_data),
    .busy                (gold_busy),
    .slice_count         (gold_slice_count),
    .price_count         (gold_price_count),
    .admit               (gold_admit),
    .slice_admitted      (gold_slice_admitted),
    .ingress_busy        (gold_ingress_busy),
    .probe_start_pending         (gold_start_pending),
    .probe_start_pending_delayed (gold_start_pending_delayed),
    .probe_undelivered           (gold_undelivered),
    .probe_beat                  (gold_beat),
    .probe_drop                  (gold_drop),
    .probe_discard               (gold_discard)
  );

  admission_gate u_gate (
    .clk                 (clk),
    .rst_n               (rst_n),
    .slice_valid         (slice_valid),
    .slice_ready         (gate_slice_ready),
    .slice_data          (slice_data),
    .slice_last          (slice_last),
    .slice_tag           (slice_tag),
    .slice_strikes       (slice_strikes),
    .config_valid        (config_valid),
    .grid_n              (grid_n),
    .trunc_u             (trunc_u),
    .tiles_ready         (tiles_ready),
    .price_delivered     (price_delivered),
    .error_framing       (gate_error_framing),
    .error_strikes       (gate_error_strikes),
    .error_input_invalid (gate_error_input_invalid),
    .bcast_valid         (gate_bcast_valid),
    .bcast_desc          (gate_bcast_desc),
    .bcast_addr          (gate_bcast_addr),
    .bcast_data          (gate_bcast_data),
    .busy                (gate_busy),
    .slice_count         (gate_slice_count),
    .price_count         (gate_price_count),
    .admit               (gate_admit),
    .slice_admitted      (gate_slice_admitted),
    .ingress_busy        (gate_ingress_busy),
    .probe_start_pending         (gate_start_pending),
    .probe_start_pending_delayed (gate_start_pending_delayed),
    .probe_undelivered           (gate_undelivered),
    .probe_beat                  (gate_beat),
    .probe_drop                  (gate_drop),
    .probe_discard               (gate_discard)
  );

  // outputs of the admission unit, which leave it in cfp_top
  logic unit_equal;

  assign unit_equal = (gold_slice_ready == gate_slice_ready)
                    & (gold_error_framing == gate_error_framing)
                    & (gold_error_strikes == gate_error_strikes)
                    & (gold_error_input_invalid == gate_error_input_invalid)
                    & (gold_bcast_valid == gate_bcast_valid)
                    & (gold_bcast_desc == gate_bcast_desc)
                    & (gold_bcast_addr == gate_bcast_addr)
                    & (gold_bcast_data == gate_bcast_data)
                    & (gold_busy == gate_busy)
                    & (gold_slice_count == gate_slice_count)
                    & (gold_price_count == gate_price_count);

  // outputs of cfp_slice_ctrl alone, admit among them
  logic ctrl_equal;

  assign ctrl_equal = (gold_admit == gate_admit)
                    & (gold_busy == gate_busy)
                    & (gold_slice_count == gate_slice_count)
                    & (gold_price_count == gate_price_count);

  always_comb begin
    if (rst_n) begin
      compare_unit: assert (unit_equal);
      compare_ctrl: assert (ctrl_equal);
    end
  end

  // The invariants of the unmutated unit are proved on one copy (invariant_check) and assumed here.
  always_comb begin
    if (rst_n) begin
      invariant_admit_unread: assume (!(gold_start_pending_delayed && (gold_beat == 3'd4 || gold_beat == 3'd5)
                                        && !gold_drop && !gold_discard));
      invariant_busy: assume (!(gold_start_pending && !gold_ingress_busy && !gold_undelivered));
    end
  end

  // relations between the copies that make the equality inductive
  always_comb begin
    cycle_bound: assert (cycle_q <= RESET_CYCLES);
    if (!first_cycle) begin
      relation_gate: assert (!gate_start_pending);
      relation_admit: assert (gold_admit == gate_admit || gold_start_pending_delayed);
    end
  end

endmodule
