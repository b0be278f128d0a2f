module cfp_strike_rot (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         slice_start,
  input  logic [4:0]   strike_count,
  input  logic [4:0]   node_count,
  input  logic [383:0] kt_flat,
  input  logic         kt_ready,
  input  logic         fin_issue,
  input  logic [24:0]  fin_uf,
  input  logic         fin_valid,
  input  logic [18:0]  fin_x0,
  input  logic [17:0]  fin_theta,
  output logic [2:0]   queue_space,
  output logic         acc_valid,
  output logic [3:0]   acc_strike,
  output logic [19:0]  acc_value,
  output logic         acc_load,
  output logic         last_issued,
  output logic         last_done
);

  localparam int DEPTH      = 4;
  localparam int STAGES     = 21;
  localparam int GROUP_SIZE = 3;
  localparam int GROUPS     = STAGES / GROUP_SIZE;

  typedef struct packed {
    logic [3:0] strike;
    logic       load;
    logic       last;
  } side_t;

  localparam int SIDE_WIDTH = $bits(side_t);

  // the queue, the current node and the slice settings change only on these four events, and each
  // register keeps its own load condition behind the gate.
  logic start;
  logic gclk_queue;

  cfp_clock_gate u_gate_queue (
    .clk         (clk_core),
    .enable      (fin_issue | fin_valid | start | slice_start | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (gclk_queue)
  );

  // slice settings
  logic [4:0] strikes_q;
  logic [4:0] nodes_q;

  always_ff @(posedge gclk_queue) begin
    if (slice_start) begin
      strikes_q <= strike_count;
      nodes_q   <= node_count;
    end
  end

  // queue: FIN issue reserves the tail entry with its UF, the FIN result fills the oldest reserved entry
  logic [24:0] entry_uf_q    [DEPTH];
  logic [18:0] entry_x0_q    [DEPTH];
  logic [17:0] entry_theta_q [DEPTH];
  logic        entry_full_q  [DEPTH];
  logic [1:0]  tail_q;
  logic [1:0]  fill_q;
  logic [1:0]  head_q;
  logic [2:0]  space_q;

  always_ff @(posedge gclk_queue) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (fin_issue && tail_q == 2'(i)) begin
        entry_uf_q[i] <= fin_uf;
      end
      if (fin_valid && fill_q == 2'(i)) begin
        entry_x0_q[i]    <= fin_x0;
        entry_theta_q[i] <= fin_theta;
      end
    end
  end

  always_ff @(posedge gclk_queue) begin
    if (!rst_n) begin
      tail_q  <= 2'd0;
      fill_q  <= 2'd0;
      head_q  <= 2'd0;
      space_q <= 3'(DEPTH);
      for (int i = 0; i < DEPTH; i++) begin
        entry_full_q[i] <= 1'b0;
      end
    end else begin
      tail_q  <= tail_q + 2'(fin_issue);
      fill_q  <= fill_q + 2'(fin_valid);
      head_q  <= head_q + 2'(start);
      space_q <= space_q - 3'(fin_issue) + 3'(start);
      for (int i = 0; i < DEPTH; i++) begin
        if (start && head_q == 2'(i)) begin
          entry_full_q[i] <= 1'b0;
        end else if (fin_valid && fill_q == 2'(i)) begin
          entry_full_q[i] <= 1'b1;
        end
      end
    end
  end

  // the sequencer decides its issue a cycle ahead, so an entry that starts rotating now counts as free
  assign queue_space = space_q + 3'(start);

  // the head entry, or the FIN result that fills it in this cycle
  logic        head_ready;
  logic [24:0] head_uf;
  logic [18:0] head_x0;
  logic [17:0] head_theta;

  // whether the head entry is full, and whether a FIN result would fill it, are registered a cycle
  // ahead from the next state, because the sequencer's issue logic follows queue_space
  logic       head_full_q;
  logic       head_fill_q;
  logic [1:0] head_next;
  logic [1:0] fill_next;
  logic [2:0] space_next;
  logic       full_next [DEPTH];

  always_comb begin
    head_next  = head_q + 2'(start);
    fill_next  = fill_q + 2'(fin_valid);
    space_next = space_q - 3'(fin_issue) + 3'(start);
    for (int i = 0; i < DEPTH; i++) begin
      if (start && head_q == 2'(i)) begin
        full_next[i] = 1'b0;
      end else if (fin_valid && fill_q == 2'(i)) begin
        full_next[i] = 1'b1;
      end else begin
        full_next[i] = entry_full_q[i];
      end
    end
  end

  always_ff @(posedge gclk_queue) begin
    if (!rst_n) begin
      head_full_q <= 1'b0;
      head_fill_q <= 1'b0;
    end else begin
      head_full_q <= full_next[head_next];
      head_fill_q <= space_next != 3'(DEPTH) && fill_next == head_next;
    end
  end

  assign head_ready = head_full_q | (fin_valid & head_fill_q);
  assign head_uf    = entry_uf_q[head_q];
  assign head_x0    = head_full_q ? entry_x0_q[head_q] : fin_x0;
  assign head_theta = head_full_q ? entry_theta_q[head_q] : fin_theta;

  // issue: one rotation a cycle, strikes 0 to n-1 of the current node
  logic        busy_q;
  logic [3:0]  strike_q;
  logic [4:0]  node_index_q;
  logic        first_node_q;
  logic        last_node_q;
  logic        issue;
  logic [3:0]  strike;
  logic        last_strike;
  logic        first_node;
  logic        last_node;

  assign start       = ~busy_q & head_ready & kt_ready;
  assign issue       = busy_q | start;
  assign strike      = start ? 4'd0 : strike_q;
  assign last_strike = 5'(strike) == strikes_q - 5'd1;
  assign first_node  = start ? node_index_q == 5'd0 : first_node_q;
  assign last_node   = start ? node_index_q == nodes_q - 5'd1 : last_node_q;
  assign last_issued = issue & last_strike & last_node;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
    end else begin
      busy_q <= issue & ~last_strike;
    end
  end

  always_ff @(posedge gclk_queue) begin
    if (!rst_n) begin
      node_index_q <= 5'd0;
    end else if (slice_start) begin
      node_index_q <= 5'd0;
    end else if (start) begin
      node_index_q <= node_index_q + 5'd1;
    end
  end

  always_ff @(posedge gclk_queue) begin
    if (start) begin
      first_node_q <= first_node;
      last_node_q  <= last_node;
    end
  end

  // the current node, held for its rotations
  logic [24:0] node_uf_q;
  logic [18:0] node_x0_q;
  logic [17:0] node_theta_q;

  always_ff @(posedge gclk_queue) begin
    if (start) begin
      node_uf_q    <= head_uf;
      node_x0_q    <= head_x0;
      node_theta_q <= head_theta;
    end
  end

  // stage groups of three: the rotations of a node issue back to back, so a gate per stage saves little
  logic        issue_valid_q;
  logic        product_valid_q;
  logic        chain_valid [STAGES+1];
  logic        gclk_front;
  logic        gclk_stage [GROUPS];

  cfp_clock_gate u_gate_front (
    .clk         (clk_core),
    .enable      (issue | issue_valid_q | product_valid_q | chain_valid[0] | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (gclk_front)
  );

  for (genvar g = 0; g < GROUPS; g++) begin : gen_gate
    logic enable;

    always_comb begin
      enable = ~rst_n;
      for (int i = 0; i <= GROUP_SIZE; i++) begin
        enable |= chain_valid[GROUP_SIZE * g + i];
      end
    end

    cfp_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gclk_stage[g])
    );
  end

  // r: strike phase slope of the issued strike
  logic signed [23:0] kt;
  logic signed [23:0] issue_kt_q;
  side_t              issue_side_q;

  assign kt = start ? kt_flat[23:0] : kt_flat[24 * strike_q +: 24];

  always_ff @(posedge gclk_front) begin
    if (!rst_n) begin
      issue_valid_q <= 1'b0;
    end else begin
      issue_valid_q <= issue;
    end
  end

  // strike_q is read only while busy_q, in the cycle after an issue, when this gate was enabled
  always_ff @(posedge gclk_front) begin
    strike_q            <= strike + 4'd1;
    issue_kt_q          <= kt;
    issue_side_q.strike <= strike;
    issue_side_q.load   <= first_node;
    issue_side_q.last   <= last_strike & last_node;
  end

  // r+1: UF * KT as a sum and a carry row
  logic [36:0]        product_sum;
  logic [36:0]        product_carry;
  logic [36:0]        product_sum_q;
  logic [36:0]        product_carry_q;
  logic        [18:0] product_x0_q;
  logic        [17:0] product_theta_q;
  side_t              product_side_q;

  cfp_mul #(
    .A_WIDTH  (25),
    .B_WIDTH  (24),
    .A_SIGNED (1'b0),
    .B_SIGNED (1'b1),
    .ADDEND   (1'b0),
    .WIDTH    (37)
  ) u_product (
    .a      (node_uf_q),
    .b      (issue_kt_q),
    .negate (1'b0),
    .addend ('0),
    .sum    (product_sum),
    .carry  (product_carry)
  );

  always_ff @(posedge gclk_front) begin
    if (!rst_n) begin
      product_valid_q <= 1'b0;
    end else begin
      product_valid_q <= issue_valid_q;
    end
  end

  always_ff @(posedge gclk_front) begin
    product_sum_q   <= product_sum;
    product_carry_q <= product_carry;
    product_x0_q    <= node_x0_q;
    product_theta_q <= node_theta_q;
    product_side_q  <= issue_side_q;
  end

  // r+2: phase = wrap(theta0 + rhu(UF * KT, 19)) and the quadrant fold
  logic [36:0]        phase_sum;
  logic [17:0]        phase;
  logic               fold;
  logic signed [19:0] minus_x0;
  logic               start_valid_q;
  logic [19:0]        start_x_q;
  logic [17:0]        start_z_q;
  side_t              start_side_q;

  logic [36:0] phase_row_sum;
  logic [36:0] phase_row_carry;

  cfp_csa_tree #(.WIDTH(37), .ROWS(3)) u_phase_tree (
    .rows  ({product_sum_q, product_carry_q, {product_theta_q, 1'b1, 18'd0}}),
    .sum   (phase_row_sum),
    .carry (phase_row_carry)
  );

  cfp_add #(.WIDTH(37)) u_phase (.a(phase_row_sum), .b(phase_row_carry), .carry_in(1'b0), .sum(phase_sum));

  assign phase     = phase_sum[36:19];
  assign fold      = phase[17] ^ phase[16];
  assign minus_x0  = -20'(product_x0_q);

  always_ff @(posedge gclk_front) begin
    if (!rst_n) begin
      start_valid_q <= 1'b0;
    end else begin
      start_valid_q <= product_valid_q;
    end
  end

  always_ff @(posedge gclk_front) begin
    start_x_q    <= fold ? minus_x0 : 20'(product_x0_q);
    start_z_q    <= {phase[17] ^ fold, phase[16:0]};
    start_side_q <= product_side_q;
  end

  // r+3 to r+23: circular rotation of (x, 0, z)
  logic [19:0] chain_x    [STAGES+1];
  logic [19:0] chain_y    [STAGES+1];
  logic [17:0] chain_z    [STAGES+1];
  side_t       chain_side [STAGES+1];

  assign chain_valid[0] = start_valid_q;
  assign chain_x[0]     = start_x_q;
  assign chain_y[0]     = 20'd0;
  assign chain_z[0]     = start_z_q;
  assign chain_side[0]  = start_side_q;

  for (genvar k = 0; k < STAGES; k++) begin : gen_rotation
    logic [SIDE_WIDTH-1:0] side_q;

    cfp_cordic_stage #(
      .INDEX                  (k),
      .SIDE_WIDTH             (SIDE_WIDTH),
      .CIRCULAR_ROTATION_ONLY (1'b1)
    ) u_stage (
      .clk           (gclk_stage[k / GROUP_SIZE]),
      .valid_clk     (gclk_stage[k / GROUP_SIZE]),
      .rst_n         (rst_n),
      .in_valid      (chain_valid[k]),
      .in_hyperbolic (1'b0),
      .in_vectoring  (1'b0),
      .in_x          (chain_x[k]),
      .in_y          (chain_y[k]),
      .in_z          (chain_z[k]),
      .in_side       (chain_side[k]),
      .valid_q       (chain_valid[k + 1]),
      .hyperbolic_q  (),
      .vectoring_q   (),
      .x_q           (chain_x[k + 1]),
      .y_q           (chain_y[k + 1]),
      .z_q           (chain_z[k + 1]),
      .side_q        (side_q)
    );

    assign chain_side[k + 1] = side_t'(side_q);
  end

  // r+24: accumulation
  assign acc_valid  = chain_valid[STAGES];
  assign acc_strike = chain_side[STAGES].strike;
  assign acc_value  = chain_x[STAGES];
  assign acc_load   = chain_side[STAGES].load;
  assign last_done  = chain_valid[STAGES] & chain_side[STAGES].last;

endmodule
