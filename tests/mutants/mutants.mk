# Own proofs for mutants that sign-off's mutant check leaves as survivors: the partition with the
# mutant in place is proved equal to the partition as written. Each proof has a spoiled edit
# that changes the function, and passes only if the proof fails there.
MUTANT_PROOFS := $(BUILD)/checks/mutants
MUTANT_PORT_RTL := $(shell jq -r '.files[]' designs/$(PORT).json)

.PHONY: prove-mutants prove-mutants-bad

# top's control mutant: sfe_retry, '~link_clear' stuck at 1 in lookup_valid
prove-mutants:
	tests/mutants/prove.sh $(PORT) rtl/sfe_retry.sv tests/mutants/retry_lookup_valid.sed \
	  $(MUTANT_PROOFS)/retry_lookup_valid $(MUTANT_PORT_RTL)

prove-mutants-bad:
	! tests/mutants/prove.sh $(PORT) rtl/sfe_retry.sv tests/mutants/retry_lookup_valid_bad.sed \
	  $(MUTANT_PROOFS)/retry_lookup_valid_bad $(MUTANT_PORT_RTL)
	grep -q 'lookup_valid' $(MUTANT_PROOFS)/retry_lookup_valid_bad/prove.log
