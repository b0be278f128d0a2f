NODE_GEN_FORMAL := formal/survivors/node_gen
NODE_GEN_CHECK  := $(NODE_GEN_FORMAL)/check.sh
NODE_GEN_INPUTS := PARENT_START PARENT_SLICE

.PHONY: proofs-node_gen proof-tile-93 proof-tile-106 proof-tile-108
.PHONY: proof-node_gen-control control-node_gen

proofs-node_gen: proof-tile-93 proof-tile-106 proof-tile-108

proof-tile-93:
	$(NODE_GEN_CHECK) tile-93 tests/survivors/tile93_u_prepared_step.patch $(NODE_GEN_INPUTS)

proof-tile-106:
	$(NODE_GEN_CHECK) tile-106 tests/survivors/tile106_outstanding_reset.patch $(NODE_GEN_INPUTS)

proof-tile-108:
	$(NODE_GEN_CHECK) tile-108 tests/survivors/tile108_u_entry_gate_reset.patch $(NODE_GEN_INPUTS)

# a real fault, so this proof must fail
proof-node_gen-control:
	$(NODE_GEN_CHECK) control-running $(NODE_GEN_FORMAL)/control_running_reset.patch $(NODE_GEN_INPUTS)

# passes only when the control's miter fails; ENGINE=sby with control-running.sby would write a trace, but
# its BMC did not pass the first cycle after reset within five minutes on the gated unit
control-node_gen:
	status=0; \
	$(NODE_GEN_CHECK) control-running $(NODE_GEN_FORMAL)/control_running_reset.patch $(NODE_GEN_INPUTS) || status=$$?; \
	test $$status -eq 1
