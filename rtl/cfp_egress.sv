module cfp_egress (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        bcast_valid,
  input  logic        bcast_desc,
  input  logic [4:0]  bcast_addr,
  input  logic [63:0] bcast_data,

  input  logic        sum_valid,
  input  logic [3:0]  sum_strike,
  input  logic [43:0] sum_data,
  output logic        sum_ready,

  output logic        price_valid,
  input  logic        price_ready,
  output logic [63:0] price_data,
  output logic        price_delivered
);

  localparam logic [31:0] INVALID_PRICE = 32'h7FC0_0000;

  // The queue holds 15 prices and the output register one more, so 16 places in all.
  localparam int         QUEUE_ENTRIES = 15;
  localparam logic [3:0] QUEUE_LAST    = 4'd14;
  localparam logic [4:0] PLACES        = 5'd16;

  // descriptor of the slice being priced
  // One is enough: the ingress sends a slice's descriptor 128 cycles after its start, and the admission
  // rule lets the slice before it drain into the queue within some 50 cycles of its admission, without
  // waiting for price_ready. D*F and the prefactors are never negative, so their sign bits are not kept.
  logic        header_write;
  logic        described_q;
  logic [30:0] forward_discount_q;
  logic [30:0] prefactor_q [16];
  logic [7:0]  tag_q;
  logic [4:0]  strikes_q;
  logic        invalid_q;

  assign header_write = bcast_valid & bcast_desc & (bcast_addr == 5'd0);

  always_ff @(posedge clk) begin
    if (bcast_valid & bcast_desc) begin
      if (bcast_addr == 5'd1) begin
        forward_discount_q <= bcast_data[30:0];
      end
      if (bcast_addr[4]) begin
        prefactor_q[bcast_addr[3:0]] <= bcast_data[30:0];
      end
      if (bcast_addr == 5'd0) begin
        tag_q     <= bcast_data[7:0];
        strikes_q <= bcast_data[12:8];
        invalid_q <= bcast_data[13];
      end
    end
  end

  // input buffer of sign and magnitude
  // Four entries: column 7 registers sum_ready again, so up to two sums still arrive after it falls
  // at an occupancy of two.
  localparam int ENTRIES = 4;

  logic [43:0] magnitude_in;
  logic [1:0]  buffer_write_q;
  logic [1:0]  buffer_read_q;
  logic [2:0]  buffer_count_q;
  logic [2:0]  buffer_count_next;
  logic        sum_ready_q;
  logic [3:0]  entry_strike_q    [ENTRIES];
  logic        entry_sign_q      [ENTRIES];
  logic [43:0] entry_magnitude_q [ENTRIES];
  logic        launch;
  logic [1:0]  read_next;
  logic        head_bypass;
  logic [3:0]  head_strike_next;
  logic [3:0]  head_strike_q;
  logic [15:0] head_select_q;
  logic        head_sign_q;
  logic [43:0] head_magnitude_q;

  assign magnitude_in = sum_data[43] ? 44'd0 - sum_data : sum_data;

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      entry_strike_q[buffer_write_q]    <= sum_strike;
      entry_sign_q[buffer_write_q]      <= sum_data[43];
      entry_magnitude_q[buffer_write_q] <= magnitude_in;
    end
  end

  assign buffer_count_next = buffer_count_q + {2'd0, sum_valid} - {2'd0, launch};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_write_q <= 2'd0;
      buffer_read_q  <= 2'd0;
      buffer_count_q <= 3'd0;
      sum_ready_q    <= 1'b1;
    end else begin
      buffer_write_q <= buffer_write_q + {1'b0, sum_valid};
      buffer_read_q  <= buffer_read_q + {1'b0, launch};
      buffer_count_q <= buffer_count_next;
      sum_ready_q    <= buffer_count_next < 3'd2;
    end
  end

  // The entry at the read pointer is also held in registers of its own, loaded with the entry that the
  // pointer reaches next or with the sum written to it, so that the launch muxes start from a register.
  assign read_next   = rst_n ? buffer_read_q + {1'b0, launch} : 2'd0;
  assign head_bypass = sum_valid & (buffer_write_q == read_next);

  assign head_strike_next = head_bypass ? sum_strike : entry_strike_q[read_next];

  // the strike is also kept one-hot, to select the prefactor
  always_ff @(posedge clk) begin
    head_strike_q <= head_strike_next;
    head_select_q <= 16'd1 << head_strike_next;
    if (head_bypass) begin
      head_sign_q      <= sum_data[43];
      head_magnitude_q <= magnitude_in;
    end else begin
      head_sign_q      <= entry_sign_q[read_next];
      head_magnitude_q <= entry_magnitude_q[read_next];
    end
  end

  // launch
  // A sum enters the pipeline once its slice's descriptor is complete and a queue place is reserved for it.
  logic [4:0]  reserved_q;
  logic        take;
  logic [3:0]  head_strike;
  logic        head_last;

  assign head_strike = head_strike_q;
  assign head_last   = {1'b0, head_strike} == strikes_q - 5'd1;
  assign launch      = (buffer_count_q != 3'd0) & described_q & (reserved_q < PLACES);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      described_q <= 1'b0;
      reserved_q  <= 5'd0;
    end else begin
      described_q <= header_write | (described_q & ~(launch & head_last));
      reserved_q  <= reserved_q + {4'd0, launch} - {4'd0, take};
    end
  end

  // integral to FP32; its rounding is finished inside the product
  logic [31:0] integral;
  logic        integral_round_up;
  logic        launch_q;
  logic [31:0] integral_launch_q;
  logic        integral_round_up_launch_q;
  logic [31:0] prefactor_launch_q;
  logic [30:0] head_prefactor;

  always_comb begin
    head_prefactor = 31'd0;
    for (int s = 0; s < 16; s++) begin
      head_prefactor = head_prefactor | (prefactor_q[s] & {31{head_select_q[s]}});
    end
  end

  cfp_fixed_to_fp32 u_integral (
    .sign      (head_sign_q),
    .magnitude (head_magnitude_q),
    .value     (integral),
    .round_up  (integral_round_up)
  );

  always_ff @(posedge clk) begin
    integral_launch_q          <= integral;
    integral_round_up_launch_q <= integral_round_up;
    prefactor_launch_q         <= {1'b0, head_prefactor};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch_q <= 1'b0;
    end else begin
      launch_q <= launch;
    end
  end

  // strike of each pipeline stage, from the product's inputs to the difference's output
  localparam int STAGES = 7;

  logic [3:0] stage_strike_q [STAGES];

  always_ff @(posedge clk) begin
    stage_strike_q[0] <= head_strike;
    for (int k = 1; k < STAGES; k++) begin
      stage_strike_q[k] <= stage_strike_q[k-1];
    end
  end

  // T = P_s * I and C = D*F - T
  logic        term_valid;
  logic [31:0] term;
  logic        price_new_valid;
  logic [31:0] difference;

  cfp_fp32_mul u_term (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (launch_q),
    .a          (prefactor_launch_q),
    .b          (integral_launch_q),
    .b_round_up (integral_round_up_launch_q),
    .out_valid  (term_valid),
    .result     (term)
  );

  cfp_fp32_sub u_price (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (term_valid),
    .a         ({1'b0, forward_discount_q}),
    .b         (term),
    .out_valid (price_new_valid),
    .result    (difference)
  );

  // price word: tag, strike, input-invalid flag, price
  logic [44:0] price_new;

  assign price_new = {tag_q, stage_strike_q[STAGES-1], invalid_q, invalid_q ? INVALID_PRICE : difference};

  // price queue and output register
  logic [44:0] queue_q [QUEUE_ENTRIES];
  logic [3:0]  queue_write_q;
  logic [3:0]  queue_read_q;
  logic [3:0]  queue_count_q;
  logic        queue_empty;
  logic        output_free;
  logic        output_load;
  logic        bypass;
  logic        push;
  logic        pop;
  logic        output_valid_q;
  logic [44:0] output_q;
  logic        delivered_q;

  assign take        = output_valid_q & price_ready;
  assign output_free = ~output_valid_q | take;
  assign queue_empty = queue_count_q == 4'd0;
  assign bypass      = price_new_valid & queue_empty & output_free;
  assign pop         = ~queue_empty & output_free;
  assign push        = price_new_valid & ~bypass;

  // same as pop | bypass, with price_ready only in the enable
  assign output_load = output_free & (~queue_empty | price_new_valid);

  logic [44:0] queue_head;

  always_comb begin
    queue_head = queue_q[0];
    for (int e = 1; e < QUEUE_ENTRIES; e++) begin
      if (queue_read_q == 4'(e)) begin
        queue_head = queue_q[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue_q[queue_write_q] <= price_new;
    end
    if (output_load) begin
      output_q <= queue_empty ? price_new : queue_head;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_q  <= 4'd0;
      queue_read_q   <= 4'd0;
      queue_count_q  <= 4'd0;
      output_valid_q <= 1'b0;
      delivered_q    <= 1'b0;
    end else begin
      if (push) begin
        queue_write_q <= (queue_write_q == QUEUE_LAST) ? 4'd0 : queue_write_q + 4'd1;
      end
      if (pop) begin
        queue_read_q <= (queue_read_q == QUEUE_LAST) ? 4'd0 : queue_read_q + 4'd1;
      end
      queue_count_q  <= queue_count_q + {3'd0, push} - {3'd0, pop};
      output_valid_q <= pop | bypass | (output_valid_q & ~take);
      delivered_q    <= take;
    end
  end

  assign sum_ready       = sum_ready_q;
  assign price_valid     = output_valid_q;
  assign price_data      = {output_q[44:33], 19'd0, output_q[32:0]};
  assign price_delivered = delivered_q;

endmodule
