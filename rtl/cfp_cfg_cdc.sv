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

  // fabric side: configuration request
  logic        commit_q;
  logic        resend_q;
  logic        load_q;
  logic        request_q;
  logic        release_q;
  logic        idle;
  logic [8:0]  held_n_q;
  logic [21:0] held_u_q;
  logic        ack_sync;
  logic        core_valid_sync;

  // core side
  logic        request_sync;
  logic        ack_q;
  logic        config_valid_q;
  logic [8:0]  grid_n_q;
  logic [21:0] trunc_u_q;

  assign idle = ~load_q & ~request_q & ~release_q;

  // held data changes one fabric cycle before the request rises, and stays until the acknowledge has fallen
  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      commit_q  <= 1'b0;
      resend_q  <= 1'b1;
      load_q    <= 1'b0;
      request_q <= 1'b0;
      release_q <= 1'b0;
      held_n_q  <= GRID_N_RESET;
      held_u_q  <= TRUNC_U_RESET;
    end else begin
      load_q <= 1'b0;
      if (idle & ~ack_sync & (commit_q | commit)) begin
        commit_q <= 1'b0;
        resend_q <= 1'b0;
        load_q   <= 1'b1;
        held_n_q <= staged_n;
        held_u_q <= staged_u;
      end else if (idle & ~ack_sync & (resend_q | ~core_valid_sync)) begin
        resend_q <= 1'b0;
        load_q   <= 1'b1;
      end else begin
        commit_q <= commit_q | commit;
      end

      if (load_q) begin
        request_q <= 1'b1;
      end else if (request_q & ack_sync) begin
        request_q <= 1'b0;
        release_q <= 1'b1;
      end else if (release_q & ~ack_sync) begin
        release_q <= 1'b0;
      end
    end
  end

  assign cfg_pending = commit_q | resend_q | load_q | request_q;

  cfp_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk_core),
    .async_in (request_q),
    .sync_out (request_sync)
  );

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      ack_q          <= 1'b0;
      config_valid_q <= 1'b0;
    end else if (request_sync & ~ack_q) begin
      ack_q          <= 1'b1;
      config_valid_q <= 1'b1;
    end else if (~request_sync & ack_q) begin
      ack_q <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (request_sync & ~ack_q) begin
      grid_n_q  <= held_n_q;
      trunc_u_q <= held_u_q;
    end
  end

  assign config_valid = config_valid_q;
  assign grid_n       = grid_n_q;
  assign trunc_u      = trunc_u_q;

  // core to fabric: acknowledge and status levels
  cfp_sync #(
    .WIDTH (3)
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
  logic [31:0] slice_gray_q;
  logic [31:0] price_gray_q;
  logic [31:0] slice_gray_sync;
  logic [31:0] price_gray_sync;
  logic [31:0] slice_binary;
  logic [31:0] price_binary;
  logic [31:0] slice_count_q;
  logic [31:0] price_count_q;

  always_ff @(posedge clk_core) begin
    slice_gray_q <= slice_count ^ (slice_count >> 1);
    price_gray_q <= price_count ^ (price_count >> 1);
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
