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

  input  logic signed [19:0]  a1_re,
  input  logic signed [19:0]  a1_im,
  input  logic signed [19:0]  b1_re,
  input  logic signed [19:0]  b1_im,
  input  logic signed [19:0]  a2_re,
  input  logic signed [19:0]  a2_im,
  input  logic signed [19:0]  b2_re,
  input  logic signed [19:0]  b2_im,
  input  logic signed [19:0]  c_re,
  input  logic signed [19:0]  c_im,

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
  logic [5:1]          op_valid_q;
  logic [TAG_WIDTH-1:0] op_tag_q [5:1];
  logic [5:1]          op_fused_q;
  logic [5:1]          op_wrap_q;
  logic [3:1]          op_c_negate_q;
  logic [4:0]          second_modifiers_q;
  logic [4:0]          second_shift_q;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      op_valid_q <= '0;
    end else begin
      op_valid_q <= {op_valid_q[4:1], in_valid};
    end
  end

  always_ff @(posedge clk_core) begin
    op_tag_q[1]      <= in_tag;
    op_fused_q[1]    <= in_fused;
    op_wrap_q[1]     <= in_wrap_im;
    op_c_negate_q[1] <= in_c_negate;
    for (int k = 2; k <= 5; k++) begin
      op_tag_q[k]   <= op_tag_q[k-1];
      op_fused_q[k] <= op_fused_q[k-1];
      op_wrap_q[k]  <= op_wrap_q[k-1];
    end
    op_c_negate_q[2] <= op_c_negate_q[1];
    op_c_negate_q[3] <= op_c_negate_q[2];
    if (in_valid) begin
      second_modifiers_q <= in_modifiers_2;
      second_shift_q     <= in_shift_2;
    end
  end

  // operand registers: product 1 at the end of t, product 2 at the end of t+1
  logic               take_second;
  logic               product_valid_q;
  logic               product_second_q;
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

  always_ff @(posedge clk_core) begin
    product_second_q <= take_second;
  end

  logic operand_clk;

  cfp_clock_gate u_operand_gate (
    .clk         (clk_core),
    .enable      (~rst_n | in_valid | take_second),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    if (in_valid) begin
      a_re_q      <= a1_re;
      a_im_q      <= a1_im;
      a_ri_q      <= in_modifiers_1[DIAG] ? a1_im : a1_re;
      b_re_q      <= b1_re;
      b_im_q      <= b1_im;
      modifiers_q <= in_modifiers_1;
      shift_re_q  <= in_shift_1_re;
      shift_im_q  <= in_shift_1_im;
    end else begin
      a_re_q      <= a2_re;
      a_im_q      <= a2_im;
      a_ri_q      <= second_modifiers_q[DIAG] ? a2_im : a2_re;
      b_re_q      <= b2_re;
      b_im_q      <= b2_im;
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

  // stage M1: each real product as three partial products over 6, 7 and 7 bits of b
  function automatic logic [80:0] parts(input logic signed [19:0] a, input logic [19:0] b);
    logic signed [26:0] high;
    logic signed [26:0] middle;
    logic signed [26:0] low;
    high   = a * $signed(b[19:14]);
    middle = a * $signed({1'b0, b[13:7]});
    low    = a * $signed({1'b0, b[6:0]});
    return {high, middle, low};
  endfunction

  logic               m1_valid_q;
  logic               m1_second_q;
  logic [80:0]        rr_q;
  logic [80:0]        ii_q;
  logic [80:0]        ri_q;
  logic [80:0]        ir_q;
  logic               rr_negate_q;
  logic               ii_re_enable_q;
  logic               ii_re_negate_q;
  logic               first_im_enable_q;
  logic               first_im_negate_q;
  logic               ir_enable_q;
  logic               ir_negate_q;
  logic [4:0]         m1_shift_re_q;
  logic [4:0]         m1_shift_im_q;
  logic [40:0]        round_re_q;
  logic [40:0]        round_im_q;

  // half an output step for rounding, plus the ones that complete the inverted rows
  logic [40:0] round_re;
  logic [40:0] round_im;

  assign round_re = (41'd1 << (shift_re_q - 5'd1))
                  + {39'd0, rr_negate, rr_negate}
                  + {39'd0, ii_re_enable & ii_re_negate, ii_re_enable & ii_re_negate};
  assign round_im = (41'd1 << (shift_im_q - 5'd1))
                  + {39'd0, first_im_enable & first_im_negate, first_im_enable & first_im_negate}
                  + {39'd0, ir_enable & ir_negate, ir_enable & ir_negate};

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      m1_valid_q <= 1'b0;
    end else begin
      m1_valid_q <= product_valid_q;
    end
  end

  // the ri product is ai bi under diag: its a operand was chosen at capture
  always_ff @(posedge clk_core) begin
    m1_second_q       <= product_second_q;
    rr_q              <= parts(a_re_q, b_re_q);
    ii_q              <= parts(a_im_q, b_im_q);
    ri_q              <= parts(a_ri_q, b_im_q);
    ir_q              <= parts(a_im_q, b_re_q);
    rr_negate_q       <= rr_negate;
    ii_re_enable_q    <= ii_re_enable;
    ii_re_negate_q    <= ii_re_negate;
    first_im_enable_q <= first_im_enable;
    first_im_negate_q <= first_im_negate;
    ir_enable_q       <= ir_enable;
    ir_negate_q       <= ir_negate;
    m1_shift_re_q     <= shift_re_q;
    m1_shift_im_q     <= shift_im_q;
    round_re_q        <= round_re;
    round_im_q        <= round_im;
  end

  // stage M2: signed sum of the partial products and the rounding half
  function automatic logic [40:0] rows(input logic [80:0] value, input logic enable, input logic negate);
    logic [40:0] high;
    logic [40:0] middle;
    logic [40:0] low;
    high   = 41'($signed(value[80:54])) << 14;
    middle = 41'($signed(value[53:27])) << 7;
    low    = 41'($signed(value[26:0]));
    if (!enable) begin
      return '0;
    end
    return negate ? (~high + ~middle + ~low) : (high + middle + low);
  endfunction

  logic signed [40:0] sum_re;
  logic signed [40:0] sum_im;

  assign sum_re = rows(rr_q, 1'b1, rr_negate_q)
                + rows(ii_q, ii_re_enable_q, ii_re_negate_q)
                + round_re_q;
  assign sum_im = rows(ri_q, first_im_enable_q, first_im_negate_q)
                + rows(ir_q, ir_enable_q, ir_negate_q)
                + round_im_q;

  logic               m2_valid_q;
  logic               m2_second_q;
  logic signed [40:0] sum_re_q;
  logic signed [40:0] sum_im_q;
  logic [4:0]         m2_shift_re_q;
  logic [4:0]         m2_shift_im_q;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      m2_valid_q <= 1'b0;
    end else begin
      m2_valid_q <= m1_valid_q;
    end
  end

  always_ff @(posedge clk_core) begin
    m2_second_q   <= m1_second_q;
    sum_re_q      <= sum_re;
    sum_im_q      <= sum_im;
    m2_shift_re_q <= m1_shift_re_q;
    m2_shift_im_q <= m1_shift_im_q;
  end

  // stage M3: a first product drops its shifted bits
  logic signed [40:0] first_re_q;
  logic signed [40:0] first_im_q;

  logic first_clk;

  cfp_clock_gate u_first_gate (
    .clk         (clk_core),
    .enable      (~rst_n | (m2_valid_q & ~m2_second_q)),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_re_q <= sum_re_q >>> m2_shift_re_q;
    first_im_q <= sum_im_q >>> m2_shift_im_q;
  end

  // addend, taken at t+2 and held for the final add at t+4
  logic signed [19:0] c_re_q;
  logic signed [19:0] c_im_q;
  logic signed [19:0] c_re_late_q;
  logic signed [19:0] c_im_late_q;
  logic               c_negate_late_q;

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

  always_ff @(posedge clk_core) begin
    c_re_late_q     <= c_re_q;
    c_im_late_q     <= c_im_q;
    c_negate_late_q <= op_c_negate_q[3];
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
  logic signed [41:0] addend_re;
  logic signed [41:0] addend_im;
  logic signed [41:0] total_re;
  logic signed [41:0] total_im;
  logic [19:0]        result_re;
  logic [19:0]        result_im;

  assign second_re = op_fused_q[4] ? 42'(second_rounded(sum_re_q, m2_shift_re_q)) : 42'sd0;
  assign second_im = op_fused_q[4] ? 42'(second_rounded(sum_im_q, m2_shift_im_q)) : 42'sd0;
  assign addend_re = c_negate_late_q ? -42'(c_re_late_q) : 42'(c_re_late_q);
  assign addend_im = 42'(c_im_late_q);
  assign total_re  = 42'(first_re_q) + second_re + addend_re;
  assign total_im  = 42'(first_im_q) + second_im + addend_im;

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
    re_q <= result_re;
    im_q <= result_im;
  end

  assign out_valid = op_valid_q[5];
  assign out_tag   = op_tag_q[5];

endmodule
