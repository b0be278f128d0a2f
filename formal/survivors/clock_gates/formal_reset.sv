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
