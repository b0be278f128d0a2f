`timescale 1ns / 1ps

module cfp_unload_limit_tb;

  localparam int WORDS      = 25;
  localparam int FIRST      = 1;
  localparam int NEXT       = 4;
  localparam int MAX_SLICES = 64;

  logic        clk_core = 1'b0;
  logic        rst_n = 1'b0;
  logic [3:0]  tile_index = '0;
  logic        bcast_valid = 1'b0;
  logic [4:0]  bcast_addr = '0;
  logic [63:0] bcast_data = '0;
  logic        psum_valid;
  logic        psum_ready = 1'b1;
  logic [3:0]  psum_strike;
  logic [39:0] psum_data;
  logic [3:0]  scan_out;

  always #0.5 clk_core = ~clk_core;

  cfp_tile dut (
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

  logic [71:0] bcast_words [MAX_SLICES * WORDS];
  logic [39:0] psum_words  [MAX_SLICES * 16];
  logic [39:0] slice_words [MAX_SLICES + 1];
  int          low_cycles = 0;

  initial begin
    string folder;
    if (!$value$plusargs("vectors=%s", folder) || !$value$plusargs("low=%d", low_cycles)) begin
      $fatal(1, "+vectors and +low are required");
    end
    $readmemh({folder, "/bcast.hex"}, bcast_words);
    $readmemh({folder, "/psum.hex"}, psum_words);
    $readmemh({folder, "/slices.hex"}, slice_words);
    if ($isunknown(slice_words[NEXT]) || slice_words[FIRST][31:24] != 8'd16 || slice_words[NEXT][23:16] != 8'd1) begin
      $fatal(1, "slice %0d must have 16 strikes and slice %0d one node", FIRST, NEXT);
    end
  end

  task automatic send_word(input logic [71:0] entry);
    @(negedge clk_core);
    bcast_valid = 1'b1;
    bcast_addr  = entry[68:64];
    bcast_data  = entry[63:0];
    @(negedge clk_core);
    bcast_valid = 1'b0;
  endtask

  task automatic send_parameters(input int k);
    for (int w = 0; w < WORDS - 1; w++) begin
      send_word(bcast_words[k * WORDS + w]);
    end
  endtask

  // NEXT has one node a tile, so its first accumulation comes as early as any slice's
  // FIRST, then NEXT's start word right after FIRST's first partial sum, with psum_ready low from there
  initial begin
    repeat (30) @(negedge clk_core);
    rst_n = 1'b1;
    repeat (3) @(negedge clk_core);
    tile_index = 4'(slice_words[FIRST][35:32]);
    send_parameters(FIRST);
    send_word(bcast_words[FIRST * WORDS + WORDS - 1]);
    send_parameters(NEXT);
    @(posedge clk_core);
    while (!psum_valid) begin
      @(posedge clk_core);
    end
    @(negedge clk_core);
    bcast_valid = 1'b1;
    bcast_addr  = 5'd0;
    bcast_data  = bcast_words[NEXT * WORDS + WORDS - 1][63:0];
    psum_ready  = low_cycles == 0;
    @(negedge clk_core);
    bcast_valid = 1'b0;
    repeat (low_cycles - 1) @(negedge clk_core);
    psum_ready = 1'b1;
  end

  // FIRST's partial sums in strike order
  int index = 0;
  int failed = 0;

  always @(posedge clk_core) begin
    if (rst_n && psum_valid && index < 16) begin
      if (psum_strike != 4'(index) || psum_data !== psum_words[FIRST * 16 + index]) begin
        failed++;
        $display("ERROR strike %0d: got strike %0d value %h, expected %h", index, psum_strike, psum_data,
                 psum_words[FIRST * 16 + index]);
      end
      index++;
    end
  end

  initial begin
    repeat (4000) @(posedge clk_core);
    if (index != 16) begin
      failed++;
      $display("ERROR %0d of 16 partial sums", index);
    end
    $display("psum_ready low for %0d cycles after the start word: %0d of 16 partial sums, %0d wrong", low_cycles,
             index, failed);
    if (failed != 0) begin
      $error("cfp_unload_limit_tb failed");
    end else begin
      $display("PASS");
    end
    $finish;
  end

endmodule
