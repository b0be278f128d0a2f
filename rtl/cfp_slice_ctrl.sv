module cfp_slice_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        slice_admitted,
  input  logic        ingress_busy,
  input  logic        bcast_valid,
  input  logic        bcast_desc,
  input  logic [4:0]  bcast_addr,
  input  logic [4:0]  bcast_strikes,

  input  logic        tiles_ready,
  input  logic        price_delivered,

  output logic        admit,
  output logic        busy,
  output logic [31:0] slice_count,
  output logic [31:0] price_count
);

  // the tile report that reaches the head lags a start word by up to 17 cycles (start out to column 7 and the
  // report back), so it is ignored for a while after every start
  localparam int HOLDOFF = 24;

  // price queue places that one slice may hold
  localparam logic [5:0] QUEUE_PLACES = 6'd16;

  logic       start;
  logic       start_pending_q;
  logic [4:0] holdoff_q;
  logic       tiles_ready_q;
  logic [5:0] undelivered_q;
  logic       admit_q;
  logic       busy_q;
  logic [31:0] slice_count_q;
  logic [31:0] price_count_q;

  assign start = bcast_valid & ~bcast_desc & (bcast_addr == 5'd0);

  // admission
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_pending_q <= 1'b0;
      holdoff_q       <= 5'd0;
      tiles_ready_q   <= 1'b0;
      undelivered_q   <= 6'd0;
      admit_q         <= 1'b0;
    end else begin
      start_pending_q <= (start_pending_q & ~start) | slice_admitted;
      tiles_ready_q   <= tiles_ready;

      if (start) begin
        holdoff_q <= 5'(HOLDOFF);
      end else if (holdoff_q != 5'd0) begin
        holdoff_q <= holdoff_q - 5'd1;
      end

      undelivered_q <= undelivered_q + (start ? {1'b0, bcast_strikes} : 6'd0) - {5'd0, price_delivered};

      admit_q <= ~start_pending_q & ~slice_admitted & ~start & (holdoff_q == 5'd0) & tiles_ready_q
               & (undelivered_q <= QUEUE_PLACES);
    end
  end

  // status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q        <= 1'b0;
      slice_count_q <= 32'd0;
      price_count_q <= 32'd0;
    end else begin
      busy_q        <= ingress_busy | start_pending_q | (undelivered_q != 6'd0);
      slice_count_q <= slice_count_q + {31'd0, start};
      price_count_q <= price_count_q + {31'd0, price_delivered};
    end
  end

  assign admit       = admit_q;
  assign busy        = busy_q;
  assign slice_count = slice_count_q;
  assign price_count = price_count_q;

endmodule
