`timescale 1ns/1ps

module cfp_tile_tb;

  localparam int MAX_SLICES = 32;
  localparam int MAX_WORDS = MAX_SLICES * 48;
  localparam int RESET_CYCLES = 24;
  localparam int BUFFER_PLACES = 4;

  // clock, reset and ports
  real period;
  logic clk_core;
  logic rst_n;
  logic [3:0] tile_index;
  logic bcast_valid;
  logic [4:0] bcast_addr;
  logic [63:0] bcast_data;
  logic psum_valid;
  logic psum_ready;
  logic [3:0] psum_strike;
  logic [39:0] psum_data;
  logic [3:0] scan_out;

  cfp_tile dut (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .tile_index(tile_index),
    .bcast_valid(bcast_valid),
    .bcast_addr(bcast_addr),
    .bcast_data(bcast_data),
    .psum_valid(psum_valid),
    .psum_ready(psum_ready),
    .psum_strike(psum_strike),
    .psum_data(psum_data),
    .scan_en(1'b0),
    .scan_in(4'd0),
    .scan_out(scan_out)
  );

  // run state
  string test_name;
  bit failed;
  longint cycle;
  longint limit;
  int passed;

  // case files
  logic [63:0] slice_mem [MAX_SLICES + 1];
  logic [71:0] bcast_mem [MAX_WORDS];
  logic [39:0] psum_mem [MAX_SLICES * 16];
  int slice_total;
  int first_word [MAX_SLICES];

  // per slice
  longint start_cycle [MAX_SLICES];
  bit started [MAX_SLICES];
  bit cut [MAX_SLICES];
  bit first_seen [MAX_SLICES];
  bit done [MAX_SLICES];
  int words_seen [MAX_SLICES];
  longint first_cycle [MAX_SLICES];

  // source, sink and reset
  int buffer_count;
  int drain_permille;
  int hold_left;
  bit hold_in_unload;
  bit word_gaps;
  bit start_after_unload;
  bit cut_words;
  bit ready_log [64];
  int resets;
  int reset_edges;

  function automatic void fail(string reason);
    if (failed)
      return;
    failed = 1'b1;
    $display("%0.3f ns [%s] %s", $realtime, test_name, reason);
    $display("BENCH FAIL %s: %s", test_name, reason);
    $finish;
  endfunction

  // case access
  function automatic int slice_cycles(int k);
    return int'(slice_mem[k + 1][15:0]);
  endfunction

  function automatic int slice_strikes(int k);
    return int'(slice_mem[k + 1][20:16]);
  endfunction

  function automatic logic [3:0] slice_tile(int k);
    return slice_mem[k + 1][27:24];
  endfunction

  function automatic bit slice_reset(int k);
    return slice_mem[k + 1][28];
  endfunction

  function automatic int slice_reset_cycles(int k);
    return int'(slice_mem[k + 1][47:32]);
  endfunction

  function automatic int slice_delay(int k);
    return int'(slice_mem[k + 1][55:48]);
  endfunction

  function automatic int slice_words(int k);
    return int'(slice_mem[k + 1][63:56]);
  endfunction

  task automatic load_cases();
    string base;
    int total;
    base = {"tests/cases/tile/", test_name};
    $readmemh({base, ".slices.hex"}, slice_mem);
    $readmemh({base, ".bcast.hex"}, bcast_mem);
    $readmemh({base, ".psum.hex"}, psum_mem);
    if ($isunknown(slice_mem[0]))
      fail({"cannot read ", base, ".slices.hex"});
    slice_total = int'(slice_mem[0][15:0]);
    if (slice_total == 0 || slice_total > MAX_SLICES)
      fail($sformatf("bad slice count %0d in %s.slices.hex", slice_total, base));
    total = 0;
    for (int k = 0; k < slice_total; k++) begin
      first_word[k] = total;
      total += slice_words(k);
    end
    if (total > MAX_WORDS || $isunknown(bcast_mem[total - 1]) || $isunknown(psum_mem[16 * slice_total - 1]))
      fail({"cannot read the words of ", base});
  endtask

  // clock
  initial begin
    period = 0.9375;
    void'($value$plusargs("period_ns=%f", period));
    clk_core = 1'b0;
    forever #(period / 2.0) clk_core = ~clk_core;
  end

  // broadcast driver
  task automatic idle_word();
    bcast_valid = 1'b0;
    bcast_addr = 5'($urandom);
    bcast_data = {$urandom, $urandom};
  endtask

  task automatic send_word(input logic [71:0] entry);
    @(negedge clk_core);
    bcast_valid = 1'b1;
    bcast_addr = entry[68:64];
    bcast_data = entry[63:0];
    @(negedge clk_core);
    idle_word();
    if (word_gaps)
      repeat ($urandom_range(3) == 0 ? $urandom_range(4) : 0) @(negedge clk_core);
  endtask

  task automatic send_parameters(input int k);
    for (int w = 0; w < slice_words(k) - 1 && !cut_words; w++)
      send_word(bcast_mem[first_word[k] + w]);
  endtask

  task automatic pulse_reset();
    @(negedge clk_core);
    rst_n = 1'b0;
    resets++;
    repeat (RESET_CYCLES) @(negedge clk_core);
    rst_n = 1'b1;
  endtask

  task automatic drive();
    int previous;
    previous = -1;
    send_parameters(0);
    for (int k = 0; k < slice_total; k++) begin
      // the start word of k waits for the first unload word of the slice before it
      while (previous >= 0 && !(start_after_unload ? done[previous] : first_seen[previous]))
        @(negedge clk_core);
      repeat (slice_delay(k)) @(negedge clk_core);
      tile_index = slice_tile(k);
      @(negedge clk_core);
      bcast_valid = 1'b1;
      bcast_addr = 5'd0;
      bcast_data = bcast_mem[first_word[k] + slice_words(k) - 1][63:0];
      // counted from the edge that takes the start word
      start_cycle[k] = cycle + 1;
      started[k] = 1'b1;
      @(negedge clk_core);
      idle_word();
      if (slice_reset(k)) begin
        // the reset may cut the parameter words of the next slice, which are then sent again
        fork
          begin
            repeat (slice_reset_cycles(k)) @(negedge clk_core);
            pulse_reset();
            cut_words = 1'b1;
          end
          if (k + 1 < slice_total)
            send_parameters(k + 1);
        join
        cut_words = 1'b0;
        repeat (2) @(negedge clk_core);
        previous = -1;
        if (k + 1 < slice_total)
          send_parameters(k + 1);
      end else begin
        previous = k;
        if (k + 1 < slice_total)
          send_parameters(k + 1);
      end
    end
  endtask

  // the stage lowers psum_ready when its next occupancy reaches two; two more words can still arrive
  function automatic void stage_edge();
    int next;
    bit take;
    next = buffer_count;
    if (psum_valid === 1'b1)
      next++;
    take = buffer_count > 0 && hold_left == 0 && $urandom_range(999) < drain_permille;
    if (take)
      next--;
    if (hold_left > 0)
      hold_left--;
    if (next > BUFFER_PLACES)
      fail($sformatf("the tile sent a partial sum into a full column stage buffer (%0d places)", BUFFER_PLACES));
    buffer_count = next;
  endfunction

  // partial sums: in strike order, exact, none from a slice cut by a reset
  function automatic int pending_slice();
    for (int k = 0; k < slice_total; k++)
      if (started[k] && !cut[k] && !done[k])
        return k;
    return -1;
  endfunction

  // psum_ready was 1 at each of the four edges before edge e
  function automatic bit ready_around(longint e);
    if (e - 4 <= cycle - 64)
      return 1'b0;
    for (longint c = e - 4; c < e; c++)
      if (!ready_log[c % 64])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void on_word();
    int k;
    int s;
    logic [39:0] wanted;
    longint measured;
    k = pending_slice();
    if (k < 0) begin
      fail($sformatf("partial sum of strike %0d with no slice in the tile", psum_strike));
      return;
    end
    s = words_seen[k];
    wanted = psum_mem[16 * k + s];
    if (psum_strike !== 4'(s) || psum_data !== wanted)
      fail($sformatf("slice %0d word %0d: strike %0d value %h, expected strike %0d value %h", k, s, psum_strike,
                     psum_data, s, wanted));
    if (s == 0) begin
      first_seen[k] = 1'b1;
      first_cycle[k] = cycle;
      measured = cycle - start_cycle[k];
      // the first word leaves when the schedule model says, later only if psum_ready was 0 just before
      if (measured < slice_cycles(k) || (measured > slice_cycles(k) && ready_around(start_cycle[k] + slice_cycles(k))))
        fail($sformatf("slice %0d: first partial sum %0d cycles after its start word, the schedule model gives %0d",
                       k, measured, slice_cycles(k)));
      if (hold_in_unload)
        hold_left = $urandom_range(3) == 0 ? 0 : $urandom_range(20, 300);
    end
    passed++;
    words_seen[k]++;
    if (words_seen[k] == slice_strikes(k)) begin
      done[k] = 1'b1;
      $display("slice %0d, tile %0d, %0d strikes: first partial sum %0d cycles after the start word, last %0d", k,
               slice_tile(k), slice_strikes(k), first_cycle[k] - start_cycle[k], cycle - start_cycle[k]);
    end
  endfunction

  always @(posedge clk_core) begin
    cycle++;
    reset_edges = rst_n ? 0 : reset_edges + 1;
    if (!rst_n) begin
      for (int j = 0; j < slice_total; j++)
        if (started[j] && !done[j])
          cut[j] = 1'b1;
      // the tile's own reset register delays it by one edge
      if (reset_edges > 2 && psum_valid !== 1'b0)
        fail("psum_valid is not 0 in reset");
      buffer_count = 0;
      hold_left = 0;
    end else if (cycle > RESET_CYCLES) begin
      if ($isunknown(psum_valid))
        fail("psum_valid is unknown");
      if (psum_valid === 1'b1 && ($isunknown(psum_strike) || $isunknown(psum_data)))
        fail("a partial sum is unknown");
      if (psum_valid === 1'b1)
        on_word();
      stage_edge();
    end
    ready_log[cycle % 64] = psum_ready === 1'b1;
    @(negedge clk_core);
    psum_ready = rst_n && buffer_count < 2;
  end

  // watchdog
  initial begin
    #0.001;
    wait (slice_total > 0);
    limit = 2000;
    for (int k = 0; k < slice_total; k++)
      limit += 2 * slice_cycles(k) + slice_delay(k) + 400;
    wait (cycle >= limit);
    fail($sformatf("watchdog: no verdict after %0d cycles", limit));
  end

  initial begin
    int seed;
    failed = 1'b0;
    cycle = 0;
    passed = 0;
    resets = 0;
    cut_words = 1'b0;
    buffer_count = 0;
    hold_left = 0;
    reset_edges = 0;
    slice_total = 0;
    rst_n = 1'b0;
    tile_index = '0;
    psum_ready = 1'b0;
    idle_word();
    for (int k = 0; k < MAX_SLICES; k++) begin
      started[k] = 1'b0;
      cut[k] = 1'b0;
      first_seen[k] = 1'b0;
      done[k] = 1'b0;
      words_seen[k] = 0;
    end
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // sink and source of each run
    drain_permille = 1000;
    word_gaps = 1'b0;
    hold_in_unload = 1'b0;
    start_after_unload = 1'b0;
    case (test_name)
      "workload", "cases", "grids", "ties", "faults": ;
      "random": begin
        drain_permille = 700;
        word_gaps = 1'b1;
      end
      "beyond": begin
        drain_permille = 900;
        word_gaps = 1'b1;
      end
      "stall": begin
        drain_permille = 500;
        hold_in_unload = 1'b1;
        start_after_unload = 1'b1;
      end
      "reset": begin
        drain_permille = 800;
        word_gaps = 1'b1;
      end
      default: fail({"unknown test ", test_name});
    endcase
    load_cases();

    repeat (RESET_CYCLES) @(negedge clk_core);
    rst_n = 1'b1;
    repeat (2) @(negedge clk_core);
    drive();
    for (int k = 0; k < slice_total; k++)
      wait (done[k] || cut[k]);
    repeat (50) @(posedge clk_core);
    $display("%0d slices, %0d resets in mid-slice, %0d partial sums checked, %0d cycles", slice_total, resets, passed,
             cycle);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
