module cfp_reduce_stage #(
  parameter bit WEST_INPUT = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        north_valid,
  input  logic [3:0]  north_strike,
  input  logic [39:0] north_data,
  output logic        north_ready,

  input  logic        south_valid,
  input  logic [3:0]  south_strike,
  input  logic [39:0] south_data,
  output logic        south_ready,

  input  logic        west_valid,
  input  logic [3:0]  west_strike,
  input  logic [43:0] west_data,
  output logic        west_ready,

  output logic        east_valid,
  output logic [3:0]  east_strike,
  output logic [43:0] east_data,
  input  logic        east_ready,

  input  logic        start_issue,
  input  logic        tiles_ready_east,
  output logic        tiles_ready_west,
  input  logic        delivered_east,
  output logic        delivered_west
);

  localparam int INPUTS  = 3;
  localparam int ENTRIES = 4;

  // input 0 north tile, 1 south tile, 2 running sum from the west column
  logic [INPUTS-1:0] in_valid;
  logic [3:0]        in_strike [INPUTS];
  logic [43:0]       in_data   [INPUTS];
  logic [INPUTS-1:0] in_ready;
  logic [INPUTS-1:0] nonempty;
  logic [3:0]        head_strike [INPUTS];
  logic [43:0]       head_data   [INPUTS];

  logic        east_ready_q;
  logic        fire;
  logic [43:0] sum;

  assign in_valid     = {west_valid, south_valid, north_valid};
  assign in_strike[0] = north_strike;
  assign in_strike[1] = south_strike;
  assign in_strike[2] = west_strike;
  assign in_data[0]   = {4'd0, north_data};
  assign in_data[1]   = {4'd0, south_data};
  assign in_data[2]   = west_data;

  assign fire = (&nonempty) & east_ready_q;

  // four entries per input: the sender registers ready again, so up to two words still arrive after ready
  // falls at an occupancy of two
  for (genvar k = 0; k < INPUTS; k++) begin : gen_input
    if (k < 2 || WEST_INPUT) begin : gen_buffer
      localparam int WIDTH = (k == 2) ? 44 : 40;

      logic [1:0]         write_ptr_q;
      logic [ENTRIES-1:0] read_select_q;
      logic [2:0]         count_q;
      logic [2:0]         count_next;
      logic               ready_q;
      logic [3:0]         entry_strike [ENTRIES];
      logic [WIDTH-1:0]   entry_data   [ENTRIES];
      logic [WIDTH-1:0]   head_raw;
      logic [3:0]         head_strike_raw;

      assign count_next = count_q + {2'd0, in_valid[k]} - {2'd0, fire};

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          write_ptr_q   <= 2'd0;
          read_select_q <= ENTRIES'(1);
          count_q       <= 3'd0;
          ready_q       <= 1'b1;
        end else begin
          write_ptr_q <= write_ptr_q + {1'b0, in_valid[k]};
          count_q     <= count_next;
          ready_q     <= count_next < 3'd2;
          if (fire) begin
            read_select_q <= {read_select_q[ENTRIES-2:0], read_select_q[ENTRIES-1]};
          end
        end
      end

      for (genvar e = 0; e < ENTRIES; e++) begin : gen_entry
        logic             entry_clk;
        logic [3:0]       strike_q;
        logic [WIDTH-1:0] data_q;

        cfp_clock_gate u_entry_gate (
          .clk         (clk),
          .enable      ((in_valid[k] & (write_ptr_q == 2'(e))) | ~rst_n),
          .test_enable (scan_en),
          .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
          strike_q <= in_strike[k];
          data_q   <= in_data[k][WIDTH-1:0];
        end

        assign entry_strike[e] = strike_q;
        assign entry_data[e]   = data_q;
      end

      // the read pointer is kept one-hot, so that the head is picked by AND-OR without a decoder
      always_comb begin
        head_raw        = '0;
        head_strike_raw = 4'd0;
        for (int e = 0; e < ENTRIES; e++) begin
          head_raw        = head_raw | (entry_data[e] & {WIDTH{read_select_q[e]}});
          head_strike_raw = head_strike_raw | (entry_strike[e] & {4{read_select_q[e]}});
        end
      end

      assign head_data[k]   = {{(45 - WIDTH){head_raw[WIDTH-1]}}, head_raw[WIDTH-2:0]};
      assign head_strike[k] = head_strike_raw;
      assign nonempty[k]    = count_q != 3'd0;
      assign in_ready[k]    = ready_q;
    end else begin : gen_absent
      assign head_data[k]   = 44'd0;
      assign head_strike[k] = 4'd0;
      assign nonempty[k]    = 1'b1;
      assign in_ready[k]    = 1'b0;
    end
  end

  assign north_ready = in_ready[0];
  assign south_ready = in_ready[1];
  assign west_ready  = in_ready[2];

  // sum and east output
  // The three heads are compressed to a sum and a carry word, so that one prefix adder is the only carry chain.
  logic [43:0] partial_sum;
  logic [43:0] partial_carry;

  assign partial_sum   = head_data[0] ^ head_data[1] ^ head_data[2];
  assign partial_carry = {(head_data[0][42:0] & head_data[1][42:0]) | (head_data[0][42:0] & head_data[2][42:0])
                          | (head_data[1][42:0] & head_data[2][42:0]), 1'b0};

  cfp_add #(
    .WIDTH (44)
  ) u_sum_add (
    .a        (partial_sum),
    .b        (partial_carry),
    .carry_in (1'b0),
    .sum      (sum)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      east_ready_q <= 1'b0;
      east_valid   <= 1'b0;
    end else begin
      east_ready_q <= east_ready;
      east_valid   <= fire;
    end
  end

  logic sum_clk;

  cfp_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (fire | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    east_strike <= head_strike[0];
    east_data   <= sum;
  end

  // a tile is ready for the next start once it has sent strike 0 of its slice
  logic [1:0] tile_busy_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_busy_q      <= 2'b00;
      tiles_ready_west <= 1'b0;
      delivered_west   <= 1'b0;
    end else begin
      for (int t = 0; t < 2; t++) begin
        if (start_issue) begin
          tile_busy_q[t] <= 1'b1;
        end else if (in_valid[t] & (in_strike[t] == 4'd0)) begin
          tile_busy_q[t] <= 1'b0;
        end
      end
      tiles_ready_west <= (tile_busy_q == 2'b00) & tiles_ready_east;
      delivered_west   <= delivered_east;
    end
  end

endmodule
