export DESIGN_NAME = cfp_tile
export PLATFORM = asap7

export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/cfp_tile/synth.v
export SDC_FILE = $(PROJECT_ROOT)/flow/cfp_tile/flow.sdc

# outline, from the first synthesis at 57% utilization
include $(PROJECT_ROOT)/build/cfp_tile/outline.mk

# floorplan
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/common/dont_use.tcl
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/cfp_tile/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/cfp_tile/post_floorplan.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/cfp_tile/pdn.tcl
export POST_PDN_TCL = $(PROJECT_ROOT)/flow/cfp_tile/bitslice.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M4

# placement
export PLACE_DENSITY = 0.66
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/cfp_tile/scan_chains.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/cfp_tile/post_place.tcl

# scan
export SCAN_CHAINS = clk_core {0 1 2 3}
export SCAN_OUT_BUFFER = BUFx2_ASAP7_75t_R

# reserved M6 bands: one band of RESERVED_BAND_ROWS rows in every RESERVED_PERIOD_ROWS rows. Seventeen
# rows of 48 rather than sixteen, because the last period is cut short by the core edge and sixteen then
# left the bands just under a third of the tracks.
export RESERVED_PERIOD_ROWS = 48
export RESERVED_BAND_ROWS = 17

# clock tree: the SDC is read again once the tree is built, and timing is repaired after that, at both corners
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/common/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Clock buffers in SLVT: in RVT, the tile's tree took 342 to 364 ps at SS, and the top's, balanced
# against it, 866 to 891 ps, whose 10% of variation the port budgets pay.
export CTS_ARGS = -repair_clock_nets -root_buf BUFx24_ASAP7_75t_SL \
  -buf_list {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/common/post_cts.tcl
# a gated clock's root: the smallest buffer within the slew that the tree builder's own roots reached at SS
export GATED_ROOT_SLEW_PS = 45
export LAYOUT_SDC = $(PROJECT_ROOT)/flow/cfp_tile/flow.sdc
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
export SKIP_REPORT_METRICS = 1

# routing: antennas are repaired after global and after detailed routing
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
