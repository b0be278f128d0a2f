module cfp_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // left empty on purpose: netlist_model.py removes every instance and gives the flops behind it
  // the ICG's load condition, enable | test_enable

endmodule
