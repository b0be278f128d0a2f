module cfp_cfg_cdc (
  input  logic        clk_fabric,
  input  logic        rst_fabric_n,
  input  logic        commit,
  input  logic [8:0]  staged_n,
  input  logic [21:0] staged_u,
  output logic        cfg_pending,
  output logic        cfg_valid_fabric,
  output logic        busy_fabric,
  output logic [2:0]  error_set,
  output logic [31:0] slice_count_fabric,
  output logic [31:0] price_count_fabric,

  input  logic        clk_core,
  input  logic        rst_core_n,
  output logic        config_valid,
  output logic [8:0]  grid_n,
  output logic [21:0] trunc_u,
  input  logic        busy,
  input  logic [2:0]  error_event,
  input  logic [31:0] slice_count,
  input  logic [31:0] price_count
);

  localparam logic [8:0]  GRID_N_RESET  = 9'd256;
  localparam logic [21:0] TRUNC_U_RESET = 22'h30_0000;

  // fabric side: configuration request over two four-phase channels, used in turn, so that a
  // new request need not wait for the previous one's acknowledge to fall
  logic        commit_q;
  logic        keep_staged_q;
  logic        resend_q;
  logic        load_q;
  logic [1:0]  request_q;
  logic        channel_q;
  logic [8:0]  pair_n_q;
  logic [21:0] pair_u_q;
  logic [8:0]  held_n_q;
  logic [21:0] held_u_q;
  logic [1:0]  ack_sync;
  logic        core_valid_sync;
  logic        forward;
  logic        start;
  logic        take_staged;
  logic [8:0]  send_n;
  logic [21:0] send_u;

  // core side
  logic [1:0]  request_sync;
  logic        fabric_run_sync;
  logic [1:0]  ack_q;
  logic        load_ready_q;
  logic [1:0]  load;
  logic        config_valid_q;
  logic [8:0]  grid_n_q;
  logic [21:0] trunc_u_q;

  assign forward = |(request_q & ~ack_sync);
  assign cfg_pending = commit_q | resend_q | load_q | forward | ~core_valid_sync;

  // The resend waits until no acknowledge is up, because the valid level can reach this side a
  // cycle after the acknowledge of the handshake that set it.
  assign start = ~load_q & ~forward & ~request_q[channel_q] & ~ack_sync[channel_q]
               & (commit | commit_q | resend_q | (~core_valid_sync & ~|ack_sync));

  // A COMMIT with CFG_PENDING at 0 takes the staged pair of its write, and a kept one the pair as it
  // stands at its start.
  assign take_staged = commit | (commit_q & keep_staged_q);
  assign send_n = take_staged ? staged_n : pair_n_q;
  assign send_u = take_staged ? staged_u : pair_u_q;

  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      commit_q      <= 1'b0;
      keep_staged_q <= 1'b0;
      resend_q      <= 1'b1;
      load_q        <= 1'b0;
      request_q     <= 2'b00;
      channel_q     <= 1'b0;
      pair_n_q      <= GRID_N_RESET;
      pair_u_q      <= TRUNC_U_RESET;
    end else begin
      load_q <= start;

      if (start) begin
        commit_q      <= 1'b0;
        keep_staged_q <= 1'b0;
        resend_q      <= 1'b0;
        channel_q     <= ~channel_q;
        pair_n_q      <= send_n;
        pair_u_q      <= send_u;
      end else if (commit) begin
        commit_q <= 1'b1;
        if (cfg_pending) begin
          keep_staged_q <= 1'b1;
        end else begin
          pair_n_q <= staged_n;
          pair_u_q <= staged_u;
        end
      end

      for (int i = 0; i < 2; i++) begin
        if (load_q & (channel_q != 1'(i))) begin
          request_q[i] <= 1'b1;
        end else if (ack_sync[i]) begin
          request_q[i] <= 1'b0;
        end
      end
    end
  end

  // The held pair changes only as a request starts, one cycle ahead of it, and keeps no reset: a
  // fabric reset drops the requests but leaves the pair that the core may still be loading.
  always_ff @(posedge clk_fabric) begin
    if (start & rst_fabric_n) begin
      held_n_q <= send_n;
      held_u_q <= send_u;
    end
  end

  cfp_sync #(
    .WIDTH (2)
  ) u_request_sync (
    .clk      (clk_core),
    .async_in (request_q),
    .sync_out (request_sync)
  );

  // The core loads nothing while it sees the fabric in reset, and nothing in the cycle after its own
  // reset, so a request that a fabric reset has dropped is never taken after both resets.
  cfp_sync #(
    .WIDTH (1)
  ) u_fabric_run_sync (
    .clk      (clk_core),
    .async_in (rst_fabric_n),
    .sync_out (fabric_run_sync)
  );

  assign load[0] = load_ready_q & fabric_run_sync & request_sync[0] & ~ack_q[0];
  assign load[1] = load_ready_q & fabric_run_sync & request_sync[1] & ~ack_q[1] & ~load[0];

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      load_ready_q   <= 1'b0;
      ack_q          <= 2'b00;
      config_valid_q <= 1'b0;
    end else begin
      load_ready_q <= 1'b1;
      for (int i = 0; i < 2; i++) begin
        if (load[i]) begin
          ack_q[i] <= 1'b1;
        end else if (~request_sync[i]) begin
          ack_q[i] <= 1'b0;
        end
      end
      if (|load) begin
        config_valid_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (|load) begin
      grid_n_q  <= held_n_q;
      trunc_u_q <= held_u_q;
    end
  end

  assign config_valid = config_valid_q;
  assign grid_n       = grid_n_q;
  assign trunc_u      = trunc_u_q;

  // core to fabric: acknowledge and status levels
  cfp_sync #(
    .WIDTH (4)
  ) u_status_sync (
    .clk      (clk_fabric),
    .async_in ({ack_q, config_valid_q, busy}),
    .sync_out ({ack_sync, core_valid_sync, busy_fabric})
  );

  assign cfg_valid_fabric = core_valid_sync;

  // core to fabric: error events, four-phase with held flags
  logic [2:0] error_pending_q;
  logic [2:0] error_pending_next;
  logic [2:0] error_hold_q;
  logic       error_request_q;
  logic       error_ack_sync;
  logic       error_request_sync;
  logic       error_ack_q;
  logic [2:0] error_set_q;

  assign error_pending_next = error_pending_q | error_event;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      error_pending_q <= 3'd0;
      error_request_q <= 1'b0;
    end else if (~error_request_q & ~error_ack_sync & (error_pending_next != 3'd0)) begin
      error_pending_q <= 3'd0;
      error_request_q <= 1'b1;
    end else begin
      error_pending_q <= error_pending_next;
      if (error_request_q & error_ack_sync) begin
        error_request_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (~error_request_q & ~error_ack_sync) begin
      error_hold_q <= error_pending_next;
    end
  end

  cfp_sync #(
    .WIDTH (1)
  ) u_error_request_sync (
    .clk      (clk_fabric),
    .async_in (error_request_q),
    .sync_out (error_request_sync)
  );

  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      error_ack_q <= 1'b0;
      error_set_q <= 3'd0;
    end else begin
      error_ack_q <= error_request_sync;
      error_set_q <= (error_request_sync & ~error_ack_q) ? error_hold_q : 3'd0;
    end
  end

  cfp_sync #(
    .WIDTH (1)
  ) u_error_ack_sync (
    .clk      (clk_core),
    .async_in (error_ack_q),
    .sync_out (error_ack_sync)
  );

  assign error_set = error_set_q;

  // counters cross in Gray code, one bit changes per core cycle
  logic [31:0] gray_clear_q;
  logic [31:0] slice_gray_q;
  logic [31:0] price_gray_q;
  logic [31:0] slice_gray_sync;
  logic [31:0] price_gray_sync;
  logic [31:0] slice_binary;
  logic [31:0] price_binary;
  logic [31:0] slice_count_q;
  logic [31:0] price_count_q;

  // A core reset clears the counts at once. Their Gray words are cleared one bit a cycle instead,
  // from the top, which steps through smaller counts only. The clear runs on after the reset until
  // bit 0 is done.
  always_ff @(posedge clk_core) begin
    if (rst_core_n & ((gray_clear_q == 32'd0) | gray_clear_q[0])) begin
      gray_clear_q <= 32'd0;
    end else begin
      gray_clear_q <= {1'b1, gray_clear_q[31:1]};
    end
  end

  always_ff @(posedge clk_core) begin
    if (gray_clear_q != 32'd0) begin
      slice_gray_q <= slice_gray_q & ~gray_clear_q;
      price_gray_q <= price_gray_q & ~gray_clear_q;
    end else begin
      slice_gray_q <= slice_count ^ (slice_count >> 1);
      price_gray_q <= price_count ^ (price_count >> 1);
    end
  end

  cfp_sync #(
    .WIDTH (64)
  ) u_count_sync (
    .clk      (clk_fabric),
    .async_in ({slice_gray_q, price_gray_q}),
    .sync_out ({slice_gray_sync, price_gray_sync})
  );

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      slice_binary[i] = ^(slice_gray_sync >> i);
      price_binary[i] = ^(price_gray_sync >> i);
    end
  end

  always_ff @(posedge clk_fabric) begin
    slice_count_q <= slice_binary;
    price_count_q <= price_binary;
  end

  assign slice_count_fabric = slice_count_q;
  assign price_count_fabric = price_count_q;

endmodule
