ifndef tools_mk_included
tools_mk_included := 1

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

FLOW_HOME ?= /opt/orfs/flow

.PHONY: tools-present
tools-present:
	@for tool in $(GATESYN) $(LAYPNR) $(POPPY) $(EQCHECK); do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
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

# gate-level and RTL simulation on at most SIM_THREADS threads: $(call simulate,file list,top,seed)
SIM_THREADS ?= 4
simulate = $(POPPY) sim -f $(1) --top $(2) --seed $(3) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

# the same with the kit's cell models, whose delays are all zero
simulate_cells = $(call simulate,$(1),$(2),$(3)) -nospecify

# the same, with the value changes of every net written to a VCD file: $(call simulate_cells_vcd,file list,top,seed,VCD)
simulate_cells_vcd = $(call simulate_cells,$(1),$(2),$(3)) -vcd $(4)

# equivalence of a placed design with its RTL, in functional mode:
# $(call equivalence,top,database,RTL files,clocks,synthesis stages,work folder)
# Scan is held off and its outputs are taken off both sides. Only exit 0 of the checker passes.
PYTHON ?= python3
EQUIV_THREADS ?= 8
EQUIV_WALL_S ?= 600
EQUIV_LIBS ?= $(ASAP7_SLOW_LIBS)
EQUIV_HOLD ?= scan_en=0
EQUIV_REMOVED_PORTS ?= scan_out
EQUIV_IGNORED_CELLS ?= $(foreach vt,$(ASAP7_VTS),TAPCELL_ASAP7_75t_$(vt))

define equivalence
	GATESYN=$(GATESYN) LAYPNR=$(LAYPNR) EQCHECK=$(EQCHECK) $(PYTHON) tools/equiv.py --top $(1) --odb $(2) \
	  $(foreach clock,$(4),--clock $(clock)) --stages $(5) --work $(6) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
	  $(foreach hold,$(EQUIV_HOLD),--hold $(hold)) $(foreach port,$(EQUIV_REMOVED_PORTS),--remove-port $(port)) \
	  $(foreach cell,$(EQUIV_IGNORED_CELLS),--ignore-cell $(cell)) \
	  --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL_S) $(3)
endef

endif
