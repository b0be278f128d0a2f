module cfp_cordic #(
  parameter int TAG_WIDTH = 10
) (
  input  logic                 clk_core,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 in_valid,
  input  logic [2:0]           in_func,
  input  logic [23:0]          in_a_re,
  input  logic [19:0]          in_a_im,
  input  logic [19:0]          in_b_re,
  input  logic [19:0]          in_b_im,
  input  logic [19:0]          in_p,
  input  logic [9:0]           in_exp,
  input  logic [3:0]           in_out_exp,
  input  logic                 in_half,
  input  logic                 in_negate,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 ahead_valid,
  output logic [TAG_WIDTH-1:0] ahead_tag,
  output logic                 out_valid,
  output logic [2:0]           out_func,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic [19:0]          out_re,
  output logic [19:0]          out_im,
  output logic [23:0]          out_kt
);

  localparam logic [2:0] FUNC_LOG  = 3'd0;
  localparam logic [2:0] FUNC_LOGR = 3'd1;
  localparam logic [2:0] FUNC_EXP  = 3'd2;
  localparam logic [2:0] FUNC_EXPR = 3'd3;
  localparam logic [2:0] FUNC_FIN  = 3'd4;
  localparam logic [2:0] FUNC_KLOG = 3'd5;

  // the first pass of LOG and EXP travels under the two unused codes
  localparam logic [2:0] OP_LOG_FIRST = 3'd6;
  localparam logic [2:0] OP_EXP_FIRST = 3'd7;

  localparam int STAGES = 21;

  localparam logic signed [19:0] PRE_REAL    = 20'sd316538;
  localparam logic signed [19:0] PRE_CPLX    = 20'sd192219;
  localparam logic signed [33:0] NEG_LNKC_24 = -34'sd8368641;
  localparam logic        [37:0] INV2PI_Q    = 38'd10680707;
  localparam logic signed [19:0] LOG_ZERO    = -20'sd524288;
  localparam logic        [17:0] FIN_MAX     = 18'h3ffff;

  // angle holds theta (EXP pass 1, FIN) or z1 (LOG pass 2); scale holds the logarithm's
  // scale, the KLOG exponent difference or the result shift of the exponentials
  typedef struct packed {
    logic [2:0]           op;
    logic [TAG_WIDTH-1:0] tag;
    logic                 zero;
    logic [17:0]          angle;
    logic [10:0]          scale;
  } side_t;

  localparam int SIDE_WIDTH = $bits(side_t);

  function automatic logic [4:0] bit_length(input logic [23:0] value);
    bit_length = 5'd0;
    for (int i = 0; i < 24; i++) begin
      if (value[i]) begin
        bit_length = 5'(i + 1);
      end
    end
  endfunction

  // top * 94548 / 2^13 with every row rounded down, a lower bound for the range reduction
  function automatic logic [6:0][17:0] estimate_rows(input logic signed [12:0] top);
    logic signed [17:0] wide;
    wide = 18'(top);
    estimate_rows = {wide >>> 11, wide >>> 9, wide >>> 7, wide >>> 5, ~(wide >>> 1), ~(wide <<< 2), wide <<< 4};
  endfunction

  function automatic logic signed [19:0] saturate_20(input logic signed [27:0] value);
    if (value > 28'sd524287) begin
      saturate_20 = 20'sd524287;
    end else if (value < -28'sd524288) begin
      saturate_20 = -20'sd524288;
    end else begin
      saturate_20 = 20'(value);
    end
  endfunction

  function automatic logic signed [23:0] saturate_24(input logic signed [27:0] value);
    if (value > 28'sd8388607) begin
      saturate_24 = 24'sd8388607;
    end else if (value < -28'sd8388608) begin
      saturate_24 = -24'sd8388608;
    end else begin
      saturate_24 = 24'(value);
    end
  endfunction

  // pipeline chain: index 0 is the entry register, index k + 1 is stage k
  logic        chain_valid      [STAGES+1];
  logic        chain_hyperbolic [STAGES+1];
  logic        chain_vectoring  [STAGES+1];
  logic [19:0] chain_x          [STAGES+1];
  logic [19:0] chain_y          [STAGES+1];
  logic [17:0] chain_z          [STAGES+1];
  side_t       chain_side       [STAGES+1];

  logic capture_valid_q;
  logic f1_valid_q;
  logic entry_valid_q;
  logic b1_valid_q;
  logic out_valid_q;
  logic reentry;

  // clock gates: a step is clocked only with a valid operation in front of it, and the valid bits stay
  // on clk_core so that they clear. the gated registers have no reset, so no enable is forced on in reset
  logic gclk_capture;
  logic gclk_f1;
  logic gclk_entry;
  logic gclk_stage [STAGES];
  logic gclk_scale;
  logic gclk_term;
  logic gclk_log;
  logic gclk_b1;
  logic gclk_out;

  cfp_clock_gate u_gate_capture (
    .clk         (clk_core),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (gclk_capture)
  );

  cfp_clock_gate u_gate_f1 (
    .clk         (clk_core),
    .enable      (capture_valid_q),
    .test_enable (scan_en),
    .gated_clk   (gclk_f1)
  );

  cfp_clock_gate u_gate_entry (
    .clk         (clk_core),
    .enable      (f1_valid_q | reentry),
    .test_enable (scan_en),
    .gated_clk   (gclk_entry)
  );

  for (genvar k = 0; k < STAGES; k++) begin : gen_gate
    cfp_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (chain_valid[k]),
      .test_enable (scan_en),
      .gated_clk   (gclk_stage[k])
    );
  end

  // the logarithm side registers load only for LOG, LOGR and KLOG, the functions whose B1 result reads them
  function automatic logic log_family(input logic [2:0] op);
    log_family = op == FUNC_LOG || op == FUNC_LOGR || op == FUNC_KLOG;
  endfunction

  cfp_clock_gate u_gate_scale (
    .clk         (clk_core),
    .enable      (chain_valid[STAGES - 3] & log_family(chain_side[STAGES - 3].op)),
    .test_enable (scan_en),
    .gated_clk   (gclk_scale)
  );

  cfp_clock_gate u_gate_term (
    .clk         (clk_core),
    .enable      (chain_valid[STAGES - 2] & log_family(chain_side[STAGES - 2].op)),
    .test_enable (scan_en),
    .gated_clk   (gclk_term)
  );

  cfp_clock_gate u_gate_log (
    .clk         (clk_core),
    .enable      (chain_valid[STAGES - 1] & log_family(chain_side[STAGES - 1].op)),
    .test_enable (scan_en),
    .gated_clk   (gclk_log)
  );

  cfp_clock_gate u_gate_b1 (
    .clk         (clk_core),
    .enable      (chain_valid[STAGES] & ~reentry),
    .test_enable (scan_en),
    .gated_clk   (gclk_b1)
  );

  cfp_clock_gate u_gate_out (
    .clk         (clk_core),
    .enable      (b1_valid_q),
    .test_enable (scan_en),
    .gated_clk   (gclk_out)
  );

  // capture
  logic [2:0]           capture_func_q;
  logic [23:0]          capture_a_re_q;
  logic [19:0]          capture_a_im_q;
  logic [19:0]          capture_b_re_q;
  logic [19:0]          capture_b_im_q;
  logic [19:0]          capture_p_q;
  logic [9:0]           capture_exp_q;
  logic [3:0]           capture_out_exp_q;
  logic                 capture_half_q;
  logic                 capture_negate_q;
  logic                 capture_expr_q;
  logic                 capture_fin_q;
  logic [TAG_WIDTH-1:0] capture_tag_q;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      capture_valid_q <= 1'b0;
    end else begin
      capture_valid_q <= in_valid;
    end
  end

  always_ff @(posedge gclk_capture) begin
    capture_func_q    <= in_func;
    capture_a_re_q    <= in_a_re;
    capture_a_im_q    <= in_a_im;
    capture_b_re_q    <= in_b_re;
    capture_b_im_q    <= in_b_im;
    capture_p_q       <= in_p;
    capture_exp_q     <= in_exp;
    capture_out_exp_q <= in_out_exp;
    capture_half_q    <= in_func == FUNC_EXP && in_half;
    capture_negate_q  <= in_func == FUNC_EXP && in_negate && !in_half;
    capture_expr_q    <= in_func == FUNC_EXPR;
    capture_fin_q     <= in_func == FUNC_FIN;
    capture_tag_q     <= in_tag;
  end

  // F1: function decode; the operand selects of the EXP inputs come decoded from the capture
  logic f1_log;
  logic f1_logr;
  logic f1_exp;
  logic f1_expr;
  logic f1_fin;
  logic f1_klog;
  logic half;
  logic negate;

  assign f1_log  = capture_func_q == FUNC_LOG;
  assign f1_logr = capture_func_q == FUNC_LOGR;
  assign f1_exp  = capture_func_q == FUNC_EXP;
  assign f1_expr = capture_expr_q;
  assign f1_fin  = capture_fin_q;
  assign f1_klog = capture_func_q == FUNC_KLOG;
  assign half    = capture_half_q;
  assign negate  = capture_negate_q;

  // F1: magnitude and leading one for LOG and LOGR
  logic signed [19:0] log_x;
  logic signed [19:0] log_y;
  logic signed [20:0] minus_x;
  logic signed [20:0] minus_y;
  logic        [19:0] abs_x;
  logic        [19:0] abs_y;
  logic signed [20:0] folded_y;
  logic        [23:0] magnitude;
  logic        [4:0]  length;

  assign log_x     = capture_a_re_q[19:0];
  assign log_y     = capture_a_im_q;
  assign minus_x   = -21'(log_x);
  assign minus_y   = -21'(log_y);
  assign abs_x     = log_x[19] ? minus_x[19:0] : log_x;
  assign abs_y     = log_y[19] ? minus_y[19:0] : log_y;
  assign folded_y  = log_x[19] ? minus_y : 21'(log_y);
  assign magnitude = f1_logr ? capture_a_re_q : {4'd0, abs_x | abs_y};
  assign length    = bit_length(magnitude);

  // F1: KLOG start vector
  logic        [21:0] klog_sum;
  logic signed [21:0] klog_difference;

  logic [21:0] klog_sum_row;
  logic [21:0] klog_sum_carry;
  logic [21:0] klog_difference_row;
  logic [21:0] klog_difference_carry;

  cfp_csa_tree #(.WIDTH(22), .ROWS(3)) u_klog_sum_tree (
    .rows  ({22'(capture_a_re_q[19:0]), 22'(capture_b_re_q), 22'd2}),
    .sum   (klog_sum_row),
    .carry (klog_sum_carry)
  );

  cfp_add #(.WIDTH(22)) u_klog_sum (.a(klog_sum_row), .b(klog_sum_carry), .carry_in(1'b0), .sum(klog_sum));

  cfp_csa_tree #(.WIDTH(22), .ROWS(3)) u_klog_difference_tree (
    .rows  ({22'(capture_a_re_q[19:0]), ~22'(capture_b_re_q), 22'd2}),
    .sum   (klog_difference_row),
    .carry (klog_difference_carry)
  );

  cfp_add #(.WIDTH(22)) u_klog_difference (
    .a        (klog_difference_row),
    .b        (klog_difference_carry),
    .carry_in (1'b1),
    .sum      (klog_difference)
  );

  // F1: real input of EXP, EXPR and FIN
  logic signed [19:0] exp_a;
  logic signed [19:0] exp_b;
  logic signed [19:0] exp_p;
  logic signed [19:0] exp_im;
  logic signed [21:0] term_a;
  logic signed [21:0] term_b;
  logic               term_carry;
  logic signed [21:0] reduce_input;

  assign exp_a  = capture_a_re_q[19:0];
  assign exp_b  = capture_b_re_q;
  assign exp_p  = capture_p_q;
  assign exp_im = capture_a_im_q;

  assign term_a       = half ? 22'(exp_a >>> 1) : negate ? ~22'(exp_a) : 22'(exp_a);
  assign term_b       = f1_expr ? ~(22'(exp_b) <<< 1) : f1_fin ? 22'(exp_b) : 22'sd0;
  assign term_carry   = half ? exp_a[0] : (negate | f1_expr);

  logic [21:0] reduce_row;
  logic [21:0] reduce_carry;

  cfp_csa_tree #(.WIDTH(22), .ROWS(3)) u_reduce_tree (
    .rows  ({term_a, term_b, 22'(exp_p)}),
    .sum   (reduce_row),
    .carry (reduce_carry)
  );

  cfp_add #(.WIDTH(22)) u_reduce_input (.a(reduce_row), .b(reduce_carry), .carry_in(term_carry), .sum(reduce_input));

  // F1: estimate of n from the operands above bit 9. Each operand term is low by at most one
  // unit of 2^9 and each row by at most one unit of 2^13, so the estimate is n or n - 1 and
  // F2 only has to choose between two remainders.
  logic signed [12:0] top_a;
  logic signed [12:0] top_b;
  logic signed [12:0] top_p;
  logic signed [17:0] estimate_sum;
  logic signed [17:0] estimate_next_sum;

  assign top_a        = half ? 13'(exp_a >>> 10) : negate ? ~13'(exp_a >>> 9) : 13'(exp_a >>> 9);
  assign top_b        = f1_expr ? ~13'(exp_b >>> 8) : f1_fin ? 13'(exp_b >>> 9) : 13'sd0;
  assign top_p        = 13'(exp_p >>> 9);

  // the estimate plus one is formed beside it, for the second remainder in F2
  logic [17:0] estimate_row;
  logic [17:0] estimate_carry;
  logic [17:0] estimate_next_row;
  logic [17:0] estimate_next_carry;

  cfp_csa_tree #(.WIDTH(18), .ROWS(22)) u_estimate_tree (
    .rows  ({estimate_rows(top_a), estimate_rows(top_b), estimate_rows(top_p), 18'd32}),
    .sum   (estimate_row),
    .carry (estimate_carry)
  );

  cfp_add #(.WIDTH(18)) u_estimate (.a(estimate_row), .b(estimate_carry), .carry_in(1'b0), .sum(estimate_sum));

  cfp_csa_tree #(.WIDTH(18), .ROWS(3)) u_estimate_next_tree (
    .rows  ({estimate_row, estimate_carry, 18'd64}),
    .sum   (estimate_next_row),
    .carry (estimate_next_carry)
  );

  cfp_add #(.WIDTH(18)) u_estimate_next (
    .a        (estimate_next_row),
    .b        (estimate_next_carry),
    .carry_in (1'b0),
    .sum      (estimate_next_sum)
  );

  // F1: imaginary input to turns
  logic signed [20:0] turns_term;
  logic               turns_carry;
  logic signed [44:0] turns_product;

  assign turns_term  = half ? 21'(exp_im >>> 1) : negate ? ~21'(exp_im) : 21'(exp_im);
  assign turns_carry = half ? exp_im[0] : negate;

  // the turns carry and the rounding half are added here, so F2 adds only the FIN phase
  cfp_const_mul_inv2pi_q #(
    .WIDTH (21)
  ) u_turns (
    .value   (turns_term),
    .addends (turns_carry ? 45'(INV2PI_Q) + 45'd524288 : 45'd524288),
    .product (turns_product)
  );

  // F1: shift applied to the result, n + e_o - 6 (EXP, EXPR) or n - 1 (FIN)
  logic signed [4:0] shift_offset;

  assign shift_offset = f1_fin ? -5'sd1 : 5'($signed(capture_out_exp_q)) - 5'sd6;

  // F1 registers
  logic [2:0]           f1_func_q;
  logic [TAG_WIDTH-1:0] f1_tag_q;
  logic [23:0]          f1_x_q;
  logic [20:0]          f1_y_q;
  logic [9:0]           f1_exp_q;
  logic [4:0]           f1_length_q;
  logic                 f1_negative_q;
  logic signed [11:0]   f1_estimate_q;
  logic signed [12:0]   f1_estimate_next_q;
  logic [17:0]          f1_turns_q;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      f1_valid_q <= 1'b0;
    end else begin
      f1_valid_q <= capture_valid_q;
    end
  end

  always_ff @(posedge gclk_f1) begin
    f1_func_q     <= capture_func_q;
    f1_tag_q      <= capture_tag_q;
    f1_length_q   <= length;
    f1_negative_q <= log_x[19];

    if (f1_klog) begin
      f1_x_q <= 24'(klog_sum[21:2]);
      f1_y_q <= 21'(klog_difference >>> 2);
    end else if (f1_log) begin
      f1_x_q <= 24'(abs_x);
      f1_y_q <= folded_y;
    end else if (f1_logr) begin
      f1_x_q <= capture_a_re_q;
      f1_y_q <= 21'd0;
    end else begin
      f1_x_q <= 24'(reduce_input);
      f1_y_q <= 21'(capture_b_im_q[17:0]);
    end

    f1_exp_q           <= (f1_exp | f1_expr | f1_fin) ? 10'(shift_offset) : capture_exp_q;
    f1_estimate_q      <= 12'(estimate_sum >>> 6);
    f1_estimate_next_q <= 13'(estimate_next_sum >>> 6);
    f1_turns_q         <= turns_product[37:20];
  end

  // F2: function decode
  logic f2_log;
  logic f2_logr;
  logic f2_expr;
  logic f2_fin;
  logic f2_klog;

  assign f2_log  = f1_func_q == FUNC_LOG;
  assign f2_logr = f1_func_q == FUNC_LOGR;
  assign f2_expr = f1_func_q == FUNC_EXPR;
  assign f2_fin  = f1_func_q == FUNC_FIN;
  assign f2_klog = f1_func_q == FUNC_KLOG;

  // F2: normalization, x * 2^(19 - length) and y * 2^(18 - length)
  logic        [42:0] shifted_x;
  logic signed [38:0] shifted_y;
  logic        [19:0] norm_x;
  logic signed [19:0] norm_y;
  logic               log_round;
  logic        [2:0]  logr_round;
  logic        [19:0] log_start_x;
  logic signed [19:0] log_start_y;
  logic        [20:0] logr_sum;
  logic signed [20:0] logr_difference;
  logic signed [10:0] log_scale;

  assign shifted_x = {f1_x_q, 19'd0} >> f1_length_q;
  assign shifted_y = $signed({f1_y_q, 18'd0}) >>> f1_length_q;
  assign norm_x    = shifted_x[19:0];
  assign norm_y    = shifted_y[19:0];

  // a right shift rounds half up; the constants below add its half before the last bits drop
  assign log_round  = f1_length_q > 5'd17;
  assign logr_round = f1_length_q > 5'd18 ? 3'd5 : 3'd4;

  logic [20:0] log_rounded_x;
  logic [19:0] log_rounded_y;
  logic [20:0] logr_rounded;

  cfp_add #(.WIDTH(21)) u_log_x (.a(21'(norm_x)), .b(21'({log_round, 1'b0})), .carry_in(1'b0), .sum(log_rounded_x));
  cfp_add #(.WIDTH(20)) u_log_y (.a(norm_y), .b(20'd0), .carry_in(log_round), .sum(log_rounded_y));
  cfp_add #(.WIDTH(21)) u_logr (.a(21'(norm_x)), .b(21'(logr_round)), .carry_in(1'b0), .sum(logr_rounded));

  assign log_start_x     = 20'(log_rounded_x >> 2);
  assign log_start_y     = $signed(log_rounded_y) >>> 1;
  assign logr_sum        = logr_rounded + 21'd524288;
  assign logr_difference = $signed(logr_rounded - 21'd524288);
  assign log_scale       = 11'($signed(f1_exp_q)) + 11'(f1_length_q) - (f2_logr ? 11'sd12 : 11'sd11);

  // F2: range reduction, the result shift from the exact product and r' from the estimate
  logic signed [21:0] reduce_value;
  logic signed [38:0] shift_sum;
  logic signed [10:0] result_shift;
  logic               estimate_low;
  logic        [27:0] minus_reduce;
  logic signed [27:0] estimate_ln2;
  logic signed [28:0] estimate_next_ln2;
  logic signed [17:0] remainder_low;
  logic signed [17:0] remainder_high;

  assign reduce_value = f1_x_q[21:0];

  // the rounding half and the exponent offset go in as one row, below and above bit 28
  cfp_const_mul_invln2_16 #(
    .WIDTH (22)
  ) u_reduce (
    .value   (reduce_value),
    .addends ((39'($signed(f1_exp_q[4:0])) << 28) | 39'd134217728),
    .product (shift_sum)
  );

  // each remainder is value * 2^4 - estimate * LN2_16, formed as the complement of
  // estimate * LN2_16 + ~(value * 2^4); the low one takes the estimate plus one
  assign minus_reduce = ~(28'(reduce_value) <<< 4);

  cfp_const_mul_ln2_16 #(
    .WIDTH (12)
  ) u_remainder (
    .value   (f1_estimate_q),
    .addends (minus_reduce),
    .product (estimate_ln2)
  );

  cfp_const_mul_ln2_16 #(
    .WIDTH (13)
  ) u_remainder_next (
    .value   (f1_estimate_next_q),
    .addends (29'($signed(minus_reduce))),
    .product (estimate_next_ln2)
  );

  assign result_shift   = shift_sum[38:28];
  assign estimate_low   = shift_sum[28] ^ f1_exp_q[0] ^ f1_estimate_q[0];
  assign remainder_high = ~estimate_ln2[17:0];
  assign remainder_low  = ~estimate_next_ln2[17:0];

  // F2: angle in turns
  logic [17:0] theta;

  cfp_add #(.WIDTH(18)) u_theta (
    .a        (f1_turns_q),
    .b        (f2_fin ? f1_y_q[17:0] : 18'd0),
    .carry_in (1'b0),
    .sum      (theta)
  );

  // F2: re-entry after pass 1
  side_t              last_side;
  logic signed [19:0] last_x;
  logic signed [19:0] last_y;
  logic signed [20:0] pass_sum;
  logic signed [20:0] pass_difference;
  logic signed [20:0] pass_magnitude;
  logic               fold;

  assign last_side       = chain_side[STAGES];
  assign last_x          = chain_x[STAGES];
  assign last_y          = chain_y[STAGES];
  assign reentry         = chain_valid[STAGES] & (last_side.op[2:1] == 2'b11);
  assign fold = last_side.angle[17] ^ last_side.angle[16];

  cfp_add #(.WIDTH(21)) u_pass_sum (.a(21'(last_x)), .b(21'sd262146), .carry_in(1'b0), .sum(pass_sum));
  cfp_add #(.WIDTH(21)) u_pass_difference (
    .a (21'(last_x)), .b (-21'sd262142), .carry_in (1'b0), .sum (pass_difference)
  );

  // the folded magnitude -(x + y) is ~x + ~y + 2
  logic [20:0] magnitude_row;
  logic [20:0] magnitude_carry;

  cfp_csa_tree #(.WIDTH(21), .ROWS(3)) u_magnitude_tree (
    .rows  ({21'(last_x) ^ {21{fold}}, 21'(last_y) ^ {21{fold}}, {19'd0, fold, 1'b0}}),
    .sum   (magnitude_row),
    .carry (magnitude_carry)
  );

  cfp_add #(.WIDTH(21)) u_magnitude (.a(magnitude_row), .b(magnitude_carry), .carry_in(1'b0), .sum(pass_magnitude));

  // F2: entry register
  logic               entry_hyperbolic;
  logic               entry_vectoring;
  logic signed [19:0] entry_x;
  logic signed [19:0] entry_y;
  logic        [17:0] entry_z;
  side_t              entry_side;

  always_comb begin
    entry_hyperbolic = 1'b1;
    entry_vectoring  = 1'b1;
    entry_x          = 20'sd0;
    entry_y          = 20'sd0;
    entry_z          = 18'd0;
    entry_side       = '0;
    entry_side.op    = f1_func_q;
    entry_side.tag   = f1_tag_q;

    if (reentry) begin
      entry_side = last_side;
      if (last_side.op == OP_LOG_FIRST) begin
        entry_side.op    = FUNC_LOG;
        entry_side.angle = chain_z[STAGES];
        entry_x          = 20'(pass_sum >>> 2);
        entry_y          = 20'(pass_difference >>> 2);
      end else begin
        entry_side.op    = FUNC_EXP;
        entry_hyperbolic = 1'b0;
        entry_vectoring  = 1'b0;
        entry_x          = 20'(pass_magnitude);
        entry_z          = {last_side.angle[17] ^ fold, last_side.angle[16:0]};
      end
    end else if (f2_log) begin
      entry_side.op    = OP_LOG_FIRST;
      entry_side.zero  = f1_length_q == 5'd0;
      entry_side.scale = log_scale;
      entry_hyperbolic = 1'b0;
      entry_x          = log_start_x;
      entry_y          = log_start_y;
      entry_z          = f1_negative_q ? 18'h20000 : 18'd0;
    end else if (f2_logr) begin
      entry_side.zero  = f1_length_q == 5'd0;
      entry_side.scale = log_scale;
      entry_x          = 20'(logr_sum >> 3);
      entry_y          = 20'(logr_difference >>> 3);
    end else if (f2_klog) begin
      entry_side.scale = 11'($signed(f1_exp_q));
      entry_x          = f1_x_q[19:0];
      entry_y          = f1_y_q[19:0];
    end else begin
      if (!f2_expr && !f2_fin) begin
        entry_side.op = OP_EXP_FIRST;
      end
      entry_side.scale = result_shift;
      entry_side.angle = theta;
      entry_vectoring  = 1'b0;
      entry_x          = f2_expr ? PRE_REAL : PRE_CPLX;
      entry_z          = estimate_low ? remainder_low : remainder_high;
    end
  end

  logic               entry_hyperbolic_q;
  logic               entry_vectoring_q;
  logic [19:0]        entry_x_q;
  logic [19:0]        entry_y_q;
  logic [17:0]        entry_z_q;
  side_t              entry_side_q;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      entry_valid_q <= 1'b0;
    end else begin
      entry_valid_q <= f1_valid_q | reentry;
    end
  end

  always_ff @(posedge gclk_entry) begin
    entry_hyperbolic_q <= entry_hyperbolic;
    entry_vectoring_q  <= entry_vectoring;
    entry_x_q          <= entry_x;
    entry_y_q          <= entry_y;
    entry_z_q          <= entry_z;
    entry_side_q       <= entry_side;
  end

  assign chain_valid[0]      = entry_valid_q;
  assign chain_hyperbolic[0] = entry_hyperbolic_q;
  assign chain_vectoring[0]  = entry_vectoring_q;
  assign chain_x[0]          = entry_x_q;
  assign chain_y[0]          = entry_y_q;
  assign chain_z[0]          = entry_z_q;
  assign chain_side[0]       = entry_side_q;

  // micro-rotations
  for (genvar k = 0; k < 21; k++) begin : gen_stage
    logic [SIDE_WIDTH-1:0] side_q;

    cfp_cordic_stage #(
      .INDEX      (k),
      .SIDE_WIDTH (SIDE_WIDTH)
    ) u_stage (
      .clk           (gclk_stage[k]),
      .valid_clk     (clk_core),
      .rst_n         (rst_n),
      .in_valid      (chain_valid[k]),
      .in_hyperbolic (chain_hyperbolic[k]),
      .in_vectoring  (chain_vectoring[k]),
      .in_x          (chain_x[k]),
      .in_y          (chain_y[k]),
      .in_z          (chain_z[k]),
      .in_side       (chain_side[k]),
      .valid_q       (chain_valid[k + 1]),
      .hyperbolic_q  (chain_hyperbolic[k + 1]),
      .vectoring_q   (chain_vectoring[k + 1]),
      .x_q           (chain_x[k + 1]),
      .y_q           (chain_y[k + 1]),
      .z_q           (chain_z[k + 1]),
      .side_q        (side_q)
    );

    assign chain_side[k + 1] = side_t'(side_q);
  end

  // logarithm sum beside stage 20: the last two hyperbolic angles round to zero, so the
  // angle leaving stage 19 is final and the sum is formed a cycle ahead of B1. The scale term
  // is formed over the two cycles before, from the side of stage 17, which carries the same op.
  side_t              term_side;
  logic signed [33:0] log_constant;
  logic        [34:0] scale_sum;
  logic        [34:0] scale_carry;
  logic        [34:0] scale_sum_q;
  logic        [34:0] scale_carry_q;
  logic        [34:0] scale_term;
  logic        [34:0] scale_term_q;
  logic signed [33:0] log_sum;
  logic signed [33:0] log_sum_q;

  assign term_side = chain_side[STAGES - 3];

  always_comb begin
    case (term_side.op)
      FUNC_LOG:  log_constant = NEG_LNKC_24 + 34'sd2048;
      FUNC_LOGR: log_constant = 34'sd2048;
      default:   log_constant = 34'sd0;
    endcase
  end

  cfp_const_mul_ln2_24 #(
    .WIDTH (11)
  ) u_scale (
    .value   (term_side.scale),
    .addends (35'(log_constant)),
    .sum     (scale_sum),
    .carry   (scale_carry)
  );

  cfp_add #(.WIDTH(35)) u_scale_add (.a(scale_sum_q), .b(scale_carry_q), .carry_in(1'b0), .sum(scale_term));

  always_ff @(posedge gclk_scale) begin
    scale_sum_q   <= scale_sum;
    scale_carry_q <= scale_carry;
  end

  always_ff @(posedge gclk_term) begin
    scale_term_q <= scale_term;
  end

  cfp_add #(.WIDTH(34)) u_log_sum (
    .a        (34'($signed(chain_z[STAGES - 1])) << 9),
    .b        (scale_term_q[33:0]),
    .carry_in (1'b0),
    .sum      (log_sum)
  );

  // KLOG turns, kept as a sum and a carry row into B1; a KLOG sum is a multiple of 8, as both
  // LN2_24 and z << 9 are
  logic [52:0] klog_turns_sum;
  logic [52:0] klog_turns_carry;
  logic [52:0] klog_turns_sum_q;
  logic [52:0] klog_turns_carry_q;

  cfp_const_mul_inv2pi_t #(
    .WIDTH (31)
  ) u_klog_turns (
    .value   (log_sum[33:3]),
    .addends (53'd67108864),
    .sum     (klog_turns_sum),
    .carry   (klog_turns_carry)
  );

  always_ff @(posedge gclk_log) begin
    log_sum_q          <= log_sum;
    klog_turns_sum_q   <= klog_turns_sum;
    klog_turns_carry_q <= klog_turns_carry;
  end

  // B1
  side_t              back_side;
  logic signed [19:0] back_x;
  logic signed [19:0] back_y;
  logic signed [52:0] klog_product;
  logic signed [27:0] log_value;
  logic signed [34:0] angle_product;
  logic signed [19:0] angle_w_q;

  assign back_side = chain_side[STAGES];
  assign back_x    = chain_x[STAGES];
  assign back_y    = chain_y[STAGES];

  cfp_add #(.WIDTH(53)) u_klog_add (.a(klog_turns_sum_q), .b(klog_turns_carry_q), .carry_in(1'b0), .sum(klog_product));

  // the angle in W is formed a cycle ahead, beside stage 20, from the side it carries unchanged
  cfp_const_mul_twopi_q #(
    .WIDTH (18)
  ) u_angle (
    .value   (chain_side[STAGES - 1].angle),
    .addends (35'd524288),
    .product (angle_product)
  );

  always_ff @(posedge gclk_log) begin
    angle_w_q <= 20'(angle_product >>> 20);
  end

  assign log_value = back_side.op == FUNC_KLOG ? 28'(klog_product >>> 27) : 28'(log_sum_q >>> 12);

  // B1: exponential results scaled by 2^shift, the right shift keeping its rounding bit
  logic signed [20:0] scale_input [2];
  logic signed [10:0] back_shift;
  logic               shift_left;
  logic        [4:0]  left_amount;
  logic        [4:0]  right_amount;
  logic signed [20:0] scaled      [2];
  logic               overflow    [2];

  logic [20:0] back_sum;

  cfp_add #(.WIDTH(21)) u_back_sum (.a(21'(back_x)), .b(21'(back_y)), .carry_in(1'b0), .sum(back_sum));

  assign scale_input[0] = (back_side.op == FUNC_EXPR || back_side.op == FUNC_FIN) ? back_sum : 21'(back_x);
  assign scale_input[1] = 21'(back_y);
  assign back_shift     = back_side.scale;
  assign shift_left     = ~back_shift[10];
  assign left_amount    = back_shift > 11'sd21 ? 5'd21 : back_shift[4:0];
  assign right_amount   = ~back_shift < 11'sd21 ? 5'(~back_shift) : 5'd21;

  for (genvar i = 0; i < 2; i++) begin : gen_scale
    logic signed [41:0] wide;

    assign wide = 42'(scale_input[i]) <<< left_amount;

    always_comb begin
      if (shift_left) begin
        scaled[i] = wide[20:0];
      end else begin
        scaled[i] = scale_input[i] >>> right_amount;
      end

      if (back_side.op == FUNC_FIN) begin
        overflow[i] = shift_left & (wide[41:18] != 24'd0);
      end else begin
        overflow[i] = shift_left & (wide[41:19] != {23{wide[41]}});
      end
    end
  end

  // B1 registers, shared between the logarithm and exponential results
  logic [2:0]           b1_func_q;
  logic [TAG_WIDTH-1:0] b1_tag_q;
  logic                 b1_zero_q;
  logic signed [27:0]   b1_first_q;
  logic signed [20:0]   b1_second_q;
  logic                 b1_left_q;
  logic [1:0]           b1_overflow_q;
  logic [1:0]           b1_negative_q;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      b1_valid_q <= 1'b0;
    end else begin
      b1_valid_q <= chain_valid[STAGES] & ~reentry;
    end
  end

  always_ff @(posedge gclk_b1) begin
    b1_func_q     <= back_side.op;
    b1_tag_q      <= back_side.tag;
    b1_zero_q     <= back_side.zero;
    b1_left_q     <= shift_left;
    b1_overflow_q <= {overflow[1], overflow[0]};
    b1_negative_q <= {scale_input[1][20], scale_input[0][20]};

    case (back_side.op)
      FUNC_LOG, FUNC_LOGR, FUNC_KLOG: begin
        b1_first_q  <= log_value;
        b1_second_q <= 21'(angle_w_q);
      end
      FUNC_FIN: begin
        b1_first_q  <= 28'(scaled[0]);
        b1_second_q <= 21'($signed(back_side.angle));
      end
      default: begin
        b1_first_q  <= 28'(scaled[0]);
        b1_second_q <= scaled[1];
      end
    endcase
  end

  // B2: rounding and saturation
  logic signed [20:0] rounded      [2];
  logic signed [19:0] exp_result   [2];
  logic        [17:0] fin_x0;
  logic        [39:0] result;

  assign rounded[0] = b1_left_q ? 21'(b1_first_q) : 21'((22'($signed(b1_first_q[20:0])) + 22'sd1) >>> 1);
  assign rounded[1] = b1_left_q ? b1_second_q : 21'((22'(b1_second_q) + 22'sd1) >>> 1);

  for (genvar i = 0; i < 2; i++) begin : gen_saturate
    always_comb begin
      if (b1_overflow_q[i]) begin
        exp_result[i] = b1_negative_q[i] ? -20'sd524288 : 20'sd524287;
      end else begin
        exp_result[i] = saturate_20(28'(rounded[i]));
      end
    end
  end

  always_comb begin
    if (b1_overflow_q[0] || $signed(rounded[0]) > $signed(21'(FIN_MAX))) begin
      fin_x0 = FIN_MAX;
    end else begin
      fin_x0 = rounded[0][17:0];
    end
  end

  always_comb begin
    case (b1_func_q)
      FUNC_LOG:  result = b1_zero_q ? {20'd0, LOG_ZERO} : {b1_second_q[19:0], saturate_20(b1_first_q)};
      FUNC_LOGR: result = {20'd0, b1_zero_q ? LOG_ZERO : saturate_20(b1_first_q)};
      FUNC_EXP:  result = {exp_result[1], exp_result[0]};
      FUNC_EXPR: result = {20'd0, exp_result[0]};
      FUNC_FIN:  result = {b1_second_q[19:0], 2'd0, fin_x0};
      default:   result = {16'd0, saturate_24(b1_first_q)};
    endcase
  end

  logic [2:0]           out_func_q;
  logic [TAG_WIDTH-1:0] out_tag_q;
  logic [39:0]          result_q;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= b1_valid_q;
    end
  end

  always_ff @(posedge gclk_out) begin
    out_func_q <= b1_func_q;
    out_tag_q  <= b1_tag_q;
    result_q   <= result;
  end

  // the result of the next cycle, for decoding ahead
  assign ahead_valid = b1_valid_q;
  assign ahead_tag   = b1_tag_q;

  // KLOG returns its phase slope in the low 24 bits, over out_re
  assign out_valid = out_valid_q;
  assign out_func  = out_func_q;
  assign out_tag   = out_tag_q;
  assign out_re    = result_q[19:0];
  assign out_im    = result_q[39:20];
  assign out_kt    = result_q[23:0];

endmodule
