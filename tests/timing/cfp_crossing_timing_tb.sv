`timescale 1ns/1fs

module cfp_crossing_timing_tb;

  localparam logic [11:0] REG_CTRL        = 12'h004;
  localparam logic [11:0] REG_STATUS      = 12'h008;
  localparam logic [11:0] REG_ERROR       = 12'h00C;
  localparam logic [11:0] REG_GRID_N      = 12'h010;
  localparam logic [11:0] REG_TRUNC_U     = 12'h014;
  localparam logic [8:0]  GRID_N_RESET    = 9'd256;
  localparam logic [21:0] TRUNC_U_RESET   = 22'h30_0000;

  logic         clk_core = 1'b0;
  logic         clk_fabric = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_fabric_n = 1'b0;
  logic         slice_valid = 1'b0;
  logic         slice_ready;
  logic [127:0] slice_data = '0;
  logic         slice_last = 1'b0;
  logic [7:0]   slice_tag = '0;
  logic [4:0]   slice_strikes = 5'd1;
  logic         price_valid;
  logic [63:0]  price_data;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [31:0]  ahb_hwdata = '0;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [16:0]  scan_out;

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
    .price_ready   (1'b1),
    .price_data    (price_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (3'b010),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hmastlock (1'b0),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (17'd0),
    .scan_out      (scan_out)
  );

  // settings
  real         core_period = 0.9375;
  real         fabric_period = 2.5;
  real         min_reset;
  int unsigned seed = 1;
  int          commit_trials = 300;
  int          reset_trials = 240;
  int          error_trials = 150;

  typedef enum int {
    COMMIT_IDLE,
    COMMIT_KEPT,
    COMMIT_CHAIN,
    RESEND_CORE,
    RESEND_FABRIC,
    RESEND_BOTH,
    RESEND_READY,
    RESEND_COMMIT,
    CORE_STATUS,
    ERROR_WINDOW,
    DROPPED_PAIR,
    COUNT_CLEAR,
    FIGURES
  } figure_t;

  string figure_name [FIGURES] = '{
    "COMMIT with CFG_PENDING at 0, write to CFG_PENDING read 0",
    "kept COMMIT, write to CFG_PENDING read 0",
    "four COMMITs back to back, first write to CFG_PENDING read 0",
    "rst_core_n alone, reset end to resend arrived and CFG_PENDING read 0",
    "rst_fabric_n alone, reset end to resend arrived and CFG_PENDING read 0",
    "both resets, later end to resend arrived and CFG_PENDING read 0",
    "reset with rst_core_n, later end to slice_ready 1",
    "reset with a COMMIT written in it, later end to CFG_PENDING read 0",
    "rst_core_n asserted to STATUS read CFG_VALID 0, CFG_PENDING 1",
    "framing beat before rst_fabric_n that still sets ERROR after it",
    "rst_fabric_n asserted to the last pair taken by the core",
    "rst_core_n asserted to SLICE_COUNT and PRICE_COUNT read 0"
  };

  // limit of each figure, none where it is only reported
  string figure_key [FIGURES] = '{"commit", "kept", "", "resend", "resend", "resend", "resend", "resend_commit",
                                  "status", "error", "dropped", "counts"};

  real worst [FIGURES];
  int  samples [FIGURES];
  int  limit_core [string];
  int  limit_fabric [string];
  int  failures = 0;

  function automatic real limit_ns(figure_t f);
    string key;
    key = figure_key[f];
    if (key == "")
      return -1.0;
    return limit_core[key] * core_period + limit_fabric[key] * fabric_period;
  endfunction

  function automatic void record(figure_t f, real value);
    samples[f]++;
    if (value > worst[f])
      worst[f] = value;
  endfunction

  function automatic void fail(string message);
    failures++;
    $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic real later(real a, real b);
    return (a > b) ? a : b;
  endfunction

  function automatic real uniform(real low, real high);
    return low + (high - low) * real'($urandom_range(0, 1_000_000)) / 1_000_000.0;
  endfunction

  string limit_keys [8] = '{"commit", "kept", "resend", "resend_commit", "status", "error", "dropped", "counts"};

  initial begin
    void'($value$plusargs("core_ns=%f", core_period));
    void'($value$plusargs("fabric_ns=%f", fabric_period));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("commit_trials=%d", commit_trials));
    void'($value$plusargs("reset_trials=%d", reset_trials));
    void'($value$plusargs("error_trials=%d", error_trials));
    foreach (limit_keys[k]) begin
      int core_cycles;
      int fabric_cycles;
      if (!$value$plusargs({limit_keys[k], "_core=%d"}, core_cycles) || !$value$plusargs({limit_keys[k], "_fabric=%d"}, fabric_cycles))
        $fatal(1, "limit missing: +%s_core and +%s_fabric", limit_keys[k], limit_keys[k]);
      limit_core[limit_keys[k]] = core_cycles;
      limit_fabric[limit_keys[k]] = fabric_cycles;
    end
    void'($urandom(seed));
    min_reset = later(24.0 * core_period, 8.0 * fabric_period);
  end

  // clocks
  // The low phase of clk_core is stretched by a random part of its period before each trial, so that
  // the trials see every phase of clk_core against clk_fabric, even where the periods are multiples.
  real core_stretch = 0.0;

  initial begin
    #0.001;
    forever begin
      #(core_period / 2.0) clk_core = 1'b1;
      #(core_period / 2.0) clk_core = 1'b0;
      if (core_stretch > 0.0) begin
        #(core_stretch);
        core_stretch = 0.0;
      end
    end
  end

  initial begin
    #0.3;
    forever #(fabric_period / 2.0) clk_fabric = ~clk_fabric;
  end

  task automatic shift_phase();
    core_stretch = uniform(0.0, core_period);
    @(posedge clk_core);
    @(posedge clk_core);
  endtask

  // ahb master, one transfer in its address phase and one in its data phase
  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
  } access_t;

  access_t     requests [$];
  access_t     address_phase;
  access_t     data_phase;
  bit          address_busy = 1'b0;
  bit          data_busy = 1'b0;
  int          issued = 0;
  int          completed = 0;
  realtime     done_time [int];
  logic [31:0] done_data [int];
  logic        done_pending [int];
  logic        done_acknowledged [int];

  initial begin
    forever begin
      @(posedge clk_fabric);
      if (ahb_hreadyout === 1'b1) begin
        if (data_busy) begin
          done_time[completed] = $realtime;
          done_data[completed] = ahb_hrdata;
          done_pending[completed] = pending_now();
          done_acknowledged[completed] = (dut.u_cfg_cdc.ack_q | dut.u_cfg_cdc.ack_sync) != 2'b00;
          completed++;
          data_busy = 1'b0;
        end
        if (address_busy) begin
          data_phase = address_phase;
          data_busy = 1'b1;
          address_busy = 1'b0;
        end
      end
      @(negedge clk_fabric);
      ahb_hwdata = data_busy ? data_phase.data : 32'd0;
      if (!address_busy && requests.size() != 0) begin
        address_phase = requests.pop_front();
        address_busy = 1'b1;
      end
      ahb_hsel = address_busy;
      ahb_htrans = address_busy ? 2'b10 : 2'b00;
      ahb_hwrite = address_busy & address_phase.write;
      ahb_haddr = address_busy ? address_phase.address : 12'd0;
    end
  end

  function automatic int issue(bit write, logic [11:0] address, logic [31:0] data);
    access_t a;
    a.write = write;
    a.address = address;
    a.data = data;
    requests.push_back(a);
    issued++;
    return issued - 1;
  endfunction

  task automatic await(int ticket);
    wait (completed > ticket);
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] data, output realtime finished);
    int ticket;
    ticket = issue(1'b1, address, data);
    await(ticket);
    finished = done_time[ticket];
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data);
    int ticket;
    ticket = issue(1'b0, address, 32'd0);
    await(ticket);
    data = done_data[ticket];
  endtask

  // status as a read would sample it: the value before a clk_fabric edge
  function automatic logic pending_now();
    return dut.u_cfg_cdc.cfg_pending;
  endfunction

  // first clk_fabric edge after now at which a STATUS read returns CFG_PENDING = 0
  task automatic wait_pending_clear(string where, output realtime cleared);
    int edges;
    edges = 0;
    forever begin
      @(posedge clk_fabric);
      if (pending_now() === 1'b0)
        break;
      edges++;
      if (edges > 4000) begin
        $display("ERROR %s: CFG_PENDING still 1 after 4000 clk_fabric cycles", where);
        $fatal(1, "cfp_crossing_timing_tb stuck");
      end
    end
    cleared = $realtime;
  endtask

  // pairs that the core loads
  realtime     load_time [$];
  logic [30:0] load_pair [$];

  always @(posedge clk_core) begin
    if (dut.u_cfg_cdc.rst_core_n === 1'b1 && dut.u_cfg_cdc.load !== 2'b00) begin
      load_time.push_back($realtime);
      load_pair.push_back({dut.u_cfg_cdc.held_n_q, dut.u_cfg_cdc.held_u_q});
    end
  end

  function automatic logic [30:0] core_pair();
    return {dut.u_cfg_cdc.grid_n, dut.u_cfg_cdc.trunc_u};
  endfunction

  // staged pairs
  logic [30:0] staged = {GRID_N_RESET, TRUNC_U_RESET};

  function automatic logic [30:0] random_pair(bit short_grid);
    logic [8:0]  n;
    logic [21:0] u;
    do begin
      n = 9'(16 * $urandom_range(1, short_grid ? 4 : 16));
      u = 22'($urandom_range(1, 22'h3F_FFFF));
    end while ({n, u} == staged || {n, u} == {GRID_N_RESET, TRUNC_U_RESET});
    return {n, u};
  endfunction

  task automatic stage(logic [30:0] pair);
    int ticket;
    ticket = issue(1'b1, REG_GRID_N, 32'(pair[30:22]));
    ticket = issue(1'b1, REG_TRUNC_U, 32'(pair[21:0]));
    await(ticket);
    staged = pair;
  endtask

  task automatic expect_core_pair(logic [30:0] pair, string where);
    if (core_pair() !== pair || dut.u_cfg_cdc.config_valid !== 1'b1)
      fail($sformatf("%s: the core holds N = %0d, U = %06h, valid %b, expected N = %0d, U = %06h",
                     where, core_pair() >> 22, core_pair() & 22'h3F_FFFF, dut.u_cfg_cdc.config_valid,
                     pair >> 22, pair & 22'h3F_FFFF));
  endtask

  // slice source
  logic [143:0] beats [18];
  realtime      beat_time;
  int           slices_sent = 0;

  initial begin
    $readmemh("tests/cases/workload.beats.hex", beats);
    if ($isunknown(beats[17]))
      $fatal(1, "cannot read tests/cases/workload.beats.hex");
  end

  task automatic send_beat(logic [127:0] data, logic last, logic [4:0] strikes);
    int waited;
    @(negedge clk_core);
    slice_valid = 1'b1;
    slice_data = data;
    slice_last = last;
    slice_strikes = strikes;
    slice_tag = 8'(slices_sent);
    waited = 0;
    do begin
      @(posedge clk_core);
      waited++;
      if (waited > 4000)
        $fatal(1, "slice beat not taken in 4000 clk_core cycles");
    end while (slice_ready !== 1'b1);
    beat_time = $realtime;
    @(negedge clk_core);
    slice_valid = 1'b0;
  endtask

  task automatic send_slice();
    logic [4:0] strikes;
    strikes = 5'($urandom_range(1, 16));
    for (int b = 0; b < 6; b++)
      send_beat(beats[(slices_sent % 3) * 6 + b][127:0], b == 5, strikes);
    slices_sent++;
  endtask

  // COMMIT trials, each counted as kept when CFG_PENDING is 1 at the end of its write
  int idle_during_ack = 0;

  function automatic void record_commit(int ticket, realtime cleared);
    if (done_pending[ticket]) begin
      record(COMMIT_KEPT, cleared - done_time[ticket]);
    end else begin
      record(COMMIT_IDLE, cleared - done_time[ticket]);
      if (done_acknowledged[ticket])
        idle_during_ack++;
    end
  endfunction

  task automatic commit_trial();
    realtime cleared;
    realtime written;
    int      kind;
    int      loads;
    int      ticket;

    shift_phase();
    repeat ($urandom_range(0, 6)) @(posedge clk_fabric);
    kind = $urandom_range(0, 3);
    stage(random_pair(1'b0));

    if (kind == 0) begin
      // STATUS read with the COMMIT right behind it
      ticket = issue(1'b0, REG_STATUS, 32'd0);
      ticket = issue(1'b1, REG_CTRL, 32'd1);
      await(ticket);
      wait_pending_clear("COMMIT", cleared);
      if (done_data[ticket - 1][0] === 1'b0 && done_pending[ticket])
        fail("CFG_PENDING read 0 and was 1 at the COMMIT right behind the read");
      record_commit(ticket, cleared);
    end else if (kind == 1) begin
      // the same, at a random time after a first COMMIT, so across the end of its handshake
      ahb_write(REG_CTRL, 32'd1, written);
      repeat ($urandom_range(0, 8 + int'(8.0 * core_period / fabric_period))) @(posedge clk_fabric);
      ticket = issue(1'b0, REG_STATUS, 32'd0);
      ticket = issue(1'b1, REG_CTRL, 32'd1);
      await(ticket);
      wait_pending_clear("COMMIT after a read", cleared);
      record_commit(ticket, cleared);
    end else if (kind == 2) begin
      // a second COMMIT right behind the first or a random time after it, with the pair staged anew in between
      ticket = issue(1'b1, REG_CTRL, 32'd1);
      if ($urandom_range(0, 2) != 0) begin
        await(ticket);
        repeat ($urandom_range(0, 4 + int'(4.0 * core_period / fabric_period))) @(posedge clk_fabric);
        if ($urandom_range(0, 1))
          stage(random_pair(1'b0));
      end
      ticket = issue(1'b1, REG_CTRL, 32'd1);
      await(ticket);
      wait_pending_clear("second COMMIT", cleared);
      record_commit(ticket, cleared);
    end else begin
      // four COMMITs back to back make two handshakes
      loads = load_time.size();
      for (int k = 0; k < 4; k++)
        ticket = issue(1'b1, REG_CTRL, 32'd1);
      await(ticket);
      wait_pending_clear("four COMMITs", cleared);
      record(COMMIT_CHAIN, cleared - done_time[ticket - 3]);
      for (int k = ticket - 2; k <= ticket; k++)
        record_commit(k, cleared);
      repeat (2) @(posedge clk_fabric);
      if (load_time.size() - loads != 2)
        fail($sformatf("four COMMITs back to back made %0d handshakes, expected 2", load_time.size() - loads));
    end

    expect_core_pair(staged, "after a COMMIT");
  endtask

  // reset trials
  typedef enum int {CORE_ALONE, FABRIC_ALONE, BOTH} reset_kind_t;

  task automatic reset_trial(reset_kind_t kind);
    bit          with_commit;
    bit          commit_in_reset;
    real         core_offset;
    real         fabric_offset;
    real         core_length;
    real         fabric_length;
    real         commit_at;
    real         commit_low;
    real         commit_high;
    realtime     start;
    realtime     core_assert;
    realtime     fabric_assert;
    realtime     reset_end;
    realtime     cleared;
    realtime     ready_time;
    realtime     window_open;
    realtime     counts_zero;
    realtime     written;
    logic [30:0] old_pair;
    logic [30:0] commit_pair;
    logic [30:0] expected;
    bit          counts_seen;
    bit          window_broken;
    int          loads;

    shift_phase();
    old_pair = core_pair();

    // traffic before the reset: a slice for the counters, and a COMMIT in flight
    if (kind != FABRIC_ALONE && $urandom_range(0, 3) != 0) begin
      send_slice();
      repeat ($urandom_range(0, 700)) @(posedge clk_core);
    end
    commit_pair = random_pair(1'b1);
    stage(commit_pair);
    // A fabric reset alone comes while the core may be loading the COMMIT's pair.
    with_commit = kind == FABRIC_ALONE || $urandom_range(0, 3) != 0;
    if (with_commit) begin
      ahb_write(REG_CTRL, 32'd1, written);
      if (kind == FABRIC_ALONE)
        #(uniform(0.5 * fabric_period, fabric_period + 3.5 * core_period));
      else
        #(uniform(0.0, 12.0 * fabric_period + 8.0 * core_period));
    end

    // reset intervals
    core_length = $urandom_range(0, 1) ? min_reset : uniform(min_reset, 3.0 * min_reset);
    fabric_length = $urandom_range(0, 1) ? min_reset : uniform(min_reset, 3.0 * min_reset);
    core_offset = (kind == BOTH) ? uniform(0.0, 1.5 * min_reset) : 0.0;
    fabric_offset = (kind == BOTH) ? uniform(0.0, 1.5 * min_reset) : 0.0;
    start = $realtime;
    core_assert = (kind == FABRIC_ALONE) ? -1.0 : start + core_offset;
    fabric_assert = (kind == CORE_ALONE) ? -1.0 : start + fabric_offset;
    reset_end = start + later((kind == FABRIC_ALONE) ? 0.0 : core_offset + core_length,
                              (kind == CORE_ALONE) ? 0.0 : fabric_offset + fabric_length);

    // a COMMIT written while only the core is in reset
    commit_in_reset = 1'b0;
    if (kind != FABRIC_ALONE && $urandom_range(0, 1)) begin
      commit_low = core_assert;
      commit_high = core_assert + core_length - 4.0 * fabric_period;
      if (kind == BOTH)
        commit_low = later(commit_low, fabric_assert + fabric_length + 4.0 * fabric_period);
      commit_in_reset = commit_high > commit_low;
      commit_at = uniform(commit_low, commit_high);
    end

    loads = load_time.size();
    counts_seen = 1'b0;
    window_broken = 1'b0;
    cleared = -1.0;
    ready_time = -1.0;
    window_open = -1.0;
    counts_zero = -1.0;
    fork
      if (kind != FABRIC_ALONE) begin
        #(core_offset);
        rst_core_n = 1'b0;
        #(core_length);
        rst_core_n = 1'b1;
      end
      if (kind != CORE_ALONE) begin
        #(fabric_offset);
        rst_fabric_n = 1'b0;
        #(fabric_length);
        rst_fabric_n = 1'b1;
      end
      if (commit_in_reset) begin
        #(commit_at - start);
        ahb_write(REG_CTRL, 32'd1, written);
        if (written > reset_end)
          fail("the COMMIT meant for the reset was written after it");
      end

      // CFG_VALID = 0 and CFG_PENDING = 1 from window_open to the end of a core reset
      if (kind == CORE_ALONE) begin
        #(core_offset);
        while ($realtime < reset_end) begin
          @(posedge clk_fabric);
          if (dut.u_cfg_cdc.cfg_valid_fabric === 1'b0 && pending_now() === 1'b1) begin
            if (window_open < 0.0)
              window_open = $realtime;
          end else if (window_open >= 0.0) begin
            window_broken = 1'b1;
          end
        end
      end

      // counters read 0 from counts_zero on
      if (kind == CORE_ALONE) begin
        #(core_offset);
        counts_zero = $realtime;
        while ($realtime < core_assert + 80.0 * core_period + 10.0 * fabric_period) begin
          @(posedge clk_fabric);
          if (dut.u_cfg_cdc.slice_count_fabric !== 32'd0 || dut.u_cfg_cdc.price_count_fabric !== 32'd0) begin
            counts_seen = 1'b1;
            counts_zero = -1.0;
          end else if (counts_zero < 0.0) begin
            counts_zero = $realtime;
          end
        end
        repeat (int'(60.0 * core_period / fabric_period)) @(posedge clk_fabric);
        if (dut.u_cfg_cdc.slice_count_fabric !== 32'd0 || dut.u_cfg_cdc.price_count_fabric !== 32'd0)
          fail("SLICE_COUNT or PRICE_COUNT is not 0 after the core reset");
      end

      // slice_ready after a reset of the core
      if (kind != FABRIC_ALONE) begin
        #(reset_end - start);
        forever begin
          @(posedge clk_core);
          if (slice_ready === 1'b1)
            break;
        end
        ready_time = $realtime;
      end

      begin
        #(reset_end - start);
        wait_pending_clear("resend", cleared);
      end
    join

    // figures
    if (commit_in_reset)
      record(RESEND_COMMIT, cleared - reset_end);
    else if (kind == CORE_ALONE)
      record(RESEND_CORE, cleared - reset_end);
    else if (kind == FABRIC_ALONE)
      record(RESEND_FABRIC, cleared - reset_end);
    else
      record(RESEND_BOTH, cleared - reset_end);
    if (kind != FABRIC_ALONE && !commit_in_reset)
      record(RESEND_READY, ready_time - reset_end);
    if (kind == CORE_ALONE) begin
      if (window_open < 0.0 || window_broken)
        fail("STATUS does not read CFG_VALID = 0, CFG_PENDING = 1 to the end of the core reset");
      else
        record(CORE_STATUS, window_open - core_assert);
      if (counts_seen)
        record(COUNT_CLEAR, counts_zero - core_assert);
    end

    // pairs taken after the assertion of the fabric reset, and after both resets
    for (int k = loads; k < load_time.size(); k++) begin
      logic [30:0] pair;
      pair = load_pair[k];
      if (pair != old_pair && pair != commit_pair && pair != {GRID_N_RESET, TRUNC_U_RESET})
        fail($sformatf("the core took a pair that was never sent: N = %0d, U = %06h", pair >> 22, pair & 22'h3F_FFFF));
      if (kind == FABRIC_ALONE && load_time[k] > fabric_assert && load_time[k] < reset_end)
        record(DROPPED_PAIR, load_time[k] - fabric_assert);
      if (kind == BOTH && load_time[k] > reset_end && pair != {GRID_N_RESET, TRUNC_U_RESET})
        fail("after both resets the core took a pair that the fabric reset dropped");
    end

    // the pair the core holds at the end
    if (kind == CORE_ALONE) begin
      expected = (with_commit || commit_in_reset) ? commit_pair : old_pair;
    end else begin
      expected = {GRID_N_RESET, TRUNC_U_RESET};
      staged = expected;
    end
    expect_core_pair(expected, (kind == CORE_ALONE) ? "after rst_core_n" : "after rst_fabric_n");
  endtask

  // error window of a fabric reset
  real error_set_low = 1.0e9;
  real error_kept_low = 1.0e9;
  int  error_set_count = 0;

  task automatic error_trial();
    real         offset;
    real         length;
    realtime     reset_at;
    realtime     cleared;
    realtime     written;
    logic [31:0] flags;

    shift_phase();
    ahb_write(REG_ERROR, 32'h1F, written);
    ahb_read(REG_ERROR, flags);
    if (flags[0] !== 1'b0)
      fail("ERROR.FRAMING still set after its clear");

    // the framing beat (slice_last on beat 0), offset before the reset
    offset = uniform(-2.0 * fabric_period, 8.0 * core_period + 8.0 * fabric_period);
    length = $urandom_range(0, 1) ? min_reset : uniform(min_reset, 2.0 * min_reset);
    if (offset >= 0.0) begin
      fork
        send_beat(beats[0][127:0], 1'b1, 5'd16);
        begin
          do
            @(posedge clk_core);
          while (!(slice_valid === 1'b1 && slice_ready === 1'b1));
          #(offset);
          reset_at = $realtime;
          rst_fabric_n = 1'b0;
          #(length);
          rst_fabric_n = 1'b1;
        end
      join
    end else begin
      fork
        begin
          rst_fabric_n = 1'b0;
          reset_at = $realtime;
          #(length);
          rst_fabric_n = 1'b1;
        end
        begin
          #(-offset);
          send_beat(beats[0][127:0], 1'b1, 5'd16);
        end
      join
    end
    wait_pending_clear("resend after the fabric reset", cleared);
    #(40.0 * core_period + 16.0 * fabric_period);
    ahb_read(REG_ERROR, flags);
    staged = {GRID_N_RESET, TRUNC_U_RESET};

    offset = reset_at - beat_time;
    if (flags[0] === 1'b1) begin
      error_set_count++;
      record(ERROR_WINDOW, offset);
      error_set_low = (offset < error_set_low) ? offset : error_set_low;
    end else if (offset >= 0.0 && offset < error_kept_low) begin
      error_kept_low = offset;
    end
  endtask

  // trials
  initial begin
    realtime cleared;
    realtime written;

    #0.01;
    #(min_reset);
    rst_core_n = 1'b1;
    rst_fabric_n = 1'b1;
    wait_pending_clear("first pair", cleared);

    for (int t = 0; t < commit_trials; t++)
      commit_trial();
    for (int t = 0; t < reset_trials; t++)
      reset_trial(reset_kind_t'(t % 3));
    for (int t = 0; t < error_trials; t++)
      error_trial();

    $display("periods: clk_core %0.4f ns, clk_fabric %0.4f ns", core_period, fabric_period);
    for (int f = 0; f < FIGURES; f++) begin
      string key;
      key = figure_key[f];
      if (samples[f] == 0) begin
        fail($sformatf("no sample of: %s", figure_name[f]));
      end else if (key == "") begin
        $display("FIGURE %s: at most %0.3f ns (%0d samples)", figure_name[f], worst[f], samples[f]);
      end else begin
        $display("FIGURE %s: at most %0.3f ns (%0d samples), limit %0d clk_core + %0d clk_fabric = %0.3f ns",
                 figure_name[f], worst[f], samples[f], limit_core[key], limit_fabric[key], limit_ns(figure_t'(f)));
        if (worst[f] > limit_ns(figure_t'(f)) + 0.0001)
          fail($sformatf("%s: %0.3f ns, above its limit of %0.3f ns", figure_name[f], worst[f], limit_ns(figure_t'(f))));
      end
    end
    $display("FIGURE ERROR set after the reset by %0d of %0d framing beats, from %0.3f to %0.3f ns before it, and left 0 from %0.3f ns",
             error_set_count, error_trials, error_set_low, worst[ERROR_WINDOW], error_kept_low);
    $display("FIGURE COMMITs with CFG_PENDING at 0 while an acknowledge was still up: %0d of %0d",
             idle_during_ack, samples[COMMIT_IDLE]);
    if (idle_during_ack == 0)
      fail("no COMMIT with CFG_PENDING at 0 met an acknowledge still up");
    if (failures != 0)
      $error("cfp_crossing_timing_tb failed");
    else
      $display("PASS");
    $finish;
  end

endmodule
