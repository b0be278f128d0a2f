# the including makefile keeps its own default goal
flow_default_goal := $(.DEFAULT_GOAL)

include tools/tools.mk
include flow/common/asap7.mk

design_files = $(shell python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(1))

# tile

TILE_BUILD = build/cfp_tile
TILE_WORK = $(TILE_BUILD)/orfs
TILE_RESULTS = $(TILE_WORK)/results/asap7/cfp_tile/base
TILE_RTL ?= $(call design_files,designs/cfp_tile.json)

.PHONY: synth-tile floorplan-tile place-tile views-tile picture-tile picture-tile-routed

synth-tile: $(TILE_BUILD)/synth.v

$(TILE_BUILD)/synth.v: export DESIGN_NAME = cfp_tile
$(TILE_BUILD)/synth.v: export VERILOG_FILES = $(TILE_RTL)
$(TILE_BUILD)/synth.v: export SDC_FILE = constraints/cfp_tile.func.sdc
$(TILE_BUILD)/synth.v: export SLOW_LIB_FILES = $(ASAP7_SLOW_LIBS)
$(TILE_BUILD)/synth.v: export DONT_USE_CELLS = $(ASAP7_DONT_USE) DFFASRHQN*
$(TILE_BUILD)/synth.v: export TIEHI_CELL_AND_PORT = TIEHIx1_ASAP7_75t_R H
$(TILE_BUILD)/synth.v: export TIELO_CELL_AND_PORT = TIELOx1_ASAP7_75t_R L
$(TILE_BUILD)/synth.v: export SYNTH_UNIT_NAMES = 1
$(TILE_BUILD)/synth.v: $(TILE_RTL) constraints/cfp_tile.func.sdc tools/synth.tcl
	$(call synthesize,$(TILE_BUILD),$(TILE_BUILD)/synth_reports,$(TILE_BUILD)/synth.log)

$(TILE_BUILD)/outline.mk: export OUTLINE_LEFS = $(ASAP7_LEFS)
$(TILE_BUILD)/outline.mk: export OUTLINE_NETLIST = $(TILE_BUILD)/synth.v
$(TILE_BUILD)/outline.mk: export OUTLINE_TOP = cfp_tile
$(TILE_BUILD)/outline.mk: export OUTLINE_FILE = $@
$(TILE_BUILD)/outline.mk: export UTILIZATION = 0.57
$(TILE_BUILD)/outline.mk: export ASPECT_RATIO = 1.5
$(TILE_BUILD)/outline.mk: export CORE_MARGIN = 1.08
# release 1.1's core, sized at 57% utilization and frozen so that the top's floorplan holds
$(TILE_BUILD)/outline.mk: export FROZEN_CORE = 112.374 168.750
$(TILE_BUILD)/outline.mk: $(TILE_BUILD)/synth.v flow/common/outline.tcl
	$(call layout_script,flow/common/outline.tcl,$(TILE_BUILD)/outline.log)

# The synthesized netlist and the layout's SDC take the place of the flow's own synthesis. make is told
# that they are old (-o), so it cannot see a new netlist or outline: the earlier stages are removed instead.
TILE_STAGES = $(foreach folder,results logs reports objects,$(TILE_WORK)/$(folder)/asap7/cfp_tile/base)

$(TILE_RESULTS)/1_2_yosys.v: $(TILE_BUILD)/synth.v $(TILE_BUILD)/outline.mk constraints/cfp_tile.func.sdc \
  $(wildcard flow/cfp_tile/*) flow/common/scan_swap.tcl flow/common/scan_stitch.tcl \
  flow/common/scan_out_buffers.tcl
	rm -rf $(TILE_STAGES)
	mkdir -p $(TILE_RESULTS)
	cp $(TILE_BUILD)/synth.v $@
	cp flow/cfp_tile/flow.sdc $(TILE_RESULTS)/1_2_yosys.sdc

TILE_LAYOUT_INPUTS = $(TILE_RESULTS)/1_2_yosys.v
TILE_SKIP_SYNTH = -o $(abspath $(TILE_RESULTS)/1_2_yosys.v) -o $(abspath $(TILE_RESULTS)/1_2_yosys.sdc)

floorplan-tile: $(TILE_LAYOUT_INPUTS)
	$(call layout,flow/cfp_tile/config.mk,$(TILE_WORK),$(TILE_SKIP_SYNTH) floorplan)

place-tile: $(TILE_BUILD)/placed.def

# the placed DEF is written only once the floorplan check has passed
$(TILE_BUILD)/placed.def: export CHECK_ODB = $(TILE_RESULTS)/3_place.odb
$(TILE_BUILD)/placed.def: export CHECK_TARGETS = flow/cfp_tile/targets.tcl
$(TILE_BUILD)/placed.def: export CHECK_FLOW_CONFIG = flow/cfp_tile/config.mk
$(TILE_BUILD)/placed.def: export CHECK_SITES = $(TILE_RESULTS)/bitslice_sites.tsv
$(TILE_BUILD)/placed.def: export CHECK_REPORT = $(TILE_BUILD)/floorplan_check.rpt
$(TILE_BUILD)/placed.def: export DEF_ODB = $(TILE_RESULTS)/3_place.odb
$(TILE_BUILD)/placed.def: export DEF_FILE = $(TILE_BUILD)/placed.def
$(TILE_BUILD)/placed.def: export REPORT_LIBS = $(ASAP7_SLOW_LIBS)
$(TILE_BUILD)/placed.def: export REPORT_ODB = $(TILE_RESULTS)/3_place.odb
$(TILE_BUILD)/placed.def: export REPORT_SDC = constraints/cfp_tile.func.sdc
$(TILE_BUILD)/placed.def: export REPORT_RC = $(ASAP7_DIR)/setRC.tcl
$(TILE_BUILD)/placed.def: export REPORT_FILE = $(TILE_BUILD)/placed_ss.rpt
$(TILE_BUILD)/placed.def: $(TILE_LAYOUT_INPUTS)
	$(call layout,flow/cfp_tile/config.mk,$(TILE_WORK),$(TILE_SKIP_SYNTH) place)
	$(call layout_script,scripts/check_floorplan.tcl,$(TILE_BUILD)/floorplan_check.log)
	$(call layout_script,flow/common/placed_report.tcl,$(TILE_BUILD)/placed_report.log)
	$(call layout_script,flow/common/write_def.tcl,$(TILE_BUILD)/placed_def.log)

# Clock tree, routing and GDS. Each stage's database stays in the flow's results folder, and a stage
# whose own scripts changed is removed with every later one, so that the flow restarts from it.
TILE_CTS_HOOKS = flow/common/pre_cts.tcl flow/common/post_cts.tcl flow/common/gated_roots.tcl
TILE_ROUTE_HOOKS = flow/cfp_tile/config.mk
stage_files = $(foreach folder,results logs reports,$(wildcard $(addprefix $(1)/$(folder)/asap7/$(2)/base/,$(3))))

.PHONY: cts-tile route-tile final-tile
cts-tile: $(TILE_BUILD)/cts.done
route-tile: $(TILE_BUILD)/route.done
final-tile: $(TILE_BUILD)/final.def

$(TILE_BUILD)/cts.done: $(TILE_BUILD)/placed.def $(TILE_CTS_HOOKS)
	rm -f $(call stage_files,$(TILE_WORK),cfp_tile,4_* 5_* 6_* route.guide)
	$(call layout,flow/cfp_tile/config.mk,$(TILE_WORK),$(TILE_SKIP_SYNTH) cts)
	touch $@

$(TILE_BUILD)/route.done: $(TILE_BUILD)/cts.done $(TILE_ROUTE_HOOKS)
	rm -f $(call stage_files,$(TILE_WORK),cfp_tile,5_* 6_* route.guide)
	$(call layout,flow/cfp_tile/config.mk,$(TILE_WORK),$(TILE_SKIP_SYNTH) route)
	touch $@

# The last repair, on the routed and filled database with extracted wires, writes the routed database
# that the final stage reads.
ECO_FILL_CELLS = $(foreach vt,$(ASAP7_VTS),$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))
# The sign-off command's extraction read the top's setup 4 ps worse than this stage's, hence the margin.
eco_exports = ECO_RC=$(ASAP7_DIR)/setRC.tcl ECO_RCX_RULES=$(ASAP7_DIR)/rcx_patterns.rules ECO_HOLD_MARGIN=2 \
  ECO_SETUP_MARGIN=10 ECO_PORT_BUFFER=BUFx2_ASAP7_75t_R ECO_CLOCK_PORTS="clk_core clk_fabric" \
  FILL_CELLS="$(ECO_FILL_CELLS)" NUM_CORES=$(NUM_CORES) PROJECT_ROOT=$(CURDIR)

.PHONY: eco-tile eco-top
eco-tile: $(TILE_BUILD)/eco.done

$(TILE_BUILD)/eco.done: $(TILE_BUILD)/route.done flow/common/route_eco.tcl
	rm -f $(call stage_files,$(TILE_WORK),cfp_tile,6_*)
	$(eco_exports) ECO_SLOW_LIBS="$(ASAP7_SLOW_LIBS)" ECO_FAST_LIBS="$(call asap7_libs,FF)" \
	  ECO_DONT_USE="$(ASAP7_DONT_USE)" LAYOUT_SDC=flow/cfp_tile/flow.sdc \
	  ECO_INPUT=$(TILE_RESULTS)/5_3_fillcell.odb ECO_OUTPUT=$(TILE_RESULTS)/5_route.odb \
	  ECO_SPEF=$(TILE_RESULTS)/5_eco.spef ECO_DRC_REPORT=$(TILE_BUILD)/eco_drc.rpt \
	  $(call layout_script,flow/common/route_eco.tcl,$(TILE_BUILD)/eco.log)
	touch $@

# The final stage drops the routing obstructions, so the abstract is written from the filled database,
# which still holds the reserved bands.
$(TILE_BUILD)/final.def: export DEF_ODB = $(TILE_RESULTS)/6_1_fill.odb
$(TILE_BUILD)/final.def: export DEF_FILE = $(TILE_BUILD)/routed.def
$(TILE_BUILD)/final.def: $(TILE_BUILD)/eco.done
	rm -f $(call stage_files,$(TILE_WORK),cfp_tile,6_*)
	$(call layout,flow/cfp_tile/config.mk,$(TILE_WORK),$(TILE_SKIP_SYNTH) finish gds)
	$(call layout_script,flow/common/write_def.tcl,$(TILE_BUILD)/routed_def.log)
	cp $(TILE_RESULTS)/6_final.gds $(TILE_BUILD)/final.gds
	cp $(TILE_RESULTS)/6_final.def $@

# Views of the routed tile for the top: the abstract, and a timing model for each corner, each written in
# a session of its own from an SDC without the driving cell, which would count into every arc.
TILE_VIEWS = $(TILE_BUILD)/views
TILE_VIEW_DEF ?= $(TILE_BUILD)/final.def
TILE_VIEW_SPEF ?= $(TILE_RESULTS)/6_final.spef

views-tile: $(TILE_VIEWS)/cfp_tile.lef $(foreach corner,ss tt ff,$(TILE_VIEWS)/cfp_tile_$(corner).lib)

$(TILE_VIEWS)/views.sdc: constraints/cfp_tile.func.sdc
	mkdir -p $(TILE_VIEWS)
	grep -v set_driving_cell $< > $@

$(TILE_VIEWS)/cfp_tile.lef: export ABSTRACT_LEFS = $(ASAP7_LEFS)
$(TILE_VIEWS)/cfp_tile.lef: export ABSTRACT_DEF = $(TILE_BUILD)/routed.def
$(TILE_VIEWS)/cfp_tile.lef: export ABSTRACT_FILE = $@
$(TILE_VIEWS)/cfp_tile.lef: $(TILE_VIEW_DEF) flow/cfp_tile/abstract.tcl
	mkdir -p $(TILE_VIEWS)
	$(call layout_script,flow/cfp_tile/abstract.tcl,$(TILE_VIEWS)/abstract.log)

$(TILE_VIEWS)/cfp_tile_%.lib: export VIEWS_LEFS = $(ASAP7_LEFS)
$(TILE_VIEWS)/cfp_tile_%.lib: export VIEWS_DEF = $(TILE_VIEW_DEF)
$(TILE_VIEWS)/cfp_tile_%.lib: export VIEWS_SDC = $(TILE_VIEWS)/views.sdc
$(TILE_VIEWS)/cfp_tile_%.lib: export VIEWS_SPEF = $(TILE_VIEW_SPEF)
$(TILE_VIEWS)/cfp_tile_%.lib: export VIEWS_FILE = $@
$(TILE_VIEWS)/cfp_tile_%.lib: export VIEWS_LIBRARY = cfp_tile_$*
$(TILE_VIEWS)/cfp_tile_ss.lib: export VIEWS_LIBS = $(call asap7_libs,SS)
$(TILE_VIEWS)/cfp_tile_tt.lib: export VIEWS_LIBS = $(call asap7_libs,TT)
$(TILE_VIEWS)/cfp_tile_ff.lib: export VIEWS_LIBS = $(call asap7_libs,FF)
$(TILE_VIEWS)/cfp_tile_%.lib: $(TILE_VIEW_DEF) $(TILE_VIEWS)/views.sdc flow/common/timing_model.tcl
	$(call layout_script,flow/common/timing_model.tcl,$(TILE_VIEWS)/timing_model_$*.log)

# Wires of the placed tile, estimated from the placement, for the views that the top's early run reads
# where the tile is not routed
$(TILE_BUILD)/placed.spef: $(TILE_BUILD)/placed.def
	printf '%s\n' 'foreach lib {$(ASAP7_SLOW_LIBS)} {read_liberty $$lib}' 'read_db $(TILE_RESULTS)/3_place.odb' \
	  'source $(ASAP7_DIR)/setRC.tcl' 'estimate_parasitics -placement -spef_file $@' > $(TILE_BUILD)/placed_spef.tcl
	$(call layout_script,$(TILE_BUILD)/placed_spef.tcl,$(TILE_BUILD)/placed_spef.log)

# placed tile, coloured by unit
KLAYOUT ?= klayout
TILE_UNITS = params:u_params. node_gen:u_node_gen. seq:u_seq. ctx_rf:u_ctx_rf. cordic:u_cordic. \
  cma:u_cma. strike_rot:u_strike_rot. strike_acc:u_strike_acc.

picture-tile: $(TILE_BUILD)/tile_placed.png

$(TILE_BUILD)/tile_placed.png: $(TILE_BUILD)/placed.def flow/common/picture.py
	$(KLAYOUT) -zz -r flow/common/picture.py -rd def=$< -rd lefs="$(ASAP7_LEFS)" -rd out=$@ \
	  -rd groups="$(TILE_UNITS)" -rd width=800 > $(TILE_BUILD)/picture.log 2>&1 || (tail -20 $(TILE_BUILD)/picture.log; exit 1)

# routed tile, M3 to M6
ASAP7_LAYER_PROPERTIES = $(ASAP7_DIR)/KLayout/asap7.lyp
ROUTED_LAYERS = 30/0:9ecae1 40/0:74c476 50/0:fd8d3c 60/0:cb181d 70/0:6a51a3 80/0:525252 90/0:252525

picture-tile-routed: $(TILE_BUILD)/tile_routed.png

$(TILE_BUILD)/tile_routed.png: $(TILE_BUILD)/final.def flow/common/layout_picture.py
	$(KLAYOUT) -zz -r flow/common/layout_picture.py -rd gds=$(TILE_BUILD)/final.gds -rd layers=$(ASAP7_LAYER_PROPERTIES) \
	  -rd out=$@ -rd show="$(wordlist 1,4,$(ROUTED_LAYERS))" -rd width=800 > $(TILE_BUILD)/picture_routed.log 2>&1 \
	  || (tail -20 $(TILE_BUILD)/picture_routed.log; exit 1)

# top

include flow/cfp_top/floorplan.mk

TOP_BUILD = build/cfp_top
TOP_WORK = $(TOP_BUILD)/orfs
TOP_RESULTS = $(TOP_WORK)/results/asap7/cfp_top/base
TOP_RTL ?= $(call design_files,designs/cfp_top.json)
TILE_VIEW_FILES = $(TILE_VIEWS)/cfp_tile.lef $(foreach corner,ss tt ff,$(TILE_VIEWS)/cfp_tile_$(corner).lib)

.PHONY: synth-top floorplan-top place-top picture-top picture-top-routed

synth-top: $(TOP_BUILD)/synth.v

# the tile is a black box, timed by its slow view
$(TOP_BUILD)/synth.v: export DESIGN_NAME = cfp_top
$(TOP_BUILD)/synth.v: export VERILOG_FILES = $(TOP_RTL)
$(TOP_BUILD)/synth.v: export SDC_FILE = constraints/cfp_top.func.sdc
$(TOP_BUILD)/synth.v: export SLOW_LIB_FILES = $(ASAP7_SLOW_LIBS) $(TILE_VIEWS)/cfp_tile_ss.lib
$(TOP_BUILD)/synth.v: export DONT_USE_CELLS = $(ASAP7_DONT_USE)
$(TOP_BUILD)/synth.v: export TIEHI_CELL_AND_PORT = TIEHIx1_ASAP7_75t_R H
$(TOP_BUILD)/synth.v: export TIELO_CELL_AND_PORT = TIELOx1_ASAP7_75t_R L
$(TOP_BUILD)/synth.v: export SYNTH_BLACKBOXES = cfp_tile
$(TOP_BUILD)/synth.v: $(TOP_RTL) constraints/cfp_top.func.sdc tools/synth.tcl $(TILE_VIEWS)/cfp_tile_ss.lib
	$(call synthesize,$(TOP_BUILD),$(TOP_BUILD)/synth_reports,$(TOP_BUILD)/synth.log)

$(TOP_BUILD)/outline.mk: export OUTLINE_LEFS = $(ASAP7_LEFS) $(TILE_VIEWS)/cfp_tile.lef
$(TOP_BUILD)/outline.mk: export OUTLINE_NETLIST = $(TOP_BUILD)/synth.v
$(TOP_BUILD)/outline.mk: export OUTLINE_FILE = $@
$(TOP_BUILD)/outline.mk: export CORE_MARGIN = 1.08
$(TOP_BUILD)/outline.mk: $(TOP_BUILD)/synth.v $(TILE_VIEWS)/cfp_tile.lef flow/cfp_top/outline.tcl flow/cfp_top/floorplan.mk
	$(call layout_script,flow/cfp_top/outline.tcl,$(TOP_BUILD)/outline.log)

TOP_STAGES = $(foreach folder,results logs reports objects,$(TOP_WORK)/$(folder)/asap7/cfp_top/base)

$(TOP_RESULTS)/1_2_yosys.v: $(TOP_BUILD)/synth.v $(TOP_BUILD)/outline.mk $(TILE_VIEW_FILES) constraints/cfp_top.func.sdc \
  $(wildcard flow/cfp_top/*) flow/common/scan_swap.tcl flow/common/scan_stitch.tcl \
  flow/common/scan_out_buffers.tcl
	rm -rf $(TOP_STAGES)
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_BUILD)/synth.v $@
	cp flow/cfp_top/flow.sdc $(TOP_RESULTS)/1_2_yosys.sdc

TOP_SKIP_SYNTH = -o $(abspath $(TOP_RESULTS)/1_2_yosys.v) -o $(abspath $(TOP_RESULTS)/1_2_yosys.sdc)

floorplan-top: $(TOP_RESULTS)/1_2_yosys.v
	$(call layout,flow/cfp_top/config.mk,$(TOP_WORK),$(TOP_SKIP_SYNTH) floorplan)

place-top: $(TOP_BUILD)/placed.def

# the placed DEF is written only once the floorplan check has passed
$(TOP_BUILD)/placed.def: export CHECK_ODB = $(TOP_RESULTS)/3_place.odb
$(TOP_BUILD)/placed.def: export CHECK_TARGETS = flow/cfp_top/targets.tcl
$(TOP_BUILD)/placed.def: export CHECK_FLOW_CONFIG = flow/cfp_top/config.mk
$(TOP_BUILD)/placed.def: export CHECK_REPORT = $(TOP_BUILD)/floorplan_check.rpt
$(TOP_BUILD)/placed.def: export DEF_ODB = $(TOP_RESULTS)/3_place.odb
$(TOP_BUILD)/placed.def: export DEF_FILE = $(TOP_BUILD)/placed.def
$(TOP_BUILD)/placed.def: export REPORT_LIBS = $(ASAP7_SLOW_LIBS) $(TILE_VIEWS)/cfp_tile_ss.lib
$(TOP_BUILD)/placed.def: export REPORT_ODB = $(TOP_RESULTS)/3_place.odb
$(TOP_BUILD)/placed.def: export REPORT_SDC = constraints/cfp_top.func.sdc
$(TOP_BUILD)/placed.def: export REPORT_RC = $(ASAP7_DIR)/setRC.tcl
$(TOP_BUILD)/placed.def: export REPORT_FILE = $(TOP_BUILD)/placed_ss.rpt
$(TOP_BUILD)/placed.def: $(TOP_RESULTS)/1_2_yosys.v
	$(call layout,flow/cfp_top/config.mk,$(TOP_WORK),$(TOP_SKIP_SYNTH) place)
	$(call layout_script,scripts/check_floorplan.tcl,$(TOP_BUILD)/floorplan_check.log)
	$(call layout_script,flow/common/placed_report.tcl,$(TOP_BUILD)/placed_report.log)
	$(call layout_script,flow/common/write_def.tcl,$(TOP_BUILD)/placed_def.log)

TOP_CTS_HOOKS = flow/common/pre_cts.tcl flow/common/post_cts.tcl flow/common/gated_roots.tcl
TOP_ROUTE_HOOKS = flow/cfp_top/config.mk flow/common/layer_rc.tcl

.PHONY: cts-top route-top final-top
cts-top: $(TOP_BUILD)/cts.done
route-top: $(TOP_BUILD)/route.done
final-top: $(TOP_BUILD)/final.def

$(TOP_BUILD)/cts.done: $(TOP_BUILD)/placed.def $(TOP_CTS_HOOKS)
	rm -f $(call stage_files,$(TOP_WORK),cfp_top,4_* 5_* 6_* route.guide)
	$(call layout,flow/cfp_top/config.mk,$(TOP_WORK),$(TOP_SKIP_SYNTH) cts)
	touch $@

$(TOP_BUILD)/route.done: $(TOP_BUILD)/cts.done $(TOP_ROUTE_HOOKS)
	rm -f $(call stage_files,$(TOP_WORK),cfp_top,5_* 6_* route.guide)
	$(call layout,flow/cfp_top/config.mk,$(TOP_WORK),$(TOP_SKIP_SYNTH) route)
	touch $@

eco-top: $(TOP_BUILD)/eco.done

# At P17 the sign-off command read price_ready to u_egress.queue_count_q[2] 29 ps worse than this stage
# did after its repair, so the top repairs with a wider margin.
TOP_ECO_SETUP_MARGIN = 30

$(TOP_BUILD)/eco.done: $(TOP_BUILD)/route.done flow/common/route_eco.tcl
	rm -f $(call stage_files,$(TOP_WORK),cfp_top,6_*)
	$(eco_exports) ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) ECO_SLOW_LIBS="$(ASAP7_SLOW_LIBS) $(TILE_VIEWS)/cfp_tile_ss.lib" \
	  ECO_FAST_LIBS="$(call asap7_libs,FF) $(TILE_VIEWS)/cfp_tile_ff.lib" \
	  ECO_DONT_USE="$(ASAP7_DONT_USE)" LAYOUT_SDC=flow/cfp_top/flow.sdc \
	  ECO_INPUT=$(TOP_RESULTS)/5_3_fillcell.odb ECO_OUTPUT=$(TOP_RESULTS)/5_route.odb \
	  ECO_SPEF=$(TOP_RESULTS)/5_eco.spef ECO_DRC_REPORT=$(TOP_BUILD)/eco_drc.rpt \
	  $(call layout_script,flow/common/route_eco.tcl,$(TOP_BUILD)/eco.log)
	touch $@

$(TOP_BUILD)/final.def: $(TOP_BUILD)/eco.done $(TILE_BUILD)/final.gds
	rm -f $(call stage_files,$(TOP_WORK),cfp_top,6_*)
	$(call layout,flow/cfp_top/config.mk,$(TOP_WORK),$(TOP_SKIP_SYNTH) finish gds)
	cp $(TOP_RESULTS)/6_final.gds $(TOP_BUILD)/final.gds
	cp $(TOP_RESULTS)/6_final.def $@

# Views of the routed top for the chip: its abstract, and a timing model for each corner in a session of
# its own, with the tiles by their views of that corner.
TOP_VIEWS = $(TOP_BUILD)/views

.PHONY: views-top
views-top: $(TOP_VIEWS)/cfp_top.lef $(foreach corner,ss tt ff,$(TOP_VIEWS)/cfp_top_$(corner).lib)

$(TOP_VIEWS)/views.sdc: constraints/cfp_top.func.sdc
	mkdir -p $(TOP_VIEWS)
	grep -v set_driving_cell $< > $@

$(TOP_VIEWS)/cfp_top.lef: export ABSTRACT_LEFS = $(ASAP7_LEFS) $(TILE_VIEWS)/cfp_tile.lef
$(TOP_VIEWS)/cfp_top.lef: export ABSTRACT_DEF = $(TOP_BUILD)/final.def
$(TOP_VIEWS)/cfp_top.lef: export ABSTRACT_FILE = $@
$(TOP_VIEWS)/cfp_top.lef: $(TOP_BUILD)/final.def flow/common/abstract_plain.tcl
	mkdir -p $(TOP_VIEWS)
	$(call layout_script,flow/common/abstract_plain.tcl,$(TOP_VIEWS)/abstract.log)

$(TOP_VIEWS)/cfp_top_%.lib: export VIEWS_LEFS = $(ASAP7_LEFS) $(TILE_VIEWS)/cfp_tile.lef
$(TOP_VIEWS)/cfp_top_%.lib: export VIEWS_DEF = $(TOP_BUILD)/final.def
$(TOP_VIEWS)/cfp_top_%.lib: export VIEWS_SDC = $(TOP_VIEWS)/views.sdc
$(TOP_VIEWS)/cfp_top_%.lib: export VIEWS_SPEF = $(TOP_RESULTS)/6_final.spef
$(TOP_VIEWS)/cfp_top_%.lib: export VIEWS_FILE = $@
$(TOP_VIEWS)/cfp_top_%.lib: export VIEWS_LIBRARY = cfp_top_$*
$(TOP_VIEWS)/cfp_top_ss.lib: export VIEWS_LIBS = $(call asap7_libs,SS) $(TILE_VIEWS)/cfp_tile_ss.lib
$(TOP_VIEWS)/cfp_top_tt.lib: export VIEWS_LIBS = $(call asap7_libs,TT) $(TILE_VIEWS)/cfp_tile_tt.lib
$(TOP_VIEWS)/cfp_top_ff.lib: export VIEWS_LIBS = $(call asap7_libs,FF) $(TILE_VIEWS)/cfp_tile_ff.lib
$(TOP_VIEWS)/cfp_top_%.lib: $(TOP_BUILD)/final.def $(TOP_VIEWS)/views.sdc flow/common/timing_model.tcl
	$(call layout_script,flow/common/timing_model.tcl,$(TOP_VIEWS)/timing_model_$*.log)

# placed top, the registers of the spine's units coloured (the top is synthesized flat, so its gates
# carry no unit's name)
TOP_UNITS = ahb:u_ahb_regs. crossings:u_cfg_cdc.,u_*_reset_sync. ingress:u_ingress. slice_ctrl:u_slice_ctrl. \
  broadcast:gen_column[*].u_bcast_stage. reduction:gen_column[*].u_reduce_stage. egress:u_egress.

picture-top: $(TOP_BUILD)/top_placed.png

$(TOP_BUILD)/top_placed.png: $(TOP_BUILD)/placed.def flow/common/picture.py
	$(KLAYOUT) -zz -r flow/common/picture.py -rd def=$< -rd lefs="$(ASAP7_LEFS) $(TILE_VIEWS)/cfp_tile.lef" -rd out=$@ \
	  -rd groups="$(TOP_UNITS)" -rd macros=cfp_tile -rd width=1600 > $(TOP_BUILD)/picture.log 2>&1 || (tail -20 $(TOP_BUILD)/picture.log; exit 1)

# routed top, M4 to M7
picture-top-routed: $(TOP_BUILD)/top_routed.png

$(TOP_BUILD)/top_routed.png: $(TOP_BUILD)/final.def flow/common/layout_picture.py
	$(KLAYOUT) -zz -r flow/common/layout_picture.py -rd gds=$(TOP_BUILD)/final.gds -rd layers=$(ASAP7_LAYER_PROPERTIES) \
	  -rd out=$@ -rd show="$(wordlist 2,5,$(ROUTED_LAYERS))" -rd width=1600 > $(TOP_BUILD)/picture_routed.log 2>&1 \
	  || (tail -20 $(TOP_BUILD)/picture_routed.log; exit 1)

.DEFAULT_GOAL := $(flow_default_goal)
