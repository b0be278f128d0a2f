module cfp_bcast_stage (
  input  logic        clk,
  input  logic        scan_en,

  input  logic        rst_in_n,
  output logic        rst_out_n,

  input  logic        in_valid,
  input  logic        in_desc,
  input  logic [4:0]  in_addr,
  input  logic [63:0] in_data,

  output logic        out_valid,
  output logic        out_desc,
  output logic [4:0]  out_addr,
  output logic [63:0] out_data,

  output logic        tile_valid,
  output logic [4:0]  tile_addr,
  output logic [63:0] tile_data,
  output logic        start_issue
);

  logic        reset_n_q;
  logic        out_valid_q;
  logic        tile_valid_q;
  logic        start_issue_q;
  logic        desc_q;
  logic [4:0]  addr_q;
  logic [63:0] data_q;
  logic        word_clk;

  // column reset, one stage per column
  always_ff @(posedge clk) begin
    reset_n_q <= rst_in_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      out_valid_q   <= 1'b0;
      tile_valid_q  <= 1'b0;
      start_issue_q <= 1'b0;
    end else begin
      out_valid_q   <= in_valid;
      tile_valid_q  <= in_valid & ~in_desc;
      start_issue_q <= in_valid & ~in_desc & (in_addr == 5'd0);
    end
  end

  // word registers, shared by the east output and both tiles
  cfp_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (in_valid | ~reset_n_q),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    desc_q <= in_desc;
    addr_q <= in_addr;
    data_q <= in_data;
  end

  assign rst_out_n   = reset_n_q;
  assign out_valid   = out_valid_q;
  assign out_desc    = desc_q;
  assign out_addr    = addr_q;
  assign out_data    = data_q;
  assign tile_valid  = tile_valid_q;
  assign tile_addr   = addr_q;
  assign tile_data   = data_q;
  assign start_issue = start_issue_q;

endmodule
