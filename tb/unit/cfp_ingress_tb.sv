`timescale 1ns/1ps

module cfp_ingress_tb;

  localparam int MAX_BEATS   = 16384;
  localparam int MAX_SLICES  = 4096;
  localparam int WORDS       = 25;
  localparam int RECORDS     = 43;
  localparam int TIMEOUT     = 20000;
  localparam int START_LEAD  = 8;
  localparam int DESCRIPTOR_WAIT = 128;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  // vectors
  string folder;
  logic [175:0] beats   [MAX_BEATS];
  logic [71:0]  records [MAX_SLICES * RECORDS];
  logic [31:0]  counts  [5];
  int beat_total;
  int slice_total;

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/unit/io";
    end
    $readmemh({folder, "/ingress_beats.hex"}, beats);
    $readmemh({folder, "/ingress_expect.hex"}, records);
    $readmemh({folder, "/ingress_counts.hex"}, counts);
    beat_total  = counts[0];
    slice_total = counts[1];
    if (beat_total == 0 || beat_total > MAX_BEATS || slice_total > MAX_SLICES) begin
      $fatal(1, "FAIL cfp_ingress: vectors missing or too large in %s", folder);
    end
  end

  // design
  logic         slice_valid;
  logic         slice_ready;
  logic [127:0] slice_data;
  logic         slice_last;
  logic [7:0]   slice_tag;
  logic [4:0]   slice_strikes;
  logic         config_valid;
  logic [8:0]   grid_n;
  logic [21:0]  trunc_u;
  logic         admit;
  logic         slice_admitted;
  logic         busy;
  logic         error_framing;
  logic         error_strikes;
  logic         error_input_invalid;
  logic         bcast_valid;
  logic         bcast_desc;
  logic [4:0]   bcast_addr;
  logic [63:0]  bcast_data;

  cfp_ingress u_ingress (
    .clk                 (clk),
    .rst_n               (rst_n),
    .slice_valid         (slice_valid),
    .slice_ready         (slice_ready),
    .slice_data          (slice_data),
    .slice_last          (slice_last),
    .slice_tag           (slice_tag),
    .slice_strikes       (slice_strikes),
    .config_valid        (config_valid),
    .grid_n              (grid_n),
    .trunc_u             (trunc_u),
    .admit               (admit),
    .slice_admitted      (slice_admitted),
    .busy                (busy),
    .error_framing       (error_framing),
    .error_strikes       (error_strikes),
    .error_input_invalid (error_input_invalid),
    .bcast_valid         (bcast_valid),
    .bcast_desc          (bcast_desc),
    .bcast_addr          (bcast_addr),
    .bcast_data          (bcast_data)
  );

  int cycle = 0;
  int errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("cycle %0d: %s", cycle, text);
    end
  endtask

  // source: beats with random gaps; the grid pair of a record is driven with it
  int beat_index = 0;
  int valid_percent = 100;
  int last_beat_cycle = 0;

  always @(posedge clk) begin
    if (rst_n && slice_valid && slice_ready) begin
      beat_index      <= beat_index + 1;
      last_beat_cycle <= cycle;
    end
  end

  always @(negedge clk) begin
    if (cycle % 500 == 0) begin
      valid_percent = $urandom_range(3) == 0 ? 100 : $urandom_range(20, 90);
    end
    if (beat_index < beat_total && $urandom_range(99) < valid_percent) begin
      slice_valid   <= 1'b1;
      slice_last    <= beats[beat_index][172];
      slice_tag     <= beats[beat_index][171:164];
      slice_strikes <= beats[beat_index][163:159];
      grid_n        <= beats[beat_index][158:150];
      trunc_u       <= beats[beat_index][149:128];
      slice_data    <= beats[beat_index][127:0];
    end else begin
      slice_valid <= 1'b0;
      slice_last  <= 1'($urandom);
      slice_data  <= {$urandom, $urandom, $urandom, $urandom};
    end
  end

  // admission as the slice control gives it: after each start a random hold-off, and 0 from the
  // cycle after slice_admitted
  logic start_word;
  logic admit_pending = 1'b0;
  int   holdoff = 0;

  assign start_word = bcast_valid & ~bcast_desc & (bcast_addr == 5'd0);

  always @(posedge clk) begin
    if (!rst_n) begin
      admit         <= 1'b0;
      admit_pending <= 1'b0;
      holdoff       <= 0;
    end else begin
      if (slice_admitted) begin
        admit_pending <= 1'b1;
      end else if (start_word) begin
        admit_pending <= 1'b0;
      end
      if (start_word) begin
        holdoff <= $urandom_range(4) == 0 ? $urandom_range(400) : $urandom_range(30);
      end else if (holdoff != 0) begin
        holdoff <= holdoff - 1;
      end
      admit <= ~admit_pending & ~slice_admitted & ~start_word & (holdoff == 0);
    end
  end

  // reset, then a wait for the grid pair
  initial begin
    slice_valid  = 1'b0;
    config_valid = 1'b0;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (30) @(posedge clk);
    config_valid <= 1'b1;
  end

  logic config_before = 1'b0;

  always @(posedge clk) begin
    if (rst_n && slice_ready && !config_before) begin
      fail("slice_ready without a grid pair");
    end
    config_before <= config_valid;
  end

  // monitor: tile words since the last start, and descriptor words
  logic [63:0] tile_word [32];
  logic [31:0] tile_written;
  logic [63:0] descriptor_word [32];
  int          descriptor_writes [32];
  int started = 0;
  int described = 0;
  int admitted = 0;
  int framing_count = 0;
  int strikes_count = 0;
  int invalid_count = 0;
  int start_cycle [MAX_SLICES];
  int admit_cycle;
  int lead_max = 0;
  int descriptor_max = 0;
  int last_progress = 0;
  logic waiting_start = 1'b0;

  function automatic int record_index(input int slice, input bit desc, input int address);
    if (!desc) begin
      return slice * RECORDS + ((address == 0) ? 24 : (address < 16) ? address - 1 : address - 8);
    end
    return slice * RECORDS + WORDS + ((address == 0) ? 17 : (address == 1) ? 0 : address - 15);
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      if (slice_admitted) begin
        admitted++;
        admit_cycle = cycle;
        if (waiting_start) begin
          fail("slice_admitted twice without a start word");
        end
        waiting_start = 1'b1;
      end
      if (error_framing) begin
        framing_count++;
      end
      if (error_strikes) begin
        strikes_count++;
      end
      if (error_input_invalid) begin
        invalid_count++;
      end

      if (bcast_valid && !bcast_desc) begin
        last_progress = cycle;
        if (bcast_data[63:49] != 15'd0) begin
          fail($sformatf("tile word %0d has upper bits %h", bcast_addr, bcast_data));
        end
        if (bcast_addr == 5'd0) begin
          int base;
          base = record_index(started, 1'b0, 0);
          if (started >= slice_total) begin
            fail("start word beyond the expected slices");
          end else begin
            if (!waiting_start) begin
              fail("start word without slice_admitted");
            end
            if (cycle - admit_cycle > lead_max) begin
              lead_max = cycle - admit_cycle;
            end
            if (bcast_data !== records[base][63:0]) begin
              fail($sformatf("slice %0d start word %h, expected %h", started, bcast_data, records[base][63:0]));
            end
            for (int address = 1; address < 32; address++) begin
              if (address <= 8 || address >= 16) begin
                int r;
                r = record_index(started, 1'b0, address);
                if (!tile_written[address]) begin
                  fail($sformatf("slice %0d word %0d not sent", started, address));
                end else if (tile_word[address] !== records[r][63:0]) begin
                  fail($sformatf("slice %0d word %0d is %h, expected %h", started, address, tile_word[address],
                                 records[r][63:0]));
                end
              end
            end
          end
          start_cycle[started] = cycle;
          tile_written  = 32'd0;
          waiting_start = 1'b0;
          started++;
        end else if ((bcast_addr > 5'd8) && (bcast_addr < 5'd16)) begin
          fail($sformatf("tile word to address %0d", bcast_addr));
        end else begin
          tile_word[bcast_addr]    = bcast_data;
          tile_written[bcast_addr] = 1'b1;
        end
      end

      if (bcast_valid && bcast_desc) begin
        last_progress = cycle;
        if (described >= started) begin
          fail($sformatf("descriptor word %0d of slice %0d before its start", bcast_addr, described));
        end else if (cycle - start_cycle[described] < DESCRIPTOR_WAIT) begin
          fail($sformatf("descriptor word of slice %0d %0d cycles after its start", described,
                         cycle - start_cycle[described]));
        end
        if ((bcast_addr > 5'd1) && (bcast_addr < 5'd16)) begin
          fail($sformatf("descriptor word to address %0d", bcast_addr));
        end
        descriptor_word[bcast_addr] = bcast_data;
        descriptor_writes[bcast_addr]++;
        if (bcast_addr == 5'd0) begin
          if (described < slice_total) begin
            for (int address = 0; address < 32; address++) begin
              if (address <= 1 || address >= 16) begin
                int r;
                r = record_index(described, 1'b1, address);
                if (records[r][71] && descriptor_writes[address] != 1) begin
                  fail($sformatf("slice %0d descriptor %0d sent %0d times", described, address,
                                 descriptor_writes[address]));
                end else if (!records[r][71] && descriptor_writes[address] != 0) begin
                  fail($sformatf("slice %0d descriptor %0d sent but not expected", described, address));
                end else if (records[r][70] && descriptor_word[address] !== records[r][63:0]) begin
                  fail($sformatf("slice %0d descriptor %0d is %h, expected %h", described, address,
                                 descriptor_word[address], records[r][63:0]));
                end
              end
            end
          end
          for (int address = 0; address < 32; address++) begin
            descriptor_writes[address] = 0;
          end
          if (cycle - start_cycle[described] > descriptor_max) begin
            descriptor_max = cycle - start_cycle[described];
          end
          described++;
        end
      end
    end
  end

  initial begin
    tile_written = 32'd0;
    for (int address = 0; address < 32; address++) begin
      descriptor_writes[address] = 0;
    end
  end

  // coverage: beat 5 held for admission, beat 1 held for the previous descriptor, a descriptor engine
  // stopped by a framing error
  int held_for_admit = 0;
  int held_for_engine = 0;
  int engine_flushes = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (slice_valid && !slice_ready && u_ingress.beat_q == 3'd5 && !u_ingress.discard_q && !u_ingress.drop_q) begin
        held_for_admit++;
      end
      if (slice_valid && !slice_ready && u_ingress.beat_q == 3'd1 && u_ingress.engine_busy_q) begin
        held_for_engine++;
      end
      if (u_ingress.flush && u_ingress.engine_busy_q) begin
        engine_flushes++;
      end
    end
  end

  // end of run
  initial begin
    wait (rst_n);
    forever begin
      @(posedge clk);
      if (beat_index >= beat_total && described >= slice_total && !busy) begin
        repeat (20) @(posedge clk);
        break;
      end
      if (cycle - last_progress > TIMEOUT && cycle - last_beat_cycle > TIMEOUT) begin
        fail($sformatf("no progress: beat %0d of %0d, %0d of %0d slices started, %0d described", beat_index,
                       beat_total, started, slice_total, described));
        break;
      end
    end
    if (started != slice_total) begin
      fail($sformatf("%0d slices started, expected %0d", started, slice_total));
    end
    if (admitted != slice_total) begin
      fail($sformatf("%0d slice_admitted pulses, expected %0d", admitted, slice_total));
    end
    if (framing_count != counts[2] || strikes_count != counts[3] || invalid_count != counts[4]) begin
      fail($sformatf("errors framing %0d strikes %0d invalid %0d, expected %0d %0d %0d", framing_count,
                     strikes_count, invalid_count, counts[2], counts[3], counts[4]));
    end
    if (held_for_admit == 0 || held_for_engine == 0 || engine_flushes == 0) begin
      fail($sformatf("coverage: beat 5 held %0d, beat 1 held %0d cycles, %0d engine flushes", held_for_admit,
                     held_for_engine, engine_flushes));
    end
    if (lead_max > START_LEAD) begin
      fail($sformatf("start word %0d cycles after slice_admitted", lead_max));
    end
    if (errors == 0) begin
      $display("PASS cfp_ingress: %0d beats, %0d slices, %0d framing, %0d strike and %0d input-invalid errors, start word at most %0d cycles after beat 5, descriptor done at most %0d cycles after the start word; beat 5 held %0d and beat 1 held %0d cycles, %0d engine flushes",
               beat_total, started, framing_count, strikes_count, invalid_count, lead_max + 1, descriptor_max, held_for_admit,
               held_for_engine, engine_flushes);
    end else begin
      $display("FAIL cfp_ingress: %0d mismatches", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
