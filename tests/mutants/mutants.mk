# PROOFS FOR SURVIVING MUTANTS
# Survivors 5 (prefix_sums, prefix_search) and 106 (pilot_drift, estimator_drift) are equal at the
# ports, and the second staging entry that survivor 92 changes is never filled at the specified
# clocks (staging).
MUTANT_RTL       ?= rtl
MUTANT_PROVE     ?= tests/mutants/prove.sh
MUTANT_PROOF_DIR ?= $(or $(CHECKS_DIR),build/checks)/mutant_proofs
MUTANT_PROOFS    ?= prefix_sums:offset0 prefix_sums:offset1 prefix_sums:offset2 prefix_sums:offset3 \
                    prefix_search pilot_drift estimator_drift staging

.PHONY: mutant-proofs mutant-proofs-bad
mutant-proofs:
	MUTANT_RTL=$(MUTANT_RTL) $(MUTANT_PROVE) $(MUTANT_PROOF_DIR) $(MUTANT_PROOFS)

# the sum proof must not pass with sign-off mutant 9, which the timing run catches
mutant-proofs-bad:
	MUTANT_RTL=$(MUTANT_RTL) $(MUTANT_PROVE) --expect-fail $(MUTANT_PROOF_DIR)/bad prefix_sums:caught
