`timescale 1ns/1fs

module cfp_tb;

  localparam int MAX_BEATS = 1024;
  localparam int MAX_SLICES = 128;
  localparam int MAX_PAIRS = 10;
  localparam int MAX_PRICES = MAX_SLICES * MAX_PAIRS * 16;
  localparam int UNKNOWN = 31;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_ERROR = 12'h00C;
  localparam logic [11:0] REG_GRID = 12'h010;
  localparam logic [11:0] REG_TRUNC = 12'h014;
  localparam logic [11:0] REG_SLICES = 12'h018;
  localparam logic [11:0] REG_PRICES = 12'h01C;

  localparam logic [31:0] ID_VALUE = 32'h4346_0001;
  localparam logic [31:0] GRID_RESET = 32'h0000_0100;
  localparam logic [31:0] TRUNC_RESET = 32'h0030_0000;

  localparam logic [4:0] ERR_FRAMING = 5'b00001;
  localparam logic [4:0] ERR_STRIKES = 5'b00010;
  localparam logic [4:0] ERR_INVALID = 5'b00100;
  localparam logic [4:0] ERR_GRID = 5'b01000;
  localparam logic [4:0] ERR_TRUNC = 5'b10000;

  typedef struct packed {
    logic        sel;
    logic [1:0]  trans;
    logic        write;
    logic [11:0] addr;
    logic [2:0]  size;
    logic [31:0] wdata;
  } ahb_request_t;

  // clocks, resets and ports
  real core_period;
  real fabric_period;
  real min_reset_ns;
  logic clk_core;
  logic clk_fabric;
  logic rst_core_n;
  logic rst_fabric_n;

  logic slice_valid;
  logic slice_ready;
  logic [127:0] slice_data;
  logic slice_last;
  logic [7:0] slice_tag;
  logic [4:0] slice_strikes;
  logic price_valid;
  logic price_ready;
  logic [63:0] price_data;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic ahb_hmastlock;
  logic ahb_hready;
  logic [31:0] ahb_hwdata;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic scan_en;
  logic test_mode;
  logic [16:0] scan_in;
  logic [16:0] scan_out;

  // single slave on the bus
  assign ahb_hready = ahb_hreadyout;

  cfp_top dut (
    .clk_core(clk_core),
    .clk_fabric(clk_fabric),
    .rst_core_n(rst_core_n),
    .rst_fabric_n(rst_fabric_n),
    .slice_valid(slice_valid),
    .slice_ready(slice_ready),
    .slice_data(slice_data),
    .slice_last(slice_last),
    .slice_tag(slice_tag),
    .slice_strikes(slice_strikes),
    .price_valid(price_valid),
    .price_ready(price_ready),
    .price_data(price_data),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hmastlock(ahb_hmastlock),
    .ahb_hready(ahb_hready),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run state
  string test_name;
  bit failed;
  bit trace;
  bit check_on;
  bit scoreboard_on;
  longint core_cycle;
  longint fabric_cycle;
  realtime core_edge_time;
  realtime fabric_edge_time;
  realtime core_reset_time;
  realtime fabric_reset_time;
  realtime fabric_release_time;
  realtime core_release_time;
  int core_release_edges;
  int fabric_edges_after_release;
  int core_edges_after_fabric;

  // case files
  logic [143:0] beat_mem [MAX_BEATS];
  logic [63:0] slice_mem [1 + 2 * MAX_PAIRS + MAX_SLICES];
  logic [67:0] price_mem [MAX_PRICES];
  int slice_total;
  int pair_total;
  logic [31:0] pair_grid [MAX_PAIRS];
  logic [31:0] pair_trunc [MAX_PAIRS];

  // scoreboard
  int expect_q[$];
  logic [31:0] slice_mask [MAX_SLICES];
  int slice_next [MAX_SLICES];
  longint slice_end_cycle [MAX_SLICES];
  int stall_strike [MAX_SLICES];
  int stall_cycles [MAX_SLICES];
  bit stall_done [MAX_SLICES];
  int slices_started;
  int slices_priced;
  int prices_since_reset;
  int prices_total;
  longint previous_end_cycle;
  longint worst_slice_cycles;
  longint worst_interval_cycles;
  logic held_valid;
  logic [63:0] held_data;
  realtime held_reset_time;

  // slice source and price sink
  int source_slice;
  int source_beat;
  int source_limit;
  bit source_hold;
  int source_gap;
  bit source_random;
  int accepted_slice;
  int accepted_beat;
  int beats_accepted;
  int beats_in_fabric_reset;
  int prices_in_fabric_reset;
  event beat_event;
  int sink_permille;
  bit sink_hold;
  int stall_left;

  // register model
  logic [31:0] staged_grid;
  logic [31:0] staged_trunc;
  bit grid_known;
  bit trunc_known;
  int committed_pair;
  logic [31:0] core_pairs;
  realtime commit_time;
  logic [4:0] error_must;
  logic [4:0] error_may;
  logic [4:0] error_pending;
  realtime error_event_time;

  // ahb master
  ahb_request_t ahb_queue[$];
  int ahb_issued;
  int ahb_presented;
  int ahb_completed;
  logic [31:0] ahb_data_log [1024];
  logic ahb_resp_log [1024];
  realtime ahb_sample_log [1024];
  bit ahb_random;
  bit address_valid;
  ahb_request_t address_phase;
  int address_ticket;
  bit data_valid;
  ahb_request_t data_phase;
  int data_ticket;
  int data_edges;
  bit data_cut;
  bit fabric_recovering;
  logic resp_dummy;
  int fabric_release_edges;

  // crossing runs
  bit race_check;
  int race_seed;

  function automatic void fail(string reason);
    if (failed)
      return;
    failed = 1'b1;
    $display("%0.3f ns [%s] %s", $realtime, test_name, reason);
    $display("BENCH FAIL %s: %s", test_name, reason);
    $finish;
  endfunction

  function automatic void note(string text);
    $display("%0.3f ns [%s] %s", $realtime, test_name, text);
  endfunction

  // case access
  function automatic logic [63:0] slice_record(int s);
    return slice_mem[1 + 2 * pair_total + s];
  endfunction

  function automatic int slice_first_beat(int s);
    return int'(slice_record(s)[15:0]);
  endfunction

  function automatic int slice_beats(int s);
    return int'(slice_record(s)[23:16]);
  endfunction

  function automatic int slice_prices(int s);
    return int'(slice_record(s)[28:24]);
  endfunction

  function automatic logic [4:0] slice_errors(int s, int beat);
    logic [63:0] record;
    logic [4:0] bits;
    record = slice_record(s);
    bits = '0;
    if (beat == 0 && record[31])
      bits |= ERR_STRIKES;
    if (beat == slice_beats(s) - 1) begin
      if (record[30])
        bits |= ERR_FRAMING;
      if (record[29])
        bits |= ERR_INVALID;
    end
    return bits;
  endfunction

  function automatic logic [67:0] expected_price(int s, int p, int strike);
    return price_mem[(s * pair_total + p) * 16 + strike];
  endfunction

  function automatic int pair_index(logic [31:0] grid, logic [31:0] trunc);
    for (int p = 0; p < pair_total; p++)
      if (pair_grid[p] == grid && pair_trunc[p] == trunc)
        return p;
    return UNKNOWN;
  endfunction

  function automatic string price_text(logic [63:0] word);
    return $sformatf("tag %02h strike %0d flags %05h price %08h", word[63:56], word[55:52], word[51:32], word[31:0]);
  endfunction

  function automatic int undelivered();
    int total;
    total = 0;
    foreach (expect_q[i])
      total += slice_prices(expect_q[i]) - slice_next[expect_q[i]];
    return total;
  endfunction

  function automatic void load_cases();
    string base;
    string run;
    run = test_name;
    if (test_name == "commit_race" || test_name == "count_reset" || test_name == "commit_cut")
      run = "crossing";
    base = {"tests/cases/", run};
    $readmemh({base, ".beats.hex"}, beat_mem);
    $readmemh({base, ".slices.hex"}, slice_mem);
    $readmemh({base, ".prices.hex"}, price_mem);
    if ($isunknown(slice_mem[0]))
      fail({"cannot read ", base, ".slices.hex"});
    slice_total = int'(slice_mem[0][15:0]);
    pair_total = int'(slice_mem[0][47:32]);
    if (slice_total == 0 || slice_total > MAX_SLICES || pair_total == 0 || pair_total > MAX_PAIRS)
      fail($sformatf("bad case header %h", slice_mem[0]));
    for (int p = 0; p < pair_total; p++) begin
      pair_grid[p] = slice_mem[1 + 2 * p][31:0];
      pair_trunc[p] = slice_mem[2 + 2 * p][31:0];
    end
    if (pair_grid[0] != GRID_RESET || pair_trunc[0] != TRUNC_RESET)
      fail("pair 0 of the case file is not the reset pair");
    if ($isunknown(beat_mem[slice_first_beat(slice_total - 1)]))
      fail({"cannot read ", base, ".beats.hex"});
  endfunction

  // clocks
  initial begin
    clk_core = 1'b0;
    core_period = 0.9375;
    void'($value$plusargs("period_ns=%f", core_period));
    // slightly off 2.5 ns and started at an irrational offset, so the two clocks never lock
    fabric_period = 2.5 * (1.0 + ($sqrt(5.0) - 2.0) / 500.0);
    min_reset_ns = 24.0 * core_period;
    if (8.0 * fabric_period > min_reset_ns)
      min_reset_ns = 8.0 * fabric_period;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_fabric = 1'b0;
    #(2.5 * ($sqrt(2.0) - 1.0));
    forever #(fabric_period / 2.0) clk_fabric = ~clk_fabric;
  end

  // watchdog
  initial begin
    longint limit;
    #0.001;
    limit = 6000;
    wait (core_cycle >= limit);
    fail($sformatf("watchdog: no verdict after %0d clk_core cycles (source at slice %0d beat %0d of %0d, %0d slices awaiting prices)",
                   limit, source_slice, source_beat, source_limit, expect_q.size()));
  end

  // resets and output timing
  always @(posedge clk_core)
    core_edge_time = $realtime;

  always @(posedge clk_fabric)
    fabric_edge_time = $realtime;

  always @(negedge rst_core_n) begin
    core_reset_time = $realtime;
    on_core_reset();
    #0.001;
    if (check_on && (slice_ready !== 1'b0 || price_valid !== 1'b0))
      fail("slice_ready or price_valid not forced to 0 when rst_core_n was asserted");
  end

  always @(posedge rst_core_n) begin
    core_release_time = $realtime;
    core_release_edges = 0;
  end

  always @(negedge rst_fabric_n) begin
    fabric_reset_time = $realtime;
    on_fabric_reset();
    #0.001;
    if (check_on && (ahb_hreadyout !== 1'b0 || ahb_hresp !== 1'b0))
      fail("ahb_hreadyout or ahb_hresp not forced to 0 when rst_fabric_n was asserted");
  end

  always @(posedge rst_fabric_n) begin
    fabric_release_time = $realtime;
    fabric_recovering = 1'b1;
    fabric_release_edges = 0;
    fabric_edges_after_release = 0;
    core_edges_after_fabric = 0;
  end

  always @(slice_ready or price_valid or price_data)
    if (check_on && $realtime != core_edge_time && $realtime != core_reset_time)
      fail("a clk_core output changed between clock edges");

  always @(ahb_hreadyout or ahb_hresp or ahb_hrdata)
    if (check_on && $realtime != fabric_edge_time && $realtime != fabric_reset_time
        && !(test_mode && $realtime == fabric_release_time))
      fail("an AHB output changed between clk_fabric edges");

  // A fabric reset asserted before the core reset ends keeps the core without a pair until the reset pair
  // arrives, so slice_ready must stay 0 while rst_fabric_n is low.
  always @(posedge clk_core)
    if (race_check && check_on && rst_core_n && !rst_fabric_n && slice_ready === 1'b1)
      fail($sformatf("slice_ready is 1 while rst_fabric_n is asserted, %0.3f ns after rst_core_n rose: the core took a pair other than the reset pair",
                     $realtime - core_release_time));

  function automatic void on_core_reset();
    expect_q.delete();
    slices_started = 0;
    prices_since_reset = 0;
    previous_end_cycle = -1;
    stall_left = 0;
    if (!rst_fabric_n)
      core_pairs = 32'h1;
    else if (committed_pair == UNKNOWN)
      core_pairs = 32'h1 << UNKNOWN;
    else
      core_pairs = 32'h1 << committed_pair;
    // an event not yet in ERROR may be lost
    error_may |= error_pending;
    error_pending = '0;
  endfunction

  function automatic void on_fabric_reset();
    if (data_valid)
      data_cut = 1'b1;
    staged_grid = GRID_RESET;
    staged_trunc = TRUNC_RESET;
    grid_known = 1'b1;
    trunc_known = 1'b1;
    committed_pair = 0;
    if (!rst_core_n)
      core_pairs = 32'h1;
    else
      core_pairs |= 32'h1;
    error_must = '0;
    error_may = error_pending;
    error_pending = '0;
  endfunction

  // clk_core side: price checks, slice source, price sink
  always @(posedge clk_core) begin
    core_cycle++;
    core_edge();
    // inputs change on the falling edge, well clear of the sampling edge
    @(negedge clk_core);
    drive_core();
  end

  function automatic void core_edge();
    logic transfer;
    if (!rst_core_n && check_on) begin
      if (slice_ready !== 1'b0)
        fail("slice_ready is 1 while rst_core_n is asserted");
      if (price_valid !== 1'b0)
        fail("price_valid is 1 while rst_core_n is asserted");
    end
    // the synchronized reset holds the logic for two more edges
    if (rst_core_n && core_release_edges < 2) begin
      core_release_edges++;
      if (check_on && (slice_ready === 1'b1 || price_valid === 1'b1))
        fail($sformatf("slice_ready or price_valid is 1 at clk_core edge %0d after rst_core_n rose", core_release_edges));
    end
    check_pair_hold();
    if (!rst_fabric_n) begin
      if (slice_valid && slice_ready)
        beats_in_fabric_reset++;
      if (price_valid && price_ready)
        prices_in_fabric_reset++;
    end

    check_price_hold();
    if (price_valid === 1'b1 && price_ready)
      on_price();

    transfer = slice_valid && slice_ready === 1'b1;
    if (transfer)
      on_beat();
    if (!rst_core_n && source_beat != 0 && !source_random)
      source_beat = 0;
  endfunction

  // no pair reaches the core while the fabric side is in reset, once that reset has lasted the minimum
  // length at the core's release. After rst_fabric_n rises the fabric logic acts from its second
  // clk_fabric edge, and its request passes two clk_core flops before the core can load the pair.
  function automatic void check_pair_hold();
    bit fabric_held;
    if (!check_on || !rst_core_n || test_mode)
      return;
    fabric_held = fabric_reset_time <= core_release_time - min_reset_ns + 0.001
                  && (!rst_fabric_n || fabric_release_time >= core_release_time - 0.001);
    if (!fabric_held)
      return;
    if (rst_fabric_n && fabric_edges_after_release >= 2)
      core_edges_after_fabric++;
    if (core_edges_after_fabric > 3 || slice_ready === 1'b0)
      return;
    if (!rst_fabric_n)
      fail("slice_ready is not 0 after the core reset while rst_fabric_n is still asserted, before any grid pair can have reached the core");
    else
      fail($sformatf("slice_ready is not 0 %0.3f ns after rst_fabric_n rose, before the resent pair can have reached the core",
                     $realtime - fabric_release_time));
  endfunction

  function automatic void check_price_hold();
    if (check_on && held_valid && held_reset_time == core_reset_time && rst_core_n) begin
      if (price_valid !== 1'b1)
        fail("price_valid fell before its price was taken");
      if (price_data !== held_data)
        fail($sformatf("price_data changed before its price was taken: %s then %s", price_text(held_data), price_text(price_data)));
    end
    held_valid = price_valid === 1'b1 && !price_ready;
    held_data = price_data;
    held_reset_time = core_reset_time;
  endfunction

  function automatic void on_price();
    int s;
    int strike;
    logic [31:0] hits;
    logic [67:0] entry;
    string wanted;
    prices_since_reset++;
    prices_total++;
    if (!scoreboard_on)
      return;
    if (expect_q.size() == 0)
      fail($sformatf("price with no slice outstanding: %s", price_text(price_data)));
    s = expect_q[0];
    strike = slice_next[s];
    hits = '0;
    wanted = "";
    for (int p = 0; p < pair_total; p++) begin
      if (!slice_mask[s][p])
        continue;
      entry = expected_price(s, p, strike);
      if (!entry[64])
        continue;
      wanted = {wanted, $sformatf(" [pair %0d: %s]", p, price_text(entry[63:0]))};
      if (entry[63:0] === price_data)
        hits[p] = 1'b1;
    end
    if (wanted == "")
      fail($sformatf("no expected prices for slice %0d under pair mask %h", s, slice_mask[s]));
    if (hits == 0)
      fail($sformatf("slice %0d strike %0d: got %s, expected%s", s, strike, price_text(price_data), wanted));
    slice_mask[s] = hits;
    slice_next[s]++;
    if (slice_next[s] == slice_prices(s)) begin
      void'(expect_q.pop_front());
      slices_priced++;
      if (core_cycle - slice_end_cycle[s] > worst_slice_cycles)
        worst_slice_cycles = core_cycle - slice_end_cycle[s];
    end
  endfunction

  function automatic void on_beat();
    int s;
    int b;
    logic [4:0] events;
    beats_accepted++;
    if (source_random)
      return;
    s = source_slice;
    b = source_beat;
    accepted_slice = s;
    accepted_beat = b;
    if (b == 0) begin
      if (core_pairs[UNKNOWN] && scoreboard_on)
        fail($sformatf("slice %0d started while the grid pair is unknown to the testbench", s));
      slice_mask[s] = core_pairs;
    end
    events = slice_errors(s, b);
    if (events != 0) begin
      error_pending |= events;
      error_event_time = $realtime;
    end
    if (b == slice_beats(s) - 1) begin
      if (slice_prices(s) != 0) begin
        if (scoreboard_on && undelivered() > 16)
          fail($sformatf("beat 5 of slice %0d accepted with %0d earlier prices undelivered", s, undelivered()));
        expect_q.push_back(s);
        slice_next[s] = 0;
        slice_end_cycle[s] = core_cycle;
        stall_done[s] = 1'b0;
        slices_started++;
        if (previous_end_cycle >= 0 && core_cycle - previous_end_cycle > worst_interval_cycles)
          worst_interval_cycles = core_cycle - previous_end_cycle;
        previous_end_cycle = core_cycle;
      end
      source_slice++;
      source_beat = 0;
    end else begin
      source_beat++;
    end
    ->beat_event;
  endfunction

  task automatic drive_core();
    logic [143:0] beat;
    bit present;
    present = 1'b0;
    if (source_random) begin
      present = $urandom_range(99) < 70;
      slice_valid = present;
      slice_data = {$urandom, $urandom, $urandom, $urandom};
      slice_last = $urandom_range(5) == 0;
      slice_tag = 8'($urandom);
      slice_strikes = 5'($urandom);
    end else begin
      present = !source_hold && source_slice < source_limit && source_slice < slice_total;
      if (present && source_gap > 0 && $urandom_range(999) < source_gap)
        present = 1'b0;
      slice_valid = present;
      if (present) begin
        beat = beat_mem[slice_first_beat(source_slice) + source_beat];
        slice_data = beat[127:0];
        slice_last = beat[141];
        slice_tag = beat[140:133];
        slice_strikes = beat[132:128];
        // tag and strike count matter only on beat 0
        if (source_beat != 0) begin
          slice_tag = 8'($urandom);
          slice_strikes = 5'($urandom);
        end
      end else begin
        slice_data = {$urandom, $urandom, $urandom, $urandom};
        slice_last = 1'($urandom);
        slice_tag = 8'($urandom);
        slice_strikes = 5'($urandom);
      end
    end

    if (stall_left > 0) begin
      stall_left--;
      price_ready = 1'b0;
    end else if (scoreboard_on && expect_q.size() > 0 && !stall_done[expect_q[0]]
                 && stall_strike[expect_q[0]] == slice_next[expect_q[0]]) begin
      stall_done[expect_q[0]] = 1'b1;
      stall_left = stall_cycles[expect_q[0]] - 1;
      price_ready = 1'b0;
    end else if (sink_hold) begin
      price_ready = 1'b0;
    end else begin
      price_ready = $urandom_range(999) < sink_permille;
    end
  endtask

  // clk_fabric side: ahb master and checks
  always @(posedge clk_fabric) begin
    fabric_cycle++;
    fabric_edge();
    @(negedge clk_fabric);
    drive_fabric();
  end

  function automatic bit ahb_error_expected(ahb_request_t r);
    return r.size != 3'b010 || r.addr[1:0] != 2'b00 || r.addr > REG_PRICES;
  endfunction

  function automatic void fabric_edge();
    int edges_wanted;
    bit refused;
    if (!rst_fabric_n) begin
      if (check_on && (ahb_hreadyout !== 1'b0 || ahb_hresp !== 1'b0))
        fail("ahb_hreadyout or ahb_hresp is 1 while rst_fabric_n is asserted");
      return;
    end
    if (fabric_edges_after_release < 2)
      fabric_edges_after_release++;
    if (fabric_recovering) begin
      fabric_release_edges++;
      if (check_on && !test_mode && fabric_release_edges <= 2 && ahb_hreadyout !== 1'b0)
        fail($sformatf("ahb_hreadyout is 1 at clk_fabric edge %0d after rst_fabric_n rose", fabric_release_edges));
      if (ahb_hreadyout === 1'b1)
        fabric_recovering = 1'b0;
      else if (fabric_release_edges > 4 && check_on)
        fail("ahb_hreadyout still 0 four clk_fabric edges after rst_fabric_n rose");
    end

    if (data_valid) begin
      data_edges++;
      if (data_edges == 1)
        ahb_sample_log[data_ticket % 1024] = $realtime;
      refused = ahb_error_expected(data_phase);
      edges_wanted = (data_phase.write && !refused) ? 1 : 2;
      if (check_on && !data_cut && !ahb_random) begin
        if (ahb_hresp !== refused)
          fail($sformatf("%s of %03h size %0d: hresp %b in data-phase cycle %0d, expected %b",
                         data_phase.write ? "write" : "read", data_phase.addr, data_phase.size, ahb_hresp, data_edges, refused));
        if (ahb_hreadyout === 1'b1 && data_edges != edges_wanted)
          fail($sformatf("%s of %03h: data phase ended after %0d cycles, expected %0d",
                         data_phase.write ? "write" : "read", data_phase.addr, data_edges, edges_wanted));
        if (ahb_hreadyout !== 1'b1 && data_edges >= edges_wanted)
          fail($sformatf("%s of %03h: hreadyout still 0 in data-phase cycle %0d",
                         data_phase.write ? "write" : "read", data_phase.addr, data_edges));
      end
      if (check_on && data_edges > 16)
        fail($sformatf("data phase at %03h did not end", data_phase.addr));
      if (ahb_hreadyout === 1'b1) begin
        if (check_on && data_cut) begin
          if (ahb_hresp !== 1'b0)
            fail("a transfer cut by rst_fabric_n ended with an ERROR response");
          if (!data_phase.write && ahb_hrdata !== 32'h0)
            fail($sformatf("a read cut by rst_fabric_n returned %08h, not 0", ahb_hrdata));
        end
        complete_transfer();
      end
    end else if (check_on && !fabric_recovering && ahb_hreadyout !== 1'b1) begin
      fail("ahb_hreadyout is 0 with no transfer in its data phase");
    end else if (check_on && !fabric_recovering && ahb_hresp !== 1'b0) begin
      fail("ahb_hresp is 1 with no transfer in its data phase");
    end

    if (address_valid && ahb_hready === 1'b1) begin
      if (address_phase.sel && address_phase.trans[1]) begin
        data_valid = 1'b1;
        data_phase = address_phase;
        data_ticket = address_ticket;
        data_edges = 0;
        data_cut = 1'b0;
      end else begin
        ahb_data_log[address_ticket % 1024] = 32'h0;
        ahb_resp_log[address_ticket % 1024] = 1'b0;
        ahb_completed = address_ticket + 1;
      end
      address_valid = 1'b0;
    end
  endfunction

  function automatic void complete_transfer();
    logic [31:0] value;
    bit effect;
    value = ahb_hrdata;
    if (trace)
      note($sformatf("ahb %s %03h size %0d data %08h resp %b%s", data_phase.write ? "write" : "read ", data_phase.addr,
                     data_phase.size, data_phase.write ? data_phase.wdata : value, ahb_hresp, data_cut ? " cut" : ""));
    ahb_data_log[data_ticket % 1024] = data_phase.write ? 32'h0 : value;
    ahb_resp_log[data_ticket % 1024] = ahb_hresp;
    ahb_completed = data_ticket + 1;
    data_valid = 1'b0;
    effect = !data_cut && !ahb_error_expected(data_phase);
    if (ahb_random) begin
      grid_known = 1'b0;
      trunc_known = 1'b0;
      committed_pair = UNKNOWN;
      core_pairs |= 32'h1 << UNKNOWN;
      return;
    end
    if (!effect)
      return;
    if (data_phase.write) begin
      case (data_phase.addr)
        REG_GRID:
          if (data_phase.wdata >= 16 && data_phase.wdata <= 256 && data_phase.wdata[3:0] == 0) begin
            staged_grid = data_phase.wdata;
            grid_known = 1'b1;
          end else
            error_must |= ERR_GRID;
        REG_TRUNC:
          if (data_phase.wdata > 0 && data_phase.wdata < 32'h0040_0000) begin
            staged_trunc = data_phase.wdata;
            trunc_known = 1'b1;
          end else
            error_must |= ERR_TRUNC;
        REG_CTRL:
          if (data_phase.wdata[0]) begin
            committed_pair = grid_known && trunc_known ? pair_index(staged_grid, staged_trunc) : UNKNOWN;
            core_pairs |= 32'h1 << committed_pair;
            commit_time = $realtime;
          end
        REG_ERROR: begin
          error_must &= ~data_phase.wdata[4:0];
          error_may = (error_may & ~data_phase.wdata[4:0]) | (error_pending & data_phase.wdata[4:0]);
          error_pending &= ~data_phase.wdata[4:0];
        end
        default: ;
      endcase
    end else if (check_on) begin
      case (data_phase.addr)
        REG_ID:
          if (value !== ID_VALUE)
            fail($sformatf("ID reads %08h", value));
        REG_CTRL:
          if (value !== 32'h0)
            fail($sformatf("CTRL reads %08h, not 0", value));
        REG_GRID:
          if (grid_known && value !== staged_grid)
            fail($sformatf("GRID_N reads %08h, expected %08h", value, staged_grid));
        REG_TRUNC:
          if (trunc_known && value !== staged_trunc)
            fail($sformatf("TRUNC_U reads %08h, expected %08h", value, staged_trunc));
        REG_STATUS: begin
          if (value[31:3] !== 0)
            fail($sformatf("STATUS reads %08h, unused bits set", value));
          if (value[0] === 1'b0 && committed_pair != UNKNOWN)
            core_pairs = 32'h1 << committed_pair;
        end
        REG_ERROR:
          if (value[31:5] !== 0)
            fail($sformatf("ERROR reads %08h, unused bits set", value));
        default: ;
      endcase
    end
  endfunction

  function automatic ahb_request_t random_request();
    ahb_request_t r;
    logic [11:0] places [11];
    places = '{REG_ID, REG_CTRL, REG_STATUS, REG_ERROR, REG_GRID, REG_TRUNC, REG_SLICES, REG_PRICES, 12'h020, 12'hFFC, 12'h012};
    r.sel = $urandom_range(9) != 0;
    r.trans = $urandom_range(9) == 0 ? 2'($urandom) : 2'b10;
    r.write = 1'($urandom);
    r.addr = places[$urandom_range(10)];
    r.size = $urandom_range(7) == 0 ? 3'($urandom) : 3'b010;
    case ($urandom_range(3))
      0: r.wdata = $urandom;
      1: r.wdata = 32'($urandom_range(17)) << 4;
      2: r.wdata = 32'($urandom_range(32'h3F_FFFF));
      default: r.wdata = 32'h1;
    endcase
    return r;
  endfunction

  task automatic drive_fabric();
    if (!address_valid) begin
      if (ahb_queue.size() == 0 && ahb_random) begin
        ahb_queue.push_back(random_request());
        ahb_issued++;
      end
      if (ahb_queue.size() != 0) begin
        address_phase = ahb_queue.pop_front();
        address_ticket = ahb_presented;
        ahb_presented++;
        address_valid = 1'b1;
      end
    end
    if (address_valid) begin
      ahb_hsel = address_phase.sel;
      ahb_htrans = address_phase.trans;
      ahb_hwrite = address_phase.write;
      ahb_haddr = address_phase.addr;
      ahb_hsize = address_phase.size;
    end else begin
      ahb_hsel = 1'($urandom);
      ahb_htrans = 2'b00;
      ahb_hwrite = 1'($urandom);
      ahb_haddr = 12'($urandom);
      ahb_hsize = 3'($urandom);
    end
    ahb_hburst = 3'($urandom);
    ahb_hprot = 4'($urandom);
    ahb_hmastlock = 1'($urandom);
    ahb_hwdata = (data_valid && data_phase.write) ? data_phase.wdata : $urandom;
  endtask

  // ahb tasks
  task automatic ahb_issue(input ahb_request_t r, output int ticket);
    ticket = ahb_issued;
    ahb_issued++;
    ahb_queue.push_back(r);
  endtask

  task automatic ahb_wait(input int ticket, output logic [31:0] data, output logic resp);
    wait (ahb_completed > ticket);
    data = ahb_data_log[ticket % 1024];
    resp = ahb_resp_log[ticket % 1024];
  endtask

  function automatic ahb_request_t request(logic write, logic [11:0] addr, logic [31:0] wdata);
    ahb_request_t r;
    r.sel = 1'b1;
    r.trans = 2'b10;
    r.write = write;
    r.addr = addr;
    r.size = 3'b010;
    r.wdata = wdata;
    return r;
  endfunction

  task automatic ahb_access(input ahb_request_t r, output logic [31:0] data, output logic resp);
    int ticket;
    ahb_issue(r, ticket);
    ahb_wait(ticket, data, resp);
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] value);
    logic [31:0] data;
    logic resp;
    ahb_access(request(1'b1, addr, value), data, resp);
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] value);
    logic resp;
    ahb_access(request(1'b0, addr, 32'h0), value, resp);
  endtask

  task automatic expect_register(input logic [11:0] addr, input logic [31:0] wanted, input string name);
    logic [31:0] value;
    ahb_read(addr, value);
    if (value !== wanted)
      fail($sformatf("%s reads %08h, expected %08h", name, value, wanted));
  endtask

  // waits
  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_fabric(input int cycles);
    repeat (cycles) @(posedge clk_fabric);
  endtask

  task automatic wait_until(input realtime when);
    if (when > $realtime)
      #(when - $realtime);
  endtask

  task automatic wait_beat(input int s, input int b);
    while (!(accepted_slice == s && accepted_beat == b))
      @(beat_event);
  endtask

  // waits for the middle of the unload of the slice last admitted
  task automatic wait_mid_unload();
    int s;
    wait (expect_q.size() != 0);
    s = expect_q[$];
    while (slice_next[s] < slice_prices(s) / 2 || slice_next[s] == 0)
      @(posedge clk_core);
  endtask

  // status reads settle within 16 clk_core and 4 clk_fabric cycles
  task automatic settle_status();
    wait_until($realtime + 16.0 * core_period + 5.0 * fabric_period);
  endtask

  task automatic wait_pending_clear(input longint cycles, input string where);
    logic [31:0] value;
    longint start;
    start = fabric_cycle;
    forever begin
      ahb_read(REG_STATUS, value);
      if (value[0] === 1'b0)
        break;
      if (fabric_cycle - start > cycles)
        fail($sformatf("%s: CFG_PENDING still 1 after %0d clk_fabric cycles", where, cycles));
    end
  endtask

  task automatic expect_status(input logic [2:0] wanted, input string where);
    logic [31:0] value;
    ahb_read(REG_STATUS, value);
    if (value[2:0] !== wanted)
      fail($sformatf("%s: STATUS reads %08h, expected BUSY, CFG_VALID, CFG_PENDING = %03b", where, value, wanted));
  endtask

  task automatic wait_config_valid(input string where);
    logic [31:0] value;
    longint start;
    wait_pending_clear(64, where);
    start = fabric_cycle;
    forever begin
      ahb_read(REG_STATUS, value);
      if (value[1:0] === 2'b10)
        break;
      if (fabric_cycle - start > 16)
        fail($sformatf("%s: STATUS reads %08h, CFG_VALID does not follow CFG_PENDING = 0", where, value));
    end
  endtask

  task automatic commit_pair(input int p, input bit exact, input string where);
    int tickets [2];
    logic [31:0] value;
    logic resp;
    ahb_write(REG_GRID, pair_grid[p]);
    ahb_write(REG_TRUNC, pair_trunc[p]);
    ahb_issue(request(1'b1, REG_CTRL, 32'h1), tickets[0]);
    ahb_issue(request(1'b0, REG_STATUS, 32'h0), tickets[1]);
    ahb_wait(tickets[1], value, resp);
    if (value[0] !== 1'b1)
      fail($sformatf("%s: STATUS read right after the COMMIT write shows CFG_PENDING = 0", where));
    if (exact) begin
      // the acknowledge is back within 6 clk_fabric plus 4 clk_core cycles of the write
      wait_until(commit_time + 6.0 * fabric_period + 4.0 * core_period - fabric_period);
      ahb_read(REG_STATUS, value);
      if (value[0] !== 1'b0)
        fail($sformatf("%s: CFG_PENDING still 1 6 clk_fabric plus 4 clk_core cycles after the COMMIT", where));
    end else begin
      wait_pending_clear(64, where);
    end
    if (core_pairs != (32'h1 << p))
      fail($sformatf("%s: testbench pair tracking lost, mask %h", where, core_pairs));
  endtask

  task automatic check_error(input string where);
    logic [31:0] value;
    wait_until(error_event_time + 32.0 * core_period + 13.0 * fabric_period);
    error_must |= error_pending;
    error_pending = '0;
    ahb_read(REG_ERROR, value);
    if ((value[4:0] & error_must) !== error_must || (value[4:0] & ~(error_must | error_may)) !== 0)
      fail($sformatf("%s: ERROR reads %02h, expected %02h (may also hold %02h)", where, value[4:0], error_must, error_may));
  endtask

  task automatic clear_errors();
    ahb_write(REG_ERROR, 32'h1F);
    expect_register(REG_ERROR, 32'h0, "ERROR after clearing");
    error_may = '0;
  endtask

  task automatic check_counters(input string where);
    settle_status();
    expect_register(REG_SLICES, slices_started, {where, ": SLICE_COUNT"});
    expect_register(REG_PRICES, prices_since_reset, {where, ": PRICE_COUNT"});
  endtask

  task automatic drain(input longint cycles, input string where);
    longint start;
    start = core_cycle;
    while (source_slice < source_limit && source_slice < slice_total || expect_q.size() != 0 || source_beat != 0) begin
      @(posedge clk_core);
      if (core_cycle - start > cycles) begin
        if (expect_q.size() != 0)
          fail($sformatf("%s: slice %0d waits for its strike %0d after %0d cycles (%0d slices outstanding)",
                         where, expect_q[0], slice_next[expect_q[0]], cycles, expect_q.size()));
        fail($sformatf("%s: slice %0d beat %0d not accepted after %0d cycles", where, source_slice, source_beat, cycles));
      end
    end
  endtask

  task automatic open_source(input int count);
    if (source_limit < source_slice)
      source_limit = source_slice;
    source_limit += count;
    if (source_limit > slice_total)
      fail("the test asks for more slices than its case file holds");
  endtask

  // resets
  task automatic pulse_resets(input bit core, input bit fabric, input realtime core_delay, input realtime fabric_delay);
    fork
      if (core) begin
        #(core_delay);
        rst_core_n = 1'b0;
        #(min_reset_ns);
        rst_core_n = 1'b1;
      end
      if (fabric) begin
        #(fabric_delay);
        rst_fabric_n = 1'b0;
        #(min_reset_ns);
        fabric_release_time = $realtime;
        rst_fabric_n = 1'b1;
      end
    join
  endtask

  task automatic reset_core(input string where);
    note({"rst_core_n: ", where});
    pulse_resets(1'b1, 1'b0, 0.0, 0.0);
  endtask

  task automatic reset_fabric(input string where);
    note({"rst_fabric_n: ", where});
    pulse_resets(1'b0, 1'b1, 0.0, 0.0);
  endtask

  task automatic reset_both(input string where, input realtime core_delay, input realtime fabric_delay);
    note({"both resets: ", where});
    pulse_resets(1'b1, 1'b1, core_delay, fabric_delay);
  endtask

  // golden-ratio fractions of a clk_core period, so that successive cases meet the clocks at spread phases
  function automatic realtime odd_offset(int k);
    real step;
    step = k * 0.6180339887;
    return (step - $floor(step)) * core_period;
  endfunction

  task automatic first_reset(input bit registers);
    int ticket;
    logic [31:0] value;
    logic resp;
    #(min_reset_ns + 3.3);
    check_on = 1'b1;
    // queued during reset, so its address phase is taken at the first edge with hreadyout = 1
    ahb_issue(request(1'b0, REG_STATUS, 32'h0), ticket);
    rst_core_n = 1'b1;
    rst_fabric_n = 1'b1;
    ahb_wait(ticket, value, resp);
    if (value[2:0] !== 3'b001)
      fail($sformatf("first STATUS read after reset shows %08h, expected CFG_PENDING = 1, CFG_VALID = 0, BUSY = 0", value));
    wait_config_valid("after reset");
    if (!registers)
      return;
    expect_register(REG_ID, ID_VALUE, "ID");
    expect_register(REG_GRID, GRID_RESET, "GRID_N after reset");
    expect_register(REG_TRUNC, TRUNC_RESET, "TRUNC_U after reset");
    expect_register(REG_ERROR, 32'h0, "ERROR after reset");
    expect_register(REG_SLICES, 32'h0, "SLICE_COUNT after reset");
    expect_register(REG_PRICES, 32'h0, "PRICE_COUNT after reset");
    expect_register(REG_CTRL, 32'h0, "CTRL after reset");
  endtask

  task automatic finish_run();
    drain(4000, "final drain");
    check_counters("end of run");
    expect_status(3'b010, "end of run");
    check_error("end of run");
    if (beats_accepted == 0 || prices_total == 0)
      fail("no traffic");
    note($sformatf("%0d slices priced, %0d prices, %0d clk_core cycles", slices_priced, prices_total, core_cycle));
    if (!failed)
      $display("BENCH PASS");
    $finish;
  endtask

  // traffic helpers
  task automatic random_traffic(input int cycles, input bit slices, input bit bus);
    source_random = slices;
    ahb_random = bus;
    if (slices) begin
      scoreboard_on = 1'b0;
      source_beat = 0;
    end
    if (bus)
      error_may = 5'h1F;
    sink_permille = 500;
    wait_core(cycles);
    ahb_random = 1'b0;
  endtask

  task automatic bus_idle();
    wait (!address_valid && !data_valid && ahb_queue.size() == 0);
  endtask

  // a read in its data phase, for resets that must cut or pass it
  task automatic start_read(input logic [11:0] addr);
    int ticket;
    bus_idle();
    ahb_issue(request(1'b0, addr, 32'h0), ticket);
    wait (data_valid);
  endtask

  task automatic expect_fabric_reset_values(input string where);
    expect_register(REG_GRID, GRID_RESET, {where, ": GRID_N"});
    expect_register(REG_TRUNC, TRUNC_RESET, {where, ": TRUNC_U"});
  endtask

  task automatic wait_slice_priced(input int count, input longint cycles, input string where);
    longint start;
    start = core_cycle;
    while (slices_priced < count) begin
      @(posedge clk_core);
      if (core_cycle - start > cycles)
        fail($sformatf("%s: slice %0d not priced after %0d cycles", where, count - 1, cycles));
    end
  endtask

  // workload
  task automatic test_workload();
    first_reset(1'b0);
    open_source(slice_total);
    drain(4000, "workload");
    $display("FIGURE slice_cycles %0d", worst_slice_cycles);
    $display("FIGURE slice_interval_cycles %0d", worst_interval_cycles);
  endtask

  // stall
  task automatic test_stall();
    first_reset(1'b0);
    commit_pair(1, 1'b1, "stall setup");

    // price output closed: slice 2 must wait at beat 5
    sink_hold = 1'b1;
    open_source(3);
    wait_beat(1, 5);
    wait_core(360);
    if (accepted_slice != 2 || accepted_beat != 4)
      fail($sformatf("price output closed: last accepted beat is slice %0d beat %0d, expected slice 2 beat 4",
                     accepted_slice, accepted_beat));
    settle_status();
    expect_status(3'b110, "price output closed");
    expect_register(REG_SLICES, 2, "SLICE_COUNT with the price output closed");
    expect_register(REG_PRICES, 0, "PRICE_COUNT with the price output closed");

    // long stalls that reach into the next unload, random stalls between
    stall_strike[2] = 0;
    stall_cycles[2] = 360;
    stall_strike[3] = 3;
    stall_cycles[3] = 360;
    stall_strike[4] = 11;
    stall_cycles[4] = 60;
    sink_permille = 600;
    sink_hold = 1'b0;
    open_source(1);
    wait_beat(3, 0);
    source_gap = 300;
    sink_permille = 350;
    open_source(slice_total - 4);
    drain(5000, "stall");
  endtask

  // framing and strike-count errors
  task automatic test_framing();
    logic [63:0] record;
    first_reset(1'b0);
    commit_pair(1, 1'b1, "framing setup");
    sink_permille = 800;
    source_gap = 200;
    for (int s = 0; s < slice_total; s++) begin
      open_source(1);
      while (source_slice <= s)
        @(posedge clk_core);
      record = slice_record(s);
      if (record[31:30] != 0) begin
        check_error($sformatf("after slice %0d", s));
        clear_errors();
      end
    end
    drain(3000, "framing");
  endtask

  task automatic bus_rules();
    logic [31:0] value;
    logic resp;
    ahb_request_t r;
    logic [11:0] unmapped [5];
    int tickets [4];
    logic [31:0] grid_before;
    logic [31:0] trunc_before;
    grid_before = staged_grid;
    trunc_before = staged_trunc;

    // unsupported size, misaligned and unmapped: two-cycle ERROR and no effect
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      r = request(1'b1, REG_GRID, 32'h20);
      r.size = 3'(size);
      ahb_access(r, value, resp);
      r = request(1'b0, REG_GRID, 32'h0);
      r.size = 3'(size);
      ahb_access(r, value, resp);
    end
    unmapped = '{12'h011, 12'h016, 12'h020, 12'h400, 12'hFFC};
    foreach (unmapped[i]) begin
      ahb_access(request(1'b1, unmapped[i], 32'h20), value, resp);
      ahb_access(request(1'b0, unmapped[i], 32'h0), value, resp);
    end
    expect_register(REG_GRID, staged_grid, "GRID_N after rejected writes");

    // idle, busy and another slave's transfer: no effect
    r = request(1'b1, REG_GRID, 32'h20);
    r.trans = 2'b00;
    ahb_access(r, value, resp);
    r.trans = 2'b01;
    ahb_access(r, value, resp);
    r.trans = 2'b10;
    r.sel = 1'b0;
    ahb_access(r, value, resp);
    expect_register(REG_GRID, staged_grid, "GRID_N after idle, busy and unselected transfers");

    // sequential transfers act alone
    r = request(1'b1, REG_GRID, 32'h30);
    r.trans = 2'b11;
    ahb_access(r, value, resp);
    expect_register(REG_GRID, 32'h30, "GRID_N after a SEQ write");

    // read-only registers
    ahb_write(REG_ID, 32'hFFFF_FFFF);
    ahb_write(REG_STATUS, 32'hFFFF_FFFF);
    ahb_write(REG_SLICES, 32'hFFFF_FFFF);
    ahb_write(REG_PRICES, 32'hFFFF_FFFF);
    ahb_write(REG_CTRL, 32'hFFFF_FFFE);
    expect_register(REG_ID, ID_VALUE, "ID after a write");
    expect_status(3'b110, "after writes to read-only registers");
    expect_register(REG_SLICES, slices_started, "SLICE_COUNT after a write");
    expect_register(REG_PRICES, prices_since_reset, "PRICE_COUNT after a write");
    expect_register(REG_CTRL, 0, "CTRL");

    // range of GRID_N and TRUNC_U
    ahb_write(REG_GRID, 32'h0);
    ahb_write(REG_GRID, 32'h8);
    ahb_write(REG_GRID, 32'h11);
    ahb_write(REG_GRID, 32'h18);
    ahb_write(REG_GRID, 32'h110);
    ahb_write(REG_GRID, 32'h1F0);
    ahb_write(REG_GRID, 32'h1FF);
    expect_register(REG_GRID, 32'h30, "GRID_N after values out of range");
    check_error("GRID_N out of range");
    ahb_write(REG_GRID, 32'h10);
    ahb_write(REG_GRID, 32'hF0);
    ahb_write(REG_GRID, 32'h100);
    ahb_write(REG_TRUNC, 32'h0);
    ahb_write(REG_TRUNC, 32'h0040_0000);
    ahb_write(REG_TRUNC, 32'h0100_0000);
    expect_register(REG_TRUNC, staged_trunc, "TRUNC_U after values out of range");
    ahb_write(REG_TRUNC, 32'h1);
    ahb_write(REG_TRUNC, 32'h003F_FFFF);
    check_error("TRUNC_U out of range");

    // W1C bit by bit
    ahb_write(REG_ERROR, 32'h0000_0008);
    expect_register(REG_ERROR, 32'h10, "ERROR after clearing GRID_N");
    ahb_write(REG_ERROR, 32'hFFFF_FFE7);
    expect_register(REG_ERROR, 32'h10, "ERROR after clearing other bits");
    ahb_write(REG_ERROR, 32'h0000_0010);
    expect_register(REG_ERROR, 32'h0, "ERROR after clearing TRUNC_U");

    // back-to-back transfers
    ahb_issue(request(1'b1, REG_GRID, 32'h40), tickets[0]);
    ahb_issue(request(1'b0, REG_GRID, 32'h0), tickets[1]);
    ahb_issue(request(1'b1, REG_GRID, grid_before), tickets[2]);
    ahb_issue(request(1'b0, REG_ID, 32'h0), tickets[3]);
    ahb_wait(tickets[1], value, resp);
    if (value !== 32'h40)
      fail($sformatf("a read right after a write of GRID_N returns %08h", value));
    ahb_wait(tickets[3], value, resp);
    ahb_write(REG_TRUNC, trunc_before);
  endtask

  // configuration
  task automatic test_config();
    int ticket;
    int tickets [4];
    logic [31:0] value;
    logic resp;
    first_reset(1'b1);
    commit_pair(4, 1'b1, "grid 240");

    // a COMMIT between beat 0 and beat 5 of slice 0, then the bus rules while it runs
    sink_permille = 900;
    open_source(1);
    wait_beat(0, 0);
    source_hold = 1'b1;
    commit_pair(1, 1'b1, "commit during slice 0");
    source_hold = 1'b0;
    wait_beat(0, 5);
    bus_rules();

    // slice 1 after CFG_PENDING = 0
    open_source(1);
    wait_beat(1, 5);

    // slice 2 starts between a COMMIT and its acknowledge: either pair
    source_hold = 1'b1;
    open_source(1);
    ahb_write(REG_TRUNC, pair_trunc[2]);
    ahb_issue(request(1'b1, REG_CTRL, 32'h1), ticket);
    ahb_wait(ticket, value, resp);
    source_hold = 1'b0;
    wait_beat(2, 0);
    wait_pending_clear(64, "commit against slice 2");

    // a COMMIT while pending is kept and takes the staged pair
    wait_beat(2, 5);
    ahb_write(REG_TRUNC, pair_trunc[3]);
    ahb_issue(request(1'b1, REG_CTRL, 32'h1), tickets[0]);
    ahb_issue(request(1'b1, REG_TRUNC, pair_trunc[1]), tickets[1]);
    ahb_issue(request(1'b1, REG_CTRL, 32'h1), tickets[2]);
    ahb_issue(request(1'b0, REG_STATUS, 32'h0), tickets[3]);
    ahb_wait(tickets[3], value, resp);
    if (value[0] !== 1'b1)
      fail("STATUS right after a second COMMIT shows CFG_PENDING = 0");
    expect_register(REG_TRUNC, pair_trunc[1], "TRUNC_U written while CFG_PENDING = 1");
    wait_pending_clear(32, "second COMMIT");
    if (core_pairs != 32'h2)
      fail($sformatf("pair tracking after the second COMMIT: %h", core_pairs));
    open_source(1);
    drain(4000, "config");
    if (slice_mask[0] != 32'h10 || slice_mask[1] != 32'h02 || slice_mask[3] != 32'h02)
      fail("a slice used a grid pair other than the one it sampled");
    note($sformatf("slice 2 took pair mask %h", slice_mask[2]));
  endtask

  // extreme and special inputs
  task automatic test_extreme();
    first_reset(1'b0);
    commit_pair(1, 1'b1, "extreme setup");
    open_source(1);
    wait_beat(0, 0);
    commit_pair(2, 1'b1, "grid 48, smallest U");
    open_source(1);
    wait_beat(1, 0);
    commit_pair(1, 1'b1, "grid 16");
    wait_beat(1, 5);
    check_error("valid extremes");
    open_source(5);
    wait_beat(6, 5);
    check_error("invalid inputs");
    clear_errors();
    drain(4000, "extreme");
  endtask

  // grid sizes 96 to 224, each slice on its own pair
  task automatic test_grids();
    first_reset(1'b0);
    for (int s = 0; s < slice_total; s++) begin
      commit_pair(s + 1, 1'b1, $sformatf("grid %0d", pair_grid[s + 1]));
      open_source(1);
      wait_beat(s, 0);
    end
    drain(6000, "grids");
  endtask

  // core reset alone
  task automatic test_reset_core();
    logic [31:0] value;
    int span;
    first_reset(1'b1);
    commit_pair(1, 1'b1, "reset_core setup");

    // random start state, then a core reset at the minimum length
    random_traffic(100, 1'b1, 1'b1);
    bus_idle();
    wait_until($realtime + odd_offset(1));
    source_random = 1'b0;
    scoreboard_on = 1'b1;
    source_limit = source_slice;
    note("rst_core_n: after random traffic");
    fork
      pulse_resets(1'b1, 1'b0, 0.0, 0.0);
      begin
        wait_until($realtime + 5.0 * fabric_period);
        ahb_read(REG_STATUS, value);
        if (value[1:0] !== 2'b01)
          fail($sformatf("STATUS reads %08h during the core reset, expected CFG_PENDING = 1, CFG_VALID = 0", value));
      end
    join
    wait_until(core_reset_time + 32.0 * core_period + 13.0 * fabric_period);
    clear_errors();
    wait_pending_clear(64, "after random traffic");
    check_counters("after the core reset");
    commit_pair(1, 1'b1, "after random traffic");

    // mid-slice with a staged pair not committed; the restarted slice is held through the reset
    ahb_write(REG_GRID, 32'h18);
    ahb_write(REG_TRUNC, pair_trunc[2]);
    sink_permille = 700;
    open_source(1);
    wait_beat(source_slice, 2);
    wait_until($realtime + odd_offset(2));
    reset_core("mid-slice");
    wait_pending_clear(64, "resend of the committed pair");
    expect_register(REG_TRUNC, pair_trunc[2], "TRUNC_U over the core reset");
    check_error("ERROR over the core reset");
    clear_errors();

    // the restarted slice prices under the committed pair until a reset in mid-unload and mid-read
    wait_mid_unload();
    source_hold = 1'b1;
    open_source(1);
    start_read(REG_STATUS);
    reset_core("mid-unload and mid-read");
    bus_idle();
    check_counters("after the core reset");

    // every cycle of a commit transfer
    measure_commit(2, span);
    for (int d = 0; d <= span; d++)
      cut_commit(1, 0, d, 1 + d % 2);

    // a COMMIT written during the core reset, then the last slice
    ahb_write(REG_TRUNC, pair_trunc[1]);
    fork
      reset_core("COMMIT during the reset");
      begin
        wait_fabric(2);
        ahb_write(REG_CTRL, 32'h1);
      end
    join
    wait_pending_clear(64, "COMMIT during the core reset");
    source_hold = 1'b0;
    drain(3000, "COMMIT during the core reset");
    if (slice_mask[source_slice - 1] != 32'h2)
      fail("a COMMIT written during the core reset was not delivered");
  endtask

  // clk_core cycles from a COMMIT to the first STATUS sample with CFG_PENDING = 0
  task automatic measure_commit(input int p, output int cycles);
    int tickets [13];
    logic [31:0] value;
    logic resp;
    ahb_issue(request(1'b1, REG_TRUNC, pair_trunc[p]), tickets[0]);
    ahb_issue(request(1'b1, REG_CTRL, 32'h1), tickets[0]);
    for (int i = 1; i < 13; i++)
      ahb_issue(request(1'b0, REG_STATUS, 32'h0), tickets[i]);
    cycles = -1;
    for (int i = 1; i < 13; i++) begin
      ahb_wait(tickets[i], value, resp);
      if (value[0] === 1'b0 && cycles < 0)
        cycles = int'($ceil((ahb_sample_log[tickets[i] % 1024] - commit_time) / core_period));
    end
    if (cycles < 0)
      fail("CFG_PENDING still 1 twelve reads after a COMMIT");
    note($sformatf("a COMMIT takes at most %0d clk_core cycles", cycles));
  endtask

  // a COMMIT and a reset after it, at clk_core or clk_fabric cycle d
  task automatic cut_commit(input bit core, input bit fabric, input int d, input int p);
    int tickets [2];
    logic [31:0] value;
    logic resp;
    string where;
    // the reset pair comes back after a fabric reset, so only U needs to change
    if (staged_grid != pair_grid[p] && !fabric)
      ahb_write(REG_GRID, pair_grid[p]);
    ahb_issue(request(1'b1, REG_TRUNC, pair_trunc[p]), tickets[0]);
    ahb_issue(request(1'b1, REG_CTRL, 32'h1), tickets[1]);
    ahb_wait(tickets[1], value, resp);
    where = $sformatf("%s %0d %s cycles after a COMMIT", core ? (fabric ? "both resets" : "rst_core_n") : "rst_fabric_n",
                      d, fabric && !core ? "clk_fabric" : "clk_core");
    wait_until(commit_time + d * (fabric && !core ? fabric_period : core_period) + odd_offset(d + 3));
    if (trace)
      note(where);
    pulse_resets(core, fabric, 0.0, 0.0);
    wait_pending_clear(64, where);
    if (fabric && core_pairs != 32'h1)
      fail({where, ": testbench pair tracking lost"});
  endtask

  // fabric reset alone
  task automatic test_reset_fabric();
    int ticket;
    int span;
    logic [31:0] value;
    first_reset(1'b1);

    // random bus traffic, then a slice and a reset that cuts a read
    random_traffic(80, 1'b0, 1'b1);
    bus_idle();
    wait_until($realtime + 32.0 * core_period + 13.0 * fabric_period);
    clear_errors();
    commit_pair(1, 1'b1, "after random bus traffic");
    sink_permille = 1000;
    source_gap = 0;
    open_source(1);
    wait_beat(source_slice, 1);
    source_hold = 1'b1;
    start_read(REG_STATUS);
    beats_in_fabric_reset = 0;
    fork
      reset_fabric("mid-slice and mid-read");
      begin
        source_hold = 1'b0;
        wait_fabric(2);
        ahb_issue(request(1'b0, REG_GRID, 32'h0), ticket);
      end
    join
    if (beats_in_fabric_reset == 0)
      fail("no slice beat was taken while rst_fabric_n was asserted");
    ahb_wait(ticket, value, resp_dummy);
    if (value !== GRID_RESET)
      fail($sformatf("first access after the fabric reset: GRID_N reads %08h", value));
    wait_pending_clear(64, "resend after the fabric reset");
    expect_register(REG_TRUNC, TRUNC_RESET, "TRUNC_U after the fabric reset");
    check_error("after the fabric reset");
    settle_status();
    ahb_read(REG_STATUS, value);
    if (value[1:0] !== 2'b10)
      fail($sformatf("after the fabric reset STATUS reads %08h", value));

    // a write cut by the reset has no effect
    bus_idle();
    ahb_issue(request(1'b1, REG_GRID, 32'h20), ticket);
    wait (data_valid);
    reset_fabric("mid-write");
    ahb_wait(ticket, value, resp_dummy);
    expect_fabric_reset_values("after a cut write");
    wait_pending_clear(64, "after the cut write");

    // every cycle of a commit transfer; the reset pair must win
    source_hold = 1'b1;
    open_source(1);
    sink_permille = 800;
    measure_commit(1, span);
    for (int d = 0; d <= int'($ceil(span * core_period / fabric_period)); d++) begin
      cut_commit(0, 1, d, 1 + d % 2);
      if (d % 4 == 0)
        expect_fabric_reset_values($sformatf("COMMIT cut after %0d cycles", d));
    end
    source_hold = 1'b0;
    wait_beat(source_slice, 0);
    commit_pair(1, 1'b1, "after the sweep");

    // mid-unload of that slice, with no stall of the price output
    wait_mid_unload();
    prices_in_fabric_reset = 0;
    reset_fabric("mid-unload");
    if (prices_in_fabric_reset == 0)
      fail("no price was taken while rst_fabric_n was asserted");

    // test_mode: the fabric reset reaches the slave without the synchronizer's two edges. The release
    // above sets fabric_recovering in the same time step, so wait for a fabric edge before waiting for
    // it to clear.
    bus_idle();
    @(posedge clk_fabric);
    wait (!fabric_recovering);
    test_mode = 1'b1;
    reset_fabric("test_mode");
    #0.001;
    if (ahb_hreadyout !== 1'b1)
      fail("ahb_hreadyout does not follow rst_fabric_n in test_mode");
    expect_fabric_reset_values("first access after the reset in test_mode");
    test_mode = 1'b0;
    wait_config_valid("after the reset in test_mode");
    drain(4000, "after the sweep");
    if (slice_mask[source_slice - 1] != 32'h1)
      fail("after a COMMIT cut by the fabric reset a slice took a pair other than the reset pair");
  endtask

  // both resets
  task automatic test_reset_both();
    int ticket;
    int span;
    logic [31:0] value;

    // random start: no reset yet, nothing judged
    random_traffic(100, 1'b1, 1'b1);
    wait_until($realtime + odd_offset(1));
    source_random = 1'b0;
    source_beat = 0;
    source_limit = 1;
    note("both resets: from the random start, rst_fabric_n held after rst_core_n");
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    // a transfer begun before the first reset means nothing to a slave that was never reset
    ahb_queue.delete();
    address_valid = 1'b0;
    data_valid = 1'b0;
    ahb_presented = ahb_issued;
    ahb_completed = ahb_issued;
    check_on = 1'b1;
    scoreboard_on = 1'b1;
    #(min_reset_ns);
    ahb_issue(request(1'b0, REG_STATUS, 32'h0), ticket);
    rst_core_n = 1'b1;
    // slice 0's beat 0 waits while the fabric side, still in reset, cannot send the core a pair
    wait_core(40);
    wait_until($realtime + odd_offset(4));
    rst_fabric_n = 1'b1;
    ahb_wait(ticket, value, resp_dummy);
    if (value[2:0] !== 3'b001)
      fail($sformatf("first STATUS read after both resets shows %08h", value));
    wait_config_valid("after both resets");
    expect_fabric_reset_values("after both resets");
    wait_until(core_reset_time + 32.0 * core_period + 13.0 * fabric_period);
    clear_errors();

    // slice 0 was held through the reset; its first prices show the reset pair, then core first in mid-unload
    sink_permille = 800;
    wait_mid_unload();
    if (slice_mask[0] != 32'h1)
      fail("after both resets the core did not take the reset pair");
    source_hold = 1'b1;
    open_source(1);
    reset_both("core first, mid-unload", 0.0, 7.0 * core_period + odd_offset(2));
    wait_config_valid("core first");
    expect_fabric_reset_values("core first");
    commit_pair(2, 1'b1, "core first");
    source_hold = 1'b0;

    // fabric first and released first, mid-read and mid-slice
    wait_beat(source_slice, 2);
    source_hold = 1'b1;
    start_read(REG_GRID);
    reset_both("fabric first, mid-read", 5.0 * core_period + odd_offset(3), 0.0);
    wait_config_valid("fabric first");

    // every cycle of a commit transfer
    measure_commit(1, span);
    for (int d = 0; d <= span; d++)
      cut_commit(1, 1, d, 1 + d % 2);
    commit_pair(1, 1'b1, "after the sweep");
    source_hold = 1'b0;
    drain(3000, "after the sweep");
    if (slice_mask[source_slice - 1] != 32'h2)
      fail("after the sweep the core did not take the committed pair");
  endtask

  // A COMMIT right behind the STATUS read that shows CFG_PENDING = 0, then GRID_N and TRUNC_U. A first COMMIT
  // of the same pair counts the reads that its handshake takes, and the second COMMIT is queued behind as
  // many reads. The repeat starts a whole number of clk_fabric cycles later that is closest to a whole
  // number of clk_core cycles, so that its handshake meets the same clock phase.
  task automatic commit_after_clear(output bit placed);
    int tickets [32];
    int count;
    int reads;
    logic [31:0] value;
    logic resp;
    realtime bound;
    realtime sampled;
    bit cleared;
    int delay;
    real miss;
    real best;
    ahb_write(REG_GRID, pair_grid[1]);
    ahb_write(REG_TRUNC, pair_trunc[1]);

    // reads that the handshake takes
    count = 0;
    ahb_issue(request(1'b1, REG_CTRL, 32'h1), tickets[count++]);
    for (int i = 0; i < 14; i++)
      ahb_issue(request(1'b0, REG_STATUS, 32'h0), tickets[count++]);
    reads = 0;
    for (int i = 1; i < count; i++) begin
      ahb_wait(tickets[i], value, resp);
      if (value[0] === 1'b0 && reads == 0)
        reads = i;
    end
    if (reads == 0)
      fail("CFG_PENDING still 1 fourteen reads after a COMMIT");

    // the same COMMIT, the reads, then a COMMIT and new staged values, all back to back
    delay = 0;
    best = core_period;
    for (int extra = 0; extra < 8; extra++) begin
      miss = (2 * count + extra) * fabric_period / core_period;
      miss = core_period * (miss - $floor(miss + 0.5));
      if (miss < 0.0)
        miss = -miss;
      if (miss < best - 0.001) begin
        best = miss;
        delay = extra;
      end
    end
    wait_fabric(delay);
    count = 0;
    ahb_issue(request(1'b1, REG_CTRL, 32'h1), tickets[count++]);
    for (int i = 0; i < reads; i++)
      ahb_issue(request(1'b0, REG_STATUS, 32'h0), tickets[count++]);
    ahb_issue(request(1'b1, REG_CTRL, 32'h1), tickets[count++]);
    ahb_issue(request(1'b1, REG_GRID, pair_grid[3]), tickets[count++]);
    ahb_issue(request(1'b1, REG_TRUNC, pair_trunc[3]), tickets[count++]);
    for (int i = 0; i < 14; i++)
      ahb_issue(request(1'b0, REG_STATUS, 32'h0), tickets[count++]);
    ahb_wait(tickets[reads], value, resp);
    placed = value[0] === 1'b0;
    ahb_wait(tickets[reads + 3], value, resp);
    bound = 6.0 * fabric_period + 4.0 * core_period;
    cleared = 1'b0;
    for (int i = reads + 4; i < count; i++) begin
      ahb_wait(tickets[i], value, resp);
      sampled = ahb_sample_log[tickets[i] % 1024] - commit_time;
      if (value[0] === 1'b0)
        cleared = 1'b1;
      else if (sampled > bound + 0.001)
        fail($sformatf("CFG_PENDING still 1 in a STATUS read sampled %0.3f ns after the COMMIT, beyond 6 clk_fabric plus 4 clk_core cycles (%0.3f ns)",
                       sampled, bound));
    end
    if (!cleared)
      fail("CFG_PENDING still 1 fourteen reads after the second COMMIT");

    // a COMMIT kept behind the handshake in flight may take any staged value
    if (!placed) begin
      note("the second COMMIT met CFG_PENDING = 1 and was kept");
      core_pairs = 32'hE;
    end
  endtask

  // one slice after each COMMIT, each COMMIT from a later clk_fabric edge
  task automatic commit_race(input int phases);
    int placed_total;
    bit placed;
    placed_total = 0;
    for (int phase = 0; phase < phases; phase++) begin
      wait_fabric(phase);
      commit_after_clear(placed);
      placed_total += placed;
      open_source(1);
      wait_beat(source_limit - 1, 0);
    end
    if (placed_total == 0)
      fail("no COMMIT was written right behind a STATUS read of CFG_PENDING = 0");
    note($sformatf("%0d of %0d COMMITs right behind a read of CFG_PENDING = 0", placed_total, phases));
    drain(3000, "commit race");
  endtask

  // slices up to SLICE_COUNT = 4 and PRICE_COUNT = 16 (Gray 0110 and 11000), then rst_core_n alone
  task automatic count_reset();
    if (committed_pair != 1)
      commit_pair(1, 1'b0, "count_reset setup");
    if (slices_started < 4)
      open_source(4 - slices_started);
    drain(3000, "slices before the core reset");
    settle_status();
    expect_register(REG_SLICES, 32'd4, "SLICE_COUNT before the core reset");
    expect_register(REG_PRICES, 32'd16, "PRICE_COUNT before the core reset");
    reset_core("SLICE_COUNT 4");
    wait_pending_clear(64, "resend after the core reset");
    check_counters("after the core reset");
  endtask

  // rst_fabric_n asserted in the clk_fabric cycle after a COMMIT's request rises, before the core acknowledges
  task automatic commit_cut();
    string where;
    for (int k = 0; k < 4; k++) begin
      ahb_write(REG_GRID, pair_grid[1]);
      ahb_write(REG_TRUNC, pair_trunc[1]);
      wait_fabric(k % 3);
      ahb_write(REG_CTRL, 32'h1);
      where = $sformatf("rst_fabric_n %0.2f clk_fabric cycles after a COMMIT", 1.0 + (2 * k + 1) / 8.0);
      wait_until(commit_time + fabric_period * (1.0 + (2 * k + 1) / 8.0));
      reset_fabric(where);
      wait_config_valid(where);
      if (core_pairs != 32'h1)
        fail({where, ": testbench pair tracking lost"});
    end
  endtask

  task automatic test_crossing();
    first_reset(1'b0);
    commit_race(3);
    count_reset();
    commit_cut();
  endtask

  task automatic test_commit_cut();
    first_reset(1'b0);
    commit_pair(1, 1'b0, "commit_cut setup");
    open_source(1);
    drain(3000, "commit_cut setup");
    commit_cut();
  endtask

  // both resets meet at the core's release: a slice waits through them and must take the reset pair
  task automatic test_reset_race();
    realtime lead;
    realtime phase;
    int ticket;

    // pair 1 committed right after the first reset, so that the core has it well before the planned resets
    #(min_reset_ns + 3.3);
    check_on = 1'b1;
    ahb_issue(request(1'b1, REG_GRID, pair_grid[1]), ticket);
    ahb_issue(request(1'b1, REG_TRUNC, pair_trunc[1]), ticket);
    ahb_issue(request(1'b1, REG_CTRL, 32'h1), ticket);
    rst_core_n = 1'b1;
    rst_fabric_n = 1'b1;
    wait_pending_clear(64, "reset_race setup");
    if ($realtime > 81.854)
      fail("the set-up ran past the core reset planned at 81.854 ns");
    race_check = 1'b1;

    // rst_fabric_n falls as rst_core_n rises
    wait_until(81.854);
    note("rst_core_n, then rst_fabric_n as it ends");
    rst_core_n = 1'b0;
    open_source(1);
    wait_until(105.307);
    rst_fabric_n = 1'b0;
    rst_core_n = 1'b1;
    core_pairs = 32'h1;
    wait_until(127.822);
    rst_fabric_n = 1'b1;
    wait_config_valid("after the resets");
    drain(3000, "reset_race");

    // the fabric reset up to 0.7 ns ahead of the core's release, at spread clock phases
    race_seed = 20;
    for (int k = 0; k < 10; k++) begin
      if (k < 2) begin
        // the clk_core phase of the first case's release
        lead = k == 0 ? 0.125 : 0.150;
        phase = 0.8274 * core_period;
      end else begin
        lead = 0.001 * ($unsigned($random(race_seed)) % 701);
        phase = (0.05 + 0.0009 * ($unsigned($random(race_seed)) % 1000)) * core_period;
      end
      @(posedge clk_core);
      wait_until($realtime + phase);
      note($sformatf("rst_fabric_n %0.3f ns before rst_core_n rises", lead));
      rst_core_n = 1'b0;
      #(min_reset_ns - lead);
      rst_fabric_n = 1'b0;
      if (lead > 0.0)
        #(lead);
      rst_core_n = 1'b1;
      core_pairs = 32'h1;
      #(min_reset_ns - lead);
      rst_fabric_n = 1'b1;
      wait_config_valid($sformatf("rst_fabric_n %0.3f ns before rst_core_n rose", lead));
    end
  endtask

  initial begin
    int seed;
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    failed = 1'b0;
    check_on = 1'b0;
    scoreboard_on = 1'b1;
    core_cycle = 0;
    fabric_cycle = 0;
    core_edge_time = 0;
    fabric_edge_time = 0;
    core_reset_time = 0;
    fabric_reset_time = 0;
    commit_time = 0;
    slices_started = 0;
    slices_priced = 0;
    prices_since_reset = 0;
    prices_total = 0;
    beats_accepted = 0;
    beats_in_fabric_reset = 0;
    prices_in_fabric_reset = 0;
    ahb_issued = 0;
    ahb_presented = 0;
    ahb_completed = 0;
    address_ticket = 0;
    data_ticket = 0;
    data_edges = 0;
    fabric_release_edges = 0;
    held_data = '0;
    held_reset_time = 0;
    core_release_time = 0;
    fabric_release_time = 0;
    fabric_edges_after_release = 0;
    core_edges_after_fabric = 0;
    expect_q.delete();
    ahb_queue.delete();
    slice_valid = 1'b0;
    slice_data = '0;
    slice_last = 1'b0;
    slice_tag = '0;
    slice_strikes = '0;
    price_ready = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_hburst = '0;
    ahb_hprot = '0;
    ahb_hmastlock = 1'b0;
    ahb_hwdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    source_slice = 0;
    source_beat = 0;
    source_limit = 0;
    source_hold = 1'b0;
    source_gap = 0;
    source_random = 1'b0;
    accepted_slice = -1;
    accepted_beat = -1;
    sink_permille = 1000;
    sink_hold = 1'b0;
    stall_left = 0;
    previous_end_cycle = -1;
    worst_slice_cycles = 0;
    worst_interval_cycles = 0;
    staged_grid = GRID_RESET;
    staged_trunc = TRUNC_RESET;
    grid_known = 1'b1;
    trunc_known = 1'b1;
    committed_pair = 0;
    core_pairs = 32'h1;
    error_must = '0;
    error_may = '0;
    error_pending = '0;
    error_event_time = 0;
    ahb_random = 1'b0;
    address_valid = 1'b0;
    data_valid = 1'b0;
    data_cut = 1'b0;
    fabric_recovering = 1'b0;
    held_valid = 1'b0;
    race_check = 1'b0;
    core_release_edges = 2;
    for (int s = 0; s < MAX_SLICES; s++) begin
      slice_mask[s] = '0;
      slice_next[s] = 0;
      slice_end_cycle[s] = 0;
      stall_strike[s] = -1;
      stall_cycles[s] = 0;
      stall_done[s] = 1'b0;
    end

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    // reset_both starts from whatever state the flops power up in
    rst_core_n = test_name == "reset_both";
    rst_fabric_n = test_name == "reset_both";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    trace = $test$plusargs("trace");
    load_cases();

    #0.01;
    case (test_name)
      "workload": test_workload();
      "stall": test_stall();
      "framing": test_framing();
      "config": test_config();
      "extreme": test_extreme();
      "reset_core": test_reset_core();
      "reset_fabric": test_reset_fabric();
      "reset_both": test_reset_both();
      "grids": test_grids();
      "crossing": test_crossing();
      "commit_race": begin
        first_reset(1'b0);
        commit_race(3);
      end
      "count_reset": begin
        first_reset(1'b0);
        count_reset();
      end
      "commit_cut": test_commit_cut();
      "reset_race": test_reset_race();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
