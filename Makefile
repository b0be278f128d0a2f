PYTHON ?= python3
SIGNOFF ?= signoff
SEED ?= 1

include flow/flow.mk

.PHONY: all model cases unit unit-cordic unit-rotator unit-io unit-tile equiv-tile bench early ci signoff signoff-tile signoff-top handoff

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
$(UNIT)/egress.f: FILES = tb/unit/cfp_egress_tb.sv rtl/cfp_add.sv rtl/cfp_egress.sv rtl/cfp_fp32_mul.sv \
  rtl/cfp_fp32_product_round.sv rtl/cfp_fp32_sub.sv rtl/cfp_fixed_to_fp32.sv

unit: unit-cordic unit-rotator unit-io unit-tile

unit-cordic unit-rotator: $(UNIT)/cordic.f $(UNIT)/rotator.f
	$(PYTHON) tb/unit/gen_cordic_vectors.py --out $(UNIT) --seed $(SEED)
	$(call simulate,$(UNIT)/cordic.f,cfp_cordic_tb,$(SEED)) -nospecify +vectors=$(UNIT)/cordic_vectors.hex
	$(call simulate,$(UNIT)/rotator.f,cfp_strike_rot_tb,$(SEED)) -nospecify +vectors=$(UNIT)/strike_vectors.hex

unit-io: $(UNIT)/ingress.f $(UNIT)/egress.f
	$(PYTHON) tb/unit/gen_io_vectors.py --out $(UNIT)/io --seed $(SEED)
	$(call simulate,$(UNIT)/ingress.f,cfp_ingress_tb,$(SEED)) +vectors=$(UNIT)/io
	$(call simulate,$(UNIT)/egress.f,cfp_egress_tb,$(SEED)) +vectors=$(UNIT)/io

unit-tile: $(UNIT)/tile.f
	$(PYTHON) tb/unit/gen_tile_vectors.py --out $(UNIT)/tile --seed $(SEED)
	$(call simulate,$(UNIT)/tile.f,cfp_tile_tb,$(SEED)) -nospecify +vectors=$(UNIT)/tile +seed=$(SEED)

# equivalence of the placed tile with its RTL
equiv-tile: place-tile
	$(call equivalence,cfp_tile,$(TILE_RESULTS)/3_place.odb,$(TILE_RTL),clk_core,$(TILE_BUILD)/stages,$(TILE_BUILD)/equiv)

# sign-off: the installed command judges; each partial run has its own folder
SIGNOFF_JOBS ?= 4

bench:
	$(SIGNOFF) run signoff/cfp_top.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/cfp_top.bench
	$(SIGNOFF) run signoff/cfp_tile.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/cfp_tile.bench

ci-bench-top:
	$(SIGNOFF) run signoff/cfp_top.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out build/signoff/cfp_top.ci

ci-bench-tile:
	$(SIGNOFF) run signoff/cfp_tile.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out build/signoff/cfp_tile.ci

# the placed tile: constraints that match, no unconstrained endpoint, legal placement, supplies joined
check-placed-tile: export CHECK_LIBS = $(ASAP7_SLOW_LIBS)
check-placed-tile: export CHECK_ODB = $(TILE_RESULTS)/3_place.odb
check-placed-tile: export CHECK_SDC = constraints/cfp_tile.func.sdc
check-placed-tile: place-tile
	$(call layout_script,flow/common/placed_checks.tcl,$(TILE_BUILD)/placed_checks.log)

early: early-tile early-top

early-tile: place-tile
	$(SIGNOFF) run signoff/cfp_tile.toml --early build/cfp_tile/placed.def -j $(SIGNOFF_JOBS) --out build/signoff/cfp_tile.early

# the top's sign-off reads the tile's timing views at every corner
early-top: synth-top views-tile
	$(SIGNOFF) run signoff/cfp_top.toml --early build/cfp_top/synth.v -j $(SIGNOFF_JOBS) --out build/signoff/cfp_top.early

signoff-tile:
	$(SIGNOFF) run signoff/cfp_tile.toml

signoff-top: signoff-tile
	$(SIGNOFF) run signoff/cfp_top.toml

signoff: signoff-top

handoff: views-tile
