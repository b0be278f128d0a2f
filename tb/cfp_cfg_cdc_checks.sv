`timescale 1ns/1fs

module cfp_cfg_cdc_checks #(
  parameter int CHANNELS = 1
) (
  input logic                clk_fabric,
  input logic                clk_core,
  input logic                rst_core_n,
  input logic [CHANNELS-1:0] request,
  input logic [CHANNELS-1:0] request_stage1,
  input logic [CHANNELS-1:0] request_stage2,
  input logic [CHANNELS-1:0] ack,
  input logic [8:0]          held_n,
  input logic [21:0]         held_u,
  input logic [31:0]         slice_gray,
  input logic [31:0]         price_gray
);

  // held pair against the core's load
  logic [30:0] held_last;
  bit          loadable_last;
  realtime     fabric_edge_last;
  string       channels_last;

  // Each edge judges the one before it: the pair read here is the value that the previous edge left, and the
  // request and acknowledge were stored as they stood just before that edge.
  always @(posedge clk_fabric) begin
    logic loadable;
    string channels;
    if (loadable_last && {held_n, held_u} !== held_last)
      $error("held pair changed from N %0d U %06h to N %0d U %06h at the clk_fabric edge at %0.3f ns while the core could still load it (%s)",
             held_last[30:22], held_last[21:0], held_n, held_u, fabric_edge_last, channels_last);
    loadable = 1'b0;
    channels = "";
    for (int i = 0; i < CHANNELS; i++)
      if (rst_core_n === 1'b1 && ack[i] === 1'b0
          && (request[i] === 1'b1 || request_stage1[i] === 1'b1 || request_stage2[i] === 1'b1)) begin
        loadable = 1'b1;
        channels = {channels, channels == "" ? "" : ", ", $sformatf("channel %0d: request %b, synchronizer %b%b, ack 0", i,
                                        request[i], request_stage1[i], request_stage2[i])};
      end
    held_last = {held_n, held_u};
    loadable_last = loadable;
    channels_last = channels;
    fabric_edge_last = $realtime;
  end

  // counters in Gray code
  logic [31:0] slice_gray_last;
  logic [31:0] price_gray_last;
  realtime     core_edge_last;
  bit          core_seen;

  // the first edge has no previous value to compare with
  always @(posedge clk_core) begin
    if (core_seen && !$isunknown(slice_gray_last) && !$isunknown(slice_gray) && $countones(slice_gray ^ slice_gray_last) > 1)
      $error("slice_gray_q changed in %0d bits, %08h to %08h, at the clk_core edge at %0.3f ns",
             $countones(slice_gray ^ slice_gray_last), slice_gray_last, slice_gray, core_edge_last);
    if (core_seen && !$isunknown(price_gray_last) && !$isunknown(price_gray) && $countones(price_gray ^ price_gray_last) > 1)
      $error("price_gray_q changed in %0d bits, %08h to %08h, at the clk_core edge at %0.3f ns",
             $countones(price_gray ^ price_gray_last), price_gray_last, price_gray, core_edge_last);
    slice_gray_last = slice_gray;
    price_gray_last = price_gray;
    core_edge_last = $realtime;
    core_seen = 1'b1;
  end

endmodule

bind cfp_cfg_cdc cfp_cfg_cdc_checks #(
  .CHANNELS ($bits(request_q))
) u_checks (
  .clk_fabric     (clk_fabric),
  .clk_core       (clk_core),
  .rst_core_n     (rst_core_n),
  .request        (request_q),
  .request_stage1 (u_request_sync.sync_q1),
  .request_stage2 (u_request_sync.sync_q2),
  .ack            (ack_q),
  .held_n         (held_n_q),
  .held_u         (held_u_q),
  .slice_gray     (slice_gray_q),
  .price_gray     (price_gray_q)
);
