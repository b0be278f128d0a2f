SLICE_CTRL_FORMAL    := formal/survivors/slice_ctrl
SLICE_CTRL_BUILD     := build/formal/slice_ctrl
SLICE_CTRL_FILES     := $(addprefix $(SLICE_CTRL_FORMAL)/,cfp_admission.sv miter.sv invariant.sv miter.ys tie_start_state.py trace_outputs.py)
SLICE_CTRL_DIFFERING := u_slice_ctrl.start_pending_q u_slice_ctrl.admit_q start_pending_delayed_q
SLICE_CTRL_SBY       := timeout 1260 sby -f
PYTHON ?= python3

# one case: the RTL and a patched copy side by side, from one free start state
define slice_ctrl_case
	rm -rf $(1)
	mkdir -p $(1)/gold $(1)/gate
	cp -r rtl $(1)/gold/rtl
	cp -r rtl $(1)/gate/rtl
	patch --batch --forward --no-backup-if-mismatch -p1 -d $(1)/gate < $(2)
	cp $(SLICE_CTRL_FILES) $(3) $(1)/
	cd $(1) && yosys -q -l miter.log miter.ys > /dev/null 2> miter.warnings
	cd $(1) && $(PYTHON) tie_start_state.py miter.il tied.il $(SLICE_CTRL_DIFFERING)
endef

.PHONY: proofs-slice_ctrl proof-top-28 bmc-top-28 trace-top-28-ctrl proof-slice_ctrl-control control-slice_ctrl

proofs-slice_ctrl: proof-top-28

# invariants of the unmutated unit, then equality at the unit's ports by induction
proof-top-28:
	$(call slice_ctrl_case,$(SLICE_CTRL_BUILD)/top-28,tests/survivors/top28_start_pending.patch,$(SLICE_CTRL_FORMAL)/top28.sby)
	cd $(SLICE_CTRL_BUILD)/top-28 && $(SLICE_CTRL_SBY) top28.sby invariant
	cd $(SLICE_CTRL_BUILD)/top-28 && $(SLICE_CTRL_SBY) top28.sby unit

bmc-top-28:
	$(call slice_ctrl_case,$(SLICE_CTRL_BUILD)/top-28-bmc,tests/survivors/top28_start_pending.patch,$(SLICE_CTRL_FORMAL)/top28.sby)
	cd $(SLICE_CTRL_BUILD)/top-28-bmc && $(SLICE_CTRL_SBY) top28.sby bmc

# cfp_slice_ctrl's own ports differ under the ingress's drive: passes when the check fails
trace-top-28-ctrl:
	$(call slice_ctrl_case,$(SLICE_CTRL_BUILD)/top-28-ctrl,tests/survivors/top28_start_pending.patch,$(SLICE_CTRL_FORMAL)/top28.sby)
	cd $(SLICE_CTRL_BUILD)/top-28-ctrl && $(SLICE_CTRL_SBY) top28.sby ctrl || true
	grep -q '^FAIL' $(SLICE_CTRL_BUILD)/top-28-ctrl/top28_ctrl/status
	$(PYTHON) $(SLICE_CTRL_FORMAL)/trace_outputs.py $(SLICE_CTRL_BUILD)/top-28-ctrl/top28_ctrl/engine_0/trace.vcd

# the control must fail here
proof-slice_ctrl-control:
	$(call slice_ctrl_case,$(SLICE_CTRL_BUILD)/control,$(SLICE_CTRL_FORMAL)/control_stuck1.patch,$(SLICE_CTRL_FORMAL)/control.sby)
	cd $(SLICE_CTRL_BUILD)/control && $(SLICE_CTRL_SBY) control.sby unit

# passes only when the check finds the control's difference, with its trace
control-slice_ctrl:
	$(call slice_ctrl_case,$(SLICE_CTRL_BUILD)/control-bmc,$(SLICE_CTRL_FORMAL)/control_stuck1.patch,$(SLICE_CTRL_FORMAL)/control.sby)
	cd $(SLICE_CTRL_BUILD)/control-bmc && $(SLICE_CTRL_SBY) control.sby bmc || true
	grep -q '^FAIL' $(SLICE_CTRL_BUILD)/control-bmc/control_bmc/status
	$(PYTHON) $(SLICE_CTRL_FORMAL)/trace_outputs.py $(SLICE_CTRL_BUILD)/control-bmc/control_bmc/engine_0/trace.vcd
