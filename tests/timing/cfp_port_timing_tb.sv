`timescale 1ns/1fs

module cfp_port_timing_tb;

  localparam int SLICES = 60;

  logic         clk_core = 1'b0;
  logic         clk_fabric = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_fabric_n = 1'b0;
  logic         slice_valid = 1'b0;
  logic         slice_ready;
  logic [127:0] slice_data = '0;
  logic         slice_last = 1'b0;
  logic [7:0]   slice_tag = '0;
  logic [4:0]   slice_strikes = '0;
  logic         price_valid;
  logic         price_ready = 1'b1;
  logic [63:0]  price_data;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [16:0]  scan_out;

  always #0.46875 clk_core = ~clk_core;

  initial begin
    #0.3;
    forever #1.25 clk_fabric = ~clk_fabric;
  end

  cfp_top dut (
    .clk_core      (clk_core),
    .clk_fabric    (clk_fabric),
    .rst_core_n    (rst_core_n),
    .rst_fabric_n  (rst_fabric_n),
    .slice_valid   (slice_valid),
    .slice_ready   (slice_ready),
    .slice_data    (slice_data),
    .slice_last    (slice_last),
    .slice_tag     (slice_tag),
    .slice_strikes (slice_strikes),
    .price_valid   (price_valid),
    .price_ready   (price_ready),
    .price_data    (price_data),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hmastlock (1'b0),
    .ahb_hready    (1'b1),
    .ahb_hwdata    (32'd0),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (17'd0),
    .scan_out      (scan_out)
  );

  // settings
  int unsigned seed = 1;
  int gap_percent = 0;
  int stall_percent = 0;
  int fixed_strikes = 0;
  int limit_count = 0;
  int limit_beat_1 = 0;
  int limit_beats = 0;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("gap=%d", gap_percent));
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("strikes=%d", fixed_strikes));
    if (!$value$plusargs("limit_count=%d", limit_count) || !$value$plusargs("limit_beat_1=%d", limit_beat_1)
        || !$value$plusargs("limit_beats=%d", limit_beats)) begin
      $fatal(1, "limits missing: +limit_count, +limit_beat_1 and +limit_beats");
    end
    void'($urandom(seed));
  end

  // slices of the workload case, with their strike counts replaced
  logic [143:0] beats [18];

  initial begin
    $readmemh("tests/cases/workload.beats.hex", beats);
    if ($isunknown(beats[17])) begin
      $fatal(1, "cannot read tests/cases/workload.beats.hex");
    end
  end

  longint cycle = 0;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk_core) begin
    price_ready <= ($urandom() % 100) >= stall_percent;
  end

  // source
  int sent = 0;

  initial begin
    repeat (30) @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_fabric_n = 1'b1;
    for (int k = 0; k < SLICES; k++) begin
      int strikes;
      strikes = (fixed_strikes != 0) ? fixed_strikes : 1 + int'($urandom() % 16);
      for (int b = 0; b < 6; b++) begin
        while (($urandom() % 100) < gap_percent) begin
          @(negedge clk_core);
        end
        slice_valid   = 1'b1;
        slice_data    = beats[(k % 3) * 6 + b][127:0];
        slice_last    = b == 5;
        slice_tag     = 8'(k);
        slice_strikes = 5'(strikes);
        @(posedge clk_core);
        while (!slice_ready) begin
          @(posedge clk_core);
        end
        @(negedge clk_core);
        slice_valid = 1'b0;
      end
      sent++;
    end
  end

  // waits of the accepted beats, from the first edge at which a beat is offered to the edge that takes it
  int     beat = 0;
  longint offered = -1;
  bit     engine_busy_at_offer;
  longint beat_5_cycle = -1;
  longint beat_5_cycles [$];
  int     worst_beats = 0;
  int     worst_beat_1_free = 0;
  int     worst_beat_1 = 0;
  int     worst_count = 0;
  int     started = 0;

  always @(posedge clk_core) begin
    if (rst_core_n && slice_valid && offered < 0) begin
      offered = cycle;
      engine_busy_at_offer = dut.u_ingress.engine_busy_q;
    end
    if (rst_core_n && slice_valid && slice_ready) begin
      int wait_cycles;
      wait_cycles = int'(cycle - offered) + 1;
      if (beat == 1) begin
        if (!engine_busy_at_offer) begin
          worst_beat_1_free = (wait_cycles > worst_beat_1_free) ? wait_cycles : worst_beat_1_free;
        end else if (beat_5_cycle >= 0 && int'(cycle - beat_5_cycle) > worst_beat_1) begin
          worst_beat_1 = int'(cycle - beat_5_cycle);
        end
      end else if (beat != 5 && !(beat == 0 && sent == 0)) begin
        worst_beats = (wait_cycles > worst_beats) ? wait_cycles : worst_beats;
      end
      if (beat == 5) begin
        beat_5_cycle = cycle;
        beat_5_cycles.push_back(cycle);
      end
      beat = (beat == 5) ? 0 : beat + 1;
      offered = -1;
    end
  end

  // SLICE_COUNT steps in the core
  logic [31:0] count_seen = '0;

  always @(posedge clk_core) begin
    if (dut.u_slice_ctrl.slice_count_q != count_seen) begin
      int lag;
      count_seen = dut.u_slice_ctrl.slice_count_q;
      lag = int'(cycle - beat_5_cycles.pop_front());
      worst_count = (lag > worst_count) ? lag : worst_count;
      started++;
    end
  end

  // verdict
  initial begin
    int failed;
    fork
      wait (started == SLICES);
      begin
        repeat (200000) @(posedge clk_core);
        $display("ERROR watchdog: %0d of %0d slices started", started, SLICES);
      end
    join_any
    failed = (started == SLICES) ? 0 : 1;
    $display("FIGURE beat 5 accepted to SLICE_COUNT step: at most %0d cycles (limit %0d)", worst_count, limit_count);
    $display("FIGURE previous beat 5 to beat 1 taken: at most %0d cycles (limit %0d)", worst_beat_1, limit_beat_1);
    $display("FIGURE beats 0, 2, 3, 4, and beat 1 offered after the prefactors: taken within %0d and %0d cycles (limit %0d)",
             worst_beats, worst_beat_1_free, limit_beats);
    if (worst_count > limit_count) begin
      $display("ERROR SLICE_COUNT lags beat 5 by %0d cycles", worst_count);
      failed++;
    end
    if (worst_beat_1 > limit_beat_1) begin
      $display("ERROR beat 1 taken %0d cycles after the previous beat 5", worst_beat_1);
      failed++;
    end
    if (worst_beats > limit_beats || worst_beat_1_free > limit_beats) begin
      $display("ERROR a beat waited %0d cycles", (worst_beats > worst_beat_1_free) ? worst_beats : worst_beat_1_free);
      failed++;
    end
    if (failed != 0) begin
      $error("cfp_port_timing_tb failed");
    end else begin
      $display("PASS");
    end
    $finish;
  end

endmodule
