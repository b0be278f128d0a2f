SEQ_PARAMS_RUN = formal/survivors/seq_params/run.sh

.PHONY: proofs-seq_params proof-tile-95 proof-tile-22 proof-top-22 proof-top-92 proof-top-101 proof-top-105 difference-top-101
.PHONY: proof-seq_params-lemma-seq proof-seq_params-lemma-params proof-seq_params-control
.PHONY: control-seq_params control-seq_params-seq control-seq_params-seq-dprove control-seq_params-params

proofs-seq_params: proof-tile-95 proof-tile-22 proof-top-22 proof-top-92 proof-top-101 proof-top-105

# properties of the tile that the unit checks assume
proof-seq_params-lemma-seq:
	$(SEQ_PARAMS_RUN) lemma_seq lemma-seq seq-lemma - prove pass

proof-seq_params-lemma-params:
	$(SEQ_PARAMS_RUN) lemma_params lemma-params params-lemma - prove pass

# survivors, each against the RTL at its own unit
proof-tile-95: proof-seq_params-lemma-params
	$(SEQ_PARAMS_RUN) tile95 tile95-bare params-bare tests/survivors/tile95_constant0_port1.patch prove pass

proof-top-22: proof-seq_params-lemma-seq
	$(SEQ_PARAMS_RUN) seq top22-bare seq-bare tests/survivors/mutant22_seq_context_gate_test.patch dprove pass

proof-top-92: proof-seq_params-lemma-seq
	$(SEQ_PARAMS_RUN) seq top92-bare seq-bare tests/survivors/mutant92_seq_flight_gate.patch dprove pass

proof-top-101: proof-seq_params-lemma-seq
	$(SEQ_PARAMS_RUN) seq top101-bare seq-bare tests/survivors/mutant101_seq_fused_context10.patch dprove pass

proof-top-105: proof-seq_params-lemma-seq
	$(SEQ_PARAMS_RUN) seq top105-bare seq-bare tests/survivors/mutant105_seq_plus_2_late_reset.patch dprove pass

# a bounded search for a difference at the sequencer's ports, which passes when one is found
difference-top-101: proof-seq_params-lemma-seq
	$(SEQ_PARAMS_RUN) seq top101-bmc seq-bare tests/survivors/mutant101_seq_fused_context10.patch bmc fail

# a bounded check of the drawn instance, which can find a difference but prove nothing
proof-tile-22: proof-seq_params-lemma-seq
	formal/survivors/seq_params/tile22.sh bmc

# controls: these pass only when the same miter finds the real fault
control-seq_params: control-seq_params-seq control-seq_params-seq-dprove control-seq_params-params

control-seq_params-seq:
	$(SEQ_PARAMS_RUN) control_seq control_seq-bare seq-bare formal/survivors/seq_params/control_seq_pending_start.patch prove fail

control-seq_params-seq-dprove:
	$(SEQ_PARAMS_RUN) seq control_seq-dprove seq-bare formal/survivors/seq_params/control_seq_pending_start.patch dprove fail

control-seq_params-params:
	$(SEQ_PARAMS_RUN) control_params control_params-bare params-bare formal/survivors/seq_params/control_params_constant2_port1.patch prove fail

# the same controls as proofs, which must fail
proof-seq_params-control:
	$(SEQ_PARAMS_RUN) seq control_seq-dprove seq-bare formal/survivors/seq_params/control_seq_pending_start.patch dprove pass
	$(SEQ_PARAMS_RUN) control_params control_params-bare params-bare formal/survivors/seq_params/control_params_constant2_port1.patch prove pass
