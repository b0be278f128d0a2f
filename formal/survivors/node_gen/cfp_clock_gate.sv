// Kept as a black box, so that the gated registers can be turned into enabled registers on clk.
(* blackbox *)
module cfp_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);
endmodule
