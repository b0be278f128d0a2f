module cfp_strike_acc (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        slice_start,
  input  logic [4:0]  strike_count,

  input  logic        acc_valid,
  input  logic [3:0]  acc_strike,
  input  logic [19:0] acc_value,
  input  logic        acc_load,
  input  logic        last_done,

  input  logic        psum_ready,
  output logic        psum_valid,
  output logic [3:0]  psum_strike,
  output logic [39:0] psum_data
);

  // unload state: strikes 0..n-1 after the last accumulation, one word a cycle while the registered
  // ready is high
  logic       ready_q;
  logic [4:0] slice_strikes_q;
  logic       unloading_q;
  logic [3:0] unload_last_q;
  logic [3:0] unload_strike_q;
  logic       send;

  assign send = unloading_q & ready_q;

  // select-and-add: one read port, shared by the add and the unload, which never overlap; the first add
  // of a slice loads, so nothing needs clearing
  logic [39:0] sum [16];
  logic [3:0]  select;
  logic [39:0] selected;
  logic [39:0] addend;
  logic [39:0] next_sum;

  assign select   = acc_valid ? acc_strike : unload_strike_q;
  assign selected = sum[select];
  assign addend   = {{20{acc_value[19]}}, acc_value};

  cfp_add #(.WIDTH(40)) u_add (
    .a        (acc_load ? 40'd0 : selected),
    .b        (addend),
    .carry_in (1'b0),
    .sum      (next_sum)
  );

  for (genvar s = 0; s < 16; s++) begin : gen_strike
    logic        gated_clk;
    logic [39:0] sum_q;

    cfp_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (~rst_n | (acc_valid & (acc_strike == 4'(s)))),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      sum_q <= next_sum;
    end

    assign sum[s] = sum_q;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      ready_q     <= 1'b0;
      unloading_q <= 1'b0;
      psum_valid  <= 1'b0;
    end else begin
      ready_q    <= psum_ready;
      psum_valid <= send;
      if (last_done) begin
        unloading_q <= 1'b1;
      end else if (send && unload_strike_q == unload_last_q) begin
        unloading_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (slice_start) begin
      slice_strikes_q <= strike_count;
    end
    if (last_done) begin
      unload_last_q   <= 4'(slice_strikes_q - 5'd1);
      unload_strike_q <= 4'd0;
    end else if (send) begin
      unload_strike_q <= unload_strike_q + 4'd1;
    end
  end

  // partial sum port registers
  logic send_clk;

  cfp_clock_gate u_send_gate (
    .clk         (clk_core),
    .enable      (~rst_n | send),
    .test_enable (scan_en),
    .gated_clk   (send_clk)
  );

  always_ff @(posedge send_clk) begin
    psum_strike <= unload_strike_q;
    psum_data   <= selected;
  end

endmodule
