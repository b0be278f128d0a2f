module cfp_ingress (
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

  input  logic         admit,
  output logic         slice_admitted,
  output logic         busy,
  output logic         error_framing,
  output logic         error_strikes,
  output logic         error_input_invalid,

  output logic         bcast_valid,
  output logic         bcast_desc,
  output logic [4:0]   bcast_addr,
  output logic [63:0]  bcast_data
);

  localparam logic [31:0] INV_PI = 32'h3EA2_F983;

  localparam logic [1:0] PHASE_ROOTS    = 2'd0;
  localparam logic [1:0] PHASE_DISCOUNT = 2'd1;
  localparam logic [1:0] PHASE_INV_PI   = 2'd2;
  localparam logic [1:0] PHASE_DF       = 2'd3;

  function automatic logic positive_normal(input logic [31:0] value);
    return ~value[31] & (value[30:23] != 8'd0) & (value[30:23] != 8'hFF);
  endfunction

  // beat intake
  logic        ready_q;
  logic [2:0]  beat_q;
  logic        drop_q;
  logic        discard_q;
  logic        accept;
  logic        framing_error;
  logic        strikes_bad;
  logic        good_beat;
  logic        discard_started;
  logic [2:0]  beat_next;
  logic        drop_next;
  logic        discard_next;

  assign accept          = slice_valid & ready_q;
  assign framing_error   = (beat_q == 3'd5) ? ~slice_last : slice_last;
  assign strikes_bad     = (slice_strikes == 5'd0) | (slice_strikes > 5'd16);
  assign good_beat       = accept & ~drop_q & ~discard_q & ~framing_error & ~((beat_q == 3'd0) & strikes_bad);
  assign discard_started = accept & ~drop_q & ~discard_q & framing_error & (beat_q != 3'd0);

  // A framing error ends the slice on a beat with slice_last; without it, beats are dropped up to the next one.
  always_comb begin
    beat_next    = beat_q;
    drop_next    = drop_q;
    discard_next = discard_q;
    if (accept) begin
      if (drop_q | framing_error) begin
        beat_next    = 3'd0;
        drop_next    = ~slice_last;
        discard_next = 1'b0;
      end else begin
        beat_next = (beat_q == 3'd5) ? 3'd0 : beat_q + 3'd1;
        if (beat_q == 3'd0) begin
          discard_next = strikes_bad;
        end else if (beat_q == 3'd5) begin
          discard_next = 1'b0;
        end
      end
    end
  end

  // slice fields of beat 0
  logic [7:0]  tag_q;
  logic [4:0]  strikes_q;
  logic [3:0]  grid_m_q;
  logic        invalid_q;
  logic        invalid_beat;

  always_comb begin
    invalid_beat = 1'b0;
    case (beat_q)
      3'd0: begin
        invalid_beat = ~positive_normal(slice_data[31:0]) | ~positive_normal(slice_data[63:32])
                     | ~positive_normal(slice_data[95:64])
                     | ~((slice_data[126:119] != 8'd0 & slice_data[126:119] != 8'hFF) | (slice_data[126:96] == 31'd0));
      end
      3'd1: begin
        for (int lane = 0; lane < 4; lane++) begin
          invalid_beat |= ~positive_normal(slice_data[32*lane +: 32]);
        end
      end
      default: begin
        for (int lane = 0; lane < 4; lane++) begin
          if ({1'b0, beat_q[1:0] - 2'd2, 2'(lane)} < strikes_q) begin
            invalid_beat |= ~positive_normal(slice_data[32*lane +: 32]);
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (good_beat) begin
      if (beat_q == 3'd0) begin
        tag_q     <= slice_tag;
        strikes_q <= slice_strikes;
        grid_m_q  <= 4'(grid_n[8:4] - 5'd1);
      end
      invalid_q <= ((beat_q != 3'd0) & invalid_q) | invalid_beat;
    end
  end

  // held beat, sent a lane a cycle
  logic [127:0] hold_q;
  logic [2:0]   hold_beat_q;
  logic [3:0]   lanes_q;
  logic [3:0]   lanes_next;
  logic         start_pending_q;
  logic         start_pending_next;

  always_ff @(posedge clk) begin
    if (good_beat) begin
      hold_q      <= slice_data;
      hold_beat_q <= beat_q;
    end
  end

  // grid step du = U / N, round half up to 18 fraction bits, from the reciprocal 2^24 / (m + 1)
  // The accumulator starts at 8 so that the half unit 2^25 is in place after eleven steps of two bits.
  logic        step_busy_q;
  logic [3:0]  step_count_q;
  logic [46:0] step_product_q;
  logic [21:0] step_u_q;
  logic [3:0]  step_m_q;
  logic        step_ready_q;
  logic        step_sent_q;
  logic [48:0] step_word_q;
  logic [25:0] reciprocal;
  logic [25:0] reciprocal_triple;
  logic [25:0] step_multiple;

  always_comb begin
    case (step_m_q)
      4'd0:    reciprocal = 26'd16777216;
      4'd1:    reciprocal = 26'd8388608;
      4'd2:    reciprocal = 26'd5592405;
      4'd3:    reciprocal = 26'd4194304;
      4'd4:    reciprocal = 26'd3355443;
      4'd5:    reciprocal = 26'd2796203;
      4'd6:    reciprocal = 26'd2396745;
      4'd7:    reciprocal = 26'd2097152;
      4'd8:    reciprocal = 26'd1864135;
      4'd9:    reciprocal = 26'd1677722;
      4'd10:   reciprocal = 26'd1525201;
      4'd11:   reciprocal = 26'd1398101;
      4'd12:   reciprocal = 26'd1290555;
      4'd13:   reciprocal = 26'd1198373;
      4'd14:   reciprocal = 26'd1118481;
      default: reciprocal = 26'd1048576;
    endcase
    case (step_m_q)
      4'd0:    reciprocal_triple = 26'd50331648;
      4'd1:    reciprocal_triple = 26'd25165824;
      4'd2:    reciprocal_triple = 26'd16777215;
      4'd3:    reciprocal_triple = 26'd12582912;
      4'd4:    reciprocal_triple = 26'd10066329;
      4'd5:    reciprocal_triple = 26'd8388609;
      4'd6:    reciprocal_triple = 26'd7190235;
      4'd7:    reciprocal_triple = 26'd6291456;
      4'd8:    reciprocal_triple = 26'd5592405;
      4'd9:    reciprocal_triple = 26'd5033166;
      4'd10:   reciprocal_triple = 26'd4575603;
      4'd11:   reciprocal_triple = 26'd4194303;
      4'd12:   reciprocal_triple = 26'd3871665;
      4'd13:   reciprocal_triple = 26'd3595119;
      4'd14:   reciprocal_triple = 26'd3355443;
      default: reciprocal_triple = 26'd3145728;
    endcase
    case (step_u_q[21:20])
      2'd0:    step_multiple = 26'd0;
      2'd1:    step_multiple = reciprocal;
      2'd2:    step_multiple = {reciprocal[24:0], 1'b0};
      default: step_multiple = reciprocal_triple;
    endcase
  end

  // du word: [19:0] du, [39:20] mantissa, [48:40] exponent
  logic [20:0] step;
  logic [4:0]  step_zeros;
  logic [20:0] step_normalized;
  logic [19:0] step_mantissa;
  logic [8:0]  step_exponent;

  // U just below 64 at N = 16 rounds up to 4.0, which the u2.18 field cannot hold: saturate
  assign step = step_product_q[46] ? 21'h0F_FFFF : step_product_q[46:26];

  always_comb begin
    step_zeros = 5'd21;
    for (int i = 0; i < 21; i++) begin
      if (step[i]) begin
        step_zeros = 5'(20 - i);
      end
    end
  end

  assign step_normalized = step << step_zeros;
  assign step_mantissa   = (step == 21'd0) ? 20'd0 : 20'(({1'b0, step_normalized} + 22'd2) >> 2);
  assign step_exponent   = (step == 21'd0) ? 9'd0 : 9'd2 - {4'd0, step_zeros};

  always_ff @(posedge clk) begin
    if (good_beat & (beat_q == 3'd0)) begin
      step_count_q   <= 4'd0;
      step_product_q <= 47'd8;
      step_u_q       <= trunc_u;
      step_m_q       <= 4'(grid_n[8:4] - 5'd1);
    end else if (step_busy_q & (step_count_q != 4'd11)) begin
      step_count_q   <= step_count_q + 4'd1;
      step_product_q <= {step_product_q[44:0], 2'b00} + {21'd0, step_multiple};
      step_u_q       <= {step_u_q[19:0], 2'b00};
    end
    if (step_busy_q & (step_count_q == 4'd11)) begin
      step_word_q <= {step_exponent, step_mantissa, step[19:0]};
    end
  end

  // word selection: the grid step, the held lanes, the start word, then descriptor words
  logic        select_lane;
  logic        select_step;
  logic        select_start;
  logic        select_descriptor;
  logic [1:0]  lane;
  logic [3:0]  lane_mask;
  logic [4:0]  lane_addr;
  logic        lane_fixed_enable;
  logic        lane_fixed_p;
  logic        descriptor_offer;
  logic [4:0]  descriptor_addr;
  logic [48:0] descriptor_word;

  always_comb begin
    lane = 2'd3;
    for (int i = 3; i >= 0; i--) begin
      if (lanes_q[i]) begin
        lane = 2'(i);
      end
    end
  end

  assign lane_mask = 4'b0001 << lane;

  always_comb begin
    case (hold_beat_q)
      3'd0: begin
        lane_addr         = 5'd1 + {3'd0, lane};
        lane_fixed_enable = lane != 2'd1;
        lane_fixed_p      = lane != 2'd0;
      end
      3'd1: begin
        lane_addr         = 5'd5 + {3'd0, lane};
        lane_fixed_enable = lane == 2'd1;
        lane_fixed_p      = 1'b1;
      end
      default: begin
        lane_addr         = {1'b1, hold_beat_q[1:0] - 2'd2, lane};
        lane_fixed_enable = 1'b0;
        lane_fixed_p      = 1'b0;
      end
    endcase
  end

  // The grid step goes ahead of the lanes, so that it is out before beat 5 arrives.
  assign select_step       = step_ready_q & ~step_sent_q;
  assign select_lane       = ~select_step & (lanes_q != 4'd0);
  assign select_start      = ~select_step & (lanes_q == 4'd0) & start_pending_q & step_sent_q;
  assign select_descriptor = ~select_step & (lanes_q == 4'd0) & ~select_start & descriptor_offer;

  assign lanes_next = good_beat ? ((beat_q == 3'd1) ? 4'b0111 : 4'b1111)
                                : (select_lane ? lanes_q & ~lane_mask : lanes_q);
  assign start_pending_next = (good_beat & (beat_q == 3'd5)) | (start_pending_q & ~select_start);

  // word register and broadcast register
  logic        word_valid_q;
  logic        word_desc_q;
  logic        word_start_q;
  logic        word_convert_q;
  logic        word_fixed_enable_q;
  logic        word_fixed_p_q;
  logic [4:0]  word_addr_q;
  logic [48:0] word_data_q;
  logic [48:0] converted;

  always_ff @(posedge clk) begin
    word_start_q        <= select_start;
    word_convert_q      <= select_lane;
    word_fixed_enable_q <= lane_fixed_enable;
    word_fixed_p_q      <= lane_fixed_p;
    if (select_step) begin
      word_desc_q <= 1'b0;
      word_addr_q <= 5'd8;
      word_data_q <= step_word_q;
    end else if (select_lane) begin
      word_desc_q <= 1'b0;
      word_addr_q <= lane_addr;
      word_data_q <= {17'd0, hold_q[32*lane +: 32]};
    end else if (select_start) begin
      word_desc_q <= 1'b0;
      word_addr_q <= 5'd0;
      word_data_q <= {31'd0, invalid_q, grid_m_q, strikes_q, tag_q};
    end else begin
      word_desc_q <= 1'b1;
      word_addr_q <= descriptor_addr;
      word_data_q <= descriptor_word;
    end
  end

  cfp_fp32_to_fixed u_convert (
    .value        (word_data_q[31:0]),
    .fixed_enable (word_fixed_enable_q),
    .fixed_p      (word_fixed_p_q),
    .word         (converted)
  );

  logic        bcast_valid_q;
  logic        bcast_desc_q;
  logic [4:0]  bcast_addr_q;
  logic [48:0] bcast_data_q;
  logic        input_invalid_q;

  always_ff @(posedge clk) begin
    bcast_desc_q <= word_desc_q;
    bcast_addr_q <= word_addr_q;
    bcast_data_q <= word_convert_q ? converted : word_data_q;
  end

  // descriptor engine: one slice from its beat 1 to its header word
  logic        engine_busy_q;
  logic        engine_busy_next;
  logic        engine_go_q;
  logic        engine_done;
  logic        flush;
  logic [4:0]  engine_strikes_q;
  logic [7:0]  header_tag_q;
  logic        header_invalid_q;
  logic [31:0] forward_q;
  logic [31:0] discount_q;
  logic [31:0] store_q [16];
  logic [15:0] strike_loaded_q;
  logic [15:0] prefactor_ready_q;
  logic [31:0] root_forward_q;
  logic        root_forward_valid_q;
  logic [31:0] forward_discount_q;
  logic        forward_discount_valid_q;
  logic        forward_discount_issued_q;
  logic [4:0]  next_root_q;
  logic [4:0]  emit_q;

  assign flush = discard_started;

  // square roots: item 0 is F, item 1 + s is K_s
  logic [1:0]  root_idle;
  logic [1:0]  root_done;
  logic [1:0]  root_take;
  logic [31:0] root_result [2];
  logic [4:0]  root_item_q [2];
  logic        dispatch;
  logic        dispatch_unit;
  logic        dispatch_reads_store;
  logic        item_loaded;
  logic [3:0]  store_index;
  logic [31:0] store_read;
  logic [31:0] root_operand;

  assign item_loaded          = (next_root_q == 5'd0) | strike_loaded_q[4'(next_root_q - 5'd1)];
  assign dispatch             = engine_busy_q & (next_root_q <= engine_strikes_q) & item_loaded & (root_idle != 2'b00);
  assign dispatch_unit        = ~root_idle[0];
  assign dispatch_reads_store = dispatch & (next_root_q != 5'd0);
  assign store_index          = dispatch_reads_store ? 4'(next_root_q - 5'd1) : 4'(emit_q - 5'd1);
  assign store_read           = store_q[store_index];
  assign root_operand         = (next_root_q == 5'd0) ? forward_q : store_read;

  for (genvar u = 0; u < 2; u++) begin : gen_root
    cfp_fp32_sqrt u_root (
      .clk     (clk),
      .rst_n   (rst_n),
      .flush   (flush),
      .start   (dispatch & (dispatch_unit == 1'(u))),
      .operand (root_operand),
      .idle    (root_idle[u]),
      .done    (root_done[u]),
      .take    (root_take[u]),
      .result  (root_result[u])
    );

    always_ff @(posedge clk) begin
      if (dispatch & (dispatch_unit == 1'(u))) begin
        root_item_q[u] <= next_root_q;
      end
    end
  end

  // products, one at a time: sqrt(F) * sqrt(K_s), then D times that, then 1/pi times that; and D * F
  logic        product_idle;
  logic        product_done;
  logic [31:0] product;
  logic [1:0]  product_phase_q;
  logic [3:0]  product_strike_q;
  logic        feedback;
  logic [1:0]  root_waiting;
  logic        issue_root;
  logic        issue_unit;
  logic        issue_forward_discount;
  logic        issue;
  logic [31:0] issue_a;
  logic [31:0] issue_b;

  assign feedback = product_done & ((product_phase_q == PHASE_ROOTS) | (product_phase_q == PHASE_DISCOUNT));

  for (genvar u = 0; u < 2; u++) begin : gen_waiting
    assign root_waiting[u] = root_done[u] & (root_item_q[u] != 5'd0) & root_forward_valid_q;
    assign root_take[u]    = root_done[u] & ((root_item_q[u] == 5'd0) | (issue_root & (issue_unit == 1'(u))));
  end

  assign issue_root             = product_idle & ~feedback & (root_waiting != 2'b00);
  assign issue_unit             = ~root_waiting[0];
  assign issue_forward_discount = product_idle & ~feedback & ~issue_root & engine_busy_q & ~forward_discount_issued_q;
  assign issue                  = feedback | issue_root | issue_forward_discount;

  always_comb begin
    if (feedback) begin
      issue_a = (product_phase_q == PHASE_ROOTS) ? discount_q : product;
      issue_b = (product_phase_q == PHASE_ROOTS) ? product : INV_PI;
    end else if (issue_root) begin
      issue_a = root_forward_q;
      issue_b = root_result[issue_unit];
    end else begin
      issue_a = discount_q;
      issue_b = forward_q;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      if (feedback) begin
        product_phase_q <= product_phase_q + 2'd1;
      end else if (issue_root) begin
        product_phase_q  <= PHASE_ROOTS;
        product_strike_q <= 4'(root_item_q[issue_unit] - 5'd1);
      end else begin
        product_phase_q <= PHASE_DF;
      end
    end
  end

  cfp_fp32_mul_serial u_product (
    .clk    (clk),
    .rst_n  (rst_n),
    .flush  (flush),
    .start  (issue),
    .a      (issue_a),
    .b      (issue_b),
    .idle   (product_idle),
    .done   (product_done),
    .result (product)
  );

  // strike store: K_s from beats 2 to 5, replaced by P_s once its root has been taken
  logic prefactor_write;

  assign prefactor_write = product_done & (product_phase_q == PHASE_INV_PI);

  always_ff @(posedge clk) begin
    for (int s = 0; s < 16; s++) begin
      if (good_beat & (beat_q >= 3'd2) & (beat_q[1:0] - 2'd2 == 2'(s / 4))) begin
        store_q[s] <= slice_data[32*(s % 4) +: 32];
      end else if (prefactor_write & (product_strike_q == 4'(s))) begin
        store_q[s] <= product;
      end
    end
    if (good_beat & (beat_q == 3'd1)) begin
      forward_q        <= slice_data[95:64];
      discount_q       <= slice_data[127:96];
      engine_strikes_q <= strikes_q;
    end
    // sqrt(F) always comes from unit 0, because both units are idle when a slice's engine starts
    if (root_done[0] & (root_item_q[0] == 5'd0)) begin
      root_forward_q <= root_result[0];
    end
    if (product_done & (product_phase_q == PHASE_DF)) begin
      forward_discount_q <= product;
    end
    if (select_start) begin
      header_tag_q     <= tag_q;
      header_invalid_q <= invalid_q;
    end
  end

  // descriptor words: D*F, then P_0 to P_n-1 as they are ready, then the header
  // They wait 128 cycles after the start word, because the egress holds one descriptor. The admission rule
  // lets the slice before drain into the price queue within some 50 cycles of this slice's admission, and a
  // slice's first sum comes some 300 cycles after its start at the least.
  logic [6:0] descriptor_wait_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      descriptor_wait_q <= 7'd0;
    end else if (select_start) begin
      descriptor_wait_q <= 7'd127;
    end else if (descriptor_wait_q != 7'd0) begin
      descriptor_wait_q <= descriptor_wait_q - 7'd1;
    end
  end

  logic offer_forward_discount;
  logic offer_prefactor;
  logic offer_header;

  assign offer_forward_discount = (emit_q == 5'd0) & forward_discount_valid_q;
  assign offer_prefactor        = (emit_q != 5'd0) & (emit_q <= engine_strikes_q)
                                & prefactor_ready_q[4'(emit_q - 5'd1)] & ~dispatch_reads_store;
  assign offer_header           = emit_q == engine_strikes_q + 5'd1;
  assign descriptor_offer       = engine_go_q & (descriptor_wait_q == 7'd0)
                                & (offer_forward_discount | offer_prefactor | offer_header);
  assign engine_done            = select_descriptor & offer_header;

  always_comb begin
    if (emit_q == 5'd0) begin
      descriptor_addr = 5'd1;
      descriptor_word = {17'd0, forward_discount_q};
    end else if (offer_header) begin
      descriptor_addr = 5'd0;
      descriptor_word = {35'd0, header_invalid_q, engine_strikes_q, header_tag_q};
    end else begin
      descriptor_addr = {1'b1, 4'(emit_q - 5'd1)};
      descriptor_word = {17'd0, store_read};
    end
  end

  assign engine_busy_next = (good_beat & (beat_q == 3'd1)) | (engine_busy_q & ~engine_done & ~flush);

  always_ff @(posedge clk) begin
    if (!rst_n || flush || engine_done) begin
      engine_busy_q             <= 1'b0;
      engine_go_q               <= 1'b0;
      strike_loaded_q           <= 16'd0;
      prefactor_ready_q         <= 16'd0;
      root_forward_valid_q      <= 1'b0;
      forward_discount_valid_q  <= 1'b0;
      forward_discount_issued_q <= 1'b0;
      next_root_q               <= 5'd0;
      emit_q                    <= 5'd0;
    end else begin
      engine_busy_q <= engine_busy_next;
      if (select_start) begin
        engine_go_q <= 1'b1;
      end
      for (int s = 0; s < 16; s++) begin
        if (good_beat & (beat_q >= 3'd2) & (beat_q[1:0] - 2'd2 == 2'(s / 4))) begin
          strike_loaded_q[s] <= 1'b1;
        end
        if (prefactor_write & (product_strike_q == 4'(s))) begin
          prefactor_ready_q[s] <= 1'b1;
        end
      end
      if (root_done[0] & (root_item_q[0] == 5'd0)) begin
        root_forward_valid_q <= 1'b1;
      end
      if (product_done & (product_phase_q == PHASE_DF)) begin
        forward_discount_valid_q <= 1'b1;
      end
      if (issue_forward_discount) begin
        forward_discount_issued_q <= 1'b1;
      end
      if (dispatch) begin
        next_root_q <= next_root_q + 5'd1;
      end
      if (select_descriptor) begin
        emit_q <= emit_q + 5'd1;
      end
    end
  end

  // control
  logic step_ready_next;
  logic step_sent_next;
  logic step_waiting_next;
  logic hold_free_next;
  logic lanes_one_next;

  assign step_ready_next = ~(good_beat & (beat_q == 3'd0)) & ~discard_started
                         & (step_ready_q | (step_busy_q & (step_count_q == 4'd11)));
  assign step_sent_next  = ~(good_beat & (beat_q == 3'd0)) & (step_sent_q | select_step);
  assign lanes_one_next  = (lanes_next != 4'd0) & ((lanes_next & (lanes_next - 4'd1)) == 4'd0);

  // The held beat frees the register by the next edge when at most one word of it is left and no
  // grid step waits to go ahead of it.
  assign step_waiting_next = step_ready_next & ~step_sent_next;
  assign hold_free_next    = ~start_pending_next ? ((lanes_next == 4'd0) | (lanes_one_next & ~step_waiting_next))
                                                 : ((lanes_next == 4'd0) & step_sent_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q              <= 1'b0;
      beat_q               <= 3'd0;
      drop_q               <= 1'b0;
      discard_q            <= 1'b0;
      lanes_q              <= 4'd0;
      start_pending_q      <= 1'b0;
      step_busy_q          <= 1'b0;
      step_ready_q         <= 1'b0;
      step_sent_q          <= 1'b0;
      word_valid_q         <= 1'b0;
      bcast_valid_q        <= 1'b0;
      slice_admitted       <= 1'b0;
      busy                 <= 1'b0;
      error_framing        <= 1'b0;
      error_strikes        <= 1'b0;
      input_invalid_q      <= 1'b0;
    end else begin
      beat_q          <= beat_next;
      drop_q          <= drop_next;
      discard_q       <= discard_next;
      lanes_q         <= lanes_next;
      start_pending_q <= start_pending_next;

      // beat 1 waits for the engine, beat 5 for admission, and dropped or discarded beats for nothing
      ready_q <= config_valid & (drop_next | (discard_next & (beat_next != 3'd0))
                 | (hold_free_next & ((beat_next == 3'd0)
                                    | ((beat_next == 3'd1) & ~engine_busy_next)
                                    | ((beat_next >= 3'd2) & (beat_next <= 3'd4))
                                    | ((beat_next == 3'd5) & admit))));

      // A grid step of a discarded slice is dropped unless it has gone out already.
      if (good_beat & (beat_q == 3'd0)) begin
        step_busy_q <= 1'b1;
      end else if (discard_started | (step_count_q == 4'd11)) begin
        step_busy_q <= 1'b0;
      end
      step_ready_q <= step_ready_next;
      step_sent_q  <= step_sent_next;

      word_valid_q    <= select_lane | select_step | select_start | select_descriptor;
      bcast_valid_q   <= word_valid_q;
      input_invalid_q <= word_valid_q & word_start_q & word_data_q[17];

      slice_admitted <= good_beat & (beat_q == 3'd5);
      busy           <= ((beat_next != 3'd0) & ~drop_next & ~discard_next) | (lanes_next != 4'd0)
                      | start_pending_next | engine_busy_next;
      error_framing  <= accept & ~drop_q & framing_error;
      error_strikes  <= accept & ~drop_q & (beat_q == 3'd0) & strikes_bad;
    end
  end

  assign slice_ready         = ready_q;
  assign error_input_invalid = input_invalid_q;
  assign bcast_valid         = bcast_valid_q;
  assign bcast_desc          = bcast_desc_q;
  assign bcast_addr          = bcast_addr_q;
  assign bcast_data          = {15'd0, bcast_data_q};

endmodule
