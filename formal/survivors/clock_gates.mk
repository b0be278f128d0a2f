CLOCK_GATES = formal/survivors/clock_gates
CLOCK_GATES_BUILD = build/formal/clock_gates
CLOCK_GATES_CHECK = $(CLOCK_GATES)/check.sh
ROTATOR_RTL = rtl/cfp_add.sv rtl/cfp_csa_tree.sv rtl/cfp_mul.sv rtl/cfp_cordic_stage.sv rtl/cfp_strike_rot.sv
STRIKE_PATH_RTL = $(ROTATOR_RTL) rtl/cfp_strike_acc.sv $(CLOCK_GATES)/strike_path.sv
CMA_RTL = rtl/cfp_add.sv rtl/cfp_csa_tree.sv rtl/cfp_mul.sv rtl/cfp_cma.sv

.PHONY: proofs-clock_gates proof-tile-7 proof-tile-97 proof-top-102 proof-top-18 proof-rotator-lemma control-clock_gates proof-clock_gates-control \
  difference-tile-7 difference-tile-97 difference-top-18 difference-top-102 path-tile-7 path-tile-97

# survivors: each unit's outputs as the tile reads them, the rotator's with the stage invariants
ROTATOR_PROOF = LEMMAS=rotator PROOF_ABC="orpos; scorr; pdr -v -T 900"
STRIKE_PATH_PROOF = LEMMAS=strike_path PROOF_ABC="orpos; scorr; pdr -v -T 900"

proofs-clock_gates: proof-tile-7 proof-tile-97 proof-top-102 proof-top-18

proof-tile-7:
	$(ROTATOR_PROOF) $(CLOCK_GATES_CHECK) prove $(CLOCK_GATES_BUILD)/tile-7 cfp_strike_rot strike_rot_read_miter \
	  tests/survivors/tile7_rot_gate_term.patch $(ROTATOR_RTL)

proof-tile-97:
	$(ROTATOR_PROOF) $(CLOCK_GATES_CHECK) prove $(CLOCK_GATES_BUILD)/tile-97 cfp_strike_rot strike_rot_read_miter \
	  tests/survivors/tile97_rot_gate_open.patch $(ROTATOR_RTL)

proof-top-102:
	$(CLOCK_GATES_CHECK) prove $(CLOCK_GATES_BUILD)/top-102 cfp_cma cma_read_miter \
	  tests/survivors/mutant102_cma_result_gate.patch $(CMA_RTL)

# the property of the tile that proof-top-18 assumes
proof-rotator-lemma:
	formal/survivors/seq_params/run.sh lemma_rotator lemma-rotator rotator-lemma - prove pass

# the rotator as the tile reads it, with fin_valid low in reset as the tile drives it, and the issue front
# and the current node compared while they are read
proof-top-18: proof-rotator-lemma
	LEMMAS=rotator_front PROOF_ABC="orpos; scorr; pdr -v -T 900" $(CLOCK_GATES_CHECK) prove $(CLOCK_GATES_BUILD)/top-18 \
	  cfp_strike_rot strike_rot_reset_read_miter tests/survivors/mutant18_rot_head_full_reset.patch $(ROTATOR_RTL)

# the bare units, every output in every cycle: these pass when a difference is found
difference-tile-7:
	$(CLOCK_GATES_CHECK) differ $(CLOCK_GATES_BUILD)/unit-tile-7 cfp_strike_rot strike_rot_miter \
	  tests/survivors/tile7_rot_gate_term.patch $(ROTATOR_RTL)

difference-tile-97:
	$(CLOCK_GATES_CHECK) differ $(CLOCK_GATES_BUILD)/unit-tile-97 cfp_strike_rot strike_rot_miter \
	  tests/survivors/tile97_rot_gate_open.patch $(ROTATOR_RTL)

difference-top-18:
	$(CLOCK_GATES_CHECK) differ $(CLOCK_GATES_BUILD)/unit-top-18 cfp_strike_rot strike_rot_reset_miter \
	  tests/survivors/mutant18_rot_head_full_reset.patch $(ROTATOR_RTL)

difference-top-102:
	$(CLOCK_GATES_CHECK) differ $(CLOCK_GATES_BUILD)/unit-top-102 cfp_cma cma_miter \
	  tests/survivors/mutant102_cma_result_gate.patch $(CMA_RTL)

# the rotator and its reader, cfp_strike_acc, with every output compared in every cycle
path-tile-7:
	$(STRIKE_PATH_PROOF) $(CLOCK_GATES_CHECK) prove $(CLOCK_GATES_BUILD)/path-tile-7 strike_path strike_path_miter \
	  tests/survivors/tile7_rot_gate_term.patch $(STRIKE_PATH_RTL)

path-tile-97:
	$(STRIKE_PATH_PROOF) $(CLOCK_GATES_CHECK) prove $(CLOCK_GATES_BUILD)/path-tile-97 strike_path strike_path_miter \
	  tests/survivors/tile97_rot_gate_open.patch $(STRIKE_PATH_RTL)

# controls: real faults in the same units, run on the same miters; control-clock_gates passes only
# when every miter fails, and proof-clock_gates-control is the same proof, which must fail
control-clock_gates:
	GOLD_PATCH=$(CLOCK_GATES)/control_cordic_out_valid_reset.patch formal/survivors/seq_params/run.sh lemma_rotator \
	  lemma-rotator-control rotator-lemma - prove fail
	LEMMAS=rotator_front $(CLOCK_GATES_CHECK) differ $(CLOCK_GATES_BUILD)/control-reset cfp_strike_rot strike_rot_reset_read_miter \
	  $(CLOCK_GATES)/control_rot_head_next.patch $(ROTATOR_RTL)
	LEMMAS=rotator $(CLOCK_GATES_CHECK) differ $(CLOCK_GATES_BUILD)/control-rotator cfp_strike_rot strike_rot_read_miter \
	  $(CLOCK_GATES)/control_rot_gate_term.patch $(ROTATOR_RTL)
	$(CLOCK_GATES_CHECK) differ $(CLOCK_GATES_BUILD)/control-cma cfp_cma cma_read_miter \
	  $(CLOCK_GATES)/control_cma_result_gate.patch $(CMA_RTL)

proof-clock_gates-control:
	GOLD_PATCH=$(CLOCK_GATES)/control_cordic_out_valid_reset.patch formal/survivors/seq_params/run.sh lemma_rotator \
	  lemma-rotator-control rotator-lemma - prove pass
	LEMMAS=rotator_front PROOF_ABC="orpos; scorr; pdr -v -T 900" $(CLOCK_GATES_CHECK) prove $(CLOCK_GATES_BUILD)/control-reset \
	  cfp_strike_rot strike_rot_reset_read_miter $(CLOCK_GATES)/control_rot_head_next.patch $(ROTATOR_RTL)
	$(ROTATOR_PROOF) $(CLOCK_GATES_CHECK) prove $(CLOCK_GATES_BUILD)/control-rotator cfp_strike_rot strike_rot_read_miter \
	  $(CLOCK_GATES)/control_rot_gate_term.patch $(ROTATOR_RTL)
	$(CLOCK_GATES_CHECK) prove $(CLOCK_GATES_BUILD)/control-cma cfp_cma cma_read_miter \
	  $(CLOCK_GATES)/control_cma_result_gate.patch $(CMA_RTL)
