module cfp_fp32_sqrt (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,

  input  logic        start,
  input  logic [31:0] operand,
  output logic        idle,

  output logic        done,
  input  logic        take,
  output logic [31:0] result
);

  // One root bit a cycle: 25 bits, the last of which rounds, because the root of an FP32
  // significand never lies exactly halfway between two FP32 values.
  localparam logic [4:0] LAST_STEP = 5'd24;

  localparam logic [31:0] DEFAULT_NAN = 32'hFFC0_0000;

  logic        running_q;
  logic        finish_q;
  logic        done_q;
  logic [4:0]  step_q;
  logic        sign_q;
  logic [7:0]  exponent_q;
  logic        special_q;
  logic [25:0] radicand_q;
  logic [26:0] remainder_q;
  logic [24:0] root_q;

  // operand classes, subnormal operands read as zero
  logic operand_zero;
  logic operand_nan;

  assign operand_zero = operand[30:23] == 8'd0;
  assign operand_nan  = ((operand[30:23] == 8'hFF) & (operand[22:0] != 23'd0)) | (operand[31] & ~operand_zero);

  // one step
  logic [28:0] partial;
  logic [28:0] trial;

  assign partial = {remainder_q, radicand_q[25:24]};
  assign trial   = partial - {2'd0, root_q, 2'b01};

  // control
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      running_q <= 1'b0;
      finish_q  <= 1'b0;
      done_q    <= 1'b0;
    end else begin
      if (start & idle) begin
        running_q <= 1'b1;
      end else if (running_q & (step_q == LAST_STEP)) begin
        running_q <= 1'b0;
      end
      finish_q <= running_q & (step_q == LAST_STEP);
      if (finish_q) begin
        done_q <= 1'b1;
      end else if (take) begin
        done_q <= 1'b0;
      end
    end
  end

  // The radicand x = 1.f, or 2 * 1.f for an odd exponent, is taken as x * 2^48, whose low 24 bits are zero.
  always_ff @(posedge clk) begin
    if (start & idle) begin
      step_q      <= 5'd0;
      sign_q      <= operand_nan | (operand[31] & operand_zero);
      exponent_q  <= (operand[30:23] == 8'hFF) | operand_nan ? 8'hFF
                   : (operand_zero ? 8'd0 : 8'((9'(operand[30:23]) + 9'd127) >> 1));
      special_q   <= operand_nan | operand_zero | (operand[30:23] == 8'hFF);
      radicand_q  <= operand[23] ? {2'b01, operand[22:0], 1'b0} : {1'b1, operand[22:0], 2'b00};
      remainder_q <= 27'd0;
      root_q      <= 25'd0;
    end else if (running_q) begin
      step_q     <= step_q + 5'd1;
      radicand_q <= {radicand_q[23:0], 2'b00};
      if (trial[28]) begin
        remainder_q <= partial[26:0];
        root_q      <= {root_q[23:0], 1'b0};
      end else begin
        remainder_q <= trial[26:0];
        root_q      <= {root_q[23:0], 1'b1};
      end
    end else if (finish_q) begin
      // a NaN is the only special result with its sign and all exponent bits set
      root_q <= special_q ? {2'd0, (sign_q & (exponent_q == 8'hFF)) ? DEFAULT_NAN[22:0] : 23'd0}
                          : {1'b0, root_q[24:1] + {23'd0, root_q[0]}};
    end
  end

  assign idle   = ~running_q & ~finish_q & ~done_q;
  assign done   = done_q;
  assign result = {sign_q, exponent_q, root_q[22:0]};

endmodule
