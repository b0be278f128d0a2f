include tools/tools.mk
include flow/common/asap7.mk

design_files = $(shell python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(1))

ASAP7_LEFS = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(ASAP7_VTS),$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# tile

TILE_BUILD = build/cfp_tile
TILE_WORK = $(TILE_BUILD)/orfs
TILE_RESULTS = $(TILE_WORK)/results/asap7/cfp_tile/base
TILE_RTL ?= $(call design_files,designs/cfp_tile.json)

.PHONY: synth-tile floorplan-tile place-tile views-tile

synth-tile: $(TILE_BUILD)/synth.v

$(TILE_BUILD)/synth.v: export DESIGN_NAME = cfp_tile
$(TILE_BUILD)/synth.v: export VERILOG_FILES = $(TILE_RTL)
$(TILE_BUILD)/synth.v: export SDC_FILE = constraints/cfp_tile.func.sdc
$(TILE_BUILD)/synth.v: export SLOW_LIB_FILES = $(ASAP7_SLOW_LIBS)
$(TILE_BUILD)/synth.v: export DONT_USE_CELLS = $(ASAP7_DONT_USE) DFFASRHQN*
$(TILE_BUILD)/synth.v: export TIEHI_CELL_AND_PORT = TIEHIx1_ASAP7_75t_R H
$(TILE_BUILD)/synth.v: export TIELO_CELL_AND_PORT = TIELOx1_ASAP7_75t_R L
$(TILE_BUILD)/synth.v: $(TILE_RTL) constraints/cfp_tile.func.sdc tools/synth.tcl
	$(call synthesize,$(TILE_BUILD),$(TILE_BUILD)/synth_reports,$(TILE_BUILD)/synth.log)

$(TILE_BUILD)/outline.mk: export OUTLINE_LEFS = $(ASAP7_LEFS)
$(TILE_BUILD)/outline.mk: export OUTLINE_NETLIST = $(TILE_BUILD)/synth.v
$(TILE_BUILD)/outline.mk: export OUTLINE_TOP = cfp_tile
$(TILE_BUILD)/outline.mk: export OUTLINE_FILE = $@
$(TILE_BUILD)/outline.mk: export UTILIZATION = 0.57
$(TILE_BUILD)/outline.mk: export ASPECT_RATIO = 1.5
$(TILE_BUILD)/outline.mk: export CORE_MARGIN = 1.08
$(TILE_BUILD)/outline.mk: $(TILE_BUILD)/synth.v flow/common/outline.tcl
	$(call layout_script,flow/common/outline.tcl,$(TILE_BUILD)/outline.log)

# the synthesized netlist and the layout's SDC take the place of the flow's own synthesis
$(TILE_RESULTS)/1_2_yosys.v: $(TILE_BUILD)/synth.v
	mkdir -p $(TILE_RESULTS)
	cp $< $@

$(TILE_RESULTS)/1_2_yosys.sdc: flow/cfp_tile/flow.sdc constraints/cfp_tile.func.sdc
	mkdir -p $(TILE_RESULTS)
	cp $< $@

TILE_LAYOUT_INPUTS = $(TILE_RESULTS)/1_2_yosys.v $(TILE_RESULTS)/1_2_yosys.sdc $(TILE_BUILD)/outline.mk
TILE_SKIP_SYNTH = -o $(abspath $(TILE_RESULTS)/1_2_yosys.v) -o $(abspath $(TILE_RESULTS)/1_2_yosys.sdc)

floorplan-tile: $(TILE_LAYOUT_INPUTS)
	$(call layout,flow/cfp_tile/config.mk,$(TILE_WORK),$(TILE_SKIP_SYNTH) floorplan)

place-tile: export CHECK_ODB = $(TILE_RESULTS)/3_place.odb
place-tile: export CHECK_TARGETS = flow/cfp_tile/targets.tcl
place-tile: export CHECK_FLOW_CONFIG = flow/cfp_tile/config.mk
place-tile: export CHECK_SITES = $(TILE_RESULTS)/bitslice_sites.tsv
place-tile: export CHECK_REPORT = $(TILE_BUILD)/floorplan_check.rpt
place-tile: export DEF_ODB = $(TILE_RESULTS)/3_place.odb
place-tile: export DEF_FILE = $(TILE_BUILD)/placed.def
place-tile: $(TILE_LAYOUT_INPUTS)
	$(call layout,flow/cfp_tile/config.mk,$(TILE_WORK),$(TILE_SKIP_SYNTH) place)
	$(call layout_script,flow/common/write_def.tcl,$(TILE_BUILD)/placed_def.log)
	$(call layout_script,scripts/check_floorplan.tcl,$(TILE_BUILD)/floorplan_check.log)

views-tile: export VIEWS_ODB = $(TILE_RESULTS)/3_place.odb
views-tile: export VIEWS_SDC = constraints/cfp_tile.func.sdc
views-tile: export VIEWS_DIR = $(TILE_BUILD)/views
views-tile: export VIEWS_LEFS = $(ASAP7_LEFS)
views-tile:
	mkdir -p $(TILE_BUILD)/views
	$(foreach corner,slow fast,$(call views,$(corner))$(newline))
