`timescale 1ns / 1ps

module cfp_tile_tb #(
  parameter int NODE_CONTEXTS = 12
);

  localparam int MAX_SLICES  = 64;
  localparam int WORDS       = 25;
  localparam int RESET_DELAY = 280;
  localparam int RESET_CYCLES = 24;

  logic        clk_core = 1'b0;
  logic        rst_n = 1'b0;
  logic [3:0]  tile_index = '0;
  logic        bcast_valid = 1'b0;
  logic [4:0]  bcast_addr = '0;
  logic [63:0] bcast_data = '0;
  logic        psum_valid;
  logic        psum_ready;
  logic [3:0]  psum_strike;
  logic [39:0] psum_data;
  logic [3:0]  scan_out;

  always #0.5 clk_core = ~clk_core;

  cfp_tile #(
    .NODE_CONTEXTS (NODE_CONTEXTS)
  ) dut (
    .clk_core    (clk_core),
    .rst_n       (rst_n),
    .tile_index  (tile_index),
    .bcast_valid (bcast_valid),
    .bcast_addr  (bcast_addr),
    .bcast_data  (bcast_data),
    .psum_valid  (psum_valid),
    .psum_ready  (psum_ready),
    .psum_strike (psum_strike),
    .psum_data   (psum_data),
    .scan_en     (1'b0),
    .scan_in     (4'd0),
    .scan_out    (scan_out)
  );

  // vectors from gen_tile_vectors.py; a slice line holds flags, tile index, strikes, nodes and the
  // schedule model's cycle count; flag 0 asks for a reset in the middle of the slice
  logic [71:0] bcast_words [MAX_SLICES * WORDS];
  logic [39:0] psum_words  [MAX_SLICES * 16];
  logic [39:0] slice_words [MAX_SLICES + 1];
  int          slices;

  initial begin
    string folder;
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/unit/tile";
    end
    $readmemh({folder, "/bcast.hex"}, bcast_words);
    $readmemh({folder, "/psum.hex"}, psum_words);
    $readmemh({folder, "/slices.hex"}, slice_words);
    slices = 0;
    while (slices < MAX_SLICES && slice_words[slices] !== 40'hffffffffff && !$isunknown(slice_words[slices])) begin
      slices++;
    end
    if (slices == 0 || slice_words[slices] !== 40'hffffffffff) begin
      $fatal(1, "no complete slice list in %s", folder);
    end
  end

  function automatic bit slice_reset(int k);
    return slice_words[k][36];
  endfunction

  function automatic int slice_strikes(int k);
    return int'(slice_words[k][31:24]);
  endfunction

  function automatic int slice_cycles(int k);
    return int'(slice_words[k][15:0]);
  endfunction

  // the next slice at or after k that runs to its end
  function automatic int completed_from(int k);
    while (k < slices && slice_reset(k)) begin
      k++;
    end
    return k;
  endfunction

  longint cycle = 0;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  // psum_ready: random stalls
  int unsigned seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
  end

  always @(negedge clk_core) begin
    psum_ready <= ($urandom() % 4) != 0;
  end

  // Broadcast driver: the parameters of a slice go out after the previous start word, and its start word
  // only after the previous slice's first partial sum. A slice with a reset is followed by the next
  // slice's parameters again, since the shadow registers load while the reset holds their gates open.
  longint start_cycle [MAX_SLICES];
  int     first_psum_seen = -1;
  int     resets = 0;

  task automatic send_word(input logic [71:0] entry);
    @(negedge clk_core);
    bcast_valid = 1'b1;
    bcast_addr  = entry[68:64];
    bcast_data  = entry[63:0];
    @(negedge clk_core);
    bcast_valid = 1'b0;
    repeat ($urandom() % 3) @(negedge clk_core);
  endtask

  task automatic send_parameters(input int k);
    for (int w = 0; w < WORDS - 1; w++) begin
      send_word(bcast_words[k * WORDS + w]);
    end
  endtask

  initial begin
    int previous;
    repeat (RESET_CYCLES + 6) @(negedge clk_core);
    rst_n = 1'b1;
    repeat (3) @(negedge clk_core);
    wait (slices > 0);
    send_parameters(0);
    previous = -1;
    for (int k = 0; k < slices; k++) begin
      while (previous >= 0 && first_psum_seen < previous) begin
        @(negedge clk_core);
      end
      tile_index = 4'(slice_words[k][35:32]);
      @(negedge clk_core);
      bcast_valid = 1'b1;
      bcast_addr  = 5'd0;
      bcast_data  = bcast_words[k * WORDS + WORDS - 1][63:0];
      start_cycle[k] = cycle;
      @(negedge clk_core);
      bcast_valid = 1'b0;
      if (slice_reset(k)) begin
        repeat (RESET_DELAY) @(negedge clk_core);
        rst_n = 1'b0;
        resets++;
        repeat (RESET_CYCLES) @(negedge clk_core);
        rst_n = 1'b1;
        previous = -1;
      end else begin
        previous = k;
      end
      if (k + 1 < slices) begin
        send_parameters(k + 1);
      end
    end
  end

  // slice time: start word at the port to the last accumulation
  int done_slice = -1;
  int cycle_mismatches = 0;

  always @(posedge clk_core) begin
    if (rst_n && dut.last_done) begin
      longint measured;
      done_slice = completed_from(done_slice + 1);
      measured = cycle - start_cycle[done_slice];
      $display("FIGURE slice %0d tile %0d strikes %0d: start word to last accumulation %0d cycles, schedule model %0d",
               done_slice, slice_words[done_slice][35:32], slice_strikes(done_slice), measured,
               slice_cycles(done_slice));
      if (measured != longint'(slice_cycles(done_slice))) begin
        cycle_mismatches++;
        $display("ERROR slice %0d: %0d cycles, the schedule model gives %0d", done_slice, measured,
                 slice_cycles(done_slice));
      end
    end
  end

  // partial sums in slice and strike order; none may leave while the tile or its reset is settling
  int psum_slice = 0;
  int psum_index = 0;
  int passed = 0;
  int failed = 0;

  initial begin
    wait (slices > 0);
    psum_slice = completed_from(0);
  end

  always @(posedge clk_core) begin
    if (psum_valid === 1'bx && cycle > RESET_CYCLES) begin
      failed++;
      $display("ERROR psum_valid unknown in cycle %0d", cycle);
    end
    if (rst_n && psum_valid) begin
      logic [39:0] expected;
      if (psum_slice >= slices) begin
        failed++;
        $display("ERROR partial sum after the last slice: strike %0d value %h", psum_strike, psum_data);
      end else begin
        expected = psum_words[psum_slice * 16 + psum_index];
        if (psum_index == 0) begin
          first_psum_seen = psum_slice;
        end
        if (psum_strike != 4'(psum_index) || psum_data !== expected) begin
          failed++;
          $display("ERROR slice %0d strike %0d: got strike %0d value %h, expected %h", psum_slice, psum_index,
                   psum_strike, psum_data, expected);
        end else begin
          passed++;
        end
        psum_index++;
        if (psum_index == slice_strikes(psum_slice)) begin
          $display("slice %0d: %0d partial sums checked", psum_slice, psum_index);
          psum_index = 0;
          psum_slice = completed_from(psum_slice + 1);
        end
      end
    end
  end

  initial begin
    wait (slices > 0);
    fork
      wait (psum_slice >= slices);
      begin
        repeat (2000 * (slices + 1)) @(posedge clk_core);
        $display("ERROR timeout: waiting for slice %0d of %0d", psum_slice, slices);
        failed++;
      end
    join_any
    repeat (50) @(posedge clk_core);
    failed += cycle_mismatches;
    $display("%0d resets in mid-slice", resets);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("cfp_tile_tb failed");
    end
    $finish;
  end

endmodule
