PYTHON ?= python3
SIGNOFF ?= signoff
SEED ?= 1

include flow/flow.mk

# proofs of the surviving mutants at their units
-include $(wildcard formal/survivors/*.mk)

.PHONY: all model cases port-timing crossing-timing unload-limit unit unit-cordic unit-rotator unit-io unit-tile equiv-tile bench early ci ci-bench-top ci-bench-tile ci-crossings-top signoff signoff-tile signoff-top own-checks handoff

all: handoff

# models
model: model-schedule
	$(PYTHON) model/check_accuracy.py

# the chosen NODE_CONTEXTS must meet the sequencer's sizing goal
model-schedule:
	$(PYTHON) model/cfp_schedule.py --require 12:684

cases:
	$(PYTHON) tests/gen_cases.py

# unit benches, with the kit's clock-gate cell model read in place
ICG_MODEL = $(ASAP7_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
UNIT = build/unit
CORDIC_RTL = rtl/cfp_add.sv rtl/cfp_csa_tree.sv rtl/cfp_mul.sv rtl/cfp_cordic.sv rtl/cfp_cordic_stage.sv $(wildcard rtl/cfp_const_mul_*.sv) rtl/cfp_clock_gate.sv
TILE_UNIT_RTL = $(CORDIC_RTL) rtl/cfp_strike_rot.sv rtl/cfp_cma.sv rtl/cfp_ctx_rf.sv rtl/cfp_tile_params.sv \
  rtl/cfp_node_gen.sv rtl/cfp_seq.sv rtl/cfp_strike_acc.sv rtl/cfp_tile.sv

$(UNIT)/%.f: Makefile
	mkdir -p $(UNIT)
	printf '%s\n' $(FILES) '-v $(ICG_MODEL)' > $@

$(UNIT)/cordic.f: FILES = tb/unit/cfp_cordic_tb.sv $(CORDIC_RTL)
$(UNIT)/rotator.f: FILES = tb/unit/cfp_strike_rot_tb.sv rtl/cfp_add.sv rtl/cfp_csa_tree.sv rtl/cfp_mul.sv rtl/cfp_strike_rot.sv rtl/cfp_cordic_stage.sv rtl/cfp_clock_gate.sv
$(UNIT)/tile.f: FILES = tb/unit/cfp_tile_tb.sv $(TILE_UNIT_RTL)
$(UNIT)/ingress.f: FILES = tb/unit/cfp_ingress_tb.sv rtl/cfp_ingress.sv rtl/cfp_fp32_mul_serial.sv \
  rtl/cfp_fp32_product_round.sv rtl/cfp_fp32_sqrt.sv rtl/cfp_fp32_to_fixed.sv
$(UNIT)/cfg_cdc.f: FILES = tb/unit/cfp_cfg_cdc_tb.sv rtl/cfp_sync.sv rtl/cfp_cfg_cdc.sv
$(UNIT)/egress.f: FILES = tb/unit/cfp_egress_tb.sv rtl/cfp_add.sv rtl/cfp_egress.sv rtl/cfp_fp32_mul.sv \
  rtl/cfp_fp32_product_round.sv rtl/cfp_fp32_sub.sv rtl/cfp_fixed_to_fp32.sv

unit: unit-cordic unit-rotator unit-io unit-tile unit-crossing

unit-cordic unit-rotator: $(UNIT)/cordic.f $(UNIT)/rotator.f
	$(PYTHON) tb/unit/gen_cordic_vectors.py --out $(UNIT) --seed $(SEED)
	$(call simulate,$(UNIT)/cordic.f,cfp_cordic_tb,$(SEED)) -nospecify +vectors=$(UNIT)/cordic_vectors.hex
	$(call simulate,$(UNIT)/rotator.f,cfp_strike_rot_tb,$(SEED)) -nospecify +vectors=$(UNIT)/strike_vectors.hex

unit-io: $(UNIT)/ingress.f $(UNIT)/egress.f
	$(PYTHON) tb/unit/gen_io_vectors.py --out $(UNIT)/io --seed $(SEED)
	$(call simulate,$(UNIT)/ingress.f,cfp_ingress_tb,$(SEED)) +vectors=$(UNIT)/io
	$(call simulate,$(UNIT)/egress.f,cfp_egress_tb,$(SEED)) +vectors=$(UNIT)/io

# the configuration crossing alone, a COMMIT that waits for its channel included
unit-crossing: $(UNIT)/cfg_cdc.f
	$(call simulate,$(UNIT)/cfg_cdc.f,cfp_cfg_cdc_tb,$(SEED))

# survivor 24 of the top's mutants on a copy of the crossing, which the crossing bench must fail
unit-crossing-survivor:
	rm -rf $(UNIT)/survivor24 && mkdir -p $(UNIT)/survivor24/rtl
	cp rtl/cfp_cfg_cdc.sv $(UNIT)/survivor24/rtl/
	patch -s -d $(UNIT)/survivor24 -p1 < tests/survivors/top24_cdc_pair_capture.patch
	! cmp -s rtl/cfp_cfg_cdc.sv $(UNIT)/survivor24/rtl/cfp_cfg_cdc.sv
	printf '%s\n' tb/unit/cfp_cfg_cdc_tb.sv rtl/cfp_sync.sv $(UNIT)/survivor24/rtl/cfp_cfg_cdc.sv > $(UNIT)/survivor24/files.f
	if $(call simulate,$(UNIT)/survivor24/files.f,cfp_cfg_cdc_tb,$(SEED)) > $(UNIT)/survivor24/sim.log 2>&1; then \
	  echo "the crossing bench passed survivor 24"; exit 1; fi
	grep -m1 "ERROR" $(UNIT)/survivor24/sim.log
	@echo "the crossing bench failed survivor 24, as it must"

unit-tile: $(UNIT)/tile.f
	$(PYTHON) tb/unit/gen_tile_vectors.py --out $(UNIT)/tile --seed $(SEED)
	$(call simulate,$(UNIT)/tile.f,cfp_tile_tb,$(SEED)) -nospecify +vectors=$(UNIT)/tile +seed=$(SEED)

# port timing figures of the interface description, each run against the stated limits
TIMING = build/timing
PORT_TIMING_LIMITS = +limit_count=$(LIMIT_COUNT) +limit_beat_1=$(LIMIT_BEAT_1) +limit_beats=$(LIMIT_BEATS)
LIMIT_COUNT ?= 8
LIMIT_BEAT_1 ?= 268
LIMIT_BEATS ?= 5

$(TIMING)/top.f: Makefile
	mkdir -p $(TIMING)
	printf '%s\n' tests/timing/cfp_port_timing_tb.sv $(TOP_RTL) '-v $(ICG_MODEL)' > $@

port-timing: $(TIMING)/top.f
	$(call simulate,$(TIMING)/top.f,cfp_port_timing_tb,1) -nospecify +strikes=16 $(PORT_TIMING_LIMITS)
	$(call simulate,$(TIMING)/top.f,cfp_port_timing_tb,2) -nospecify +seed=2 +gap=30 +stall=20 $(PORT_TIMING_LIMITS)
	$(call simulate,$(TIMING)/top.f,cfp_port_timing_tb,3) -nospecify +seed=3 +gap=5 $(PORT_TIMING_LIMITS)

# crossing figures of the interface description at each period pair (clk_core,clk_fabric in ns), against
# the limits stated in cycles of both clocks. The last run lowers the kept COMMIT's limit by one clk_fabric
# cycle and must fail.
CROSSING_PERIODS ?= 0.9375,2.5 2.5,2.5 5,2.5 10,2.5 10,4 10,10 0.9375,10 2.5,0.9375
CROSSING_LIMITS = +commit_core=$(COMMIT_CORE) +commit_fabric=$(COMMIT_FABRIC) +kept_core=$(KEPT_CORE) \
  +kept_fabric=$(KEPT_FABRIC) +resend_core=$(RESEND_CORE) +resend_fabric=$(RESEND_FABRIC) \
  +resend_commit_core=$(RESEND_COMMIT_CORE) +resend_commit_fabric=$(RESEND_COMMIT_FABRIC) \
  +status_core=$(STATUS_CORE) +status_fabric=$(STATUS_FABRIC) +error_core=$(ERROR_CORE) +error_fabric=$(ERROR_FABRIC) \
  +dropped_core=$(DROPPED_CORE) +dropped_fabric=0 +counts_core=$(COUNTS_CORE) +counts_fabric=$(COUNTS_FABRIC)
COMMIT_CORE ?= 4
COMMIT_FABRIC ?= 6
KEPT_CORE ?= 6
KEPT_FABRIC ?= 7
RESEND_CORE ?= 5
RESEND_FABRIC ?= 7
RESEND_COMMIT_CORE ?= 7
RESEND_COMMIT_FABRIC ?= 7
STATUS_CORE ?= 2
STATUS_FABRIC ?= 3
ERROR_CORE ?= 2
ERROR_FABRIC ?= 3
DROPPED_CORE ?= 3
COUNTS_CORE ?= 34
COUNTS_FABRIC ?= 4

$(TIMING)/crossing.f: Makefile
	mkdir -p $(TIMING)
	printf '%s\n' tests/timing/cfp_crossing_timing_tb.sv $(TOP_RTL) '-v $(ICG_MODEL)' > $@

crossing-timing: $(TIMING)/crossing.f
	for pair in $(CROSSING_PERIODS); do \
	  $(call simulate,$(TIMING)/crossing.f,cfp_crossing_timing_tb,1) -nospecify +core_ns=$${pair%,*} +fabric_ns=$${pair#*,} \
	    $(CROSSING_LIMITS) > $(TIMING)/crossing_$$pair.log 2>&1; status=$$?; \
	  grep -E '^(FIGURE|ERROR|PASS)' $(TIMING)/crossing_$$pair.log; \
	  test $$status -eq 0 || exit 1; \
	done
	! $(call simulate,$(TIMING)/crossing.f,cfp_crossing_timing_tb,1) -nospecify +core_ns=0.9375 +fabric_ns=10 \
	  $(subst +kept_fabric=$(KEPT_FABRIC),+kept_fabric=$(shell echo $$(($(KEPT_FABRIC) - 1))),$(CROSSING_LIMITS)) \
	  > $(TIMING)/crossing_lower.log 2>&1
	grep '^ERROR [0-9.]* ns: kept COMMIT.*above its limit' $(TIMING)/crossing_lower.log
	! grep '^ERROR [0-9.]* ns:' $(TIMING)/crossing_lower.log | grep -v 'kept COMMIT'

# the tile's unload against psum_ready held low after the next start word: the limit passes, one more fails
UNLOAD_LIMIT ?= 288

$(TIMING)/tile.f: Makefile
	mkdir -p $(TIMING)
	printf '%s\n' tests/timing/cfp_unload_limit_tb.sv $(TILE_RTL) '-v $(ICG_MODEL)' > $@

unload-limit: $(TIMING)/tile.f
	$(PYTHON) tb/unit/gen_tile_vectors.py --out $(TIMING)/tile --random 0
	$(call simulate,$(TIMING)/tile.f,cfp_unload_limit_tb,1) -nospecify +vectors=$(TIMING)/tile +low=$(UNLOAD_LIMIT)
	! $(call simulate,$(TIMING)/tile.f,cfp_unload_limit_tb,1) -nospecify +vectors=$(TIMING)/tile +low=$(shell echo $$(($(UNLOAD_LIMIT) + 1)))

# equivalence of the placed tile with its RTL
equiv-tile: place-tile
	$(call equivalence,cfp_tile,$(TILE_RESULTS)/3_place.odb,$(TILE_RTL),clk_core,$(TILE_BUILD)/stages,$(TILE_BUILD)/equiv)

# sign-off: the installed command judges; each partial run has its own folder
SIGNOFF_JOBS ?= 8

# The top's faults check builds one testbench of the whole top for each job, at 7.3 GB each, beside the
# command's own 10 GB. Four jobs fit in 47 GB; six ran out of memory.
TOP_SIGNOFF_JOBS ?= 4

bench:
	$(SIGNOFF) run signoff/cfp_top.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/cfp_top.bench
	$(SIGNOFF) run signoff/cfp_tile.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/cfp_tile.bench

# The top's bench with the crossing's checks bound into cfp_cfg_cdc, every run of the design's list, on the
# RTL: in Verilator, built as the sign-off builds the bench, and in four states. The sign-off refuses a bench
# that reaches inside the design, and its netlists have no such registers, so these checks run only here.
CHECKED = build/bench_checked
CHECKED_LIST = $(PYTHON) -c 'import json, sys; design = json.load(open("designs/cfp_top.json")); \
  print("\n".join(design["files"] if sys.argv[1] == "files" else design["bench"]["plusargs"]))'
CHECKED_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --top-module cfp_tb -j 4 \
  --output-groups 4 --output-split-cfuncs 1000 \
  -MAKEFLAGS 'OPT_FAST=-O1 OPT_GLOBAL=-O1'

.PHONY: bench-checked bench-crossing bench-checked-one bench-checked-verilator bench-checked-fourstate

$(CHECKED)/files.f: designs/cfp_top.json Makefile
	mkdir -p $(CHECKED)
	$(CHECKED_LIST) files > $@
	printf '%s\n' '-v $(ICG_MODEL)' tb/cfp_tb.sv tb/cfp_cfg_cdc_checks.sv >> $@

$(CHECKED)/obj/bench: $(CHECKED)/files.f tb/cfp_tb.sv tb/cfp_cfg_cdc_checks.sv $(TOP_RTL)
	$(CHECKED_VERILATOR) --Mdir $(CHECKED)/obj -o bench -f $< > $(CHECKED)/build.log 2>&1 || (tail -20 $(CHECKED)/build.log; exit 1)

# $(call checked_runs,command,log prefix): each run passes only with BENCH PASS, exit 0 and no error line
define checked_runs
	@failed=0; while read -r run; do \
	  log=$(2).$$(echo "$$run" | tr -c 'A-Za-z0-9=.\n' '_').log; \
	  $(1) $$run > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q -E '%Error|BENCH FAIL' $$log; then \
	    echo "PASS $$run"; \
	  else \
	    echo "FAIL $$run: $$(grep -m 1 -i -E 'error|BENCH FAIL' $$log || echo "exit $$status")"; failed=1; \
	  fi; \
	done < $(CHECKED)/runs.txt; exit $$failed
endef

$(CHECKED)/runs.txt: designs/cfp_top.json
	mkdir -p $(CHECKED)
	$(CHECKED_LIST) runs > $@

bench-checked: bench-checked-verilator bench-checked-fourstate

# one run in four states, such as RUN=+test=reset_race
RUN ?= +test=crossing
bench-checked-one: $(CHECKED)/files.f
	$(call simulate,$(CHECKED)/files.f,cfp_tb,$(SEED)) $(RUN)

# the crossing's own runs with its checks, in four states, short enough for CI
CROSSING_RUNS = +test=commit_race +test=count_reset +test=commit_cut +test=reset_race
bench-crossing: $(CHECKED)/files.f
	$(foreach run,$(CROSSING_RUNS),$(call simulate,$(CHECKED)/files.f,cfp_tb,$(SEED)) $(run) &&) true
	$(call simulate,$(CHECKED)/files.f,cfp_tb,$(SEED)) +test=commit_race +period_ns=5

bench-checked-verilator: $(CHECKED)/obj/bench $(CHECKED)/runs.txt
	$(call checked_runs,$(CHECKED)/obj/bench,$(CHECKED)/verilator)

bench-checked-fourstate: $(CHECKED)/files.f $(CHECKED)/runs.txt
	$(call checked_runs,$(call simulate,$(CHECKED)/files.f,cfp_tb,$(SEED)),$(CHECKED)/fourstate)

CI_CHECKS = lock,design,bench,mutants,coverage

ci-bench-top:
	$(SIGNOFF) run signoff/cfp_top.toml --only $(CI_CHECKS) -j $(SIGNOFF_JOBS) --out build/signoff/cfp_top.ci

ci-bench-tile:
	$(SIGNOFF) run signoff/cfp_tile.toml --only $(CI_CHECKS) -j $(SIGNOFF_JOBS) --out build/signoff/cfp_tile.ci

# the routed top's crossings, the reset synchronizers' bypass among them
ci-crossings-top: final-top
	$(SIGNOFF) run signoff/cfp_top.toml --only lock,crossings -j $(SIGNOFF_JOBS) --out build/signoff/cfp_top.crossings

# The placed tile: constraints that match, no unconstrained endpoint, legal placement and supplies joined.
# With CHECK_PLACED_NEEDS empty, the placed database is checked as it stands and is not remade.
CHECK_PLACED_NEEDS ?= place-tile

check-placed-tile: export CHECK_LIBS = $(ASAP7_SLOW_LIBS)
check-placed-tile: export CHECK_ODB = $(TILE_RESULTS)/3_place.odb
check-placed-tile: export CHECK_SDC = constraints/cfp_tile.func.sdc
check-placed-tile: $(CHECK_PLACED_NEEDS)
	$(call layout_script,flow/common/placed_checks.tcl,$(TILE_BUILD)/placed_checks.log)

# the floorplan and scan targets of the placed tile by themselves, which the placement's own rule also checks
check-floorplan-tile: export CHECK_ODB = $(TILE_RESULTS)/3_place.odb
check-floorplan-tile: export CHECK_TARGETS = flow/cfp_tile/targets.tcl
check-floorplan-tile: export CHECK_FLOW_CONFIG = flow/cfp_tile/config.mk
check-floorplan-tile: export CHECK_SITES = $(TILE_RESULTS)/bitslice_sites.tsv
check-floorplan-tile: export CHECK_REPORT = $(TILE_BUILD)/floorplan_check.rpt
check-floorplan-tile: $(CHECK_PLACED_NEEDS)
	$(call layout_script,scripts/check_floorplan.tcl,$(TILE_BUILD)/floorplan_check.log)

early: early-tile early-top

early-tile: place-tile
	$(SIGNOFF) run signoff/cfp_tile.toml --early build/cfp_tile/placed.def -j $(SIGNOFF_JOBS) --out build/signoff/cfp_tile.early

# The top's early run reads the tile's timing views. Where the tile is not routed, they are written from
# the placed tile, with wires estimated from the placement and no clock tree, and the top is synthesized
# against them. Both serve the early run alone.
EARLY_TILE_VIEWS = $(if $(wildcard $(TILE_BUILD)/final.def),,TILE_VIEW_DEF=$(TILE_BUILD)/placed.def \
  TILE_VIEW_SPEF=$(TILE_BUILD)/placed.spef)

early-top: place-tile $(if $(wildcard $(TILE_BUILD)/final.def),,$(TILE_BUILD)/placed.spef)
	$(MAKE) --no-print-directory synth-top $(foreach corner,ss tt ff,$(TILE_VIEWS)/cfp_tile_$(corner).lib) $(EARLY_TILE_VIEWS)
	$(SIGNOFF) run signoff/cfp_top.toml --early build/cfp_top/synth.v -j $(SIGNOFF_JOBS) --out build/signoff/cfp_top.early

# Whole runs, the tile first, since the top's check of levels reads the tile's run. Then the project's
# own checks of the routed layouts, each run to its end before the target fails.
# With nothing pending, the whole runs apply the release bars, which compare the figures with
# runs/signoff.csv. After a layout change the figures are recorded first, in a partial run of the checks
# that give them (make record), and the file is committed.
SIGNOFF_FLAGS ?= --release
RECORD_CHECKS = size,placement,routing,slack,power,goals,constrained,exceptions,sdc,bench

.PHONY: record record-tile record-top
record: record-tile record-top

record-tile: final-tile
	$(SIGNOFF) run signoff/cfp_tile.toml --only $(RECORD_CHECKS) --record -j $(SIGNOFF_JOBS) --out build/signoff/cfp_tile.record

record-top: final-top
	$(SIGNOFF) run signoff/cfp_top.toml --only $(RECORD_CHECKS) --record -j $(SIGNOFF_JOBS) --out build/signoff/cfp_top.record

signoff-tile: final-tile
	$(SIGNOFF) run signoff/cfp_tile.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-top: signoff-tile final-top
	$(SIGNOFF) run signoff/cfp_top.toml -j $(TOP_SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

ROUTED_TILE_NETLIST = $(TILE_RESULTS)/6_final.v
OWN_CHECKS = scan-shift-tile scan-shift-top four-state flat-timing-tile flat-timing \
  layout-targets-tile layout-targets-top reset-assertion-top

own-checks: final-top
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check SCAN_TILE_NETLIST=$(ROUTED_TILE_NETLIST) \
	    FOURSTATE_TILE_NETLIST=$(ROUTED_TILE_NETLIST) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed: $(OWN_CHECKS)"

signoff: signoff-top
	$(MAKE) --no-print-directory own-checks

# Hand-off: every view of both levels for the chip, in build/handoff, and the manifest in runs/. Each entry
# is the view's name, the file it is copied from and the target that makes that file. The final netlist
# holds the same instances as the one that the sign-off writes from final.def and simulates, and one
# SPEF serves SS, TT and FF, since the kit has one set of extraction rules.
HANDOFF = build/handoff
HANDOFF_WORK = build/handoff_work
HANDOFF_MANIFEST = runs/handoff_manifest.rst
HANDOFF_VIEWS = \
  cfp_tile.gds:$(TILE_BUILD)/final.gds:final-tile \
  cfp_top.gds:$(TOP_BUILD)/final.gds:final-top \
  cfp_tile.lef:$(TILE_VIEWS)/cfp_tile.lef:views-tile \
  $(foreach corner,ss tt ff,cfp_tile_$(corner).lib:$(TILE_VIEWS)/cfp_tile_$(corner).lib:views-tile) \
  cfp_top.lef:$(TOP_VIEWS)/cfp_top.lef:views-top \
  $(foreach corner,ss tt ff,cfp_top_$(corner).lib:$(TOP_VIEWS)/cfp_top_$(corner).lib:views-top) \
  cfp_tile.v:$(TILE_RESULTS)/6_final.v:final-tile \
  cfp_top.v:$(TOP_RESULTS)/6_final.v:final-top \
  cfp_tile_synth.v:$(TILE_BUILD)/synth.v:synth-tile \
  cfp_top_synth.v:$(TOP_BUILD)/synth.v:synth-top \
  cfp_tile.spef:$(TILE_RESULTS)/6_final.spef:final-tile \
  cfp_top.spef:$(TOP_RESULTS)/6_final.spef:final-top \
  $(foreach level,cfp_tile cfp_top,$(foreach mode,func shift,$(level).$(mode).sdc:constraints/$(level).$(mode).sdc:handoff)) \
  bitslice/bitslice.tcl:flow/cfp_tile/bitslice.tcl:handoff \
  bitslice/regions.tcl:flow/cfp_tile/regions.tcl:handoff \
  bitslice/bitslice_sites.tsv:$(TILE_RESULTS)/bitslice_sites.tsv:place-tile
HANDOFF_REPORTS = bitslice/bitslice_place.rpt:$(TILE_RESULTS)/3_place.odb:handoff \
  bitslice/bitslice_route.rpt:$(TILE_RESULTS)/6_final.odb:handoff

# $(call handoff_bitslice,database,stage,report)
define handoff_bitslice
	BITSLICE_ODB=$(1) BITSLICE_SITES=$(TILE_RESULTS)/bitslice_sites.tsv BITSLICE_STAGE="$(2)" BITSLICE_REPORT=$(HANDOFF)/bitslice/$(3).rpt \
	  $(call layout_script,scripts/handoff_bitslice.tcl,$(HANDOFF_WORK)/$(3).log)
endef

handoff: final-tile final-top views-tile views-top
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/bitslice $(HANDOFF_WORK)
	for view in $(HANDOFF_VIEWS); do \
	  set -- $$(echo $$view | tr : ' '); \
	  cp $$2 $(HANDOFF)/$$1 || exit 1; \
	done
	$(call handoff_bitslice,$(TILE_RESULTS)/3_place.odb,detailed placement,bitslice_place)
	$(call handoff_bitslice,$(TILE_RESULTS)/6_final.odb,routing,bitslice_route)
	$(PYTHON) scripts/handoff_manifest.py --dir $(HANDOFF) --out $(HANDOFF_MANIFEST) \
	  $(foreach view,$(HANDOFF_VIEWS) $(HANDOFF_REPORTS),--view $(view)) \
	  --signoff runs/signoff_cfp_tile.json --signoff runs/signoff_cfp_top.json

# Read-back of the views as the chip would read them, each part in a session of its own: the GDS, the
# abstract against the routed DEF, the final netlist with its SPEF, and each Liberty against the abstract
# and the netlist's ports, at SS also against the port budgets and the sign-off's slack at the ports.
# The model's arcs read the port slack of 558f5c7 from 29 ps more optimistic to 62 ps more pessimistic
# than the sign-off's flat timing, so the model may differ from it by up to 30 ps and 70 ps.
HANDOFF_CHECK = build/handoff_check
HANDOFF_CHECK_VIEWS ?= $(HANDOFF)
HANDOFF_CHECK_OUT ?= $(HANDOFF_CHECK)
HANDOFF_TILE_PORTS = --port-clock '*=clk_core' --exclude clk_core --exclude scan_en
HANDOFF_TOP_PORTS = --port-clock 'slice_*=clk_core' --port-clock 'price_*=clk_core' --port-clock 'ahb_*=clk_fabric'
HANDOFF_TOP_GDS = --block cfp_tile --count 16

.PHONY: handoff-check handoff-check-tile handoff-check-top handoff-check-bad

# The views are held to the whole sign-off run of the same layout, whose report names the DEF's hash.
handoff_run = build/signoff/$(1)/report.json

# $(call handoff_check,level,LEFs beside the kit's,SS libraries beside the kit's,port clocks,GDS blocks)
define handoff_check
	mkdir -p $(HANDOFF_CHECK_OUT)
	rm -f $(HANDOFF_CHECK_OUT)/$(1)_*
	$(PYTHON) scripts/handoff_expect.py --config signoff/$(1).toml --run $(call handoff_run,$(1)) $(4) \
	  --layout build/$(1)/final.def --out $(HANDOFF_CHECK_OUT)/$(1)_expect.tcl
	@status=0; \
	export HANDOFF_LEVEL=$(1) HANDOFF_DIR=$(HANDOFF_CHECK_VIEWS) HANDOFF_EXPECT=$(HANDOFF_CHECK_OUT)/$(1)_expect.tcl \
	  HANDOFF_PORTS=$(HANDOFF_CHECK_OUT)/$(1)_ports.txt HANDOFF_DERATE=0.05 HANDOFF_OPTIMISM_PS=30 HANDOFF_PESSIMISM_PS=70; \
	$(PYTHON) scripts/handoff_gds.py --gds $(HANDOFF_CHECK_VIEWS)/$(1).gds --top $(1) --run $(call handoff_run,$(1)) $(5) \
	  --report $(HANDOFF_CHECK_OUT)/$(1)_gds.rpt > $(HANDOFF_CHECK_OUT)/$(1)_gds.log 2>&1 || status=1; \
	HANDOFF_PART=abstract HANDOFF_LEFS="$(ASAP7_LEFS) $(2)" HANDOFF_DEF=build/$(1)/final.def \
	  HANDOFF_REPORT=$(HANDOFF_CHECK_OUT)/$(1)_abstract.rpt \
	  $(call layout_script,scripts/handoff_check.tcl,$(HANDOFF_CHECK_OUT)/$(1)_abstract.log) || status=1; \
	HANDOFF_PART=netlist HANDOFF_LEFS="$(ASAP7_LEFS) $(2)" HANDOFF_LIBS="$(ASAP7_SLOW_LIBS) $(3)" \
	  HANDOFF_REPORT=$(HANDOFF_CHECK_OUT)/$(1)_netlist.rpt \
	  $(call layout_script,scripts/handoff_check.tcl,$(HANDOFF_CHECK_OUT)/$(1)_netlist.log) || status=1; \
	$(foreach corner,SS TT FF,HANDOFF_PART=liberty HANDOFF_CORNER=$(corner) HANDOFF_LEFS=$(firstword $(ASAP7_LEFS)) \
	  HANDOFF_DRIVER_LIBS="$(ASAP7_SLOW_LIBS)" \
	  HANDOFF_REPORT=$(HANDOFF_CHECK_OUT)/$(1)_liberty_$(corner).rpt \
	  $(call layout_script,scripts/handoff_check.tcl,$(HANDOFF_CHECK_OUT)/$(1)_liberty_$(corner).log) || status=1;) \
	for part in gds abstract netlist liberty_SS liberty_TT liberty_FF; do \
	  cat $(HANDOFF_CHECK_OUT)/$(1)_$$part.rpt 2>/dev/null || { echo "hand-off check $(1) $$part: FAIL (no report)"; status=1; }; \
	done; \
	exit $$status
endef

handoff-check: handoff-check-tile handoff-check-top

handoff-check-tile:
	$(call handoff_check,cfp_tile,,,$(HANDOFF_TILE_PORTS),)

handoff-check-top:
	$(call handoff_check,cfp_top,$(HANDOFF_CHECK_VIEWS)/cfp_tile.lef,$(HANDOFF_CHECK_VIEWS)/cfp_tile_ss.lib,$(HANDOFF_TOP_PORTS),$(HANDOFF_TOP_GDS))

# Two damaged copies of the tile's views, which the check must fail: the SS Liberty without the pin
# psum_valid, and the SPEF cut at half its length.
handoff-check-bad:
	for kind in liberty spef; do \
	  rm -rf $(HANDOFF_CHECK)/bad/$$kind; \
	  mkdir -p $(HANDOFF_CHECK)/bad/$$kind/views; \
	  for view in $(HANDOFF)/cfp_tile*; do ln -s $(CURDIR)/$$view $(HANDOFF_CHECK)/bad/$$kind/views/; done; \
	done
	rm $(HANDOFF_CHECK)/bad/liberty/views/cfp_tile_ss.lib $(HANDOFF_CHECK)/bad/spef/views/cfp_tile.spef
	$(PYTHON) scripts/handoff_damage.py --view $(HANDOFF)/cfp_tile_ss.lib --drop-pin psum_valid \
	  --output $(HANDOFF_CHECK)/bad/liberty/views/cfp_tile_ss.lib
	$(PYTHON) scripts/handoff_damage.py --view $(HANDOFF)/cfp_tile.spef --cut 0.5 \
	  --output $(HANDOFF_CHECK)/bad/spef/views/cfp_tile.spef
	for kind in liberty spef; do \
	  if $(MAKE) --no-print-directory handoff-check-tile HANDOFF_CHECK_VIEWS=$(HANDOFF_CHECK)/bad/$$kind/views \
	    HANDOFF_CHECK_OUT=$(HANDOFF_CHECK)/bad/$$kind; then echo "hand-off check passed a damaged view ($$kind)"; exit 1; fi; \
	done
	@echo "hand-off check failed both damaged views, as it must"

# scan shift through every chain of the gate-level netlists, against each chain's traced length and polarity
SCAN = build/scan
SCAN_TILE_NETLIST ?= $(SCAN)/cfp_tile_place.v
SCAN_TOP_NETLIST ?= $(if $(wildcard $(TOP_RESULTS)/6_final.v),$(TOP_RESULTS)/6_final.v,$(SCAN)/cfp_top_place.v)
SCAN_TILE_OUT ?= $(SCAN)/tile
SCAN_TOP_OUT ?= $(SCAN)/top
SCAN_SCRIPTS = scripts/scan_shift.py scripts/gate_netlist.py

.PHONY: scan-shift-tile scan-shift-top scan-shift-tile-bad

$(SCAN)/cfp_tile_place.v: export NETLIST_ODB = $(TILE_RESULTS)/3_place.odb
$(SCAN)/cfp_tile_place.v: export NETLIST_FILE = $@
$(SCAN)/cfp_tile_place.v: $(TILE_RESULTS)/3_place.odb scripts/write_netlist.tcl
	mkdir -p $(SCAN)
	$(call layout_script,scripts/write_netlist.tcl,$(SCAN)/cfp_tile_place.log)

$(SCAN)/cfp_top_place.v: export NETLIST_ODB = $(TOP_RESULTS)/3_place.odb
$(SCAN)/cfp_top_place.v: export NETLIST_FILE = $@
$(SCAN)/cfp_top_place.v: $(TOP_RESULTS)/3_place.odb scripts/write_netlist.tcl
	mkdir -p $(SCAN)
	$(call layout_script,scripts/write_netlist.tcl,$(SCAN)/cfp_top_place.log)

# $(call scan_shift,top,netlist,block netlists,work folder,ports)
define scan_shift
	$(PYTHON) scripts/scan_shift.py prepare --top $(1) --netlist $(2) $(foreach block,$(3),--block $(block)) \
	  --platform $(ASAP7_DIR) --seed $(SEED) --out $(4) $(5)
	$(call simulate_cells,$(4)/files.f,scan_shift_tb,$(SEED)) > $(4)/sim.log 2>&1; \
	  $(PYTHON) scripts/scan_shift.py report --out $(4) --status $$?
endef

scan-shift-tile: $(SCAN_TILE_NETLIST) $(SCAN_SCRIPTS)
	$(call scan_shift,cfp_tile,$(SCAN_TILE_NETLIST),,$(SCAN_TILE_OUT),--clock clk_core --hold scan_en=1 --hold rst_n=1)

# both clocks run in phase, as the tester drives them in shift
scan-shift-top: $(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST) $(SCAN_SCRIPTS)
	$(call scan_shift,cfp_top,$(SCAN_TOP_NETLIST),$(SCAN_TILE_NETLIST),$(SCAN_TOP_OUT),--clock clk_core \
	  --clock clk_fabric --hold scan_en=1 --hold test_mode=1 --hold rst_core_n=1 --hold rst_fabric_n=1)

# Two bad copies of the tile netlist, which the check must fail: a flop of chain 1 with its scan enable tied
# low, which only the simulation sees, and one with its scan input cut, which the trace sees.
scan-shift-tile-bad: $(SCAN_TILE_NETLIST) $(SCAN_SCRIPTS)
	mkdir -p $(SCAN)/bad
	for kind in enable cut; do \
	  $(PYTHON) scripts/scan_shift.py mutate --top cfp_tile --netlist $(SCAN_TILE_NETLIST) --platform $(ASAP7_DIR) \
	    --chain 1 --position 1000 --kind $$kind --output $(SCAN)/bad/cfp_tile_$$kind.v || exit 1; \
	  if $(MAKE) --no-print-directory scan-shift-tile SCAN_TILE_NETLIST=$(SCAN)/bad/cfp_tile_$$kind.v \
	    SCAN_TILE_OUT=$(SCAN)/bad/$$kind; then echo "scan shift passed a bad netlist ($$kind)"; exit 1; fi; \
	done
	@echo "scan shift failed both bad netlists, as it must"

# four-state reset: every register starts unknown, the resets last their minimum length with the clocks
# running, and no control output may be unknown from the release on
FOURSTATE = build/fourstate
FOURSTATE_TOP_RTL ?= $(TOP_RTL)
FOURSTATE_TILE_RTL ?= $(TILE_RTL)
FOURSTATE_TILE_NETLIST ?= $(SCAN_TILE_NETLIST)
FOURSTATE_OUT ?= $(FOURSTATE)
FOURSTATE_SCRIPTS = scripts/four_state_reset.py scripts/gate_netlist.py

# minimum reset lengths and control outputs of the Interface, and the tile's own valid
FOURSTATE_TOP_PORTS = --clock clk_core=0.9375 --clock clk_fabric=2.5@0.3 --reset rst_core_n --reset rst_fabric_n \
  --reset-cycles clk_core=24 --reset-cycles clk_fabric=8 --hold ahb_hready=1 --control slice_ready \
  --control price_valid --control ahb_hreadyout --control ahb_hresp --data price_data=price_valid
FOURSTATE_TILE_PORTS = --clock clk_core=0.9375 --reset rst_n --reset-cycles clk_core=24 --hold psum_ready=1 \
  --hold tile_index=5 --control psum_valid --data psum_data=psum_valid --data psum_strike=psum_valid

.PHONY: four-state four-state-top four-state-tile four-state-tile-netlist four-state-bad

# $(call four_state,top,work folder,sources and ports)
define four_state
	$(PYTHON) scripts/four_state_reset.py prepare --top $(1) --platform $(ASAP7_DIR) --out $(2) $(3)
	$(call simulate_cells,$(2)/files.f,four_state_tb,$(SEED)) > $(2)/sim.log 2>&1; \
	  $(PYTHON) scripts/four_state_reset.py report --out $(2) --status $$?
endef

four-state: four-state-top four-state-tile four-state-tile-netlist

four-state-top: $(FOURSTATE_SCRIPTS)
	$(call four_state,cfp_top,$(FOURSTATE_OUT)/top,$(FOURSTATE_TOP_RTL) $(FOURSTATE_TOP_PORTS))

four-state-tile: $(FOURSTATE_SCRIPTS)
	$(call four_state,cfp_tile,$(FOURSTATE_OUT)/tile,$(FOURSTATE_TILE_RTL) $(FOURSTATE_TILE_PORTS))

four-state-tile-netlist: $(FOURSTATE_TILE_NETLIST) $(FOURSTATE_SCRIPTS)
	$(call four_state,cfp_tile,$(FOURSTATE_OUT)/tile_netlist,--netlist $(FOURSTATE_TILE_NETLIST) $(FOURSTATE_TILE_PORTS))

# a copy of the egress whose price_valid register has lost its reset, which the check must fail
four-state-bad:
	mkdir -p $(FOURSTATE)/bad
	sed "/output_valid_q <= 1'b0;/d" rtl/cfp_egress.sv > $(FOURSTATE)/bad/cfp_egress.sv
	! cmp -s rtl/cfp_egress.sv $(FOURSTATE)/bad/cfp_egress.sv
	if $(MAKE) --no-print-directory four-state-top FOURSTATE_OUT=$(FOURSTATE)/bad \
	  FOURSTATE_TOP_RTL="$(subst rtl/cfp_egress.sv,$(FOURSTATE)/bad/cfp_egress.sv,$(TOP_RTL))"; then \
	  echo "four-state passed an egress without its reset"; exit 1; fi
	@echo "four-state failed the egress without its reset, as it must"

# Checks of the routed layouts that the sign-off command does not make: flat timing across the hierarchy
# and the layout targets. Each session writes its report before it fails, and a
# recipe of several sessions runs them all before it fails.
CHECK_CORNERS = SS TT FF
TILE_FINAL = $(TILE_RESULTS)/6_final
TOP_FINAL = $(TOP_RESULTS)/6_final
tile_view = $(TILE_VIEWS)/cfp_tile_$(subst SS,ss,$(subst TT,tt,$(subst FF,ff,$(1)))).lib
export NUM_CORES

.PHONY: flat-timing flat-timing-tile layout-targets-tile layout-targets-top

# Flat timing: both netlists, the top's SPEF and each tile's SPEF under its instance name, one session for
# each corner and mode. The platform has one set of extraction rules, so one SPEF serves every corner.
FLAT = build/flat
FLAT_MODES = func shift
FLAT_TILE_SPEF ?= $(TILE_FINAL).spef
FLAT_TOP_SPEF ?= $(TOP_FINAL).spef

# $(call flat_timing,level,folder)
define flat_timing
	mkdir -p $(2)
	rm -f $(2)/flat_timing.rpt
	@status=0; \
	$(foreach corner,$(CHECK_CORNERS),$(foreach mode,$(FLAT_MODES),FLAT_CORNER=$(corner) FLAT_MODE=$(mode) \
	  FLAT_LIBS="$(call asap7_libs,$(corner))" FLAT_SDC=constraints/$(1).$(mode).sdc FLAT_PATHS=$(2)/$(corner)_$(mode).rpt \
	  $(call layout_script,scripts/flat_timing.tcl,$(2)/$(corner)_$(mode).log) || status=1;)) \
	cat $(2)/flat_timing.rpt; \
	test $$(grep -c -E '^(SS|TT|FF) ' $(2)/flat_timing.rpt) -eq $(words $(foreach corner,$(CHECK_CORNERS),$(FLAT_MODES))) || status=1; \
	exit $$status
endef

flat-timing: export FLAT_NETLISTS = $(TOP_FINAL).v $(TILE_FINAL).v
flat-timing: export FLAT_TOP = cfp_top
flat-timing: export FLAT_SPEF = $(FLAT_TOP_SPEF)
flat-timing: export FLAT_BLOCK = cfp_tile
flat-timing: export FLAT_BLOCK_SPEF = $(FLAT_TILE_SPEF)
flat-timing: export FLAT_TABLE = $(FLAT)/flat_timing.rpt
flat-timing:
	$(call flat_timing,cfp_top,$(FLAT))

# the tile by itself, where the boundary is its ports
flat-timing-tile: export FLAT_NETLISTS = $(TILE_FINAL).v
flat-timing-tile: export FLAT_TOP = cfp_tile
flat-timing-tile: export FLAT_SPEF = $(FLAT_TILE_SPEF)
flat-timing-tile: export FLAT_TABLE = $(FLAT)/cfp_tile/flat_timing.rpt
flat-timing-tile:
	$(call flat_timing,cfp_tile,$(FLAT)/cfp_tile)

# Layout targets of the routed databases: the floorplan check again, then SLVT share, reserved bands and
# bit slices, then the clock trees at each corner in a session of their own.
TARGETS = build/targets

# $(call layout_targets,level,timing libraries of a corner)
define layout_targets
	mkdir -p $(TARGETS)
	@status=0; \
	CHECK_REPORT=$(TARGETS)/$(1)_floorplan.rpt $(call layout_script,scripts/check_floorplan.tcl,$(TARGETS)/$(1)_floorplan.log) || status=1; \
	TARGETS_PART=layout TARGETS_REPORT=$(TARGETS)/$(1)_layout.rpt \
	  $(call layout_script,scripts/layout_targets.tcl,$(TARGETS)/$(1)_layout.log) || status=1; \
	$(foreach corner,$(CHECK_CORNERS),TARGETS_PART=clocks TARGETS_CORNER=$(corner) TARGETS_LIBS="$(call $(2),$(corner))" \
	  TARGETS_REPORT=$(TARGETS)/$(1)_clocks_$(corner).rpt \
	  $(call layout_script,scripts/layout_targets.tcl,$(TARGETS)/$(1)_clocks_$(corner).log) || status=1;) \
	cat $(TARGETS)/$(1)_floorplan.rpt $(TARGETS)/$(1)_layout.rpt $(foreach corner,$(CHECK_CORNERS),$(TARGETS)/$(1)_clocks_$(corner).rpt); \
	exit $$status
endef
tile_timing_libs = $(call asap7_libs,$(1))
top_timing_libs = $(call asap7_libs,$(1)) $(call tile_view,$(1))

layout-targets-tile: export CHECK_ODB = $(TILE_FINAL).odb
layout-targets-tile: export CHECK_TARGETS = flow/cfp_tile/targets.tcl
layout-targets-tile: export CHECK_FLOW_CONFIG = flow/cfp_tile/config.mk
layout-targets-tile: export CHECK_SITES = $(TILE_RESULTS)/bitslice_sites.tsv
layout-targets-tile: export TARGETS_ODB = $(TILE_FINAL).odb
layout-targets-tile: export TARGETS_LEVEL = flow/cfp_tile/targets.tcl
layout-targets-tile: export TARGETS_SLVT_PCT = 35
layout-targets-tile: export TARGETS_BAND_LAYER = M6
layout-targets-tile: export TARGETS_SITES = $(TILE_RESULTS)/bitslice_sites.tsv
layout-targets-tile: export TARGETS_BITSLICE_REPORT = $(TARGETS)/cfp_tile_bitslice_route.rpt
layout-targets-tile: export TARGETS_SDC = constraints/cfp_tile.func.sdc
layout-targets-tile: export TARGETS_SPEF = $(TILE_FINAL).spef
layout-targets-tile:
	$(call layout_targets,cfp_tile,tile_timing_libs)

layout-targets-top: export CHECK_ODB = $(TOP_FINAL).odb
layout-targets-top: export CHECK_TARGETS = flow/cfp_top/targets.tcl
layout-targets-top: export CHECK_FLOW_CONFIG = flow/cfp_top/config.mk
layout-targets-top: export TARGETS_ODB = $(TOP_FINAL).odb
layout-targets-top: export TARGETS_LEVEL = flow/cfp_top/targets.tcl
layout-targets-top: export TARGETS_SLVT_PCT = 35
layout-targets-top: export TARGETS_SDC = constraints/cfp_top.func.sdc
layout-targets-top: export TARGETS_SPEF = $(TOP_FINAL).spef
layout-targets-top:
	$(call layout_targets,cfp_top,top_timing_libs)

# the top's surviving mutants: how often two of them change a result in the model, and each applied
# to the tile alone and probed with the tile bench
.PHONY: survivor-probe
survivor-probe:
	$(PYTHON) model/probe_survivors.py
	bash tests/survivors/run.sh

# The reset assertion's bound at the gated ports (Interface, Resets), timed through the synchronizers'
# clear at SS on the routed top. RESET_BOUNDS lists input:output:ps.
RESET_TOP_BOUNDS = rst_core_n:slice_ready:1875 rst_core_n:price_valid:1875 \
  rst_fabric_n:ahb_hreadyout:2500 rst_fabric_n:ahb_hresp:2500
.PHONY: reset-assertion-top
reset-assertion-top: export RESET_LIBS = $(call top_timing_libs,SS)
reset-assertion-top: export RESET_ODB = $(TOP_FINAL).odb
reset-assertion-top: export RESET_SDC = constraints/cfp_top.func.sdc
reset-assertion-top: export RESET_SPEF = $(TOP_FINAL).spef
reset-assertion-top: export RESET_BOUNDS = $(RESET_TOP_BOUNDS)
reset-assertion-top: export RESET_REPORT = $(TARGETS)/cfp_top_reset_assertion.rpt
reset-assertion-top:
	mkdir -p $(TARGETS)
	$(call layout_script,scripts/reset_assertion.tcl,$(TARGETS)/cfp_top_reset_assertion.log)

# Power of the routed tile by unit and by class, at TT on the workload: the sign-off's power item gives each
# instance's power, a gate-level run of the workload gives the clock edges and output changes of every
# net, and a timing session splits each register's power into its clock pin and the rest.
POWER = build/power/cfp_tile
POWER_SIGNOFF = build/signoff/cfp_tile.power
POWER_SIGNOFF_JOBS ?= 4
POWER_SIGNOFF_INSTANCES ?= $(POWER_SIGNOFF)/power/instances.tsv
POWER_SIGNOFF_REPORT ?= $(POWER_SIGNOFF)/report.json
POWER_COUNTS ?= $(POWER)/counts.tsv
POWER_OUT ?= $(POWER)
POWER_TEST = +test=workload +period_ns=0.9375
POWER_SCRIPT = scripts/power_breakdown.py
POWER_PARASITICS ?= $(TILE_FINAL).spef

.PHONY: power-breakdown-tile power-breakdown-tile-bad

$(POWER_SIGNOFF)/power/instances.tsv: $(TILE_BUILD)/final.def
	$(SIGNOFF) run signoff/cfp_tile.toml --only power -j $(POWER_SIGNOFF_JOBS) --out $(POWER_SIGNOFF)

$(POWER)/files.f: $(TILE_FINAL).v $(POWER_SCRIPT) scripts/gate_netlist.py
	$(PYTHON) $(POWER_SCRIPT) prepare --netlist $(TILE_FINAL).v --platform $(ASAP7_DIR) \
	  --bench tb/cfp_tile_tb.sv --out $(POWER)

# the bench prints BENCH PASS last, and a run without it gives no activity
$(POWER)/workload.vcd: $(POWER)/files.f tb/cfp_tile_tb.sv
	rm -f $@ $@.part
	$(call simulate_cells_vcd,$(POWER)/files.f,cfp_tile_tb,$(SEED),$@.part) $(POWER_TEST) > $(POWER)/sim.log 2>&1 \
	  || (tail -20 $(POWER)/sim.log; exit 1)
	grep -q '^BENCH PASS' $(POWER)/sim.log || (tail -20 $(POWER)/sim.log; echo "power breakdown: the workload failed"; exit 1)
	mv $@.part $@

$(POWER)/counts.tsv: $(POWER)/workload.vcd
	$(PYTHON) $(POWER_SCRIPT) count --vcd $< --out $@

$(POWER)/registers.txt: $(TILE_FINAL).v $(POWER_SCRIPT)
	$(PYTHON) $(POWER_SCRIPT) registers --netlist $< --platform $(ASAP7_DIR) --out $@

$(POWER)/ports.sdc: constraints/cfp_tile.func.sdc
	mkdir -p $(POWER)
	grep -E '^set_(driving_cell|load|input_transition) ' $< > $@

$(POWER)/clock_pins.tsv: export POWER_LIBS = $(call asap7_libs,TT)
$(POWER)/clock_pins.tsv: export POWER_ODB = $(TILE_FINAL).odb
$(POWER)/clock_pins.tsv: export POWER_SPEF = $(POWER_PARASITICS)
$(POWER)/clock_pins.tsv: export POWER_RC = $(ASAP7_DIR)/setRC.tcl
$(POWER)/clock_pins.tsv: export POWER_PORTS = $(POWER)/ports.sdc
$(POWER)/clock_pins.tsv: export POWER_COUNTS = $(POWER)/counts.tsv
$(POWER)/clock_pins.tsv: export POWER_REGISTERS = $(POWER)/registers.txt
$(POWER)/clock_pins.tsv: export POWER_INSTANCES = $(POWER)/instances.tsv
$(POWER)/clock_pins.tsv: export POWER_CLOCK_PINS = $@
$(POWER)/clock_pins.tsv: $(POWER)/counts.tsv $(POWER)/registers.txt $(POWER)/ports.sdc scripts/power_breakdown.tcl
	$(call layout_script,scripts/power_breakdown.tcl,$(POWER)/session.log)

power-breakdown-tile: $(POWER)/clock_pins.tsv $(POWER_SIGNOFF)/power/instances.tsv
	$(PYTHON) $(POWER_SCRIPT) report --netlist $(TILE_FINAL).v --platform $(ASAP7_DIR) --synth $(TILE_BUILD)/synth.v \
	  --counts $(POWER_COUNTS) --signoff-instances $(POWER_SIGNOFF_INSTANCES) --signoff-report $(POWER_SIGNOFF_REPORT) \
	  --session $(POWER)/instances.tsv --clock-pins $(POWER)/clock_pins.tsv --out $(POWER_OUT)

# Two bad inputs, which the breakdown must fail: the sign-off's power with the clock root buffer's doubled,
# so that the table no longer adds up to power_mw, and the counts cut at half their length.
power-breakdown-tile-bad: $(POWER)/clock_pins.tsv $(POWER_SIGNOFF)/power/instances.tsv
	mkdir -p $(POWER)/bad
	awk -F'\t' -v OFS='\t' '$$1 == "clkbuf_0_clk_core" { $$3 *= 2; $$6 = $$3 + $$4 + $$5 } { print }' \
	  $(POWER_SIGNOFF_INSTANCES) > $(POWER)/bad/instances.tsv
	! cmp -s $(POWER_SIGNOFF_INSTANCES) $(POWER)/bad/instances.tsv
	head -n $$(( $$(wc -l < $(POWER)/counts.tsv) / 2 )) $(POWER)/counts.tsv > $(POWER)/bad/counts.tsv
	if $(MAKE) --no-print-directory power-breakdown-tile POWER_SIGNOFF_INSTANCES=$(POWER)/bad/instances.tsv \
	  POWER_OUT=$(POWER)/bad/doubled; then echo "power breakdown passed a doubled instance"; exit 1; fi
	if $(MAKE) --no-print-directory power-breakdown-tile POWER_COUNTS=$(POWER)/bad/counts.tsv \
	  POWER_OUT=$(POWER)/bad/cut; then echo "power breakdown passed cut counts"; exit 1; fi
	@echo "power breakdown failed both bad inputs, as it must"

# Power before routing, to judge a change: the same session on the tile after its clock tree, with wires
# estimated from the placement. It compares layouts at that stage and does not predict the sign-off's figure.
POWER_CTS = build/power/cfp_tile_cts

.PHONY: power-estimate-tile
$(POWER_CTS)/cts.v: export NETLIST_ODB = $(TILE_RESULTS)/4_cts.odb
$(POWER_CTS)/cts.v: export NETLIST_FILE = $(POWER_CTS)/cts.v
$(POWER_CTS)/cts.v: $(TILE_BUILD)/cts.done
	mkdir -p $(POWER_CTS)
	cp $(TILE_RESULTS)/4_cts.odb $(POWER_CTS)/cts.odb
	$(call layout_script,scripts/write_netlist.tcl,$(POWER_CTS)/netlist.log)

power-estimate-tile: $(POWER_CTS)/cts.v
	$(MAKE) --no-print-directory $(POWER_CTS)/clock_pins.tsv POWER=$(POWER_CTS) TILE_FINAL=$(POWER_CTS)/cts \
	  POWER_PARASITICS=placement
	$(PYTHON) $(POWER_SCRIPT) estimate --netlist $(POWER_CTS)/cts.v --platform $(ASAP7_DIR) --synth $(TILE_BUILD)/synth.v \
	  --counts $(POWER_CTS)/counts.tsv --session $(POWER_CTS)/instances.tsv --out $(POWER_CTS)/estimate.rst
