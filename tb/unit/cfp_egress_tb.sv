`timescale 1ns/1ps

module cfp_egress_tb;

  localparam int MAX_SLICES   = 4096;
  localparam int LINES        = 17;
  localparam int TIMEOUT      = 20000;
  localparam int PRICE_LEAD   = 10;
  localparam int QUEUE_PLACES = 16;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  // vectors: per slice a header line (D*F, tag, count, invalid), then one line a strike
  string folder;
  logic [127:0] lines  [MAX_SLICES * LINES];
  logic [31:0]  counts [1];
  int slice_total;
  int price_total = 0;
  int strikes_before [MAX_SLICES + 1];

  function automatic int strike_count(input int slice);
    return int'(lines[slice * LINES][44:40]);
  endfunction

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/unit/io";
    end
    $readmemh({folder, "/egress_slices.hex"}, lines);
    $readmemh({folder, "/egress_counts.hex"}, counts);
    slice_total = counts[0];
    if (slice_total == 0 || slice_total > MAX_SLICES) begin
      $fatal(1, "FAIL cfp_egress: vectors missing or too large in %s", folder);
    end
    strikes_before[0] = 0;
    for (int x = 0; x < slice_total; x++) begin
      strikes_before[x + 1] = strikes_before[x] + strike_count(x);
    end
    price_total = strikes_before[slice_total];
  end

  // design
  logic        bcast_valid;
  logic        bcast_desc;
  logic [4:0]  bcast_addr;
  logic [63:0] bcast_data;
  logic        sum_valid;
  logic [3:0]  sum_strike;
  logic [43:0] sum_data;
  logic        sum_ready;
  logic        price_valid;
  logic        price_ready;
  logic [63:0] price_data;
  logic        price_delivered;

  cfp_egress u_egress (
    .clk             (clk),
    .rst_n           (rst_n),
    .bcast_valid     (bcast_valid),
    .bcast_desc      (bcast_desc),
    .bcast_addr      (bcast_addr),
    .bcast_data      (bcast_data),
    .sum_valid       (sum_valid),
    .sum_strike      (sum_strike),
    .sum_data        (sum_data),
    .sum_ready       (sum_ready),
    .price_valid     (price_valid),
    .price_ready     (price_ready),
    .price_data      (price_data),
    .price_delivered (price_delivered)
  );

  int cycle = 0;
  int errors = 0;
  int received = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("cycle %0d: %s", cycle, text);
    end
  endtask

  initial begin
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
  end

  // Slice x starts once the descriptor of slice x - 1 is complete, its sums have all been sent and at most
  // 16 prices of earlier slices are undelivered, as the admission rule gives. Its descriptor words follow
  // 40 to 100 cycles later (the ingress waits 128), in random order with the header last, and its sums may
  // come before the descriptor is complete.
  localparam int DESCRIPTOR_WAIT = 40;

  int   started = 0;
  int   described = 0;
  int   start_cycle [MAX_SLICES];
  int   header_cycle [MAX_SLICES];
  int   first_sum_cycle [MAX_SLICES];
  int   last_sum_cycle [MAX_SLICES];
  int   sums_sent [MAX_SLICES];
  int   word_order [18];
  int   word_count;
  int   word_next;
  int   wait_left;
  logic sending = 1'b0;

  initial begin
    for (int x = 0; x < MAX_SLICES; x++) begin
      sums_sent[x]       = 0;
      header_cycle[x]    = 0;
      first_sum_cycle[x] = 0;
      last_sum_cycle[x]  = 0;
    end
  end

  always @(posedge clk) begin
    bcast_valid <= 1'b0;
    bcast_desc  <= 1'($urandom);
    bcast_addr  <= 5'($urandom);
    bcast_data  <= {$urandom, $urandom};
    if (rst_n) begin
      if (!sending) begin
        if (started < slice_total && started == described && $urandom_range(7) == 0
            && (started < 1 || sums_sent[started-1] == strike_count(started-1))
            && strikes_before[started] - received <= QUEUE_PLACES) begin
          word_count = strike_count(started) + 1;
          for (int k = 0; k < word_count; k++) begin
            word_order[k] = k;
          end
          for (int k = word_count - 1; k > 0; k--) begin
            int j;
            int t;
            j = $urandom_range(k);
            t = word_order[k];
            word_order[k] = word_order[j];
            word_order[j] = t;
          end
          word_order[word_count] = -1;
          word_next = 0;
          wait_left = DESCRIPTOR_WAIT + $urandom_range(60);
          sending = 1'b1;
          start_cycle[started] <= cycle;
          started <= started + 1;
        end else if (started >= 1 && $urandom_range(1) == 0) begin
          // tile words share the bus
          bcast_valid <= 1'b1;
          bcast_desc  <= 1'b0;
        end
      end else if (wait_left != 0) begin
        wait_left--;
      end else begin
        int base;
        base = described * LINES;
        bcast_valid <= 1'b1;
        bcast_desc  <= 1'b1;
        if (word_order[word_next] < 0) begin
          bcast_addr <= 5'd0;
          bcast_data <= {50'd0, lines[base][45:32]};
          header_cycle[described] <= cycle;
          described <= described + 1;
          sending = 1'b0;
        end else if (word_order[word_next] == 0) begin
          bcast_addr <= 5'd1;
          bcast_data <= {32'd0, lines[base][31:0]};
        end else begin
          bcast_addr <= 5'd16 + 5'(word_order[word_next] - 1);
          bcast_data <= {32'd0, lines[base + word_order[word_next]][31:0]};
        end
        word_next++;
        wait_left = ($urandom_range(3) == 0) ? $urandom_range(6) : 0;
      end
    end
  end

  // sums, as column 7 sends them: it registers sum_ready and stops the cycle after it sees 0
  int   sum_slice = 0;
  int   sum_index = 0;
  int   sum_delay = 0;
  int   sum_percent = 100;
  int   early_sums = 0;
  logic ready_seen = 1'b0;

  always @(posedge clk) begin
    if (cycle % 700 == 0) begin
      sum_percent = ($urandom_range(1) == 0) ? 100 : $urandom_range(30, 95);
    end
    ready_seen <= rst_n & sum_ready;
    sum_valid  <= 1'b0;
    sum_strike <= 4'($urandom);
    sum_data   <= {12'($urandom), $urandom};
    if (rst_n && sum_slice < started && cycle >= start_cycle[sum_slice] + sum_delay && ready_seen
        && $urandom_range(99) < sum_percent) begin
      sum_valid  <= 1'b1;
      sum_strike <= 4'(sum_index);
      sum_data   <= lines[sum_slice * LINES + 1 + sum_index][75:32];
      sums_sent[sum_slice] <= sums_sent[sum_slice] + 1;
      last_sum_cycle[sum_slice] <= cycle;
      if (sum_index == 0) begin
        first_sum_cycle[sum_slice] <= cycle;
        if (described <= sum_slice) begin
          early_sums++;
        end
      end
      if (sum_index + 1 == strike_count(sum_slice)) begin
        sum_slice++;
        sum_index = 0;
        sum_delay = ($urandom_range(3) == 0) ? $urandom_range(40) : $urandom_range(150, 400);
      end else begin
        sum_index++;
      end
    end
  end

  // sum input protocol: no more than two sums after sum_ready falls
  int after_low = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (sum_ready) begin
        after_low <= 0;
      end else if (sum_valid) begin
        after_low <= after_low + 1;
        if (after_low >= 2) begin
          fail("sum sent with sum_ready low for three cycles");
        end
      end
    end
  end

  // prices: price_ready with bursts, random gaps and long stalls
  int   ready_mode = 0;
  int   mode_left = 0;
  int   last_stall = 0;
  int   rx_slice = 0;
  int   rx_strike = 0;
  int   lead_max = 0;
  int   lead_slices = 0;
  logic delivered_expected = 1'b0;
  logic held = 1'b0;
  logic [63:0] held_data;

  always @(negedge clk) begin
    if (mode_left == 0) begin
      ready_mode = $urandom_range(3);
      mode_left  = (ready_mode == 2) ? $urandom_range(20, 400) : $urandom_range(50, 1500);
    end
    mode_left--;
    case (ready_mode)
      0, 3: price_ready <= 1'b1;
      1: price_ready <= 1'($urandom_range(1));
      default: price_ready <= 1'b0;
    endcase
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (!price_ready) begin
        last_stall <= cycle;
      end
      if (price_delivered !== delivered_expected) begin
        fail($sformatf("price_delivered %b, expected %b", price_delivered, delivered_expected));
      end
      delivered_expected <= price_valid & price_ready;
      if (held && (!price_valid || price_data !== held_data)) begin
        fail("price changed before its transfer");
      end
      held      <= price_valid & ~price_ready;
      held_data <= price_data;

      if (price_valid && price_ready) begin
        received <= received + 1;
        if (rx_slice >= slice_total) begin
          fail("price beyond the expected slices");
        end else begin
          logic [127:0] line;
          logic [63:0] expected;
          line = lines[rx_slice * LINES + 1 + rx_strike];
          expected = {lines[rx_slice * LINES][39:32], 4'(rx_strike), 19'd0, line[108], line[107:76]};
          if (price_data !== expected) begin
            fail($sformatf("slice %0d strike %0d: price %h, expected %h", rx_slice, rx_strike, price_data,
                           expected));
          end
          if (rx_strike + 1 == strike_count(rx_slice)) begin
            // timed when the descriptor came first and price_ready stayed 1 from well before the first sum
            if (header_cycle[rx_slice] < first_sum_cycle[rx_slice] && last_stall < first_sum_cycle[rx_slice] - 40) begin
              lead_slices++;
              if (cycle - last_sum_cycle[rx_slice] > lead_max) begin
                lead_max = cycle - last_sum_cycle[rx_slice];
              end
            end
            rx_slice++;
            rx_strike = 0;
          end else begin
            rx_strike++;
          end
        end
      end
    end
  end

  // coverage: sum_ready low, a full queue
  int ready_low = 0;
  int queue_full = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (!sum_ready) begin
        ready_low++;
      end
      if (u_egress.reserved_q == 5'(QUEUE_PLACES)) begin
        queue_full++;
      end
    end
  end

  // end of run
  int last_received = 0;
  int last_change = 0;

  initial begin
    wait (rst_n);
    forever begin
      @(posedge clk);
      if (received != last_received) begin
        last_received = received;
        last_change   = cycle;
      end
      if (received >= price_total) begin
        repeat (50) @(posedge clk);
        break;
      end
      if (cycle - last_change > TIMEOUT) begin
        fail($sformatf("no progress: %0d of %0d prices", received, price_total));
        break;
      end
    end
    if (price_valid) begin
      fail("price beyond the expected ones");
    end
    if (early_sums == 0 || ready_low == 0 || queue_full == 0) begin
      fail($sformatf("coverage: %0d slices with early sums, sum_ready low %0d, queue full %0d cycles", early_sums,
                     ready_low, queue_full));
    end
    if (lead_max > PRICE_LEAD) begin
      fail($sformatf("last price %0d cycles after its sum", lead_max));
    end
    if (errors == 0) begin
      $display("PASS cfp_egress: %0d slices, %0d prices, last price at most %0d cycles after its sum (%0d slices timed); %0d slices with sums before their descriptor, sum_ready low %0d, queue full %0d cycles",
               slice_total, received, lead_max, lead_slices, early_sums, ready_low, queue_full);
    end else begin
      $display("FAIL cfp_egress: %0d mismatches", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
