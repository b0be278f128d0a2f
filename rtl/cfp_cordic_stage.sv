module cfp_cordic_stage #(
  parameter int INDEX                  = 0,
  parameter int SIDE_WIDTH             = 1,
  parameter bit CIRCULAR_ROTATION_ONLY = 1'b0
) (
  input  logic                  clk,
  input  logic                  valid_clk,
  input  logic                  rst_n,
  input  logic                  in_valid,
  input  logic                  in_hyperbolic,
  input  logic                  in_vectoring,
  input  logic [19:0]           in_x,
  input  logic [19:0]           in_y,
  input  logic [17:0]           in_z,
  input  logic [SIDE_WIDTH-1:0] in_side,
  output logic                  valid_q,
  output logic                  hyperbolic_q,
  output logic                  vectoring_q,
  output logic [19:0]           x_q,
  output logic [19:0]           y_q,
  output logic [17:0]           z_q,
  output logic [SIDE_WIDTH-1:0] side_q
);

  // atan(2^-k) in turns and atanh(2^-k) with 16 fraction bits, both rounded
  localparam int CIRC_ANGLE [21] = '{32768, 19344, 10221, 5188, 2604, 1303, 652, 326, 163, 81, 41,
                                     20, 10, 5, 3, 1, 1, 0, 0, 0, 0};
  localparam int HYP_ANGLE [21]  = '{35999, 16739, 8235, 4101, 4101, 2049, 1024, 512, 256, 128, 64,
                                     32, 16, 8, 8, 4, 2, 1, 1, 0, 0};

  // hyperbolic shifts repeat 4 and 13
  localparam int HYP_SHIFT [21]  = '{1, 2, 3, 4, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 13, 14, 15, 16, 17, 18, 19};

  // on a 20-bit word a shift of 20 gives the same sign bits as a shift of 19
  localparam int CIRC_SHIFT = INDEX < 19 ? INDEX : 19;

  logic hyperbolic;
  logic vectoring;

  if (CIRCULAR_ROTATION_ONLY) begin : gen_fixed_mode
    assign hyperbolic   = 1'b0;
    assign vectoring    = 1'b0;
    assign hyperbolic_q = 1'b0;
    assign vectoring_q  = 1'b0;
  end else begin : gen_mode
    assign hyperbolic = in_hyperbolic;
    assign vectoring  = in_vectoring;

    always_ff @(posedge clk) begin
      hyperbolic_q <= in_hyperbolic;
      vectoring_q  <= in_vectoring;
    end
  end

  // direction from the sign of the previous stage
  logic up;

  assign up = vectoring ? in_y[19] : ~in_z[17];

  // shifted terms
  logic signed [19:0] delta_x;
  logic signed [19:0] delta_y;

  assign delta_x = hyperbolic ? $signed(in_y) >>> HYP_SHIFT[INDEX] : $signed(in_y) >>> CIRC_SHIFT;
  assign delta_y = hyperbolic ? $signed(in_x) >>> HYP_SHIFT[INDEX] : $signed(in_x) >>> CIRC_SHIFT;

  // one add or subtract per register
  logic        subtract_x;
  logic        subtract_y;
  logic [19:0] x_next;
  logic [19:0] y_next;
  logic [17:0] z_next;

  assign subtract_x = up ^ hyperbolic;
  assign subtract_y = ~up;

  cfp_add #(.WIDTH(20)) u_add_x (
    .a        (in_x),
    .b        (delta_x ^ {20{subtract_x}}),
    .carry_in (subtract_x),
    .sum      (x_next)
  );

  cfp_add #(.WIDTH(20)) u_add_y (
    .a        (in_y),
    .b        (delta_y ^ {20{subtract_y}}),
    .carry_in (subtract_y),
    .sum      (y_next)
  );

  // the last stages add no angle in either mode
  if (CIRC_ANGLE[INDEX] == 0 && (HYP_ANGLE[INDEX] == 0 || CIRCULAR_ROTATION_ONLY)) begin : gen_no_angle
    assign z_next = in_z;
  end else begin : gen_angle
    logic [17:0] angle;

    assign angle = hyperbolic ? 18'(HYP_ANGLE[INDEX]) : 18'(CIRC_ANGLE[INDEX]);

    cfp_add #(.WIDTH(18)) u_add_z (
      .a        (in_z),
      .b        (angle ^ {18{up}}),
      .carry_in (up),
      .sum      (z_next)
    );
  end

  // valid_clk must see an edge in the cycle after the stage has loaded, so that valid_q clears
  always_ff @(posedge valid_clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    x_q    <= x_next;
    y_q    <= y_next;
    z_q    <= z_next;
    side_q <= in_side;
  end

endmodule
