# MUTANT PROOFS
# Each name is a patch under tests/cases/mutants. bad_write_data and
# bad_twiddle_read change a word that a reader takes, and bad_bank1_read_due
# changes the memory clock's enable. All three must fail.
MUTANT_PROOF_SCRIPT ?= tools/mutant_proofs.sh
MUTANT_PROOF_DIR ?= build/mutant_proofs
MUTANT_PROOFS ?= capture_phase_reset transform_write_select twiddle_hold_bit twiddle_load_always \
  bank1_read_due owner_transform_reset

.PHONY: mutant-proofs

mutant-proofs:
	THREADS=$(THREADS) $(MUTANT_PROOF_SCRIPT) $(MUTANT_PROOF_DIR) $(MUTANT_PROOFS)
