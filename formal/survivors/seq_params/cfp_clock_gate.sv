// formal-only stand-in for the clock gate; gate_to_enable.py turns every instance into clock enables
(* blackbox *)
module cfp_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);
endmodule
