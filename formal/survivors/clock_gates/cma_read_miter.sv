module cma_read_miter (
  input  logic         clk_core,
  input  logic         in_valid,
  input  logic [9:0]   in_tag,
  input  logic         in_fused,
  input  logic [4:0]   in_modifiers_1,
  input  logic [4:0]   in_modifiers_2,
  input  logic [4:0]   in_shift_1_re,
  input  logic [4:0]   in_shift_1_im,
  input  logic [4:0]   in_shift_2,
  input  logic         in_c_negate,
  input  logic         in_wrap_im,
  input  logic [39:0]  read_0,
  input  logic [39:0]  read_1,
  input  logic         a1_port_0,
  input  logic         a1_port_1,
  input  logic         b1_port_1,
  input  logic         a2_port_1,
  input  logic [39:0]  a1_other,
  input  logic [39:0]  b1_other,
  input  logic [39:0]  a2_other,
  input  logic [39:0]  b2,
  input  logic [19:0]  c_re,
  input  logic [19:0]  c_im,
  output logic         bad
);

  (* keep *) logic start_cycle;
  logic rst_n;

  // functional mode: scan_en is 1 only in scan shift, where the flops take their scan inputs
  logic scan_en;

  assign scan_en = 1'b0;

  formal_reset u_reset (.clk(clk_core), .start_cycle(start_cycle), .rst_n(rst_n));

  logic        reference_ahead_valid;
  logic [9:0]  reference_ahead_tag;
  logic        reference_out_valid;
  logic [9:0]  reference_out_tag;
  logic [19:0] reference_re;
  logic [19:0] reference_im;
  logic        mutant_ahead_valid;
  logic [9:0]  mutant_ahead_tag;
  logic        mutant_out_valid;
  logic [9:0]  mutant_out_tag;
  logic [19:0] mutant_re;
  logic [19:0] mutant_im;

  reference_unit reference (
    .clk_core (clk_core),
    .rst_n (rst_n),
    .scan_en (scan_en),
    .in_valid (in_valid),
    .in_tag (in_tag),
    .in_fused (in_fused),
    .in_modifiers_1 (in_modifiers_1),
    .in_modifiers_2 (in_modifiers_2),
    .in_shift_1_re (in_shift_1_re),
    .in_shift_1_im (in_shift_1_im),
    .in_shift_2 (in_shift_2),
    .in_c_negate (in_c_negate),
    .in_wrap_im (in_wrap_im),
    .read_0 (read_0),
    .read_1 (read_1),
    .a1_port_0 (a1_port_0),
    .a1_port_1 (a1_port_1),
    .b1_port_1 (b1_port_1),
    .a2_port_1 (a2_port_1),
    .a1_other (a1_other),
    .b1_other (b1_other),
    .a2_other (a2_other),
    .b2 (b2),
    .c_re (c_re),
    .c_im (c_im),
    .ahead_valid (reference_ahead_valid),
    .ahead_tag (reference_ahead_tag),
    .out_valid (reference_out_valid),
    .out_tag (reference_out_tag),
    .re_q (reference_re),
    .im_q (reference_im)
  );

  mutant_unit mutant (
    .clk_core (clk_core),
    .rst_n (rst_n),
    .scan_en (scan_en),
    .in_valid (in_valid),
    .in_tag (in_tag),
    .in_fused (in_fused),
    .in_modifiers_1 (in_modifiers_1),
    .in_modifiers_2 (in_modifiers_2),
    .in_shift_1_re (in_shift_1_re),
    .in_shift_1_im (in_shift_1_im),
    .in_shift_2 (in_shift_2),
    .in_c_negate (in_c_negate),
    .in_wrap_im (in_wrap_im),
    .read_0 (read_0),
    .read_1 (read_1),
    .a1_port_0 (a1_port_0),
    .a1_port_1 (a1_port_1),
    .b1_port_1 (b1_port_1),
    .a2_port_1 (a2_port_1),
    .a1_other (a1_other),
    .b1_other (b1_other),
    .a2_other (a2_other),
    .b2 (b2),
    .c_re (c_re),
    .c_im (c_im),
    .ahead_valid (mutant_ahead_valid),
    .ahead_tag (mutant_ahead_tag),
    .out_valid (mutant_out_valid),
    .out_tag (mutant_out_tag),
    .re_q (mutant_re),
    .im_q (mutant_im)
  );

  // cfp_tile reads re_q, im_q and out_tag only with out_valid: as write data, context and word of a
  // context word (cma_to_word) and as data and index of a constant (constant_write_0). cfp_seq
  // acts on ahead_tag only with ahead_valid, because its word hits are masked by its context hits.
  logic control_equal;

  assign control_equal = reference_ahead_valid == mutant_ahead_valid && reference_out_valid == mutant_out_valid
                         && (!reference_ahead_valid || reference_ahead_tag == mutant_ahead_tag);

  assign bad = rst_n & ~(control_equal && (!reference_out_valid
                                            || (reference_re == mutant_re && reference_im == mutant_im
                                                && reference_out_tag == mutant_out_tag)));

endmodule
