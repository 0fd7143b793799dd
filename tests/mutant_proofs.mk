# ============================================================================
# mutant_proofs.mk
# Equivalence proofs of surviving slice mutants
# ============================================================================

# Standalone: make -f tests/mutant_proofs.mk mutant-proofs

PYTHON ?= python3

MUTANT_PROOF_DIR     ?= build/mutant_proofs
MUTANT_PROOF_TIMEOUT ?= 3600

# Proved mutants, and the controls that the same flow must refute
MUTANT_PROOFS  = engine_request_outside_moves table_busy_kind_bit_1_stuck_0
MUTANT_CONTROL = control_clear_step_2 control_guard_reachable

# Still undecided, so kept out of mutant-proofs
MUTANT_ATTEMPTS = lock_ok_stuck_1 control_engine_walk_stuck_0

MUTANT_TARGETS = $(addprefix mutant-proof-,$(MUTANT_PROOFS) $(MUTANT_CONTROL) $(MUTANT_ATTEMPTS))

.PHONY: mutant-proofs $(MUTANT_TARGETS)

mutant-proofs: $(addprefix mutant-proof-,$(MUTANT_PROOFS) $(MUTANT_CONTROL))

$(MUTANT_TARGETS): mutant-proof-%:
	$(PYTHON) scripts/prove_mutant.py $* --out $(MUTANT_PROOF_DIR) --timeout $(MUTANT_PROOF_TIMEOUT)
