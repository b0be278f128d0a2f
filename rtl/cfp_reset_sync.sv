module cfp_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic sync_q1;
  logic sync_q2;

  // the only flops with an asynchronous reset: assertion must not wait for a clock edge
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      sync_q1 <= 1'b0;
      sync_q2 <= 1'b0;
    end else begin
      sync_q1 <= 1'b1;
      sync_q2 <= sync_q1;
    end
  end

  // test_mode bypass. The raw reset's branch ends on a kept wire of its own, so that it is a
  // gate of rst_in_n and test_mode alone, which test_mode = 0 holds at 1. Merged into the logic
  // behind it, the bypass left a path from rst_in_n that a constant test_mode does not cut.
  (* keep *) logic bypass_n;
  assign bypass_n = ~(test_mode & rst_in_n);
  assign rst_out_n = ~bypass_n | (~test_mode & sync_q2);

endmodule
