# Equivalence proofs of mutants that no port can tell apart: make -f formal/mutants.mk
# The configurations find the mutated copies under build/formal/mutants, so BUILD_DIR stays build.

MUTANT_WORK = build/formal/mutants
MUTANTS = credit_ready_reset capture_gate_test_enable output_gate_test_enable stage_kind_hold stage_value_load

.PHONY: mutant-proofs

mutant-proofs:
	@for name in $(MUTANTS); do python3 formal/mutants/mutate.py $$name $(MUTANT_WORK)/$$name || exit 1; done
	sh formal/mutants/prove.sh $(MUTANT_WORK)/runs $(PROOFS)
