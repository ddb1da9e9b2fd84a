# The far end's rule for an SDF inside an open data frame, on scratch copies under build/: the
# design as written, a transmit side that starts a cut frame again at its SDF after the replay,
# and the rule without the cut-copy excuse of f1f9033. Passes only when the good copy passes,
# the spoiled one fails at that rule, and the older rule fails the good design on peak seed 6.
CUTCOPY := $(BUILD)/cutcopy
CUTCOPY_JOBS ?= $(THREADS)

.PHONY: cutcopy-check

cutcopy-check:
	$(PYTHON) scripts/scratch_bench.py --dir $(CUTCOPY)/good --jobs $(CUTCOPY_JOBS)
	$(PYTHON) scripts/scratch_bench.py --dir $(CUTCOPY)/spoiled --jobs $(CUTCOPY_JOBS) \
	  --edit rtl/sfe_tx.sv=tests/cutcopy/tx_restarts_cut_frame.sed
	$(PYTHON) scripts/scratch_bench.py --dir $(CUTCOPY)/rule_before --jobs $(CUTCOPY_JOBS) \
	  --edit tb/sfe_far_end.sv=tests/cutcopy/rule_before_f1f9033.sed
	$(PYTHON) tests/cutcopy/cutcopy_check.py --builds $(CUTCOPY) --jobs $(CUTCOPY_JOBS)
