# MUTANT PROOFS
# Each name is a patch under tests/cases/mutants. bad_write_data changes a
# written word and must fail: make mutant-proofs MUTANT_PROOFS=bad_write_data
MUTANT_PROOF_SCRIPT ?= tools/mutant_proofs.sh
MUTANT_PROOF_DIR ?= build/mutant_proofs
MUTANT_PROOFS ?= capture_phase_reset transform_write_select

.PHONY: mutant-proofs

mutant-proofs:
	THREADS=$(THREADS) $(MUTANT_PROOF_SCRIPT) $(MUTANT_PROOF_DIR) $(MUTANT_PROOFS)
