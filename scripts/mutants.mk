# MUTANT PROOFS
# Each name is a patch under tests/cases/mutants, and the list holds every
# proof that is decided, with the top's check of the window rules that the
# partition proofs take. The bad_* patches change a word that a reader takes,
# the memory clock's enable or a window at the top, and each must fail when
# named here.
MUTANT_PROOF_SCRIPT ?= tools/mutant_proofs.sh
MUTANT_PROOF_DIR ?= build/mutant_proofs
MUTANT_PROOFS ?= capture_phase_reset transform_write_select owner_transform_reset twiddle_hold_bit \
  twiddle_load_always bank1_read_due fill_pair_address bank_b_en_reset top_window_rules \
  bin_valid_latency take_average take_transform take_readout

.PHONY: mutant-proofs

mutant-proofs:
	THREADS=$(THREADS) $(MUTANT_PROOF_SCRIPT) $(MUTANT_PROOF_DIR) $(MUTANT_PROOFS)
