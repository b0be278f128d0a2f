module cfp_node_gen #(
  parameter int NODE_CONTEXTS = 12
) (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        slice_start,
  input  logic [3:0]  tile_index,
  input  logic [4:0]  node_count,
  input  logic [19:0] du_fixed,
  input  logic [19:0] sigma_fixed,
  input  logic [19:0] constant_a,
  input  logic [19:0] constant_sr,
  input  logic        sr_ready,

  // u^2 + 1/4 of the next node, taken by its LU
  output logic        uq_valid,
  output logic [23:0] uq_value,
  input  logic        lu_issue,
  input  logic [3:0]  lu_context,

  // XS and SUH of the next node, taken by its D2S (SUH one cycle later)
  output logic        xs_valid,
  output logic [39:0] xs_head,
  output logic [39:0] suh_head,
  input  logic        d2s_issue,
  input  logic [3:0]  d2s_context,

  // constants kept per context
  input  logic [3:0]  cordic_context,
  output logic [2:0]  cordic_s,
  output logic [24:0] cordic_uf,
  input  logic [3:0]  cma_context,
  output logic [2:0]  cma_s,
  input  logic [3:0]  addend_context,
  output logic [39:0] addend_xs
);

  localparam int U_DEPTH = 4;
  localparam int X_DEPTH = 3;

  // first node and grid step
  logic        init_q;
  logic [24:0] step;
  logic [24:0] first_uf;

  assign step = {du_fixed, 5'd0};

  // {tile_index, 1} * du as five shifted rows in carry-save form. Synthesis made the product a ripple
  // array, which missed the clock in the tile whose index is tied to 0, once the tie was timed.
  logic [4:0][24:0] first_rows;
  logic [24:0]      first_sum;
  logic [24:0]      first_carry;

  assign first_rows[0] = 25'(du_fixed);
  for (genvar b = 0; b < 4; b++) begin : gen_first_row
    assign first_rows[b+1] = tile_index[b] ? 25'(du_fixed) << (b + 1) : 25'd0;
  end

  cfp_csa_tree #(.WIDTH(25), .ROWS(5)) u_first_tree (.rows(first_rows), .sum(first_sum), .carry(first_carry));
  cfp_add #(.WIDTH(25)) u_first_add (.a(first_sum), .b(first_carry), .carry_in(1'b0), .sum(first_uf));

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      init_q <= 1'b0;
    end else begin
      init_q <= slice_start;
    end
  end

  // u = rhu(UF, 7), S = bit length of the integer part, us = rhu(UF, 7 + S)
  function automatic logic [18:0] node_u(input logic [24:0] uf);
    logic [25:0] sum;
    sum = {1'b0, uf} + 26'd64;
    return sum[25:7];
  endfunction

  function automatic logic [2:0] node_s(input logic [18:0] u);
    logic [2:0] length;
    length = 3'd0;
    for (int k = 0; k < 7; k++) begin
      if (u[12+k]) begin
        length = 3'(k + 1);
      end
    end
    return length;
  endfunction

  function automatic logic [12:0] node_us(input logic [24:0] uf, input logic [2:0] s);
    logic [25:0] sum;
    sum = {1'b0, uf} + (26'd64 << s);
    return 13'(sum >> (5'd7 + 5'(s)));
  endfunction

  // lane U: node preparation and squaring
  logic        u_running_q;
  logic [4:0]  u_prepared_q;
  logic [2:0]  u_outstanding_q;
  logic [24:0] u_uf_q;
  logic        u_prep;
  logic [2:0]  u_outstanding_next;
  logic        u_pop;

  assign u_prep = u_running_q & (u_prepared_q != node_count) & (u_outstanding_q < 3'(U_DEPTH));
  assign u_pop  = lu_issue;

  always_comb begin
    u_outstanding_next = u_outstanding_q;
    if (u_prep) begin
      u_outstanding_next = u_outstanding_next + 3'd1;
    end
    if (u_pop) begin
      u_outstanding_next = u_outstanding_next - 3'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n || slice_start) begin
      u_running_q     <= 1'b0;
      u_prepared_q    <= '0;
      u_outstanding_q <= '0;
    end else begin
      if (init_q) begin
        u_running_q <= 1'b1;
      end
      if (u_prep) begin
        u_prepared_q <= u_prepared_q + 5'd1;
      end
      u_outstanding_q <= u_outstanding_next;
    end
  end

  logic [24:0] u_uf_next;

  cfp_add #(.WIDTH(25)) u_u_step (.a(u_uf_q), .b(step), .carry_in(1'b0), .sum(u_uf_next));

  logic        u1_valid_q;
  logic [18:0] u1_u_q;
  logic [24:0] u1_uf_q;
  logic [2:0]  u1_s_q;
  logic        u2_valid_q;
  logic [37:0] u2_sum_q;
  logic [37:0] u2_carry_q;
  logic [24:0] u2_uf_q;
  logic [2:0]  u2_s_q;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      u1_valid_q <= 1'b0;
      u2_valid_q <= 1'b0;
    end else begin
      u1_valid_q <= u_prep;
      u2_valid_q <= u1_valid_q;
    end
  end

  // u^2 + 1/4, rounded, kept as a sum and a carry row until the queue write
  logic [37:0] square_sum;
  logic [37:0] square_carry;

  cfp_mul #(
    .A_WIDTH  (19),
    .B_WIDTH  (19),
    .A_SIGNED (1'b0),
    .B_SIGNED (1'b0),
    .WIDTH    (38)
  ) u_square (
    .a      (u1_u_q),
    .b      (u1_u_q),
    .negate (1'b0),
    .addend (38'd2048 + (38'd1024 << 12)),
    .sum    (square_sum),
    .carry  (square_carry)
  );

  // A slice's first cycle loads stage 1 with the last node of the slice before, which nothing reads,
  // because init_q never meets u_prep.
  logic prepare_u_clk;
  logic square_clk;

  cfp_clock_gate u_prepare_u_gate (
    .clk         (clk_core),
    .enable      (~rst_n | init_q | u_prep),
    .test_enable (scan_en),
    .gated_clk   (prepare_u_clk)
  );

  always_ff @(posedge prepare_u_clk) begin
    u_uf_q  <= init_q ? first_uf : u_uf_next;
    u1_u_q  <= node_u(u_uf_q);
    u1_uf_q <= u_uf_q;
    u1_s_q  <= node_s(node_u(u_uf_q));
  end

  cfp_clock_gate u_square_gate (
    .clk         (clk_core),
    .enable      (~rst_n | u1_valid_q),
    .test_enable (scan_en),
    .gated_clk   (square_clk)
  );

  always_ff @(posedge square_clk) begin
    u2_sum_q   <= square_sum;
    u2_carry_q <= square_carry;
    u2_uf_q    <= u1_uf_q;
    u2_s_q     <= u1_s_q;
  end

  logic [37:0] square;
  logic [23:0] uq_new;

  cfp_add #(.WIDTH(38)) u_square_add (.a(u2_sum_q), .b(u2_carry_q), .carry_in(1'b0), .sum(square));

  assign uq_new = square[35:12];

  // lane U queue: UQ, UF, S
  logic [51:0] u_entry [U_DEPTH];
  logic [51:0] u_head;
  logic [1:0]  u_write_q;
  logic [1:0]  u_read_q;
  logic [2:0]  u_stored_q;

  always_ff @(posedge clk_core) begin
    if (!rst_n || slice_start) begin
      u_write_q  <= '0;
      u_read_q   <= '0;
      u_stored_q <= '0;
    end else begin
      if (u2_valid_q) begin
        u_write_q <= u_write_q + 2'd1;
      end
      if (u_pop) begin
        u_read_q <= u_read_q + 2'd1;
      end
      u_stored_q <= u_stored_q + {2'd0, u2_valid_q} - {2'd0, u_pop};
    end
  end

  for (genvar k = 0; k < U_DEPTH; k++) begin : gen_u_entry
    logic        gated_clk;
    logic [51:0] entry_q;

    cfp_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (~rst_n | (u2_valid_q & (u_write_q == 2'(k)))),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      entry_q <= {uq_new, u2_uf_q, u2_s_q};
    end

    assign u_entry[k] = entry_q;
  end

  assign u_head = u_entry[u_read_q];

  // Valid for an issue in the next cycle, after this cycle's write and pop. The count before the
  // pop is registered a cycle ahead, as two flags, because the sequencer's issue logic follows.
  logic [2:0] u_stored_next;
  logic [2:0] u_level_next;
  logic       u_any_q;
  logic       u_one_q;

  assign u_stored_next = (!rst_n || slice_start) ? 3'd0 : u_stored_q + {2'd0, u2_valid_q} - {2'd0, u_pop};
  assign u_level_next  = u_stored_next + {2'd0, rst_n & u1_valid_q};

  always_ff @(posedge clk_core) begin
    u_any_q <= u_level_next != 3'd0;
    u_one_q <= u_level_next == 3'd1;
  end

  assign uq_valid = u_any_q ? ~(u_one_q & u_pop) : u_pop;
  assign uq_value = u_head[51:28];

  // lane X: SUH = (rhu(sigma us, 16), rhu(sigma, 5 + S)), XS = (rhu(A, S), -rhu(SR us, 12))
  logic        x_running_q;
  logic [4:0]  x_prepared_q;
  logic [1:0]  x_outstanding_q;
  logic [24:0] x_uf_q;
  logic        x_held_q;
  logic        x_suh_done_q;
  logic [12:0] x_us_q;
  logic [2:0]  x_s_q;
  logic        x_issue_suh;
  logic        x_issue_xs;
  logic        x_prep;
  logic        x_pop_q;
  logic [1:0]  x_outstanding_next;

  assign x_issue_suh = x_held_q & ~x_suh_done_q;
  assign x_issue_xs  = x_held_q & x_suh_done_q & sr_ready;
  assign x_prep      = x_running_q & (x_prepared_q != node_count) & (x_outstanding_q < 2'(X_DEPTH))
                     & (~x_held_q | x_issue_xs);

  always_comb begin
    x_outstanding_next = x_outstanding_q;
    if (x_prep) begin
      x_outstanding_next = x_outstanding_next + 2'd1;
    end
    if (x_pop_q) begin
      x_outstanding_next = x_outstanding_next - 2'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n || slice_start) begin
      x_running_q     <= 1'b0;
      x_prepared_q    <= '0;
      x_outstanding_q <= '0;
      x_held_q        <= 1'b0;
      x_suh_done_q    <= 1'b0;
    end else begin
      if (init_q) begin
        x_running_q <= 1'b1;
      end
      if (x_prep) begin
        x_prepared_q <= x_prepared_q + 5'd1;
      end
      x_outstanding_q <= x_outstanding_next;
      if (x_prep) begin
        x_held_q     <= 1'b1;
        x_suh_done_q <= 1'b0;
      end else if (x_issue_xs) begin
        x_held_q <= 1'b0;
      end else if (x_issue_suh) begin
        x_suh_done_q <= 1'b1;
      end
    end
  end

  logic [24:0] x_uf_next;

  cfp_add #(.WIDTH(25)) u_x_step (.a(x_uf_q), .b(step), .carry_in(1'b0), .sum(x_uf_next));

  // lane X reads x_s_q and x_us_q only while a node is held, and every node is taken at a preparation
  logic prepare_x_clk;

  cfp_clock_gate u_prepare_x_gate (
    .clk         (clk_core),
    .enable      (~rst_n | init_q | x_prep),
    .test_enable (scan_en),
    .gated_clk   (prepare_x_clk)
  );

  always_ff @(posedge prepare_x_clk) begin
    x_uf_q <= init_q ? first_uf : x_uf_next;
    x_s_q  <= node_s(node_u(x_uf_q));
    x_us_q <= node_us(x_uf_q, node_s(node_u(x_uf_q)));
  end

  logic               m1_valid_q;
  logic               m1_xs_q;
  logic [2:0]         m1_s_q;
  logic [32:0]        m1_sum_q;
  logic [32:0]        m1_carry_q;
  logic signed [19:0] multiplicand;
  logic [32:0]        product_sum;
  logic [32:0]        product_carry;

  assign multiplicand = x_issue_xs ? $signed(constant_sr) : $signed(sigma_fixed);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      m1_valid_q <= 1'b0;
    end else begin
      m1_valid_q <= x_issue_suh | x_issue_xs;
    end
  end

  cfp_mul #(
    .A_WIDTH  (20),
    .B_WIDTH  (13),
    .A_SIGNED (1'b1),
    .B_SIGNED (1'b0),
    .ADDEND   (1'b0),
    .WIDTH    (33)
  ) u_product (
    .a      (multiplicand),
    .b      (x_us_q),
    .negate (1'b0),
    .addend ('0),
    .sum    (product_sum),
    .carry  (product_carry)
  );

  logic product_clk;

  cfp_clock_gate u_product_gate (
    .clk         (clk_core),
    .enable      (~rst_n | x_issue_suh | x_issue_xs),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    m1_xs_q    <= x_issue_xs;
    m1_s_q     <= x_s_q;
    m1_sum_q   <= product_sum;
    m1_carry_q <= product_carry;
  end

  function automatic logic [19:0] round_shift(input logic signed [32:0] value, input logic [4:0] shift);
    logic signed [32:0] half;
    logic signed [32:0] shifted;
    if (shift == 5'd0) begin
      return value[19:0];
    end
    half    = 33'sd1 <<< (shift - 5'd1);
    shifted = (value + half) >>> shift;
    return shifted[19:0];
  endfunction

  // rhu(p, 16) for SUH, and -rhu(p, 12) for XS as (~p + 2048) >> 12, where ~p is ~sum + ~carry + 1
  logic [32:0] suh_sum;
  logic [32:0] suh_carry;
  logic [32:0] suh_rounded;
  logic [32:0] xs_sum;
  logic [32:0] xs_carry;
  logic [32:0] negated_round;
  logic [19:0] suh_re_q;
  logic [19:0] xs_im_new;
  logic        x_write;

  cfp_csa_tree #(.WIDTH(33), .ROWS(3)) u_suh_tree (
    .rows ({m1_sum_q, m1_carry_q, 33'd32768}), .sum (suh_sum), .carry (suh_carry)
  );

  cfp_add #(.WIDTH(33)) u_suh_add (.a(suh_sum), .b(suh_carry), .carry_in(1'b0), .sum(suh_rounded));

  cfp_csa_tree #(.WIDTH(33), .ROWS(3)) u_xs_tree (
    .rows ({~m1_sum_q, ~m1_carry_q, 33'd2049}), .sum (xs_sum), .carry (xs_carry)
  );

  cfp_add #(.WIDTH(33)) u_xs_add (.a(xs_sum), .b(xs_carry), .carry_in(1'b0), .sum(negated_round));

  assign x_write   = m1_valid_q & m1_xs_q;
  assign xs_im_new = negated_round[31:12];

  logic suh_clk;

  cfp_clock_gate u_suh_gate (
    .clk         (clk_core),
    .enable      (~rst_n | (m1_valid_q & ~m1_xs_q)),
    .test_enable (scan_en),
    .gated_clk   (suh_clk)
  );

  always_ff @(posedge suh_clk) begin
    suh_re_q <= 20'($signed(suh_rounded[32:16]));
  end

  // lane X queue: XS, SUH
  logic [42:0] x_entry [X_DEPTH];
  logic [42:0] x_head;
  logic [1:0]  x_write_q;
  logic [1:0]  x_read_q;
  logic [1:0]  x_stored_q;

  always_ff @(posedge clk_core) begin
    if (!rst_n || slice_start) begin
      x_write_q  <= '0;
      x_read_q   <= '0;
      x_stored_q <= '0;
      x_pop_q    <= 1'b0;
    end else begin
      if (x_write) begin
        x_write_q <= (x_write_q == 2'(X_DEPTH - 1)) ? 2'd0 : x_write_q + 2'd1;
      end
      if (x_pop_q) begin
        x_read_q <= (x_read_q == 2'(X_DEPTH - 1)) ? 2'd0 : x_read_q + 2'd1;
      end
      x_stored_q <= x_stored_q + {1'b0, x_write} - {1'b0, x_pop_q};
      x_pop_q    <= d2s_issue;
    end
  end

  for (genvar k = 0; k < X_DEPTH; k++) begin : gen_x_entry
    logic        gated_clk;
    logic [42:0] entry_q;

    cfp_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (~rst_n | (x_write & (x_write_q == 2'(k)))),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      entry_q <= {m1_s_q, xs_im_new, suh_re_q};
    end

    assign x_entry[k] = entry_q;
  end

  // valid for an issue in the next cycle, registered a cycle ahead from the same counts
  logic [1:0] x_stored_next;
  logic       x_pop_next;
  logic       xs_valid_q;

  assign x_stored_next = (!rst_n || slice_start) ? 2'd0 : x_stored_q + {1'b0, x_write} - {1'b0, x_pop_q};
  assign x_pop_next    = rst_n & ~slice_start & d2s_issue;

  always_ff @(posedge clk_core) begin
    xs_valid_q <= (x_stored_next + {1'b0, rst_n & x_issue_xs} - {1'b0, x_pop_next}) != 2'd0;
  end

  assign xs_valid = xs_valid_q;
  always_comb begin
    x_head = x_entry[0];
    for (int k = 1; k < X_DEPTH; k++) begin
      if (x_read_q == 2'(k)) begin
        x_head = x_entry[k];
      end
    end
  end

  assign xs_head  = {round_shift(33'(signed'(constant_a)), {2'd0, x_head[42:40]}), x_head[39:20]};
  assign suh_head = {x_head[19:0], round_shift(33'(signed'(sigma_fixed)), 5'd5 + {2'd0, x_head[42:40]})};

  // per-context constants: UF and S from the LU, the imaginary part of XS from the D2S
  logic [24:0] context_uf_q    [NODE_CONTEXTS];
  logic [2:0]  context_s_q     [NODE_CONTEXTS];
  logic [19:0] context_xs_im_q [NODE_CONTEXTS];

  for (genvar c = 0; c < NODE_CONTEXTS; c++) begin : gen_context
    logic        lu_clk;
    logic        d2s_clk;
    logic [24:0] uf_q;
    logic [2:0]  s_q;
    logic [19:0] xs_im_q;

    cfp_clock_gate u_lu_gate (
      .clk         (clk_core),
      .enable      (~rst_n | (lu_issue & (lu_context == 4'(c)))),
      .test_enable (scan_en),
      .gated_clk   (lu_clk)
    );

    cfp_clock_gate u_d2s_gate (
      .clk         (clk_core),
      .enable      (~rst_n | (d2s_issue & (d2s_context == 4'(c)))),
      .test_enable (scan_en),
      .gated_clk   (d2s_clk)
    );

    always_ff @(posedge lu_clk) begin
      uf_q <= u_head[27:3];
      s_q  <= u_head[2:0];
    end

    always_ff @(posedge d2s_clk) begin
      xs_im_q <= x_head[39:20];
    end

    assign context_uf_q[c]    = uf_q;
    assign context_s_q[c]     = s_q;
    assign context_xs_im_q[c] = xs_im_q;
  end

  logic [2:0]  addend_s;
  logic [19:0] addend_xs_im;

  always_comb begin
    cordic_s     = '0;
    cordic_uf    = '0;
    cma_s        = '0;
    addend_s     = '0;
    addend_xs_im = '0;
    for (int c = 0; c < NODE_CONTEXTS; c++) begin
      if (cordic_context == 4'(c)) begin
        cordic_s  = context_s_q[c];
        cordic_uf = context_uf_q[c];
      end
      if (cma_context == 4'(c)) begin
        cma_s = context_s_q[c];
      end
      if (addend_context == 4'(c)) begin
        addend_s     = context_s_q[c];
        addend_xs_im = context_xs_im_q[c];
      end
    end
  end

  assign addend_xs = {round_shift(33'(signed'(constant_a)), {2'd0, addend_s}), addend_xs_im};

endmodule
