SEQ_PARAMS_RUN = formal/survivors/seq_params/run.sh

.PHONY: proofs-seq_params proof-top-96 proof-tile-94 proof-tile-22 proof-seq_params-lemma-seq proof-seq_params-lemma-params
.PHONY: control-seq_params control-seq_params-seq control-seq_params-params

proofs-seq_params: proof-top-96 proof-tile-94 proof-tile-22

# properties of the tile that the unit checks assume
proof-seq_params-lemma-seq:
	$(SEQ_PARAMS_RUN) lemma_seq lemma-seq seq-lemma - prove pass

proof-seq_params-lemma-params:
	$(SEQ_PARAMS_RUN) lemma_params lemma-params params-lemma - prove pass

# survivors, each against the RTL at its own unit
proof-top-96: proof-seq_params-lemma-seq
	$(SEQ_PARAMS_RUN) top96 top96-bare seq-bare tests/survivors/mutant96_seq_pending_reset.patch prove pass

proof-tile-94: proof-seq_params-lemma-params
	$(SEQ_PARAMS_RUN) tile94 tile94-bare params-bare tests/survivors/tile94_constant0_port1.patch prove pass

# a bounded check of each class of candidates, which finds the difference but can prove nothing
proof-tile-22: proof-seq_params-lemma-seq
	formal/survivors/seq_params/tile22.sh bmc 1

# controls: these pass only when the same miter finds the real fault
control-seq_params: control-seq_params-seq control-seq_params-params

control-seq_params-seq:
	$(SEQ_PARAMS_RUN) control_seq control_seq-bare seq-bare formal/survivors/seq_params/control_seq_pending_start.patch prove fail

control-seq_params-params:
	$(SEQ_PARAMS_RUN) control_params control_params-bare params-bare formal/survivors/seq_params/control_params_constant2_port1.patch prove fail
