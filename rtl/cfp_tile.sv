module cfp_tile #(
  parameter int NODE_CONTEXTS = 12
) (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic [3:0]  tile_index,

  input  logic        bcast_valid,
  input  logic [4:0]  bcast_addr,
  input  logic [63:0] bcast_data,

  output logic        psum_valid,
  input  logic        psum_ready,
  output logic [3:0]  psum_strike,
  output logic [39:0] psum_data,

  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  localparam int TAG_WIDTH = 10;

  // operation codes of the sequencer
  localparam logic [4:0] OP_LU    = 5'd0;
  localparam logic [4:0] OP_D2S   = 5'd1;
  localparam logic [4:0] OP_LD2   = 5'd2;
  localparam logic [4:0] OP_TDV   = 5'd3;
  localparam logic [4:0] OP_DS    = 5'd4;
  localparam logic [4:0] OP_E     = 5'd5;
  localparam logic [4:0] OP_XMD   = 5'd6;
  localparam logic [4:0] OP_PHW   = 5'd7;
  localparam logic [4:0] OP_LDK   = 5'd8;
  localparam logic [4:0] OP_QS    = 5'd9;
  localparam logic [4:0] OP_LQ    = 5'd10;
  localparam logic [4:0] OP_W1    = 5'd11;
  localparam logic [4:0] OP_G     = 5'd12;
  localparam logic [4:0] OP_LL    = 5'd13;
  localparam logic [4:0] OP_FIN   = 5'd14;
  localparam logic [4:0] OP_A     = 5'd16;
  localparam logic [4:0] OP_SR    = 5'd17;
  localparam logic [4:0] OP_LNK   = 5'd18;
  localparam logic [4:0] OP_LNDU  = 5'd23;
  localparam logic [4:0] OP_T     = 5'd24;
  localparam logic [4:0] OP_T2    = 5'd25;
  localparam logic [4:0] OP_KTS2  = 5'd26;
  localparam logic [4:0] OP_KT1   = 5'd27;
  localparam logic [4:0] OP_KT2   = 5'd28;
  localparam logic [4:0] OP_LFIN  = 5'd29;
  localparam logic [4:0] OP_KLOG  = 5'd30;

  localparam int K_SR    = 1;
  localparam int K_LNK   = 2;
  localparam int K_LNT   = 3;
  localparam int K_LNS   = 4;
  localparam int K_LNV   = 5;
  localparam int K_LNTAU = 6;
  localparam int K_LNDU  = 7;
  localparam int K_T     = 8;
  localparam int K_T2    = 9;
  localparam int K_KTS2  = 10;
  localparam int K_KT1   = 11;
  localparam int K_KT2   = 12;
  localparam int K_LFIN  = 13;

  localparam logic [1:0] TAG_WORD     = 2'd0;
  localparam logic [1:0] TAG_CONSTANT = 2'd1;
  localparam logic [1:0] TAG_PHASE    = 2'd2;
  localparam logic [1:0] TAG_QUEUE    = 2'd3;

  // CORDIC functions
  localparam logic [2:0] F_LOG  = 3'd0;
  localparam logic [2:0] F_LOGR = 3'd1;
  localparam logic [2:0] F_EXP  = 3'd2;
  localparam logic [2:0] F_EXPR = 3'd3;
  localparam logic [2:0] F_FIN  = 3'd4;
  localparam logic [2:0] F_KLOG = 3'd5;

  // multiply-add modifiers: negate, conj_a, conj_b, real_a, diag
  localparam logic [4:0] M_NONE   = 5'b00000;
  localparam logic [4:0] M_NEGATE = 5'b10000;
  localparam logic [4:0] M_CONJ_A = 5'b01000;
  localparam logic [4:0] M_CONJ_B = 5'b00100;
  localparam logic [4:0] M_DIAG   = 5'b00001;

  assign scan_out = '0;

  // port registers
  logic       reset_n_q;
  logic [3:0] tile_index_q;

  always_ff @(posedge clk_core) begin
    reset_n_q    <= rst_n;
    tile_index_q <= tile_index;
  end

  // slice parameters and constants
  logic         slice_start;
  logic         slice_start_q;
  logic [4:0]   strike_count;
  logic [4:0]   node_count;
  logic [19:0]  kappa_fixed;
  logic [19:0]  sigma_fixed;
  logic [19:0]  rho_fixed;
  logic [19:0]  tau_fixed;
  logic [19:0]  du_fixed;
  logic [2:0]   mantissa_select;
  logic [19:0]  selected_mantissa;
  logic [8:0]   selected_exponent;
  logic [19:0]  strike_mantissa;
  logic [8:0]   strike_exponent;
  logic [19:0]  forward_mantissa;
  logic [8:0]   forward_exponent;
  logic         constant_write_0;
  logic         constant_write_1;
  logic [19:0]  constant [14];
  logic         phase_write;
  logic [383:0] kt_flat;
  logic [19:0]  one_p;
  logic [19:0]  two_p;
  logic [19:0]  inv_two_pi_p;
  logic [19:0]  two_ln2_w;

  // sequencer
  logic        sr_ready;
  logic        cordic_issue;
  logic [4:0]  cordic_op;
  logic [3:0]  cordic_context;
  logic [3:0]  cordic_strike;
  logic [9:0]  cordic_tag;
  logic        cma_issue;
  logic [4:0]  cma_op;
  logic [3:0]  cma_context;
  logic [9:0]  cma_tag;
  logic [2:0][3:0] read_0_context;
  logic [2:0][3:0] read_0_word;
  logic [2:0][3:0] read_1_context;
  logic [2:0][3:0] read_1_word;
  logic        lu_issue;
  logic        d2s_issue;
  logic        fin_issue;

  // node constants
  logic        uq_valid;
  logic [23:0] uq_value;
  logic        xs_valid;
  logic [39:0] xs_head;
  logic [39:0] suh_head;
  logic [2:0]  cordic_s;
  logic [24:0] cordic_uf;
  logic [2:0]  cma_s;
  logic [3:0]  addend_context;
  logic [39:0] addend_xs;

  // register file and units
  logic        write_enable;
  logic [3:0]  write_context;
  logic [3:0]  write_word;
  logic [39:0] write_data;
  logic [39:0] read_0_data;
  logic [39:0] read_1_data;

  logic                cordic_out_valid;
  logic [2:0]          cordic_out_func;
  logic [TAG_WIDTH-1:0] cordic_out_tag;
  logic                 cordic_ahead_valid;
  logic [TAG_WIDTH-1:0] cordic_ahead_tag;
  logic [19:0]         cordic_out_re;
  logic [19:0]         cordic_out_im;
  logic [23:0]         cordic_out_kt;

  logic                cma_out_valid;
  logic [TAG_WIDTH-1:0] cma_out_tag;
  logic                 cma_ahead_valid;
  logic [TAG_WIDTH-1:0] cma_ahead_tag;
  logic [19:0]         cma_out_re;
  logic [19:0]         cma_out_im;

  logic        fin_valid;
  logic        kt_ready_q;
  logic [2:0]  queue_space;
  logic        acc_valid;
  logic [3:0]  acc_strike;
  logic [19:0] acc_value;
  logic        acc_load;
  logic        last_issued;
  logic        last_done;

  cfp_tile_params u_params (
    .clk_core          (clk_core),
    .rst_n             (reset_n_q),
    .scan_en           (scan_en),
    .bcast_valid       (bcast_valid),
    .bcast_addr        (bcast_addr),
    .bcast_data        (bcast_data),
    .slice_start       (slice_start),
    .strike_count      (strike_count),
    .node_count        (node_count),
    .kappa_fixed       (kappa_fixed),
    .sigma_fixed       (sigma_fixed),
    .rho_fixed         (rho_fixed),
    .tau_fixed         (tau_fixed),
    .du_fixed          (du_fixed),
    .mantissa_select   (mantissa_select),
    .selected_mantissa (selected_mantissa),
    .selected_exponent (selected_exponent),
    .strike_select     (cordic_strike),
    .strike_mantissa   (strike_mantissa),
    .strike_exponent   (strike_exponent),
    .forward_mantissa  (forward_mantissa),
    .forward_exponent  (forward_exponent),
    .constant_write_0  (constant_write_0),
    .constant_index_0  (cma_out_tag[3:0]),
    .constant_data_0   (cma_out_re),
    .constant_write_1  (constant_write_1),
    .constant_index_1  (cordic_out_tag[3:0]),
    .constant_data_1   (cordic_out_re),
    .constant_value    (constant),
    .phase_write       (phase_write),
    .phase_index       (cordic_out_tag[3:0]),
    .phase_data        (cordic_out_kt),
    .kt_flat           (kt_flat),
    .one_p             (one_p),
    .two_p             (two_p),
    .inv_two_pi_p      (inv_two_pi_p),
    .two_ln2_w         (two_ln2_w)
  );

  // rotator and accumulators take the slice a cycle later, when its counts are held
  always_ff @(posedge clk_core) begin
    if (!reset_n_q) begin
      slice_start_q <= 1'b0;
    end else begin
      slice_start_q <= slice_start;
    end
  end

  cfp_seq #(
    .NODE_CONTEXTS (NODE_CONTEXTS)
  ) u_seq (
    .clk_core            (clk_core),
    .rst_n               (reset_n_q),
    .scan_en             (scan_en),
    .slice_start         (slice_start),
    .strike_count        (strike_count),
    .node_count          (node_count),
    .cma_ahead_valid     (cma_ahead_valid),
    .cma_ahead_tag       (cma_ahead_tag),
    .cordic_ahead_valid  (cordic_ahead_valid),
    .cordic_ahead_tag    (cordic_ahead_tag),
    .queue_space         (queue_space),
    .uq_valid            (uq_valid),
    .xs_valid            (xs_valid),
    .sr_ready            (sr_ready),
    .cordic_issue        (cordic_issue),
    .cordic_op           (cordic_op),
    .cordic_context      (cordic_context),
    .cordic_strike       (cordic_strike),
    .cordic_tag          (cordic_tag),
    .cma_issue           (cma_issue),
    .cma_op              (cma_op),
    .cma_context         (cma_context),
    .cma_tag             (cma_tag),
    .read_0_context      (read_0_context),
    .read_0_word         (read_0_word),
    .read_1_context      (read_1_context),
    .read_1_word         (read_1_word),
    .lu_issue            (lu_issue),
    .d2s_issue           (d2s_issue),
    .fin_issue           (fin_issue)
  );

  cfp_node_gen #(
    .NODE_CONTEXTS (NODE_CONTEXTS)
  ) u_node_gen (
    .clk_core       (clk_core),
    .rst_n          (reset_n_q),
    .scan_en        (scan_en),
    .slice_start    (slice_start),
    .tile_index     (tile_index_q),
    .node_count     (node_count),
    .du_fixed       (du_fixed),
    .sigma_fixed    (sigma_fixed),
    .constant_a     (constant[0]),
    .constant_sr    (constant[K_SR]),
    .sr_ready       (sr_ready),
    .uq_valid       (uq_valid),
    .uq_value       (uq_value),
    .lu_issue       (lu_issue),
    .lu_context     (cordic_context),
    .xs_valid       (xs_valid),
    .xs_head        (xs_head),
    .suh_head       (suh_head),
    .d2s_issue      (d2s_issue),
    .d2s_context    (cma_context),
    .cordic_context (cordic_context),
    .cordic_s       (cordic_s),
    .cordic_uf      (cordic_uf),
    .cma_context    (cma_context),
    .cma_s          (cma_s),
    .addend_context (addend_context),
    .addend_xs      (addend_xs)
  );

  cfp_ctx_rf #(
    .NODE_CONTEXTS (NODE_CONTEXTS)
  ) u_ctx_rf (
    .clk_core       (clk_core),
    .rst_n          (reset_n_q),
    .scan_en        (scan_en),
    .write_enable   (write_enable),
    .write_context  (write_context),
    .write_word     (write_word),
    .write_data     (write_data),
    .read_0_context (read_0_context),
    .read_0_word    (read_0_word),
    .read_0_data    (read_0_data),
    .read_1_context (read_1_context),
    .read_1_word    (read_1_word),
    .read_1_data    (read_1_data)
  );

  // CORDIC operands in the issue cycle
  logic [2:0]  cordic_func;
  logic [23:0] cordic_a_re;
  logic [19:0] cordic_b_re;
  logic [19:0] cordic_b_im;
  logic [19:0] cordic_p;
  logic [9:0]  cordic_exp;
  logic [3:0]  cordic_out_exp;
  logic        cordic_half;
  logic        cordic_negate;
  logic        cordic_scaled;

  assign cordic_scaled   = cordic_op >= OP_LNK && cordic_op <= OP_LNDU;
  assign mantissa_select = 3'(cordic_op - OP_LNK);

  always_comb begin
    cordic_func    = F_LOG;
    cordic_a_re    = {{4{read_0_data[39]}}, read_0_data[39:20]};
    cordic_b_re    = read_1_data[39:20];
    cordic_b_im    = read_1_data[19:0];
    cordic_p       = '0;
    cordic_exp     = '0;
    cordic_out_exp = '0;
    cordic_half    = 1'b0;
    cordic_negate  = 1'b0;
    case (cordic_op)
      OP_LU: begin
        cordic_func = F_LOGR;
        cordic_a_re = uq_value;
      end
      OP_LD2: begin
        cordic_exp = {6'd0, cordic_s, 1'b0};
      end
      OP_TDV: begin
        cordic_func = F_EXP;
        cordic_p    = constant[K_LNTAU];
        cordic_half = 1'b1;
      end
      OP_DS: begin
        cordic_func    = F_EXP;
        cordic_out_exp = -{1'b0, cordic_s};
        cordic_half    = 1'b1;
      end
      OP_E: begin
        cordic_func   = F_EXP;
        cordic_negate = 1'b1;
      end
      OP_LQ: begin
        cordic_exp = {7'd0, cordic_s};
      end
      OP_G: begin
        cordic_func    = F_EXPR;
        cordic_p       = constant[K_LNV];
        cordic_out_exp = {1'b0, cordic_s};
      end
      OP_FIN: begin
        cordic_func = F_FIN;
        cordic_p    = constant[K_LFIN];
      end
      OP_KTS2: begin
        cordic_func    = F_EXPR;
        cordic_a_re    = {{4{constant[K_T2][19]}}, constant[K_T2]};
        cordic_b_re    = '0;
        cordic_out_exp = 4'd4;
      end
      OP_KLOG: begin
        cordic_func = F_KLOG;
        cordic_a_re = {4'd0, forward_mantissa};
        cordic_b_re = strike_mantissa;
        cordic_b_im = '0;
        cordic_exp  = {forward_exponent[8], forward_exponent} - {strike_exponent[8], strike_exponent};
      end
      default: begin
        if (cordic_scaled) begin
          cordic_func = F_LOGR;
          cordic_a_re = {4'd0, selected_mantissa};
          cordic_exp  = {selected_exponent[8], selected_exponent} - 10'd6;
        end
      end
    endcase
  end

  cfp_cordic #(
    .TAG_WIDTH (TAG_WIDTH)
  ) u_cordic (
    .clk_core    (clk_core),
    .rst_n       (reset_n_q),
    .scan_en     (scan_en),
    .in_valid    (cordic_issue),
    .in_func     (cordic_func),
    .in_a_re     (cordic_a_re),
    .in_a_im     (read_0_data[19:0]),
    .in_b_re     (cordic_b_re),
    .in_b_im     (cordic_b_im),
    .in_p        (cordic_p),
    .in_exp      (cordic_exp),
    .in_out_exp  (cordic_out_exp),
    .in_half     (cordic_half),
    .in_negate   (cordic_negate),
    .in_tag      (cordic_tag),
    .ahead_valid (cordic_ahead_valid),
    .ahead_tag   (cordic_ahead_tag),
    .out_valid   (cordic_out_valid),
    .out_func    (cordic_out_func),
    .out_tag     (cordic_out_tag),
    .out_re      (cordic_out_re),
    .out_im      (cordic_out_im),
    .out_kt      (cordic_out_kt)
  );

  // multiply-add operands: first product at issue, second product a cycle later, addend two cycles later
  logic [4:0]  cma_op_1_q;
  logic [4:0]  cma_op_2_q;
  logic [3:0]  cma_context_2_q;
  logic [3:0]  cma_context_1_q;
  logic        cma_operand_clk;

  // no operation has the code 31, so the pipeline is idle while both stages hold it
  cfp_clock_gate u_cma_operand_gate (
    .clk         (clk_core),
    .enable      (~reset_n_q | cma_issue | (cma_op_1_q != 5'd31) | (cma_op_2_q != 5'd31)),
    .test_enable (scan_en),
    .gated_clk   (cma_operand_clk)
  );

  always_ff @(posedge cma_operand_clk) begin
    cma_op_1_q      <= cma_issue ? cma_op : 5'd31;
    cma_op_2_q      <= cma_op_1_q;
    cma_context_1_q <= cma_context;
    cma_context_2_q <= cma_context_1_q;
  end

  assign addend_context = cma_context_2_q;

  logic        cma_fused;
  logic [4:0]  cma_modifiers_1;
  logic [4:0]  cma_modifiers_2;
  logic [4:0]  cma_shift_1_re;
  logic [4:0]  cma_shift_1_im;
  logic [4:0]  cma_shift_2;
  logic        cma_c_negate;
  logic        cma_wrap_im;
  logic        a1_port_0;
  logic        a1_port_1;
  logic [39:0] a1_other;
  logic        b1_port_1;
  logic [39:0] b1_other;
  logic        a2_port_1;
  logic [39:0] a2_other;
  logic [39:0] cma_b2;
  logic [39:0] cma_c;

  always_comb begin
    cma_fused       = 1'b0;
    cma_modifiers_1 = M_NONE;
    cma_modifiers_2 = M_NONE;
    cma_shift_1_re  = 5'd12;
    cma_shift_1_im  = 5'd12;
    cma_shift_2     = 5'd12;
    cma_c_negate    = 1'b0;
    cma_wrap_im     = 1'b0;
    a1_port_0       = 1'b1;
    a1_port_1       = 1'b0;
    a1_other        = '0;
    b1_port_1       = 1'b1;
    b1_other        = '0;
    case (cma_op)
      OP_D2S: begin
        cma_fused       = 1'b1;
        cma_modifiers_2 = M_CONJ_B;
        a1_port_0       = 1'b0;
        a1_other        = xs_head;
        b1_port_1       = 1'b0;
        b1_other        = xs_head;
      end
      OP_XMD: begin
        cma_modifiers_1 = M_NEGATE;
        cma_shift_1_re  = 5'd16;
        cma_shift_1_im  = 5'd16;
        a1_port_0       = 1'b0;
        a1_port_1       = 1'b1;
        b1_port_1       = 1'b0;
        b1_other        = {one_p, 20'd0};
      end
      OP_PHW: begin
        cma_modifiers_1 = M_DIAG;
        cma_shift_1_re  = 5'd12 - {2'd0, cma_s};
        cma_shift_1_im  = 5'd9 - {2'd0, cma_s};
        cma_c_negate    = 1'b1;
        cma_wrap_im     = 1'b1;
        a1_port_0       = 1'b0;
        a1_port_1       = 1'b1;
        b1_port_1       = 1'b0;
        b1_other        = {constant[K_KT1], constant[K_KT2]};
      end
      OP_LDK: begin
        cma_shift_1_re = 5'd16;
        cma_shift_1_im = 5'd16;
        a1_port_0      = 1'b0;
        a1_port_1      = 1'b1;
        b1_port_1      = 1'b0;
        b1_other       = {constant[K_KTS2], 20'd0};
      end
      OP_QS: begin
        cma_fused       = 1'b1;
        cma_modifiers_1 = M_NEGATE;
        cma_shift_2     = 5'd16;
      end
      OP_W1: begin
        cma_fused       = 1'b1;
        cma_modifiers_1 = M_NEGATE | M_CONJ_A;
        cma_modifiers_2 = M_CONJ_A;
        cma_shift_2     = 5'd16;
      end
      OP_LL: begin
        cma_fused       = 1'b1;
        cma_modifiers_1 = M_NEGATE;
        cma_modifiers_2 = M_NEGATE;
        cma_shift_2     = 5'd15;
      end
      OP_A: begin
        cma_modifiers_1 = M_NEGATE;
        cma_shift_1_re  = 5'd21;
        cma_shift_1_im  = 5'd21;
        a1_port_0       = 1'b0;
        a1_other        = {sigma_fixed, 20'd0};
        b1_port_1       = 1'b0;
        b1_other        = {rho_fixed, 20'd0};
      end
      OP_SR: begin
        cma_shift_1_re = 5'd20;
        cma_shift_1_im = 5'd20;
        a1_port_0      = 1'b0;
        a1_other       = {sigma_fixed, 20'd0};
        b1_port_1      = 1'b0;
        b1_other       = {rho_fixed, 20'd0};
      end
      OP_T: begin
        cma_shift_1_re = 5'd16;
        cma_shift_1_im = 5'd16;
        a1_port_0      = 1'b0;
        a1_other       = {constant[K_LNK], 20'd0};
        b1_port_1      = 1'b0;
        b1_other       = {one_p, 20'd0};
      end
      OP_T2: begin
        cma_modifiers_1 = M_NEGATE;
        cma_shift_1_re  = 5'd16;
        cma_shift_1_im  = 5'd16;
        a1_port_0       = 1'b0;
        a1_other        = {constant[K_LNS], 20'd0};
        b1_port_1       = 1'b0;
        b1_other        = {two_p, 20'd0};
      end
      OP_KT1: begin
        cma_shift_1_re = 5'd20;
        cma_shift_1_im = 5'd20;
        a1_port_0      = 1'b0;
        a1_other       = {constant[K_KTS2], 20'd0};
        b1_port_1      = 1'b0;
        b1_other       = {tau_fixed, 20'd0};
      end
      OP_KT2: begin
        cma_shift_1_re = 5'd13;
        cma_shift_1_im = 5'd13;
        a1_port_0      = 1'b0;
        a1_other       = {constant[K_KT1], 20'd0};
        b1_port_1      = 1'b0;
        b1_other       = {inv_two_pi_p, 20'd0};
      end
      OP_LFIN: begin
        cma_shift_1_re = 5'd16;
        cma_shift_1_im = 5'd16;
        a1_port_0      = 1'b0;
        a1_other       = {constant[K_KTS2], 20'd0};
        b1_port_1      = 1'b0;
        b1_other       = {two_ln2_w, 20'd0};
      end
      default: begin
      end
    endcase
  end

  always_comb begin
    a2_port_1 = 1'b1;
    a2_other  = '0;
    cma_b2    = {one_p, 20'd0};
    case (cma_op_1_q)
      OP_D2S: begin
        a2_port_1 = 1'b0;
        a2_other  = suh_head;
        cma_b2    = suh_head;
      end
      OP_LL: begin
        cma_b2 = {constant[K_KTS2], 20'd0};
      end
      default: begin
      end
    endcase
  end

  logic        c_re_port_1;
  logic        c_im_port_1;
  logic [39:0] c_other;

  always_comb begin
    c_re_port_1 = 1'b0;
    c_im_port_1 = 1'b0;
    c_other     = '0;
    case (cma_op_2_q)
      OP_XMD, OP_QS: c_other     = addend_xs;
      OP_PHW:        c_re_port_1 = 1'b1;
      OP_LL:         {c_re_port_1, c_im_port_1} = 2'b11;
      OP_A:          c_other     = {kappa_fixed, 20'd0};
      OP_T:          c_other     = {constant[K_LNT], 20'd0};
      OP_T2:         c_other     = {constant[K_T], 20'd0};
      OP_LFIN:       c_other     = {constant[K_LNDU], 20'd0};
      default:       c_other     = '0;
    endcase
  end

  assign cma_c = ({{20{c_re_port_1}}, {20{c_im_port_1}}} & read_1_data) | c_other;

  cfp_cma #(
    .TAG_WIDTH (TAG_WIDTH)
  ) u_cma (
    .clk_core       (clk_core),
    .rst_n          (reset_n_q),
    .scan_en        (scan_en),
    .in_valid       (cma_issue),
    .in_tag         (cma_tag),
    .in_fused       (cma_fused),
    .in_modifiers_1 (cma_modifiers_1),
    .in_modifiers_2 (cma_modifiers_2),
    .in_shift_1_re  (cma_shift_1_re),
    .in_shift_1_im  (cma_shift_1_im),
    .in_shift_2     (cma_shift_2),
    .in_c_negate    (cma_c_negate),
    .in_wrap_im     (cma_wrap_im),
    .read_0         (read_0_data),
    .read_1         (read_1_data),
    .a1_port_0      (a1_port_0),
    .a1_port_1      (a1_port_1),
    .b1_port_1      (b1_port_1),
    .a2_port_1      (a2_port_1),
    .a1_other       (a1_other),
    .b1_other       (b1_other),
    .a2_other       (a2_other),
    .b2             (cma_b2),
    .c_re           (cma_c[39:20]),
    .c_im           (cma_c[19:0]),
    .ahead_valid    (cma_ahead_valid),
    .ahead_tag      (cma_ahead_tag),
    .out_valid      (cma_out_valid),
    .out_tag        (cma_out_tag),
    .re_q           (cma_out_re),
    .im_q           (cma_out_im)
  );

  // results: one context word a cycle, constants, phases and the strike queue
  logic cma_to_word;
  logic cordic_to_word;

  assign cma_to_word      = cma_out_valid & (cma_out_tag[9:8] == TAG_WORD);
  assign cordic_to_word   = cordic_out_valid & (cordic_out_tag[9:8] == TAG_WORD);
  assign write_enable     = cma_to_word | cordic_to_word;
  assign write_context    = cma_to_word ? cma_out_tag[7:4] : cordic_out_tag[7:4];
  assign write_word       = cma_to_word ? cma_out_tag[3:0] : cordic_out_tag[3:0];
  assign write_data       = cma_to_word ? {cma_out_re, cma_out_im} : {cordic_out_re, cordic_out_im};
  assign constant_write_0 = cma_out_valid & (cma_out_tag[9:8] == TAG_CONSTANT);
  assign constant_write_1 = cordic_out_valid & (cordic_out_tag[9:8] == TAG_CONSTANT);
  assign phase_write      = cordic_out_valid & (cordic_out_tag[9:8] == TAG_PHASE);
  assign fin_valid        = cordic_out_valid & (cordic_out_tag[9:8] == TAG_QUEUE);

  // strike phases are complete once the last KLOG result is written; KLOGs finish in issue order
  always_ff @(posedge clk_core) begin
    if (!reset_n_q || slice_start) begin
      kt_ready_q <= 1'b0;
    end else if (phase_write && {1'b0, cordic_out_tag[3:0]} == strike_count - 5'd1) begin
      kt_ready_q <= 1'b1;
    end
  end

  cfp_strike_rot u_strike_rot (
    .clk_core     (clk_core),
    .rst_n        (reset_n_q),
    .scan_en      (scan_en),
    .slice_start  (slice_start_q),
    .strike_count (strike_count),
    .node_count   (node_count),
    .kt_flat      (kt_flat),
    .kt_ready     (kt_ready_q),
    .fin_issue    (fin_issue),
    .fin_uf       (cordic_uf),
    .fin_valid    (fin_valid),
    .fin_x0       (cordic_out_re[18:0]),
    .fin_theta    (cordic_out_im[17:0]),
    .queue_space  (queue_space),
    .acc_valid    (acc_valid),
    .acc_strike   (acc_strike),
    .acc_value    (acc_value),
    .acc_load     (acc_load),
    .last_issued  (last_issued),
    .last_done    (last_done)
  );

  cfp_strike_acc u_strike_acc (
    .clk_core     (clk_core),
    .rst_n        (reset_n_q),
    .scan_en      (scan_en),
    .slice_start  (slice_start_q),
    .strike_count (strike_count),
    .acc_valid    (acc_valid),
    .acc_strike   (acc_strike),
    .acc_value    (acc_value),
    .acc_load     (acc_load),
    .last_done    (last_done),
    .psum_ready   (psum_ready),
    .psum_valid   (psum_valid),
    .psum_strike  (psum_strike),
    .psum_data    (psum_data)
  );

endmodule
