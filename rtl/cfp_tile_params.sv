module cfp_tile_params (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         bcast_valid,
  input  logic [4:0]   bcast_addr,
  input  logic [63:0]  bcast_data,

  output logic         slice_start,
  output logic [4:0]   strike_count,
  output logic [4:0]   node_count,

  // fixed-point parameters of the running slice
  output logic [19:0]  kappa_fixed,
  output logic [19:0]  sigma_fixed,
  output logic [19:0]  rho_fixed,
  output logic [19:0]  tau_fixed,
  output logic [19:0]  du_fixed,

  // mantissa and exponent: 0 kappa, 1 theta, 2 sigma, 3 v0, 4 tau, 5 du
  input  logic [2:0]   mantissa_select,
  output logic [19:0]  selected_mantissa,
  output logic [8:0]   selected_exponent,
  input  logic [3:0]   strike_select,
  output logic [19:0]  strike_mantissa,
  output logic [8:0]   strike_exponent,
  output logic [19:0]  forward_mantissa,
  output logic [8:0]   forward_exponent,

  // slice constants written by the prologue
  input  logic         constant_write_0,
  input  logic [3:0]   constant_index_0,
  input  logic [19:0]  constant_data_0,
  input  logic         constant_write_1,
  input  logic [3:0]   constant_index_1,
  input  logic [19:0]  constant_data_1,
  output logic [19:0]  constant_value [14],

  input  logic         phase_write,
  input  logic [3:0]   phase_index,
  input  logic [23:0]  phase_data,
  output logic [383:0] kt_flat,

  // literal operands of the multiply-add
  output logic [19:0]  one_p,
  output logic [19:0]  two_p,
  output logic [19:0]  inv_two_pi_p,
  output logic [19:0]  two_ln2_w
);

  localparam int ADDRESS_KAPPA = 1;
  localparam int ADDRESS_THETA = 2;
  localparam int ADDRESS_SIGMA = 3;
  localparam int ADDRESS_RHO   = 4;
  localparam int ADDRESS_V0    = 5;
  localparam int ADDRESS_TAU   = 6;
  localparam int ADDRESS_F     = 7;
  localparam int ADDRESS_DU    = 8;

  assign one_p        = 20'd65536;
  assign two_p        = 20'd131072;
  assign inv_two_pi_p = 20'd10430;
  assign two_ln2_w    = 20'd5678;

  // port registers; the address is decoded ahead of them, so that the start word and the shadow
  // writes leave registers directly for their wide fan-out
  logic [31:0] word_q;
  logic [48:0] data_q;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      word_q <= '0;
    end else begin
      word_q <= bcast_valid ? 32'(1) << bcast_addr : 32'd0;
    end
  end

  always_ff @(posedge clk_core) begin
    data_q <= bcast_data[48:0];
  end

  assign slice_start = word_q[0];

  // shadow words, one clock gate each, copied at the start word
  logic [19:0] shadow_fixed  [1:8];
  logic [28:0] shadow_scaled [1:8];
  logic [28:0] shadow_strike [16];

  for (genvar a = 1; a <= 8; a++) begin : gen_shadow
    logic        gated_clk;
    logic [19:0] fixed_q;
    logic [28:0] scaled_q;

    cfp_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (~rst_n | word_q[a]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      fixed_q  <= data_q[19:0];
      scaled_q <= data_q[48:20];
    end

    assign shadow_fixed[a]  = fixed_q;
    assign shadow_scaled[a] = scaled_q;
  end

  for (genvar s = 0; s < 16; s++) begin : gen_shadow_strike
    logic        gated_clk;
    logic [28:0] scaled_q;

    cfp_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (~rst_n | word_q[16+s]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      scaled_q <= data_q[48:20];
    end

    assign shadow_strike[s] = scaled_q;
  end

  // running slice
  logic        start_clk;
  logic [28:0] scaled_q [7];

  cfp_clock_gate u_start_gate (
    .clk         (clk_core),
    .enable      (~rst_n | slice_start),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk) begin
    strike_count <= data_q[12:8];
    node_count   <= {1'b0, data_q[16:13]} + 5'd1;
    kappa_fixed  <= shadow_fixed[ADDRESS_KAPPA];
    sigma_fixed  <= shadow_fixed[ADDRESS_SIGMA];
    rho_fixed    <= shadow_fixed[ADDRESS_RHO];
    tau_fixed    <= shadow_fixed[ADDRESS_TAU];
    du_fixed     <= shadow_fixed[ADDRESS_DU];
    scaled_q[0]  <= shadow_scaled[ADDRESS_KAPPA];
    scaled_q[1]  <= shadow_scaled[ADDRESS_THETA];
    scaled_q[2]  <= shadow_scaled[ADDRESS_SIGMA];
    scaled_q[3]  <= shadow_scaled[ADDRESS_V0];
    scaled_q[4]  <= shadow_scaled[ADDRESS_TAU];
    scaled_q[5]  <= shadow_scaled[ADDRESS_DU];
    scaled_q[6]  <= shadow_scaled[ADDRESS_F];
  end

  always_comb begin
    case (mantissa_select)
      3'd0:    {selected_exponent, selected_mantissa} = scaled_q[0];
      3'd1:    {selected_exponent, selected_mantissa} = scaled_q[1];
      3'd2:    {selected_exponent, selected_mantissa} = scaled_q[2];
      3'd3:    {selected_exponent, selected_mantissa} = scaled_q[3];
      3'd4:    {selected_exponent, selected_mantissa} = scaled_q[4];
      default: {selected_exponent, selected_mantissa} = scaled_q[5];
    endcase
  end

  assign {forward_exponent, forward_mantissa} = scaled_q[6];

  // The phase and constant data are held at 0 between writes, so the data pins of the strike and
  // constant words stay still while the result buses move.
  logic [23:0] phase_value;
  logic [19:0] constant_value_0;
  logic [19:0] constant_value_1;

  assign phase_value      = phase_data & {24{phase_write}};
  assign constant_value_0 = constant_data_0 & {20{constant_write_0}};
  assign constant_value_1 = constant_data_1 & {20{constant_write_1}};

  // A strike's mantissa and exponent make way for its phase once its KLOG has read them. The rotator
  // reads a phase only after the last KLOG result, and the next start word only after the last rotation.
  logic [28:0] strike_q [16];

  for (genvar s = 0; s < 16; s++) begin : gen_strike
    logic        gated_clk;
    logic        phase_now;
    logic [28:0] value_q;

    assign phase_now = phase_write & (phase_index == 4'(s));

    cfp_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (~rst_n | slice_start | phase_now),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value_q <= slice_start ? shadow_strike[s] : {5'd0, phase_value};
    end

    assign strike_q[s]           = value_q;
    assign kt_flat[24*s +: 24]   = value_q[23:0];
  end

  assign {strike_exponent, strike_mantissa} = strike_q[strike_select];

  // slice constants, from the multiply-add (port 0) or the CORDIC (port 1)
  for (genvar k = 0; k < 14; k++) begin : gen_constant
    logic        gated_clk;
    logic        write_0;
    logic        write_1;
    logic [19:0] value_q;

    assign write_0 = constant_write_0 & (constant_index_0 == 4'(k));
    assign write_1 = constant_write_1 & (constant_index_1 == 4'(k));

    cfp_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (~rst_n | write_0 | write_1),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value_q <= write_0 ? constant_value_0 : constant_value_1;
    end

    assign constant_value[k] = value_q;
  end

endmodule
