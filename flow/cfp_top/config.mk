export DESIGN_NAME = cfp_top
export PLATFORM = asap7

export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PROJECT_ROOT)/build/cfp_tile/views/cfp_tile_ss.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PROJECT_ROOT)/build/cfp_tile/views/cfp_tile_ff.lib
export ADDITIONAL_LEFS = $(PROJECT_ROOT)/build/cfp_tile/views/cfp_tile.lef

export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/cfp_top/synth.v
export SDC_FILE = $(PROJECT_ROOT)/flow/cfp_top/flow.sdc

# outline: two rows of tiles about a spine whose height follows from the top's cells
include $(PROJECT_ROOT)/flow/cfp_top/floorplan.mk
include $(PROJECT_ROOT)/build/cfp_top/outline.mk

# floorplan
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/common/dont_use.tcl
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/cfp_top/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/cfp_top/tiles.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(PROJECT_ROOT)/flow/cfp_top/pdn.tcl

# routing layers: signals up to M7, M8 and M9 carry only power
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# placement
# At 0.55 the egress was drawn out over three columns of the narrow spine, and its multiplier missed the
# clock on the wires. Register spreading had pulled it the same way.
export PLACE_DENSITY = 0.70
export GLOBAL_PLACEMENT_ARGS = -skip_register_spreading
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/cfp_top/global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/cfp_top/detail_place.tcl
# buffer and its pitch in um for the reset input to the east end
export RESET_REPEATER = BUFx6f_ASAP7_75t_SL
export RESET_REPEATER_PITCH = 70
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/cfp_top/scan_chains.tcl

# scan: a clk_core chain through each tile, and one clk_fabric chain
export SCAN_CHAINS = clk_core {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} clk_fabric {16}
export SCAN_OUT_BUFFER = BUFx2_ASAP7_75t_R

# clock tree: the tiles' clock pins carry their insertion delay from the tile's views, which the tree
# balances against. The SDC is read again once the tree is built, and timing is repaired after that.
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/common/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Clock buffers in SLVT: in RVT, the tile's tree took 342 to 364 ps at SS, and the top's, balanced
# against it, 866 to 891 ps, whose 10% of variation the port budgets pay.
# Sink clusters are bounded: unclustered, P17 hung 563 registers of column 5 and the egress on one leaf
# buffer, 89 ps of clock slew at TT against the limit of 60.
export CTS_ARGS = -repair_clock_nets -root_buf BUFx24_ASAP7_75t_SL \
  -buf_list {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} \
  -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 60
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/common/post_cts.tcl
# The top's gated roots keep the tree builder's size: no buffer meets a limit of 0. Sized down as in the
# tile, the ingress's gated port registers arrived up to 53 ps from the port registers' mean at SS, beyond
# the 46.9 ps allowed.
export GATED_ROOT_SLEW_PS = 0
export LAYOUT_SDC = $(PROJECT_ROOT)/flow/cfp_top/flow.sdc
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
export SKIP_REPORT_METRICS = 1

# routing: antennas are repaired after global and after detailed routing
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# final: the tiles' layout joins the GDS, and M8 and M9 get a resistance for the supply analysis
export ADDITIONAL_GDS = $(PROJECT_ROOT)/build/cfp_tile/final.gds
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/common/layer_rc.tcl
