module cfp_top (
  input  logic         clk_core,
  input  logic         clk_fabric,
  input  logic         rst_core_n,
  input  logic         rst_fabric_n,

  input  logic         slice_valid,
  output logic         slice_ready,
  input  logic [127:0] slice_data,
  input  logic         slice_last,
  input  logic [7:0]   slice_tag,
  input  logic [4:0]   slice_strikes,

  output logic         price_valid,
  input  logic         price_ready,
  output logic [63:0]  price_data,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic         ahb_hmastlock,
  input  logic         ahb_hready,
  input  logic [31:0]  ahb_hwdata,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  localparam int COLUMNS = 8;
  localparam int TILES   = 16;

  // resets
  logic core_reset_n;
  logic fabric_reset_n;
  logic egress_reset_n;

  cfp_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  cfp_reset_sync u_fabric_reset_sync (
    .clk       (clk_fabric),
    .rst_in_n  (rst_fabric_n),
    .test_mode (test_mode),
    .rst_out_n (fabric_reset_n)
  );

  // the egress sits at the east tail, a whole spine away from the head, so it synchronizes the core reset
  // itself and price_valid falls with the reset input without a path across the die
  cfp_reset_sync u_egress_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (egress_reset_n)
  );

  // AHB slave and configuration crossing
  logic [8:0]  staged_n;
  logic [21:0] staged_u;
  logic        commit;
  logic        cfg_pending;
  logic        cfg_valid_fabric;
  logic        busy_fabric;
  logic [2:0]  error_set;
  logic [31:0] slice_count_fabric;
  logic [31:0] price_count_fabric;

  cfp_ahb_regs u_ahb_regs (
    .clk           (clk_fabric),
    .rst_n         (fabric_reset_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hready    (ahb_hready),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .grid_n        (staged_n),
    .trunc_u       (staged_u),
    .commit        (commit),
    .cfg_pending   (cfg_pending),
    .cfg_valid     (cfg_valid_fabric),
    .busy          (busy_fabric),
    .error_set     (error_set),
    .slice_count   (slice_count_fabric),
    .price_count   (price_count_fabric)
  );

  logic        config_valid;
  logic [8:0]  grid_n;
  logic [21:0] trunc_u;
  logic        core_busy;
  logic [2:0]  error_event;
  logic [31:0] slice_count;
  logic [31:0] price_count;

  cfp_cfg_cdc u_cfg_cdc (
    .clk_fabric         (clk_fabric),
    .rst_fabric_n       (fabric_reset_n),
    .commit             (commit),
    .staged_n           (staged_n),
    .staged_u           (staged_u),
    .cfg_pending        (cfg_pending),
    .cfg_valid_fabric   (cfg_valid_fabric),
    .busy_fabric        (busy_fabric),
    .error_set          (error_set),
    .slice_count_fabric (slice_count_fabric),
    .price_count_fabric (price_count_fabric),
    .clk_core           (clk_core),
    .rst_core_n         (core_reset_n),
    .config_valid       (config_valid),
    .grid_n             (grid_n),
    .trunc_u            (trunc_u),
    .busy               (core_busy),
    .error_event        (error_event),
    .slice_count        (slice_count),
    .price_count        (price_count)
  );

  // spine buses, index 0 at the head and c + 1 after column c
  logic        chain_reset_n [COLUMNS+1];
  logic        chain_valid   [COLUMNS+1];
  logic        chain_desc    [COLUMNS+1];
  logic [4:0]  chain_addr    [COLUMNS+1];
  logic [63:0] chain_data    [COLUMNS+1];

  logic        sum_valid  [COLUMNS];
  logic [3:0]  sum_strike [COLUMNS];
  logic [43:0] sum_data   [COLUMNS];
  logic        sum_ready  [COLUMNS];

  logic        tiles_ready_chain [COLUMNS+1];
  logic        delivered_chain   [COLUMNS+1];

  // per column towards its two tiles
  logic        column_reset_n     [COLUMNS];
  logic        column_bcast_valid [COLUMNS];
  logic [4:0]  column_bcast_addr  [COLUMNS];
  logic [63:0] column_bcast_data  [COLUMNS];

  logic        psum_valid  [TILES];
  logic        psum_ready  [TILES];
  logic [3:0]  psum_strike [TILES];
  logic [39:0] psum_data   [TILES];
  logic [3:0]  tile_scan_out [TILES];

  // ingress and slice control
  logic ingress_slice_ready;
  logic admit;
  logic slice_admitted;
  logic ingress_busy;

  assign chain_reset_n[0] = core_reset_n;

  cfp_ingress u_ingress (
    .clk                 (clk_core),
    .rst_n               (core_reset_n),
    .slice_valid         (slice_valid),
    .slice_ready         (ingress_slice_ready),
    .slice_data          (slice_data),
    .slice_last          (slice_last),
    .slice_tag           (slice_tag),
    .slice_strikes       (slice_strikes),
    .config_valid        (config_valid),
    .grid_n              (grid_n),
    .trunc_u             (trunc_u),
    .admit               (admit),
    .slice_admitted      (slice_admitted),
    .busy                (ingress_busy),
    .error_framing       (error_event[0]),
    .error_strikes       (error_event[1]),
    .error_input_invalid (error_event[2]),
    .bcast_valid         (chain_valid[0]),
    .bcast_desc          (chain_desc[0]),
    .bcast_addr          (chain_addr[0]),
    .bcast_data          (chain_data[0])
  );

  assign slice_ready = ingress_slice_ready & core_reset_n;

  cfp_slice_ctrl u_slice_ctrl (
    .clk             (clk_core),
    .rst_n           (core_reset_n),
    .slice_admitted  (slice_admitted),
    .ingress_busy    (ingress_busy),
    .bcast_valid     (chain_valid[0]),
    .bcast_desc      (chain_desc[0]),
    .bcast_addr      (chain_addr[0]),
    .bcast_strikes   (chain_data[0][12:8]),
    .tiles_ready     (tiles_ready_chain[0]),
    .price_delivered (delivered_chain[0]),
    .admit           (admit),
    .busy            (core_busy),
    .slice_count     (slice_count),
    .price_count     (price_count)
  );

  // column stages
  for (genvar c = 0; c < COLUMNS; c++) begin : gen_column
    logic        start_issue;
    logic        west_valid;
    logic [3:0]  west_strike;
    logic [43:0] west_data;
    logic        west_ready;

    cfp_bcast_stage u_bcast_stage (
      .clk         (clk_core),
      .scan_en     (scan_en),
      .rst_in_n    (chain_reset_n[c]),
      .rst_out_n   (chain_reset_n[c+1]),
      .in_valid    (chain_valid[c]),
      .in_desc     (chain_desc[c]),
      .in_addr     (chain_addr[c]),
      .in_data     (chain_data[c]),
      .out_valid   (chain_valid[c+1]),
      .out_desc    (chain_desc[c+1]),
      .out_addr    (chain_addr[c+1]),
      .out_data    (chain_data[c+1]),
      .tile_valid  (column_bcast_valid[c]),
      .tile_addr   (column_bcast_addr[c]),
      .tile_data   (column_bcast_data[c]),
      .start_issue (start_issue)
    );

    assign column_reset_n[c] = chain_reset_n[c+1];

    if (c == 0) begin : gen_head
      assign west_valid  = 1'b0;
      assign west_strike = 4'd0;
      assign west_data   = 44'd0;
    end else begin : gen_link
      assign west_valid     = sum_valid[c-1];
      assign west_strike    = sum_strike[c-1];
      assign west_data      = sum_data[c-1];
      assign sum_ready[c-1] = west_ready;
    end

    cfp_reduce_stage #(
      .WEST_INPUT (c != 0)
    ) u_reduce_stage (
      .clk              (clk_core),
      .rst_n            (chain_reset_n[c+1]),
      .scan_en          (scan_en),
      .north_valid      (psum_valid[2*c]),
      .north_strike     (psum_strike[2*c]),
      .north_data       (psum_data[2*c]),
      .north_ready      (psum_ready[2*c]),
      .south_valid      (psum_valid[2*c+1]),
      .south_strike     (psum_strike[2*c+1]),
      .south_data       (psum_data[2*c+1]),
      .south_ready      (psum_ready[2*c+1]),
      .west_valid       (west_valid),
      .west_strike      (west_strike),
      .west_data        (west_data),
      .west_ready       (west_ready),
      .east_valid       (sum_valid[c]),
      .east_strike      (sum_strike[c]),
      .east_data        (sum_data[c]),
      .east_ready       (sum_ready[c]),
      .start_issue      (start_issue),
      .tiles_ready_east (tiles_ready_chain[c+1]),
      .tiles_ready_west (tiles_ready_chain[c]),
      .delivered_east   (delivered_chain[c+1]),
      .delivered_west   (delivered_chain[c])
    );
  end

  // east tail
  logic egress_price_valid;
  logic egress_sum_ready;
  logic price_delivered;

  assign tiles_ready_chain[COLUMNS] = 1'b1;
  assign delivered_chain[COLUMNS]   = price_delivered;
  assign sum_ready[COLUMNS-1]       = egress_sum_ready;

  cfp_egress u_egress (
    .clk             (clk_core),
    .rst_n           (egress_reset_n),
    .bcast_valid     (chain_valid[COLUMNS]),
    .bcast_desc      (chain_desc[COLUMNS]),
    .bcast_addr      (chain_addr[COLUMNS]),
    .bcast_data      (chain_data[COLUMNS]),
    .sum_valid       (sum_valid[COLUMNS-1]),
    .sum_strike      (sum_strike[COLUMNS-1]),
    .sum_data        (sum_data[COLUMNS-1]),
    .sum_ready       (egress_sum_ready),
    .price_valid     (egress_price_valid),
    .price_ready     (price_ready),
    .price_data      (price_data),
    .price_delivered (price_delivered)
  );

  assign price_valid = egress_price_valid & egress_reset_n;

  // tiles, t = 2 * column + row, row 0 north
  cfp_tile u_tile_0 (
    .clk_core    (clk_core),
    .rst_n       (column_reset_n[0]),
    .tile_index  (4'd0),
    .bcast_valid (column_bcast_valid[0]),
    .bcast_addr  (column_bcast_addr[0]),
    .bcast_data  (column_bcast_data[0]),
    .psum_valid  (psum_valid[0]),
    .psum_ready  (psum_ready[0]),
    .psum_strike (psum_strike[0]),
    .psum_data   (psum_data[0]),
    .scan_en     (scan_en),
    .scan_in     ({tile_scan_out[0][2:0], scan_in[0]}),
    .scan_out    (tile_scan_out[0])
  );

  cfp_tile u_tile_1 (
    .clk_core    (clk_core),
    .rst_n       (column_reset_n[0]),
    .tile_index  (4'd1),
    .bcast_valid (column_bcast_valid[0]),
    .bcast_addr  (column_bcast_addr[0]),
    .bcast_data  (column_bcast_data[0]),
    .psum_valid  (psum_valid[1]),
    .psum_ready  (psum_ready[1]),
    .psum_strike (psum_strike[1]),
    .psum_data   (psum_data[1]),
    .scan_en     (scan_en),
    .scan_in     ({tile_scan_out[1][2:0], scan_in[1]}),
    .scan_out    (tile_scan_out[1])
  );

  cfp_tile u_tile_2 (
    .clk_core    (clk_core),
    .rst_n       (column_reset_n[1]),
    .tile_index  (4'd2),
    .bcast_valid (column_bcast_valid[1]),
    .bcast_addr  (column_bcast_addr[1]),
    .bcast_data  (column_bcast_data[1]),
    .psum_valid  (psum_valid[2]),
    .psum_ready  (psum_ready[2]),
    .psum_strike (psum_strike[2]),
    .psum_data   (psum_data[2]),
    .scan_en     (scan_en),
    .scan_in     ({tile_scan_out[2][2:0], scan_in[2]}),
    .scan_out    (tile_scan_out[2])
  );

  cfp_tile u_tile_3 (
    .clk_core    (clk_core),
    .rst_n       (column_reset_n[1]),
    .tile_index  (4'd3),
    .bcast_valid (column_bcast_valid[1]),
    .bcast_addr  (column_bcast_addr[1]),
    .bcast_data  (column_bcast_data[1]),
    .psum_valid  (psum_valid[3]),
    .psum_ready  (psum_ready[3]),
    .psum_strike (psum_strike[3]),
    .psum_data   (psum_data[3]),
    .scan_en     (scan_en),
    .scan_in     ({tile_scan_out[3][2:0], scan_in[3]}),
    .scan_out    (tile_scan_out[3])
  );

  cfp_tile u_tile_4 (
    .clk_core    (clk_core),
    .rst_n       (column_reset_n[2]),
    .tile_index  (4'd4),
    .bcast_valid (column_bcast_valid[2]),
    .bcast_addr  (column_bcast_addr[2]),
    .bcast_data  (column_bcast_data[2]),
    .psum_valid  (psum_valid[4]),
    .psum_ready  (psum_ready[4]),
    .psum_strike (psum_strike[4]),
    .psum_data   (psum_data[4]),
    .scan_en     (scan_en),
    .scan_in     ({tile_scan_out[4][2:0], scan_in[4]}),
    .scan_out    (tile_scan_out[4])
  );

  cfp_tile u_tile_5 (
    .clk_core    (clk_core),
    .rst_n       (column_reset_n[2]),
    .tile_index  (4'd5),
    .bcast_valid (column_bcast_valid[2]),
    .bcast_addr  (column_bcast_addr[2]),
    .bcast_data  (column_bcast_data[2]),
    .psum_valid  (psum_valid[5]),
    .psum_ready  (psum_ready[5]),
    .psum_strike (psum_strike[5]),
    .psum_data   (psum_data[5]),
    .scan_en     (scan_en),
    .scan_in     ({tile_scan_out[5][2:0], scan_in[5]}),
    .scan_out    (tile_scan_out[5])
  );

  cfp_tile u_tile_6 (
    .clk_core    (clk_core),
    .rst_n       (column_reset_n[3]),
    .tile_index  (4'd6),
    .bcast_valid (column_bcast_valid[3]),
    .bcast_addr  (column_bcast_addr[3]),
    .bcast_data  (column_bcast_data[3]),
    .psum_valid  (psum_valid[6]),
    .psum_ready  (psum_ready[6]),
    .psum_strike (psum_strike[6]),
    .psum_data   (psum_data[6]),
    .scan_en     (scan_en),
    .scan_in     ({tile_scan_out[6][2:0], scan_in[6]}),
    .scan_out    (tile_scan_out[6])
  );

  cfp_tile u_tile_7 (
    .clk_core    (clk_core),
    .rst_n       (column_reset_n[3]),
    .tile_index  (4'd7),
    .bcast_valid (column_bcast_valid[3]),
    .bcast_addr  (column_bcast_addr[3]),
    .bcast_data  (column_bcast_data[3]),
    .psum_valid  (psum_valid[7]),
    .psum_ready  (psum_ready[7]),
    .psum_strike (psum_strike[7]),
    .psum_data   (psum_data[7]),
    .scan_en     (scan_en),
    .scan_in     ({tile_scan_out[7][2:0], scan_in[7]}),
    .scan_out    (tile_scan_out[7])
  );

  cfp_tile u_tile_8 (
    .clk_core    (clk_core),
    .rst_n       (column_reset_n[4]),
    .tile_index  (4'd8),
    .bcast_valid (column_bcast_valid[4]),
    .bcast_addr  (column_bcast_addr[4]),
    .bcast_data  (column_bcast_data[4]),
    .psum_valid  (psum_valid[8]),
    .psum_ready  (psum_ready[8]),
    .psum_strike (psum_strike[8]),
    .psum_data   (psum_data[8]),
    .scan_en     (scan_en),
    .scan_in     ({tile_scan_out[8][2:0], scan_in[8]}),
    .scan_out    (tile_scan_out[8])
  );

  cfp_tile u_tile_9 (
    .clk_core    (clk_core),
    .rst_n       (column_reset_n[4]),
    .tile_index  (4'd9),
    .bcast_valid (column_bcast_valid[4]),
    .bcast_addr  (column_bcast_addr[4]),
    .bcast_data  (column_bcast_data[4]),
    .psum_valid  (psum_valid[9]),
    .psum_ready  (psum_ready[9]),
    .psum_strike (psum_strike[9]),
    .psum_data   (psum_data[9]),
    .scan_en     (scan_en),
    .scan_in     ({tile_scan_out[9][2:0], scan_in[9]}),
    .scan_out    (tile_scan_out[9])
  );

  cfp_tile u_tile_10 (
    .clk_core    (clk_core),
    .rst_n       (column_reset_n[5]),
    .tile_index  (4'd10),
    .bcast_valid (column_bcast_valid[5]),
    .bcast_addr  (column_bcast_addr[5]),
    .bcast_data  (column_bcast_data[5]),
    .psum_valid  (psum_valid[10]),
    .psum_ready  (psum_ready[10]),
    .psum_strike (psum_strike[10]),
    .psum_data   (psum_data[10]),
    .scan_en     (scan_en),
    .scan_in     ({tile_scan_out[10][2:0], scan_in[10]}),
    .scan_out    (tile_scan_out[10])
  );

  cfp_tile u_tile_11 (
    .clk_core    (clk_core),
    .rst_n       (column_reset_n[5]),
    .tile_index  (4'd11),
    .bcast_valid (column_bcast_valid[5]),
    .bcast_addr  (column_bcast_addr[5]),
    .bcast_data  (column_bcast_data[5]),
    .psum_valid  (psum_valid[11]),
    .psum_ready  (psum_ready[11]),
    .psum_strike (psum_strike[11]),
    .psum_data   (psum_data[11]),
    .scan_en     (scan_en),
    .scan_in     ({tile_scan_out[11][2:0], scan_in[11]}),
    .scan_out    (tile_scan_out[11])
  );

  cfp_tile u_tile_12 (
    .clk_core    (clk_core),
    .rst_n       (column_reset_n[6]),
    .tile_index  (4'd12),
    .bcast_valid (column_bcast_valid[6]),
    .bcast_addr  (column_bcast_addr[6]),
    .bcast_data  (column_bcast_data[6]),
    .psum_valid  (psum_valid[12]),
    .psum_ready  (psum_ready[12]),
    .psum_strike (psum_strike[12]),
    .psum_data   (psum_data[12]),
    .scan_en     (scan_en),
    .scan_in     ({tile_scan_out[12][2:0], scan_in[12]}),
    .scan_out    (tile_scan_out[12])
  );

  cfp_tile u_tile_13 (
    .clk_core    (clk_core),
    .rst_n       (column_reset_n[6]),
    .tile_index  (4'd13),
    .bcast_valid (column_bcast_valid[6]),
    .bcast_addr  (column_bcast_addr[6]),
    .bcast_data  (column_bcast_data[6]),
    .psum_valid  (psum_valid[13]),
    .psum_ready  (psum_ready[13]),
    .psum_strike (psum_strike[13]),
    .psum_data   (psum_data[13]),
    .scan_en     (scan_en),
    .scan_in     ({tile_scan_out[13][2:0], scan_in[13]}),
    .scan_out    (tile_scan_out[13])
  );

  cfp_tile u_tile_14 (
    .clk_core    (clk_core),
    .rst_n       (column_reset_n[7]),
    .tile_index  (4'd14),
    .bcast_valid (column_bcast_valid[7]),
    .bcast_addr  (column_bcast_addr[7]),
    .bcast_data  (column_bcast_data[7]),
    .psum_valid  (psum_valid[14]),
    .psum_ready  (psum_ready[14]),
    .psum_strike (psum_strike[14]),
    .psum_data   (psum_data[14]),
    .scan_en     (scan_en),
    .scan_in     ({tile_scan_out[14][2:0], scan_in[14]}),
    .scan_out    (tile_scan_out[14])
  );

  cfp_tile u_tile_15 (
    .clk_core    (clk_core),
    .rst_n       (column_reset_n[7]),
    .tile_index  (4'd15),
    .bcast_valid (column_bcast_valid[7]),
    .bcast_addr  (column_bcast_addr[7]),
    .bcast_data  (column_bcast_data[7]),
    .psum_valid  (psum_valid[15]),
    .psum_ready  (psum_ready[15]),
    .psum_strike (psum_strike[15]),
    .psum_data   (psum_data[15]),
    .scan_en     (scan_en),
    .scan_in     ({tile_scan_out[15][2:0], scan_in[15]}),
    .scan_out    (tile_scan_out[15])
  );

  // scan: each tile's four chains in series, the fabric chain is stitched after synthesis
  for (genvar t = 0; t < TILES; t++) begin : gen_scan
    assign scan_out[t] = tile_scan_out[t][3];
  end

  assign scan_out[TILES] = scan_in[TILES];

endmodule
