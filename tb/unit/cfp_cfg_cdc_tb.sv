`timescale 1ns/1ps

module cfp_cfg_cdc_tb;

  localparam realtime CORE_PERIOD   = 0.9375;
  localparam realtime FABRIC_PERIOD = 2.5;

  logic        clk_core = 1'b0;
  logic        clk_fabric = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_fabric_n = 1'b0;
  logic        commit = 1'b0;
  logic [8:0]  staged_n = 9'd256;
  logic [21:0] staged_u = 22'h30_0000;
  logic        cfg_pending;
  logic        cfg_valid_fabric;
  logic        busy_fabric;
  logic [2:0]  error_set;
  logic [31:0] slice_count_fabric;
  logic [31:0] price_count_fabric;
  logic        config_valid;
  logic [8:0]  grid_n;
  logic [21:0] trunc_u;

  int errors = 0;
  int captured = 0;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  initial begin
    #0.3;
    forever #(FABRIC_PERIOD / 2) clk_fabric = ~clk_fabric;
  end

  cfp_cfg_cdc dut (
    .clk_fabric         (clk_fabric),
    .rst_fabric_n       (rst_fabric_n),
    .commit             (commit),
    .staged_n           (staged_n),
    .staged_u           (staged_u),
    .cfg_pending        (cfg_pending),
    .cfg_valid_fabric   (cfg_valid_fabric),
    .busy_fabric        (busy_fabric),
    .error_set          (error_set),
    .slice_count_fabric (slice_count_fabric),
    .price_count_fabric (price_count_fabric),
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_n),
    .config_valid       (config_valid),
    .grid_n             (grid_n),
    .trunc_u            (trunc_u),
    .busy               (1'b0),
    .error_event        (3'd0),
    .slice_count        (32'd0),
    .price_count        (32'd0)
  );

  task automatic fail(input string text);
    $display("%0.3f ns: ERROR %s", $realtime, text);
    errors++;
  endtask

  // a COMMIT write with the staged pair at the end of its data phase, then other values at once if asked
  task automatic write_commit(input logic [8:0] n, input logic [21:0] u, input bit scramble);
    @(negedge clk_fabric);
    staged_n = n;
    staged_u = u;
    commit = 1'b1;
    @(negedge clk_fabric);
    commit = 1'b0;
    if (scramble) begin
      staged_n = ~n;
      staged_u = ~u;
    end
  endtask

  task automatic wait_idle(input string where);
    int cycles = 0;
    @(posedge clk_fabric);
    while (cfg_pending) begin
      @(posedge clk_fabric);
      if (++cycles > 200) begin
        fail({"CFG_PENDING stuck at 1: ", where});
        return;
      end
    end
  endtask

  task automatic expect_pair(input logic [8:0] n, input logic [21:0] u, input string where);
    if (!config_valid || grid_n !== n || trunc_u !== u)
      fail($sformatf("%s: core holds N %0d U %06h, valid %b, expected N %0d U %06h", where, grid_n, trunc_u,
                     config_valid, n, u));
  endtask

  initial begin
    logic [8:0]  n;
    logic [21:0] u;
    int channel;

    #30;
    rst_core_n = 1'b1;
    rst_fabric_n = 1'b1;
    wait_idle("reset pair");
    expect_pair(9'd256, 22'h30_0000, "reset pair");

    // plain and kept COMMITs
    for (int trial = 0; trial < 8; trial++) begin
      n = 9'(16 * (1 + trial));
      u = 22'h00_0008 | 22'(trial << 12);
      write_commit(n, u, 1'b1);
      wait_idle("plain COMMIT");
      expect_pair(n, u, $sformatf("plain COMMIT %0d", trial));
    end

    // A COMMIT that finds CFG_PENDING at 0 while its channel's acknowledge is still up waits, and must
    // send the pair of its write. Zero-delay simulation never shows the two acknowledges out of order,
    // so the first channel's synchronized acknowledge is held up, as a metastable first stage can.
    for (int trial = 0; trial < 6; trial++) begin
      write_commit(9'd64, 22'h10_0000, 1'b0);
      wait (|dut.request_q);
      channel = dut.request_q[1] ? 1 : 0;
      write_commit(9'd128, 22'h20_0000, 1'b0);
      wait (dut.request_q[1 - channel]);
      if (channel == 1)
        force dut.u_status_sync.sync_q2[3] = 1'b1;
      else
        force dut.u_status_sync.sync_q2[2] = 1'b1;
      wait_idle("kept COMMIT");
      expect_pair(9'd128, 22'h20_0000, "kept COMMIT");

      n = 9'(16 * (3 + trial));
      u = 22'h0A_5A58 ^ 22'(trial);
      @(negedge clk_fabric);
      staged_n = n;
      staged_u = u;
      commit = 1'b1;
      #0.1;
      if (!dut.start && !cfg_pending)
        captured++;
      else
        fail("the COMMIT did not wait for its channel");
      @(negedge clk_fabric);
      commit = 1'b0;
      staged_n = 9'd32;
      staged_u = 22'h3F_FFFF;
      repeat (3) @(posedge clk_fabric);
      if (channel == 1)
        release dut.u_status_sync.sync_q2[3];
      else
        release dut.u_status_sync.sync_q2[2];
      wait_idle("waiting COMMIT");
      expect_pair(n, u, $sformatf("COMMIT that waited for its channel, trial %0d", trial));
    end

    if (captured == 0)
      fail("no COMMIT waited for its channel");
    if (errors == 0)
      $display("cfg_cdc: PASS, %0d COMMITs waited for their channel", captured);
    else
      $error("cfg_cdc: FAIL, %0d errors", errors);
    $finish;
  end

endmodule
