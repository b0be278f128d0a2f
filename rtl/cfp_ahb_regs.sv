module cfp_ahb_regs (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic        ahb_hready,
  input  logic [31:0] ahb_hwdata,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  output logic [8:0]  grid_n,
  output logic [21:0] trunc_u,
  output logic        commit,

  input  logic        cfg_pending,
  input  logic        cfg_valid,
  input  logic        busy,
  input  logic [2:0]  error_set,
  input  logic [31:0] slice_count,
  input  logic [31:0] price_count
);

  localparam logic [31:0] ID_VALUE      = 32'h4346_0001;
  localparam logic [8:0]  GRID_N_RESET  = 9'd256;
  localparam logic [21:0] TRUNC_U_RESET = 22'h30_0000;

  localparam logic [2:0] ADDR_ID          = 3'd0;
  localparam logic [2:0] ADDR_CTRL        = 3'd1;
  localparam logic [2:0] ADDR_STATUS      = 3'd2;
  localparam logic [2:0] ADDR_ERROR       = 3'd3;
  localparam logic [2:0] ADDR_GRID_N      = 3'd4;
  localparam logic [2:0] ADDR_TRUNC_U     = 3'd5;
  localparam logic [2:0] ADDR_SLICE_COUNT = 3'd6;
  localparam logic [2:0] ADDR_PRICE_COUNT = 3'd7;

  logic        transfer;
  logic        supported;
  logic        write_q;
  logic        read_q;
  logic        error_q;
  logic        hreadyout_q;
  logic        hresp_q;
  logic [2:0]  address_q;
  logic [31:0] hrdata_q;
  logic [31:0] read_value;

  logic [8:0]  grid_n_q;
  logic [21:0] trunc_u_q;
  logic [4:0]  error_flags_q;
  logic [4:0]  error_clear;
  logic        grid_n_write;
  logic        grid_n_legal;
  logic        trunc_u_write;
  logic        trunc_u_legal;

  // address phase
  assign transfer  = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign supported = (ahb_hsize == 3'b010) & (ahb_haddr[1:0] == 2'b00) & (ahb_haddr[11:5] == 7'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q     <= 1'b0;
      read_q      <= 1'b0;
      error_q     <= 1'b0;
      hreadyout_q <= 1'b1;
      hresp_q     <= 1'b0;
    end else if (error_q) begin
      error_q     <= 1'b0;
      hreadyout_q <= 1'b1;
      hresp_q     <= 1'b1;
    end else if (read_q) begin
      read_q      <= 1'b0;
      hreadyout_q <= 1'b1;
      hresp_q     <= 1'b0;
    end else begin
      write_q     <= transfer & supported & ahb_hwrite;
      read_q      <= transfer & supported & ~ahb_hwrite;
      error_q     <= transfer & ~supported;
      hreadyout_q <= ~transfer | (supported & ahb_hwrite);
      hresp_q     <= transfer & ~supported;
    end
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      address_q <= ahb_haddr[4:2];
    end
  end

  // read data, sampled in the wait cycle
  always_comb begin
    unique case (address_q)
      ADDR_ID:          read_value = ID_VALUE;
      ADDR_STATUS:      read_value = {29'd0, busy, cfg_valid, cfg_pending};
      ADDR_ERROR:       read_value = {27'd0, error_flags_q};
      ADDR_GRID_N:      read_value = {23'd0, grid_n_q};
      ADDR_TRUNC_U:     read_value = {10'd0, trunc_u_q};
      ADDR_SLICE_COUNT: read_value = slice_count;
      ADDR_PRICE_COUNT: read_value = price_count;
      default:          read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hrdata_q <= 32'd0;
    end else if (read_q) begin
      hrdata_q <= read_value;
    end
  end

  // register writes at the end of the data phase
  assign commit        = write_q & (address_q == ADDR_CTRL) & ahb_hwdata[0];
  assign grid_n_write  = write_q & (address_q == ADDR_GRID_N);
  assign trunc_u_write = write_q & (address_q == ADDR_TRUNC_U);
  assign error_clear   = (write_q & (address_q == ADDR_ERROR)) ? ahb_hwdata[4:0] : 5'd0;

  assign grid_n_legal  = (ahb_hwdata[31:9] == 23'd0) & (ahb_hwdata[3:0] == 4'd0) & (ahb_hwdata[8:4] != 5'd0)
                       & (~ahb_hwdata[8] | (ahb_hwdata[7:4] == 4'd0));
  assign trunc_u_legal = (ahb_hwdata[31:22] == 10'd0) & (ahb_hwdata[21:0] != 22'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grid_n_q  <= GRID_N_RESET;
      trunc_u_q <= TRUNC_U_RESET;
    end else begin
      if (grid_n_write & grid_n_legal) begin
        grid_n_q <= ahb_hwdata[8:0];
      end
      if (trunc_u_write & trunc_u_legal) begin
        trunc_u_q <= ahb_hwdata[21:0];
      end
    end
  end

  // sticky errors, a new event wins over a clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_flags_q <= 5'd0;
    end else begin
      error_flags_q <= (error_flags_q & ~error_clear)
                     | {trunc_u_write & ~trunc_u_legal, grid_n_write & ~grid_n_legal, error_set};
    end
  end

  assign grid_n  = grid_n_q;
  assign trunc_u = trunc_u_q;

  // no data phase may end while the slave is in reset
  assign ahb_hrdata    = hrdata_q;
  assign ahb_hreadyout = hreadyout_q & rst_n;
  assign ahb_hresp     = hresp_q & rst_n;

endmodule
