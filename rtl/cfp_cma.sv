module cfp_cma #(
  parameter int TAG_WIDTH = 10
) (
  input  logic                clk_core,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                in_valid,
  input  logic [TAG_WIDTH-1:0] in_tag,
  input  logic                in_fused,
  input  logic [4:0]          in_modifiers_1,
  input  logic [4:0]          in_modifiers_2,
  input  logic [4:0]          in_shift_1_re,
  input  logic [4:0]          in_shift_1_im,
  input  logic [4:0]          in_shift_2,
  input  logic                in_c_negate,
  input  logic                in_wrap_im,

  // operands: the read ports feed a1, b1 and a2 where their flags are set, the other inputs otherwise
  input  logic [39:0]         read_0,
  input  logic [39:0]         read_1,
  input  logic                a1_port_0,
  input  logic                a1_port_1,
  input  logic                b1_port_1,
  input  logic                a2_port_1,
  input  logic [39:0]         a1_other,
  input  logic [39:0]         b1_other,
  input  logic [39:0]         a2_other,
  input  logic [39:0]         b2,
  input  logic signed [19:0]  c_re,
  input  logic signed [19:0]  c_im,

  output logic                ahead_valid,
  output logic [TAG_WIDTH-1:0] ahead_tag,
  output logic                out_valid,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic [19:0]         re_q,
  output logic [19:0]         im_q
);

  // modifier bits, as in the model's product()
  localparam int NEGATE = 4;
  localparam int CONJ_A = 3;
  localparam int CONJ_B = 2;
  localparam int REAL_A = 1;
  localparam int DIAG   = 0;

  // operation stages: issue cycle t is stage 0, the result leaves stage 5
  logic [5:1]                op_valid_q;
  logic [5:1][TAG_WIDTH-1:0] op_tag_q;
  logic [4:1]                op_fused_q;
  logic [4:1]                op_wrap_q;
  logic [3:1]                op_c_negate_q;
  logic [4:0]                second_modifiers_q;
  logic [4:0]                second_shift_q;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      op_valid_q <= '0;
    end else begin
      op_valid_q <= {op_valid_q[4:1], in_valid};
    end
  end

  // operand registers: product 1 at the end of t, product 2 at the end of t+1
  logic               take_second;
  logic               product_valid_q;
  logic signed [19:0] a_re_q;
  logic signed [19:0] a_im_q;
  logic signed [19:0] a_ri_q;
  logic signed [19:0] b_re_q;
  logic signed [19:0] b_im_q;
  logic [4:0]         modifiers_q;
  logic [4:0]         shift_re_q;
  logic [4:0]         shift_im_q;

  assign take_second = op_valid_q[1] & op_fused_q[1];

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      product_valid_q <= 1'b0;
    end else begin
      product_valid_q <= in_valid | take_second;
    end
  end

  logic operand_clk;

  cfp_clock_gate u_operand_gate (
    .clk         (clk_core),
    .enable      (~rst_n | in_valid | take_second),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  // The operation fields share the operand gate. The second product's cycle loads them with idle
  // inputs, which nothing reads, because op_valid_q[1] is 0 in the cycle after it.
  always_ff @(posedge operand_clk) begin
    op_tag_q[1]        <= in_tag;
    op_fused_q[1]      <= in_fused;
    op_wrap_q[1]       <= in_wrap_im;
    op_c_negate_q[1]   <= in_c_negate;
    second_modifiers_q <= in_modifiers_2;
    second_shift_q     <= in_shift_2;
  end

  // The read data enter the operand registers through one and-or level; every select and the
  // operands that do not come from the register file are early.
  logic        diag_1;
  logic        diag_2;
  logic [19:0] port_0_a;
  logic [19:0] port_1_a;
  logic [19:0] port_0_re_ri;
  logic [19:0] port_0_im_ri;
  logic [19:0] port_1_re_ri;
  logic [19:0] port_1_im_ri;
  logic [19:0] port_1_b;
  logic [39:0] other_a;
  logic [19:0] other_ri;
  logic [39:0] other_b;

  assign diag_1       = in_modifiers_1[DIAG];
  assign diag_2       = second_modifiers_q[DIAG];
  assign port_0_a     = {20{in_valid & a1_port_0}};
  assign port_1_a     = {20{(in_valid & a1_port_1) | (~in_valid & a2_port_1)}};
  assign port_0_re_ri = {20{in_valid & ~diag_1 & a1_port_0}};
  assign port_0_im_ri = {20{in_valid & diag_1 & a1_port_0}};
  assign port_1_re_ri = {20{(in_valid & ~diag_1 & a1_port_1) | (~in_valid & ~diag_2 & a2_port_1)}};
  assign port_1_im_ri = {20{(in_valid & diag_1 & a1_port_1) | (~in_valid & diag_2 & a2_port_1)}};
  assign port_1_b     = {20{in_valid & b1_port_1}};
  assign other_a      = in_valid ? a1_other : a2_other;
  assign other_ri     = in_valid ? (diag_1 ? a1_other[19:0] : a1_other[39:20])
                                 : (diag_2 ? a2_other[19:0] : a2_other[39:20]);
  assign other_b      = in_valid ? b1_other : b2;

  always_ff @(posedge operand_clk) begin
    a_re_q <= (port_0_a & read_0[39:20]) | (port_1_a & read_1[39:20]) | other_a[39:20];
    a_im_q <= (port_0_a & read_0[19:0]) | (port_1_a & read_1[19:0]) | other_a[19:0];
    a_ri_q <= (port_0_re_ri & read_0[39:20]) | (port_0_im_ri & read_0[19:0])
            | (port_1_re_ri & read_1[39:20]) | (port_1_im_ri & read_1[19:0]) | other_ri;
    b_re_q <= (port_1_b & read_1[39:20]) | other_b[39:20];
    b_im_q <= (port_1_b & read_1[19:0]) | other_b[19:0];
    if (in_valid) begin
      modifiers_q <= in_modifiers_1;
      shift_re_q  <= in_shift_1_re;
      shift_im_q  <= in_shift_1_im;
    end else begin
      modifiers_q <= second_modifiers_q;
      shift_re_q  <= second_shift_q;
      shift_im_q  <= second_shift_q;
    end
  end

  // term signs: real part rr and ii, imaginary part ri (or ii under diag) and ir
  logic sign_a;
  logic sign_b;
  logic rr_negate;
  logic ii_re_enable;
  logic ii_re_negate;
  logic first_im_enable;
  logic first_im_negate;
  logic ir_enable;
  logic ir_negate;

  assign sign_a          = modifiers_q[CONJ_A];
  assign sign_b          = modifiers_q[CONJ_B];
  assign rr_negate       = modifiers_q[NEGATE];
  assign ii_re_enable    = ~modifiers_q[DIAG] & ~modifiers_q[REAL_A];
  assign ii_re_negate    = ~(modifiers_q[NEGATE] ^ sign_a ^ sign_b);
  assign first_im_enable = ~(modifiers_q[DIAG] & modifiers_q[REAL_A]);
  assign first_im_negate = modifiers_q[DIAG] ? (modifiers_q[NEGATE] ^ sign_a ^ sign_b)
                                             : (modifiers_q[NEGATE] ^ sign_b);
  assign ir_enable       = ~modifiers_q[DIAG] & ~modifiers_q[REAL_A];
  assign ir_negate       = modifiers_q[NEGATE] ^ sign_a;

  // stage M1: each real product, signed and masked, reduced to a sum and a carry row; the
  // rounding half rides in the rr and ri trees
  logic [40:0] round_re;
  logic [40:0] round_im;
  logic [40:0] rr_sum;
  logic [40:0] rr_carry;
  logic [40:0] ii_sum;
  logic [40:0] ii_carry;
  logic [40:0] ri_sum;
  logic [40:0] ri_carry;
  logic [40:0] ir_sum;
  logic [40:0] ir_carry;

  assign round_re = 41'd1 << (shift_re_q - 5'd1);
  assign round_im = 41'd1 << (shift_im_q - 5'd1);

  cfp_mul #(.A_WIDTH(20), .B_WIDTH(20), .WIDTH(41)) u_rr (
    .a      (a_re_q),
    .b      (b_re_q),
    .negate (rr_negate),
    .addend (round_re),
    .sum    (rr_sum),
    .carry  (rr_carry)
  );

  cfp_mul #(.A_WIDTH(20), .B_WIDTH(20), .ADDEND(1'b0), .WIDTH(41)) u_ii (
    .a      (a_im_q),
    .b      (b_im_q & {20{ii_re_enable}}),
    .negate (ii_re_negate),
    .addend ('0),
    .sum    (ii_sum),
    .carry  (ii_carry)
  );

  cfp_mul #(.A_WIDTH(20), .B_WIDTH(20), .WIDTH(41)) u_ri (
    .a      (a_ri_q),
    .b      (b_im_q & {20{first_im_enable}}),
    .negate (first_im_negate),
    .addend (round_im),
    .sum    (ri_sum),
    .carry  (ri_carry)
  );

  cfp_mul #(.A_WIDTH(20), .B_WIDTH(20), .ADDEND(1'b0), .WIDTH(41)) u_ir (
    .a      (a_im_q),
    .b      (b_re_q & {20{ir_enable}}),
    .negate (ir_negate),
    .addend ('0),
    .sum    (ir_sum),
    .carry  (ir_carry)
  );

  logic               m1_valid_q;
  logic [81:0]        rr_q;
  logic [81:0]        ii_q;
  logic [81:0]        ri_q;
  logic [81:0]        ir_q;
  logic [4:0]         m1_shift_re_q;
  logic [4:0]         m1_shift_im_q;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      m1_valid_q <= 1'b0;
    end else begin
      m1_valid_q <= product_valid_q;
    end
  end

  logic product_clk;

  cfp_clock_gate u_product_gate (
    .clk         (clk_core),
    .enable      (~rst_n | product_valid_q),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  // the ri product is ai bi under diag: its a operand was chosen at capture
  always_ff @(posedge product_clk) begin
    rr_q             <= {rr_carry, rr_sum};
    ii_q             <= {ii_carry, ii_sum};
    ri_q             <= {ri_carry, ri_sum};
    ir_q             <= {ir_carry, ir_sum};
    m1_shift_re_q    <= shift_re_q;
    m1_shift_im_q    <= shift_im_q;
    op_tag_q[2]      <= op_tag_q[1];
    op_fused_q[2]    <= op_fused_q[1];
    op_wrap_q[2]     <= op_wrap_q[1];
    op_c_negate_q[2] <= op_c_negate_q[1];
  end

  // stage M2: sum of the two row pairs
  logic [40:0]        sum_re_row;
  logic [40:0]        carry_re_row;
  logic [40:0]        sum_im_row;
  logic [40:0]        carry_im_row;
  logic signed [40:0] sum_re;
  logic signed [40:0] sum_im;

  cfp_csa_tree #(.WIDTH(41), .ROWS(4)) u_tree_re (.rows({rr_q, ii_q}), .sum(sum_re_row), .carry(carry_re_row));
  cfp_csa_tree #(.WIDTH(41), .ROWS(4)) u_tree_im (.rows({ri_q, ir_q}), .sum(sum_im_row), .carry(carry_im_row));

  // the top bits are added for both carries from the low 30 and chosen late, a carry select
  logic [30:0] low_re;
  logic [30:0] low_im;
  logic [10:0] high_re [2];
  logic [10:0] high_im [2];

  cfp_add #(.WIDTH(31)) u_low_re (
    .a ({1'b0, sum_re_row[29:0]}), .b ({1'b0, carry_re_row[29:0]}), .carry_in (1'b0), .sum (low_re)
  );

  cfp_add #(.WIDTH(31)) u_low_im (
    .a ({1'b0, sum_im_row[29:0]}), .b ({1'b0, carry_im_row[29:0]}), .carry_in (1'b0), .sum (low_im)
  );

  for (genvar k = 0; k < 2; k++) begin : gen_high
    cfp_add #(.WIDTH(11)) u_high_re (
      .a (sum_re_row[40:30]), .b (carry_re_row[40:30]), .carry_in (1'(k)), .sum (high_re[k])
    );

    cfp_add #(.WIDTH(11)) u_high_im (
      .a (sum_im_row[40:30]), .b (carry_im_row[40:30]), .carry_in (1'(k)), .sum (high_im[k])
    );
  end

  assign sum_re = {low_re[30] ? high_re[1] : high_re[0], low_re[29:0]};
  assign sum_im = {low_im[30] ? high_im[1] : high_im[0], low_im[29:0]};

  logic signed [40:0] sum_re_q;
  logic signed [40:0] sum_im_q;
  logic [4:0]         m2_shift_re_q;
  logic [4:0]         m2_shift_im_q;
  logic               sum_clk;

  cfp_clock_gate u_sum_gate (
    .clk         (clk_core),
    .enable      (~rst_n | m1_valid_q),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_re_q         <= sum_re;
    sum_im_q         <= sum_im;
    m2_shift_re_q    <= m1_shift_re_q;
    m2_shift_im_q    <= m1_shift_im_q;
    op_tag_q[3]      <= op_tag_q[2];
    op_fused_q[3]    <= op_fused_q[2];
    op_wrap_q[3]     <= op_wrap_q[2];
    op_c_negate_q[3] <= op_c_negate_q[2];
  end

  // addend, taken at t+2
  logic signed [19:0] c_re_q;
  logic signed [19:0] c_im_q;

  logic addend_clk;

  cfp_clock_gate u_addend_gate (
    .clk         (clk_core),
    .enable      (~rst_n | op_valid_q[2]),
    .test_enable (scan_en),
    .gated_clk   (addend_clk)
  );

  always_ff @(posedge addend_clk) begin
    c_re_q <= c_re;
    c_im_q <= c_im;
  end

  // stage M3: a first product drops its shifted bits and takes the addend, which leaves the final
  // stage a single add
  logic [41:0]        shifted_re;
  logic [41:0]        shifted_im;
  logic [41:0]        first_re;
  logic [41:0]        first_im;
  logic signed [41:0] first_re_q;
  logic signed [41:0] first_im_q;

  assign shifted_re = 42'(sum_re_q >>> m2_shift_re_q);
  assign shifted_im = 42'(sum_im_q >>> m2_shift_im_q);

  cfp_add #(.WIDTH(42)) u_first_re (
    .a        (shifted_re),
    .b        (op_c_negate_q[3] ? ~42'(c_re_q) : 42'(c_re_q)),
    .carry_in (op_c_negate_q[3]),
    .sum      (first_re)
  );

  cfp_add #(.WIDTH(42)) u_first_im (.a(shifted_im), .b(42'(c_im_q)), .carry_in(1'b0), .sum(first_im));

  // an operation in stage 3 has its first product in M2
  logic first_clk;

  cfp_clock_gate u_first_gate (
    .clk         (clk_core),
    .enable      (~rst_n | op_valid_q[3]),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_re_q    <= first_re;
    first_im_q    <= first_im;
    op_tag_q[4]   <= op_tag_q[3];
    op_fused_q[4] <= op_fused_q[3];
    op_wrap_q[4]  <= op_wrap_q[3];
  end

  // The second product's shift is 12, 15 or 16 in every fused operation of the list, so the final stage
  // drops its bits with a three-way select rather than a shifter, in the same cycle as the add.
  function automatic logic signed [40:0] second_rounded(input logic signed [40:0] sum, input logic [4:0] shift);
    case (shift)
      5'd15:   return sum >>> 15;
      5'd16:   return sum >>> 16;
      default: return sum >>> 12;
    endcase
  endfunction

  // final add of both products and the addend, then saturation or wrap
  logic signed [41:0] second_re;
  logic signed [41:0] second_im;
  logic signed [41:0] total_re;
  logic signed [41:0] total_im;
  logic [19:0]        result_re;
  logic [19:0]        result_im;

  assign second_re = op_fused_q[4] ? 42'(second_rounded(sum_re_q, m2_shift_re_q)) : 42'sd0;
  assign second_im = op_fused_q[4] ? 42'(second_rounded(sum_im_q, m2_shift_im_q)) : 42'sd0;

  cfp_add #(.WIDTH(42)) u_total_re (.a(first_re_q), .b(second_re), .carry_in(1'b0), .sum(total_re));
  cfp_add #(.WIDTH(42)) u_total_im (.a(first_im_q), .b(second_im), .carry_in(1'b0), .sum(total_im));

  function automatic logic [19:0] saturate(input logic signed [41:0] value);
    if (value > 42'sd524287) begin
      return 20'h7ffff;
    end
    if (value < -42'sd524288) begin
      return 20'h80000;
    end
    return value[19:0];
  endfunction

  assign result_re = saturate(total_re);
  assign result_im = op_wrap_q[4] ? total_im[19:0] : saturate(total_im);

  logic result_clk;

  cfp_clock_gate u_result_gate (
    .clk         (clk_core),
    .enable      (~rst_n | op_valid_q[4]),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    re_q        <= result_re;
    im_q        <= result_im;
    op_tag_q[5] <= op_tag_q[4];
  end

  // the result of the next cycle, for decoding ahead
  assign ahead_valid = op_valid_q[4];
  assign ahead_tag   = op_tag_q[4];

  assign out_valid = op_valid_q[5];
  assign out_tag   = op_tag_q[5];

endmodule
