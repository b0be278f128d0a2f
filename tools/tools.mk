ifndef tools_mk_included
tools_mk_included := 1

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4

# synthesis: $(call synthesize,results folder,reports folder,log)
# The caller exports DESIGN_NAME, VERILOG_FILES, SDC_FILE, SLOW_LIB_FILES, DONT_USE_CELLS,
# TIEHI_CELL_AND_PORT, TIELO_CELL_AND_PORT and optionally SYNTH_BLACKBOXES.
define synthesize
	mkdir -p $(1) $(2)
	SYNTH_RESULTS_DIR=$(abspath $(1)) SYNTH_REPORTS_DIR=$(abspath $(2)) SDC_READ_DIR=/opt/signoff \
	NUM_CORES=$(NUM_CORES) $(GATESYN) --run-record $(2)/synth.run.json \
	  tools/synth.tcl > $(3) 2>&1 || (tail -30 $(3); exit 1)
endef

# place and route through the ORFS make flow: $(call layout,config.mk,work folder,make words)
# The synthesized netlist and its SDC stand in for the flow's own synthesis step, so make is told that
# 1_2_yosys.v and 1_2_yosys.sdc are up to date once they have been copied in.
define layout
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(1)) \
	  WORK_HOME=$(abspath $(2)) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(NUM_CORES) \
	  PROJECT_ROOT=$(CURDIR) $(3)
endef

# a Tcl script in the place-and-route tool: $(call layout_script,script,log)
define layout_script
	$(LAYPNR) -exit -no_init $(1) > $(2) 2>&1 || (tail -30 $(2); exit 1)
endef

# gate-level and RTL simulation: $(call simulate,file list,top,seed)
simulate = $(POPPY) sim -f $(1) --top $(2) --seed $(3)

# equivalence of a netlist with the RTL: $(call equivalence,job file)
equivalence = $(EQCHECK) --config $(1)

endif
