module cfp_seq #(
  parameter int NODE_CONTEXTS = 12,
  parameter int READ_COPIES   = 3
) (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        slice_start,
  input  logic [4:0]  strike_count,
  input  logic [4:0]  node_count,

  // results in the cycle before their write cycle
  input  logic        cma_ahead_valid,
  input  logic [9:0]  cma_ahead_tag,
  input  logic        cordic_ahead_valid,
  input  logic [9:0]  cordic_ahead_tag,

  input  logic [2:0]  queue_space,
  input  logic        uq_valid,
  input  logic        xs_valid,
  output logic        sr_ready,

  // issue, registered: valid in the issue cycle
  output logic        cordic_issue,
  output logic [4:0]  cordic_op,
  output logic [3:0]  cordic_context,
  output logic [3:0]  cordic_strike,
  output logic [9:0]  cordic_tag,
  output logic        cma_issue,
  output logic [4:0]  cma_op,
  output logic [3:0]  cma_context,
  output logic [9:0]  cma_tag,

  output logic [READ_COPIES-1:0][3:0] read_0_context,
  output logic [READ_COPIES-1:0][3:0] read_0_word,
  output logic [READ_COPIES-1:0][3:0] read_1_context,
  output logic [READ_COPIES-1:0][3:0] read_1_word,

  output logic        lu_issue,
  output logic        d2s_issue,
  output logic        fin_issue
);

  localparam int C          = NODE_CONTEXTS;
  localparam int CANDIDATES = C + 2;
  localparam int PROLOGUE   = 0;
  localparam int KLOG       = C + 1;

  // units
  localparam logic [1:0] ONE_PASS = 2'd0;
  localparam logic [1:0] TWO_PASS = 2'd1;
  localparam logic [1:0] SINGLE   = 2'd2;
  localparam logic [1:0] FUSED    = 2'd3;

  // node operation codes are the program counter; prologue codes are 16 plus the index
  localparam logic [4:0] OP_LU   = 5'd0;
  localparam logic [4:0] OP_D2S  = 5'd1;
  localparam logic [4:0] OP_FIN  = 5'd14;
  localparam logic [4:0] OP_A    = 5'd16;
  localparam logic [4:0] OP_KLOG = 5'd30;

  // slice constants, indexed as the prologue operations that write them
  localparam int K_A     = 0;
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

  // result tags: type, context, word or index
  localparam logic [1:0] TAG_WORD     = 2'd0;
  localparam logic [1:0] TAG_CONSTANT = 2'd1;
  localparam logic [1:0] TAG_PHASE    = 2'd2;
  localparam logic [1:0] TAG_QUEUE    = 2'd3;

  typedef struct packed {
    logic [1:0]  unit;
    logic [11:0] sources;      // words read at issue or later
    logic        dest_word;    // result goes to a context word
    logic [3:0]  dest;
    logic [13:0] constants;    // slice constants read
    logic        port_0;       // words read at issue
    logic        port_1;
    logic [3:0]  word_0;
    logic [3:0]  word_1;
    logic        next_read;    // port 1 one cycle after issue
    logic [3:0]  next_word;
    logic        after_read;   // port 1 two cycles after issue
    logic [3:0]  after_word;
    logic        needs_uq;
    logic        needs_xs;
    logic        needs_queue;
  } op_entry_t;

  function automatic logic [11:0] w(input int a, input int b = -1, input int c = -1, input int d = -1);
    logic [11:0] mask;
    mask = '0;
    if (a >= 0) mask[a] = 1'b1;
    if (b >= 0) mask[b] = 1'b1;
    if (c >= 0) mask[c] = 1'b1;
    if (d >= 0) mask[d] = 1'b1;
    return mask;
  endfunction

  function automatic logic [13:0] k(input int a, input int b = -1);
    logic [13:0] mask;
    mask = '0;
    if (a >= 0) mask[a] = 1'b1;
    if (b >= 0) mask[b] = 1'b1;
    return mask;
  endfunction

  // node operation list
  //                              unit      sources         dw dest k                   p0 p1 word0 word1 nr nw    ar aw    uq xs q
  localparam op_entry_t NODE_OPS [16] = '{
    /* LU  */ '{ONE_PASS, 12'd0,           1, 0,  14'd0,              0, 0, 0,  0,  0, 0,  0, 0,  1, 0, 0},
    /* D2S */ '{FUSED,    12'd0,           1, 1,  k(K_SR),            0, 0, 0,  0,  0, 0,  0, 0,  0, 1, 0},
    /* LD2 */ '{TWO_PASS, w(1),            1, 2,  14'd0,              1, 0, 1,  0,  0, 0,  0, 0,  0, 0, 0},
    /* TDV */ '{TWO_PASS, w(2),            1, 3,  k(K_LNTAU),         1, 0, 2,  0,  0, 0,  0, 0,  0, 0, 0},
    /* DS  */ '{TWO_PASS, w(2),            1, 4,  14'd0,              1, 0, 2,  0,  0, 0,  0, 0,  0, 0, 0},
    /* E   */ '{TWO_PASS, w(3),            1, 5,  14'd0,              1, 0, 3,  0,  0, 0,  0, 0,  0, 0, 0},
    /* XMD */ '{SINGLE,   w(4),            1, 6,  14'd0,              0, 1, 0,  4,  0, 0,  0, 0,  0, 0, 0},
    /* PHW */ '{SINGLE,   w(6, 0),         1, 7,  k(K_KT1, K_KT2),    0, 1, 0,  6,  0, 0,  1, 0,  0, 0, 0},
    /* LDK */ '{SINGLE,   w(2),            1, 8,  k(K_KTS2),          0, 1, 0,  2,  0, 0,  0, 0,  0, 0, 0},
    /* QS  */ '{FUSED,    w(6, 5, 4),      1, 9,  14'd0,              1, 1, 6,  5,  1, 4,  0, 0,  0, 0, 0},
    /* LQ  */ '{TWO_PASS, w(9),            1, 10, 14'd0,              1, 0, 9,  0,  0, 0,  0, 0,  0, 0, 0},
    /* W1  */ '{FUSED,    w(9, 5),         1, 11, 14'd0,              1, 1, 9,  5,  1, 9,  0, 0,  0, 0, 0},
    /* G   */ '{ONE_PASS, w(0, 10),        1, 1,  k(K_LNV),           1, 1, 0,  10, 0, 0,  0, 0,  0, 0, 0},
    /* LL  */ '{FUSED,    w(11, 1, 10, 8), 1, 3,  14'd0,              1, 1, 11, 1,  1, 10, 1, 8,  0, 0, 0},
    /* FIN */ '{ONE_PASS, w(3, 7),         0, 0,  k(K_LFIN),          1, 1, 3,  7,  0, 0,  0, 0,  0, 0, 1},
    /* -   */ '{ONE_PASS, 12'd0,           0, 0,  14'd0,              0, 0, 0,  0,  0, 0,  0, 0,  0, 0, 0}
  };

  // prologue: unit and the slice constants it waits for; KLOG follows as its own candidate
  localparam logic [1:0] PROLOGUE_UNIT [16] = '{
    SINGLE, SINGLE, ONE_PASS, ONE_PASS, ONE_PASS, ONE_PASS, ONE_PASS, ONE_PASS,
    SINGLE, SINGLE, ONE_PASS, SINGLE, SINGLE, SINGLE, ONE_PASS, ONE_PASS
  };
  localparam logic [13:0] PROLOGUE_WAITS [16] = '{
    14'd0, 14'd0, 14'd0, 14'd0, 14'd0, 14'd0, 14'd0, 14'd0,
    k(K_LNK, K_LNT), k(K_LNS, K_T), k(K_T2), k(K_KTS2), k(K_KT1), k(K_KTS2, K_LNDU), 14'd0, 14'd0
  };

  // state
  logic                start_now;
  logic                prologue_active_q;
  logic [4:0]          prologue_index_q;
  logic [13:0]         constant_ready_q;
  logic                initial_done_q;
  logic [4:0]          next_node_q;
  logic [C-1:0]        active_q;
  logic [C-1:0][3:0]   pc_q;
  logic [C-1:0][11:0]  pending_q;
  logic [C-1:0][C-1:0] older_q;
  logic [25:1]         entry_q;
  logic [49:1]         write_q;
  logic [2:1]          port_1_q;
  logic                fused_q;
  logic                plus_1_valid_q;
  logic [7:0]          plus_1_address_q;
  logic                plus_2_valid_q;
  logic [7:0]          plus_2_address_q;
  logic                plus_2_late_valid_q;
  logic [7:0]          plus_2_late_address_q;

  // gated clocks
  logic                slice_clk;
  logic [C-1:0]        context_clk;
  logic                cma_hit_clk;
  logic                cordic_hit_clk;
  logic                issue_clk;
  logic                flight_clk;

  assign start_now = slice_start;
  assign sr_ready  = constant_ready_q[K_SR];

  // results written this cycle count as written; their tags are decoded a cycle ahead
  logic [13:0]  constant_now;
  logic [C-1:0] cma_context_hit_q;
  logic [11:0]  cma_word_hit_q;
  logic [C-1:0] cordic_context_hit_q;
  logic [11:0]  cordic_word_hit_q;
  logic [11:0]  clear [C];
  logic [11:0]  pending_now [C];
  logic [13:0]  constant_ok;
  logic         cma_constant_ahead;
  logic         cordic_constant_ahead;
  logic         cma_word_ahead;
  logic         cordic_word_ahead;

  assign cma_constant_ahead    = cma_ahead_valid & (cma_ahead_tag[9:8] == TAG_CONSTANT);
  assign cordic_constant_ahead = cordic_ahead_valid & (cordic_ahead_tag[9:8] == TAG_CONSTANT);
  assign cma_word_ahead        = cma_ahead_valid & (cma_ahead_tag[9:8] == TAG_WORD);
  assign cordic_word_ahead     = cordic_ahead_valid & (cordic_ahead_tag[9:8] == TAG_WORD);

  always_ff @(posedge slice_clk) begin
    constant_now <= '0;
    if (rst_n) begin
      if (cma_constant_ahead) begin
        constant_now[cma_ahead_tag[3:0]] <= 1'b1;
      end
      if (cordic_constant_ahead) begin
        constant_now[cordic_ahead_tag[3:0]] <= 1'b1;
      end
    end
  end

  // the word hits are decoded only for a word result, so that their gates stay shut between results
  always_ff @(posedge cma_hit_clk) begin
    cma_context_hit_q <= '0;
    cma_word_hit_q    <= '0;
    if (rst_n && cma_word_ahead) begin
      for (int c = 0; c < C; c++) begin
        cma_context_hit_q[c] <= cma_ahead_tag[7:4] == 4'(c);
      end
      for (int word = 0; word < 12; word++) begin
        cma_word_hit_q[word] <= cma_ahead_tag[3:0] == 4'(word);
      end
    end
  end

  always_ff @(posedge cordic_hit_clk) begin
    cordic_context_hit_q <= '0;
    cordic_word_hit_q    <= '0;
    if (rst_n && cordic_word_ahead) begin
      for (int c = 0; c < C; c++) begin
        cordic_context_hit_q[c] <= cordic_ahead_tag[7:4] == 4'(c);
      end
      for (int word = 0; word < 12; word++) begin
        cordic_word_hit_q[word] <= cordic_ahead_tag[3:0] == 4'(word);
      end
    end
  end

  always_comb begin
    for (int c = 0; c < C; c++) begin
      clear[c]       = ({12{cma_context_hit_q[c]}} & cma_word_hit_q) | ({12{cordic_context_hit_q[c]}} & cordic_word_hit_q);
      pending_now[c] = pending_q[c] & ~clear[c];
    end
  end

  assign constant_ok = constant_ready_q | constant_now;

  // shared resources for an issue in the next cycle
  logic entry_1_ok;
  logic entry_2_ok;
  logic write_5_ok;
  logic write_26_ok;
  logic write_48_ok;
  logic cma_ok;
  logic port_1_now_ok;
  logic port_1_next_ok;
  logic queue_ok;

  assign entry_1_ok     = ~entry_q[3];
  assign entry_2_ok     = ~entry_q[3] & ~entry_q[25];
  assign write_5_ok     = ~write_q[6];
  assign write_26_ok    = ~write_q[27];
  assign write_48_ok    = ~write_q[49];
  assign cma_ok         = ~fused_q;
  assign port_1_now_ok  = ~port_1_q[1];
  assign port_1_next_ok = ~port_1_q[2];
  // queue_space must already count an entry that the rotator starts in this cycle, as the schedule
  // does; the FIN in its issue cycle has not yet been counted
  assign queue_ok       = queue_space > {2'd0, fin_issue};

  function automatic logic unit_ok(input logic [1:0] unit, input logic dest_word);
    case (unit)
      ONE_PASS: return entry_1_ok & (~dest_word | write_26_ok);
      TWO_PASS: return entry_2_ok & write_48_ok;
      default:  return cma_ok & (~dest_word | write_5_ok);
    endcase
  endfunction

  // initial allocation once A and SR are written
  logic         allocate_now;
  logic [C-1:0] active_now;

  assign allocate_now = ~initial_done_q & constant_ok[K_A] & constant_ok[K_SR];

  always_comb begin
    for (int c = 0; c < C; c++) begin
      active_now[c] = active_q[c] | (allocate_now & (5'(c) < node_count));
    end
  end

  // candidates: 0 prologue, 1..C contexts, C+1 KLOG
  logic [CANDIDATES-1:0] ready;
  logic [CANDIDATES-1:0] is_cma;
  logic [CANDIDATES-1:0] uses_port_0;
  logic [CANDIDATES-1:0] uses_port_1;
  op_entry_t             node_op [C];
  logic [4:0]            klog_index;
  logic                  prologue_candidate;
  logic                  klog_candidate;

  assign klog_index         = prologue_index_q - 5'd14;
  assign prologue_candidate = prologue_active_q & (prologue_index_q < 5'd14);
  assign klog_candidate     = prologue_active_q & (prologue_index_q >= 5'd14);

  // readiness of each node operation against the shared resources, then per context against its words
  logic [15:0] op_resources_ok;
  logic [15:0] op_ready [C];

  always_comb begin
    for (int n = 0; n < 16; n++) begin
      op_resources_ok[n] = ((NODE_OPS[n].constants & ~constant_ok) == 14'd0)
                         & unit_ok(NODE_OPS[n].unit, NODE_OPS[n].dest_word)
                         & (~NODE_OPS[n].port_1 | port_1_now_ok)
                         & (~NODE_OPS[n].next_read | port_1_next_ok)
                         & (~NODE_OPS[n].needs_uq | uq_valid)
                         & (~NODE_OPS[n].needs_xs | xs_valid)
                         & (~NODE_OPS[n].needs_queue | queue_ok);
    end
    for (int c = 0; c < C; c++) begin
      for (int n = 0; n < 16; n++) begin
        op_ready[c][n] = op_resources_ok[n]
                       & ((NODE_OPS[n].sources & pending_now[c]) == 12'd0)
                       & (~NODE_OPS[n].dest_word | ~pending_now[c][NODE_OPS[n].dest]);
      end
    end
  end

  always_comb begin
    logic [3:0] p;
    p = prologue_index_q[3:0];
    ready[PROLOGUE]       = prologue_candidate & ~start_now
                          & unit_ok(PROLOGUE_UNIT[p], 1'b0)
                          & ((PROLOGUE_WAITS[p] & ~constant_ok) == 14'd0);
    is_cma[PROLOGUE]      = PROLOGUE_UNIT[p][1];
    uses_port_0[PROLOGUE] = 1'b0;
    uses_port_1[PROLOGUE] = 1'b0;

    ready[KLOG]       = klog_candidate & ~start_now & entry_1_ok;
    is_cma[KLOG]      = 1'b0;
    uses_port_0[KLOG] = 1'b0;
    uses_port_1[KLOG] = 1'b0;

    for (int c = 0; c < C; c++) begin
      node_op[c]       = NODE_OPS[pc_q[c]];
      ready[1+c]       = active_now[c] & ~start_now & op_ready[c][pc_q[c]];
      is_cma[1+c]      = node_op[c].unit[1];
      uses_port_0[1+c] = node_op[c].port_0;
      uses_port_1[1+c] = node_op[c].port_1;
    end
  end

  // priority: prologue, then contexts oldest node first, then KLOG
  function automatic logic [CANDIDATES-1:0] first_of(input logic [CANDIDATES-1:0] mask,
                                                      input logic [C-1:0][C-1:0] older);
    logic [CANDIDATES-1:0] pick;
    pick = '0;
    pick[PROLOGUE] = mask[PROLOGUE];
    for (int c = 0; c < C; c++) begin
      logic beaten;
      beaten = mask[PROLOGUE];
      for (int o = 0; o < C; o++) begin
        if (o != c) begin
          beaten = beaten | (mask[1+o] & older[o][c]);
        end
      end
      pick[1+c] = mask[1+c] & ~beaten;
    end
    pick[KLOG] = mask[KLOG] & ~(|mask[KLOG-1:0]);
    return pick;
  endfunction

  // The first ready candidate issues, and with it the first ready one of the other unit that shares no
  // read port with it. The partner is picked for each port pattern in parallel to keep the path short:
  // a CORDIC operation reads port 0, both ports or none, a multiply-add port 1, both or none.
  logic [CANDIDATES-1:0] first_pick;
  logic                  first_is_cma;
  logic                  first_port_0;
  logic                  first_port_1;
  logic [CANDIDATES-1:0] cordic_any_pick;
  logic [CANDIDATES-1:0] cordic_port_0_pick;
  logic [CANDIDATES-1:0] cordic_no_port_pick;
  logic [CANDIDATES-1:0] cma_any_pick;
  logic [CANDIDATES-1:0] cma_port_1_pick;
  logic [CANDIDATES-1:0] cma_no_port_pick;
  logic [CANDIDATES-1:0] cordic_pick;
  logic [CANDIDATES-1:0] cma_pick;

  assign first_pick          = first_of(ready, older_q);
  assign first_is_cma        = |(first_pick & is_cma);
  assign first_port_0        = |(first_pick & uses_port_0);
  assign first_port_1        = |(first_pick & uses_port_1);
  assign cordic_any_pick     = first_of(ready & ~is_cma, older_q);
  assign cordic_port_0_pick  = first_of(ready & ~is_cma & ~uses_port_1, older_q);
  assign cordic_no_port_pick = first_of(ready & ~is_cma & ~uses_port_0 & ~uses_port_1, older_q);
  assign cma_any_pick        = first_of(ready & is_cma, older_q);
  assign cma_port_1_pick     = first_of(ready & is_cma & ~uses_port_0, older_q);
  assign cma_no_port_pick    = first_of(ready & is_cma & ~uses_port_0 & ~uses_port_1, older_q);

  always_comb begin
    if (first_is_cma) begin
      cma_pick = first_pick;
      if (first_port_0) begin
        cordic_pick = cordic_no_port_pick;
      end else if (first_port_1) begin
        cordic_pick = cordic_port_0_pick;
      end else begin
        cordic_pick = cordic_any_pick;
      end
    end else begin
      cordic_pick = first_pick;
      if (first_port_1) begin
        cma_pick = cma_no_port_pick;
      end else if (first_port_0) begin
        cma_pick = cma_port_1_pick;
      end else begin
        cma_pick = cma_any_pick;
      end
    end
  end

  // what issues
  logic       cordic_any;
  logic       cma_any;
  logic [4:0] cordic_op_next;
  logic [3:0] cordic_context_next;
  logic [1:0] cordic_unit;
  logic [9:0] cordic_tag_next;
  logic [4:0] cma_op_next;
  logic [3:0] cma_context_next;
  logic       cma_fused;
  logic [9:0] cma_tag_next;
  op_entry_t  cordic_entry;
  op_entry_t  cma_entry;

  assign cordic_any = |cordic_pick;
  assign cma_any    = (|cma_pick) | start_now;

  always_comb begin
    cordic_op_next      = '0;
    cordic_context_next = '0;
    cordic_unit         = ONE_PASS;
    cordic_tag_next     = '0;
    cordic_entry        = '0;
    if (cordic_pick[PROLOGUE]) begin
      cordic_op_next  = OP_A + prologue_index_q;
      cordic_unit     = PROLOGUE_UNIT[prologue_index_q[3:0]];
      cordic_tag_next = {TAG_CONSTANT, 4'd0, prologue_index_q[3:0]};
    end
    if (cordic_pick[KLOG]) begin
      cordic_op_next  = OP_KLOG;
      cordic_tag_next = {TAG_PHASE, 4'd0, klog_index[3:0]};
    end
    for (int c = 0; c < C; c++) begin
      if (cordic_pick[1+c]) begin
        cordic_op_next      = {1'b0, pc_q[c]};
        cordic_context_next = 4'(c);
        cordic_unit         = node_op[c].unit;
        cordic_entry        = node_op[c];
        cordic_tag_next     = node_op[c].dest_word ? {TAG_WORD, 4'(c), node_op[c].dest}
                                                   : {TAG_QUEUE, 4'(c), 4'd0};
      end
    end
  end

  always_comb begin
    cma_op_next      = '0;
    cma_context_next = '0;
    cma_fused        = 1'b0;
    cma_tag_next     = '0;
    cma_entry        = '0;
    if (cma_pick[PROLOGUE]) begin
      cma_op_next  = OP_A + prologue_index_q;
      cma_tag_next = {TAG_CONSTANT, 4'd0, prologue_index_q[3:0]};
    end
    for (int c = 0; c < C; c++) begin
      if (cma_pick[1+c]) begin
        cma_op_next      = {1'b0, pc_q[c]};
        cma_context_next = 4'(c);
        cma_fused        = node_op[c].unit == FUSED;
        cma_entry        = node_op[c];
        cma_tag_next     = {TAG_WORD, 4'(c), node_op[c].dest};
      end
    end
    // the start word issues A at once: the sequencer is idle then
    if (start_now) begin
      cma_op_next  = OP_A;
      cma_tag_next = {TAG_CONSTANT, 4'd0, 4'(K_A)};
    end
  end

  // issue registers
  always_ff @(posedge issue_clk) begin
    if (!rst_n) begin
      cordic_issue <= 1'b0;
      cma_issue    <= 1'b0;
    end else begin
      cordic_issue <= cordic_any;
      cma_issue    <= cma_any;
    end
  end

  always_ff @(posedge issue_clk) begin
    cordic_op      <= cordic_op_next;
    cordic_context <= cordic_context_next;
    cordic_tag     <= cordic_tag_next;
    cma_op         <= cma_op_next;
    cma_context    <= cma_context_next;
    cma_tag        <= cma_tag_next;
  end

  always_ff @(posedge flight_clk) begin
    cordic_strike <= klog_index[3:0];
  end

  // the issue strobes of LU, D2S and FIN are registered from the picks, not decoded from the op
  // registers, because they head the readiness paths of the next issue
  logic lu_next;
  logic d2s_next;
  logic fin_next;

  always_comb begin
    lu_next  = 1'b0;
    d2s_next = 1'b0;
    fin_next = 1'b0;
    for (int c = 0; c < C; c++) begin
      lu_next  |= cordic_pick[1+c] & (pc_q[c] == OP_LU[3:0]);
      d2s_next |= cma_pick[1+c] & (pc_q[c] == OP_D2S[3:0]);
      fin_next |= cordic_pick[1+c] & (pc_q[c] == OP_FIN[3:0]);
    end
  end

  always_ff @(posedge issue_clk) begin
    if (!rst_n) begin
      lu_issue  <= 1'b0;
      d2s_issue <= 1'b0;
      fin_issue <= 1'b0;
    end else begin
      lu_issue  <= lu_next;
      d2s_issue <= d2s_next & ~start_now;
      fin_issue <= fin_next;
    end
  end

  // read port addresses for the issue cycle
  logic [7:0] read_0_next;
  logic [7:0] read_1_next;

  always_comb begin
    read_0_next = '0;
    read_1_next = '0;
    if (plus_2_late_valid_q) begin
      read_1_next = plus_2_late_address_q;
    end
    if (plus_1_valid_q) begin
      read_1_next = plus_1_address_q;
    end
    if (cma_entry.port_0) begin
      read_0_next = {cma_context_next, cma_entry.word_0};
    end
    if (cma_entry.port_1) begin
      read_1_next = {cma_context_next, cma_entry.word_1};
    end
    if (cordic_entry.port_0) begin
      read_0_next = {cordic_context_next, cordic_entry.word_0};
    end
    if (cordic_entry.port_1) begin
      read_1_next = {cordic_context_next, cordic_entry.word_1};
    end
  end

  // the read addresses are registered once for each group of contexts, to keep their fanout low
  always_ff @(posedge issue_clk) begin
    for (int copy = 0; copy < READ_COPIES; copy++) begin
      {read_0_context[copy], read_0_word[copy]} <= read_0_next;
      {read_1_context[copy], read_1_word[copy]} <= read_1_next;
    end
    plus_1_address_q      <= {cma_context_next, cma_entry.next_word};
    plus_2_address_q      <= {cma_context_next, cma_entry.after_word};
    plus_2_late_address_q <= plus_2_address_q;
  end

  // reservations
  always_ff @(posedge flight_clk) begin
    if (!rst_n) begin
      entry_q             <= '0;
      write_q             <= '0;
      port_1_q            <= '0;
      fused_q             <= 1'b0;
      plus_1_valid_q      <= 1'b0;
      plus_2_valid_q      <= 1'b0;
      plus_2_late_valid_q <= 1'b0;
    end else begin
      entry_q     <= {1'b0, entry_q[25:2]};
      entry_q[2]  <= entry_q[3] | cordic_any;
      entry_q[24] <= entry_q[25] | (cordic_any & (cordic_unit == TWO_PASS));

      write_q     <= {1'b0, write_q[49:2]};
      write_q[5]  <= write_q[6] | (cma_any & (cma_tag_next[9:8] == TAG_WORD));
      write_q[26] <= write_q[27] | (cordic_any & (cordic_unit == ONE_PASS) & (cordic_tag_next[9:8] == TAG_WORD));
      write_q[48] <= write_q[49] | (cordic_any & (cordic_unit == TWO_PASS));

      port_1_q[1] <= port_1_q[2] | (|cma_pick & cma_entry.next_read);
      port_1_q[2] <= |cma_pick & cma_entry.after_read;

      fused_q             <= cma_fused;
      plus_1_valid_q      <= |cma_pick & cma_entry.next_read;
      plus_2_valid_q      <= |cma_pick & cma_entry.after_read;
      plus_2_late_valid_q <= plus_2_valid_q;
    end
  end

  // prologue and slice constants
  always_ff @(posedge flight_clk) begin
    if (!rst_n) begin
      prologue_active_q <= 1'b0;
      prologue_index_q  <= '0;
    end else if (start_now) begin
      prologue_active_q <= 1'b1;
      prologue_index_q  <= 5'd1;
    end else begin
      if (cordic_pick[PROLOGUE] || cma_pick[PROLOGUE] || cordic_pick[KLOG]) begin
        prologue_index_q <= prologue_index_q + 5'd1;
      end
      if (cordic_pick[KLOG] && klog_index == strike_count - 5'd1) begin
        prologue_active_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge slice_clk) begin
    if (!rst_n) begin
      constant_ready_q <= '0;
    end else if (start_now) begin
      constant_ready_q <= '0;
    end else begin
      constant_ready_q <= constant_ok;
    end
  end

  // clock gates
  // Each enable is high in every cycle in which a register behind its gate would load a new value, so the
  // gates change no register's contents. Readiness stands in for the pick, which comes too late for a gate.
  logic         any_ready;
  logic         fin_ready;
  logic         slice_enable;
  logic [C-1:0] context_enable;
  logic         cma_hit_enable;
  logic         cordic_hit_enable;
  logic         issue_enable;
  logic         flight_enable;

  assign any_ready = |ready;

  always_comb begin
    fin_ready = 1'b0;
    for (int c = 0; c < C; c++) begin
      fin_ready |= ready[1+c] & (pc_q[c] == OP_FIN[3:0]);
    end
  end

  assign slice_enable = ~rst_n | start_now | ~initial_done_q | fin_ready
                      | cma_constant_ahead | cordic_constant_ahead | (|constant_now);

  always_comb begin
    for (int c = 0; c < C; c++) begin
      context_enable[c] = ~rst_n | start_now | ready[1+c] | cma_context_hit_q[c] | cordic_context_hit_q[c];
    end
  end

  assign cma_hit_enable    = ~rst_n | cma_word_ahead | (|cma_context_hit_q) | (|cma_word_hit_q);
  assign cordic_hit_enable = ~rst_n | cordic_word_ahead | (|cordic_context_hit_q) | (|cordic_word_hit_q);

  // A read address or late operand address that is not zero is cleared in the next cycle. cma_tag[8] covers
  // a start word in the last reset cycle, which loads OP_A while cma_issue is held low.
  assign issue_enable = ~rst_n | start_now | any_ready | cordic_issue | cma_issue | cma_tag[8]
                      | plus_1_valid_q | plus_2_late_valid_q
                      | (|{read_1_context[0], read_1_word[0]}) | (|plus_2_late_address_q);

  // the bits below entry_q[3] and write_q[6] are never read, and synthesis removes them
  assign flight_enable = ~rst_n | start_now | any_ready | cordic_issue | cma_issue
                       | (|entry_q[25:3]) | (|write_q[49:6]) | (|port_1_q) | fused_q
                       | plus_1_valid_q | plus_2_valid_q | plus_2_late_valid_q;

  cfp_clock_gate u_slice_gate (
    .clk         (clk_core),
    .enable      (slice_enable),
    .test_enable (scan_en),
    .gated_clk   (slice_clk)
  );

  cfp_clock_gate u_cma_hit_gate (
    .clk         (clk_core),
    .enable      (cma_hit_enable),
    .test_enable (scan_en),
    .gated_clk   (cma_hit_clk)
  );

  cfp_clock_gate u_cordic_hit_gate (
    .clk         (clk_core),
    .enable      (cordic_hit_enable),
    .test_enable (scan_en),
    .gated_clk   (cordic_hit_clk)
  );

  cfp_clock_gate u_issue_gate (
    .clk         (clk_core),
    .enable      (issue_enable),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  cfp_clock_gate u_flight_gate (
    .clk         (clk_core),
    .enable      (flight_enable),
    .test_enable (scan_en),
    .gated_clk   (flight_clk)
  );

  // node contexts
  logic [C-1:0] issued;
  logic [C-1:0] finished;
  logic         reload;
  logic [C-1:0] reload_context;

  always_comb begin
    for (int c = 0; c < C; c++) begin
      issued[c]   = cordic_pick[1+c] | cma_pick[1+c];
      finished[c] = cordic_pick[1+c] & (pc_q[c] == OP_FIN[3:0]);
    end
  end

  assign reload         = |finished & (next_node_q != node_count);
  assign reload_context = finished & {C{reload}};

  always_ff @(posedge slice_clk) begin
    if (!rst_n) begin
      initial_done_q <= 1'b0;
      next_node_q    <= '0;
      active_q       <= '0;
    end else if (start_now) begin
      initial_done_q <= 1'b0;
      next_node_q    <= '0;
      active_q       <= '0;
    end else begin
      if (allocate_now) begin
        initial_done_q <= 1'b1;
        next_node_q    <= (node_count < 5'(C)) ? node_count : 5'(C);
      end
      if (reload) begin
        next_node_q <= next_node_q + 5'd1;
      end
      for (int c = 0; c < C; c++) begin
        active_q[c] <= finished[c] ? reload : active_now[c];
      end
    end
  end

  for (genvar c = 0; c < C; c++) begin : gen_context
    logic [11:0] set;

    cfp_clock_gate u_context_gate (
      .clk         (clk_core),
      .enable      (context_enable[c]),
      .test_enable (scan_en),
      .gated_clk   (context_clk[c])
    );

    always_comb begin
      set = '0;
      if (issued[c] && node_op[c].dest_word) begin
        set[node_op[c].dest] = 1'b1;
      end
    end

    always_ff @(posedge context_clk[c]) begin
      if (!rst_n) begin
        pc_q[c]      <= '0;
        pending_q[c] <= '0;
      end else if (start_now) begin
        pc_q[c]      <= '0;
        pending_q[c] <= '0;
      end else begin
        pending_q[c] <= pending_now[c] | set;
        if (issued[c]) begin
          pc_q[c] <= finished[c] ? 4'd0 : pc_q[c] + 4'd1;
        end
      end
    end
  end

  // age order: the initial contexts by index, a reloaded context becomes the youngest
  always_ff @(posedge slice_clk) begin
    if (!rst_n || start_now) begin
      for (int o = 0; o < C; o++) begin
        for (int c = 0; c < C; c++) begin
          older_q[o][c] <= o < c;
        end
      end
    end else begin
      for (int o = 0; o < C; o++) begin
        for (int c = 0; c < C; c++) begin
          if (reload_context[o]) begin
            older_q[o][c] <= 1'b0;
          end else if (reload_context[c]) begin
            older_q[o][c] <= 1'b1;
          end
        end
      end
    end
  end

endmodule
