`timescale 1ns / 1ps

// Scenario file (from gen_cordic_vectors.py), one 32-bit word a line: the number of slices,
// then for every slice a header (strikes << 8 | nodes), 16 KT words, and for every node
// X0, theta0, UF and the 16 expected rotation results.
module cfp_strike_rot_tb;

  localparam int MAX_WORDS = 400000;
  localparam int MAX_NODES = 4096;
  localparam int RING      = 64;
  localparam int FIN_DELAY = 26;
  localparam int ACC_DELAY = 24;

  logic         clk_core = 1'b0;
  logic         rst_n;
  logic         slice_start;
  logic [4:0]   strike_count;
  logic [4:0]   node_count;
  logic [383:0] kt_flat;
  logic         kt_ready;
  logic         fin_issue;
  logic [24:0]  fin_uf;
  logic         fin_valid;
  logic [18:0]  fin_x0;
  logic [17:0]  fin_theta;
  logic [2:0]   queue_space;
  logic         acc_valid;
  logic [3:0]   acc_strike;
  logic [19:0]  acc_value;
  logic         acc_load;
  logic         last_issued;
  logic         last_done;

  always #0.5 clk_core = ~clk_core;

  cfp_strike_rot dut (
    .clk_core     (clk_core),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .slice_start  (slice_start),
    .strike_count (strike_count),
    .node_count   (node_count),
    .kt_flat      (kt_flat),
    .kt_ready     (kt_ready),
    .fin_issue    (fin_issue),
    .fin_uf       (fin_uf),
    .fin_valid    (fin_valid),
    .fin_x0       (fin_x0),
    .fin_theta    (fin_theta),
    .queue_space  (queue_space),
    .acc_valid    (acc_valid),
    .acc_strike   (acc_strike),
    .acc_value    (acc_value),
    .acc_load     (acc_load),
    .last_issued  (last_issued),
    .last_done    (last_done)
  );

  // scenario
  logic [31:0] words [MAX_WORDS];
  int          slices;
  int          slice_strikes [];
  int          slice_nodes   [];
  int          slice_first   [];
  logic [23:0] slice_kt      [][16];
  logic [18:0] node_x0       [MAX_NODES];
  logic [17:0] node_theta    [MAX_NODES];
  logic [24:0] node_uf       [MAX_NODES];
  logic [19:0] node_result   [MAX_NODES][16];
  int          node_total;

  // what the bench drives in the coming cycle
  int          slice;
  int          next_node;
  bit          start_pending;
  int          kt_wait;
  int          pending_fin   [RING];
  bit          pending_valid [RING];

  // reference of the queue and issue, by the rules of the schedule model
  int          ref_used;
  int          ref_complete [$];
  bit          ref_busy;
  int          ref_strike;
  int          ref_node;
  int          ref_node_in_slice;
  bit          ref_first;
  bit          ref_last_node;
  int          ref_strikes;
  int          ref_nodes;
  int          ref_end_cycle;
  bit          expect_valid  [RING];
  int          expect_node   [RING];
  int          expect_strike [RING];
  bit          expect_load   [RING];
  bit          expect_last   [RING];

  int          now;
  bit          running;
  bit          active;
  int          rotations;
  int          mismatches;
  int          last_seen;
  int          seen_bypass;
  int          seen_full;
  int          seen_kt_wait;
  int          seen_back_to_back;

  task automatic fail(input string what);
    if (mismatches < 20) begin
      $display("MISMATCH cycle %0d: %s", now, what);
    end
    mismatches++;
  endtask

  // the cycle that ends at this edge: compare, then advance the reference
  task automatic check_cycle();
    int  slot;
    bit  head_ready;
    bit  start;
    bit  issue;
    int  strike;
    bit  last_strike;
    int  landing;

    slot = now % RING;
    landing = pending_valid[slot] ? pending_fin[slot] : -1;

    if (!active) begin
      return;
    end

    if (expect_valid[slot]) begin
      if (acc_valid !== 1'b1 || acc_strike !== 4'(expect_strike[slot]) || acc_load !== expect_load[slot]
          || last_done !== expect_last[slot]
          || acc_value !== node_result[expect_node[slot]][expect_strike[slot]]) begin
        fail($sformatf("node %0d strike %0d: valid %b strike %0d load %b last %b value %h, expected value %h load %b last %b",
                       expect_node[slot], expect_strike[slot], acc_valid, acc_strike, acc_load, last_done, acc_value,
                       node_result[expect_node[slot]][expect_strike[slot]], expect_load[slot], expect_last[slot]));
      end
      rotations++;
    end else if (acc_valid !== 1'b0 || last_done !== 1'b0) begin
      fail("accumulation not expected");
    end
    expect_valid[slot] = 1'b0;

    if (slice_start) begin
      ref_node_in_slice = 0;
      ref_strikes       = strike_count;
      ref_nodes         = node_count;
    end

    head_ready  = ref_complete.size() > 0 || landing >= 0;
    start       = !ref_busy && head_ready && kt_ready;

    // situations the run must have met
    seen_bypass       += int'(start && ref_complete.size() == 0);
    seen_full         += int'(ref_used == 4);
    seen_kt_wait      += int'(!ref_busy && head_ready && !kt_ready);
    seen_back_to_back += int'(start && ref_end_cycle == now - 1);
    // an entry that starts rotating in this cycle already counts as free
    if (queue_space !== 3'(4 - ref_used + int'(start))) begin
      fail($sformatf("queue_space %0d, expected %0d", queue_space, 4 - ref_used + int'(start)));
    end

    issue       = ref_busy || start;
    strike      = start ? 0 : ref_strike;
    if (start) begin
      if (ref_complete.size() > 0) begin
        ref_node = ref_complete.pop_front();
        if (landing >= 0) begin
          ref_complete.push_back(landing);
        end
      end else begin
        ref_node = landing;
      end
      ref_first         = ref_node_in_slice == 0;
      ref_last_node     = ref_node_in_slice == ref_nodes - 1;
      ref_node_in_slice++;
    end else if (landing >= 0) begin
      ref_complete.push_back(landing);
    end
    last_strike = issue && strike == ref_strikes - 1;

    if (last_issued !== (issue && last_strike && ref_last_node)) begin
      fail($sformatf("last_issued %b", last_issued));
    end
    if (issue) begin
      expect_valid[(now + ACC_DELAY) % RING]  = 1'b1;
      expect_node[(now + ACC_DELAY) % RING]   = ref_node;
      expect_strike[(now + ACC_DELAY) % RING] = strike;
      expect_load[(now + ACC_DELAY) % RING]   = ref_first;
      expect_last[(now + ACC_DELAY) % RING]   = last_strike && ref_last_node;
      if (last_strike && ref_last_node) begin
        last_seen = now;
      end
    end
    if (last_strike) begin
      ref_end_cycle = now;
    end
    ref_busy   = issue && !last_strike;
    ref_strike = strike + 1;
    ref_used  += int'(fin_issue) - int'(start);
    pending_valid[slot] = 1'b0;
  endtask

  // inputs of the coming cycle
  task automatic drive_cycle();
    int cycle;
    int slot;

    cycle = now + 1;
    slot  = cycle % RING;
    slice_start <= 1'b0;
    fin_issue   <= 1'b0;
    fin_uf      <= 25'($urandom);
    fin_valid   <= 1'b0;
    fin_x0      <= 19'($urandom);
    fin_theta   <= 18'($urandom);

    if (pending_valid[slot]) begin
      fin_valid <= 1'b1;
      fin_x0    <= node_x0[pending_fin[slot]];
      fin_theta <= node_theta[pending_fin[slot]];
    end

    if (!running) begin
      return;
    end

    if (start_pending) begin
      slice_start   <= 1'b1;
      strike_count  <= 5'(slice_strikes[slice]);
      node_count    <= 5'(slice_nodes[slice]);
      kt_ready      <= 1'b0;
      start_pending  = 1'b0;
      kt_wait        = $urandom_range(40);
      next_node      = slice_first[slice];
      return;
    end

    // strike phases arrive some time after the slice starts
    if (kt_wait > 0) begin
      kt_wait--;
    end else if (kt_ready !== 1'b1) begin
      for (int s = 0; s < 16; s++) begin
        kt_flat[24 * s +: 24] <= slice_kt[slice][s];
      end
      kt_ready <= 1'b1;
    end

    // FIN issue when the queue has room, at a random rate; the queue count of this cycle
    // is the reference's, which the check above holds equal to queue_space less a starting entry
    if (next_node < slice_first[slice] + slice_nodes[slice] && ref_used < 4 && $urandom_range(3) != 0) begin
      fin_issue <= 1'b1;
      fin_uf    <= node_uf[next_node];
      pending_valid[(cycle + FIN_DELAY) % RING] = 1'b1;
      pending_fin[(cycle + FIN_DELAY) % RING]   = next_node;
      next_node++;
    end
  endtask

  always @(posedge clk_core) begin
    check_cycle();
    drive_cycle();
    now++;
  end

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  initial begin
    string file;
    int    index;
    int    corrupt;

    if (!$value$plusargs("vectors=%s", file)) begin
      file = "build/unit/strike_vectors.hex";
    end
    $readmemh(file, words);
    slices = int'(words[0]);
    if (slices <= 0 || slices > 1000) begin
      $fatal(1, "cfp_strike_rot_tb: no scenario in %s", file);
    end
    slice_strikes = new[slices];
    slice_nodes   = new[slices];
    slice_first   = new[slices];
    slice_kt      = new[slices];
    index      = 1;
    node_total = 0;
    for (int s = 0; s < slices; s++) begin
      slice_strikes[s] = int'(words[index][15:8]);
      slice_nodes[s]   = int'(words[index][7:0]);
      slice_first[s]   = node_total;
      index++;
      for (int k = 0; k < 16; k++) begin
        slice_kt[s][k] = words[index][23:0];
        index++;
      end
      if (node_total + slice_nodes[s] > MAX_NODES) begin
        $fatal(1, "cfp_strike_rot_tb: more than %0d nodes in %s", MAX_NODES, file);
      end
      for (int n = 0; n < slice_nodes[s]; n++) begin
        node_x0[node_total]    = words[index][18:0];
        node_theta[node_total] = words[index + 1][17:0];
        node_uf[node_total]    = words[index + 2][24:0];
        for (int k = 0; k < 16; k++) begin
          node_result[node_total][k] = words[index + 3 + k][19:0];
        end
        index += 19;
        node_total++;
      end
    end
    if ($value$plusargs("corrupt=%d", corrupt)) begin
      node_result[corrupt][0] = ~node_result[corrupt][0];
      $display("expected result of node %0d strike 0 changed on purpose", corrupt);
    end

    now           = 0;
    running       = 1'b0;
    active        = 1'b0;
    start_pending = 1'b0;
    ref_used      = 0;
    ref_busy      = 1'b0;
    ref_end_cycle = -2;
    for (int i = 0; i < RING; i++) begin
      pending_valid[i] = 1'b0;
      expect_valid[i]  = 1'b0;
    end
    rst_n        = 1'b0;
    slice_start  = 1'b0;
    kt_ready     = 1'b0;
    strike_count = 5'd1;
    node_count   = 5'd1;
    kt_flat      = '0;
    wait_cycles(4);
    rst_n  = 1'b1;
    active = 1'b1;

    // slices back to back: the next one starts a few cycles after the last rotation has issued
    running = 1'b1;
    for (slice = 0; slice < slices; slice++) begin
      last_seen = -1;
      start_pending = 1'b1;
      wait (last_seen >= 0);
      wait_cycles($urandom_range(4));
    end
    wait_cycles(40);

    // reset in mid-traffic: queue and pipeline empty, nothing accumulated afterwards
    slice = 0;
    last_seen = -1;
    start_pending = 1'b1;
    wait_cycles(60);
    running = 1'b0;
    rst_n   = 1'b0;
    wait_cycles(1);
    active  = 1'b0;
    for (int i = 0; i < RING; i++) begin
      pending_valid[i] = 1'b0;
      expect_valid[i]  = 1'b0;
    end
    wait_cycles(1);
    rst_n   = 1'b1;
    wait_cycles(2);
    if (queue_space !== 3'd4) begin
      mismatches++;
      $display("MISMATCH after reset: queue_space %0d", queue_space);
    end
    repeat (40) begin
      @(negedge clk_core);
      if (acc_valid !== 1'b0 || last_issued !== 1'b0 || last_done !== 1'b0) begin
        mismatches++;
        $display("MISMATCH after reset: output active at %0d", now);
      end
    end

    $display("cycles met: %0d starts on the arriving FIN result, %0d with the queue full, %0d waiting for KT, %0d nodes back to back",
             seen_bypass, seen_full, seen_kt_wait, seen_back_to_back);
    if (mismatches == 0 && rotations > 0 && seen_bypass > 0 && seen_full > 0 && seen_kt_wait > 0 && seen_back_to_back > 0) begin
      $display("cfp_strike_rot_tb PASS: %0d slices, %0d nodes, %0d rotations checked bit for bit at r+24, queue_space, last_issued and last_done every cycle, reset in mid-traffic clean",
               slices, node_total, rotations);
      $finish;
    end else begin
      $fatal(1, "cfp_strike_rot_tb FAIL: %0d mismatches in %0d rotations", mismatches, rotations);
    end
  end

endmodule
