module formal_reset #(
  parameter int CYCLES = 24
) (
  input  logic clk,
  output logic start_cycle,
  output logic rst_n
);

  // cycle 0 only sets the start state of both copies, then reset holds for CYCLES cycles
  logic       start_q = 1'b1;
  logic [5:0] count_q = 6'd0;

  always_ff @(posedge clk) begin
    start_q <= 1'b0;
    if (count_q != 6'(CYCLES + 1)) begin
      count_q <= count_q + 6'd1;
    end
  end

  assign start_cycle = start_q;
  assign rst_n       = count_q == 6'(CYCLES + 1);

endmodule

module formal_quiet (
  input  logic clk,
  input  logic start_cycle,
  input  logic rst_n,
  input  logic signal,
  output logic quiet
);

  // quiet falls for good once signal is seen high in a reset cycle after the first reset edge
  logic reset_seen_q = 1'b0;
  logic quiet_q      = 1'b1;

  always_ff @(posedge clk) begin
    reset_seen_q <= ~rst_n & ~start_cycle;
    if (reset_seen_q && !rst_n && signal) begin
      quiet_q <= 1'b0;
    end
  end

  assign quiet = quiet_q;

endmodule
