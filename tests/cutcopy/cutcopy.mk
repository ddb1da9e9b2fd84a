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
	$(PYTHON) tests/cutcopy/cutcopy_check.py --builds $(CUTCOPY) --set check --jobs $(CUTCOPY_JOBS)

# The same spoiled transmit side where the broadcast that the NACK names ended inside the data
# frame, so the replay starts at that frame's SDF and accepts the broadcast inside its copy. The
# rule excuses the restarted SDF there, since the copy began while the NACK was outstanding, and
# this target fails until the bench tells that copy from a cut copy (run record cutcopy-1).
.PHONY: cutcopy-replayed-broadcast

cutcopy-replayed-broadcast:
	$(PYTHON) scripts/scratch_bench.py --dir $(CUTCOPY)/directed_good --jobs $(CUTCOPY_JOBS) \
	  --edit tb/hekat_sfe_tb.sv=tests/cutcopy/hekat_sfe_tb.sed \
	  --add tests/cutcopy/replayed_broadcast_test.svh=tb/replayed_broadcast_test.svh
	$(PYTHON) scripts/scratch_bench.py --dir $(CUTCOPY)/directed_spoiled --jobs $(CUTCOPY_JOBS) \
	  --edit tb/hekat_sfe_tb.sv=tests/cutcopy/hekat_sfe_tb.sed \
	  --add tests/cutcopy/replayed_broadcast_test.svh=tb/replayed_broadcast_test.svh \
	  --edit rtl/sfe_tx.sv=tests/cutcopy/tx_restarts_cut_frame.sed
	$(PYTHON) scripts/scratch_bench.py --dir $(CUTCOPY)/directed_spoiled_rule_before --jobs $(CUTCOPY_JOBS) \
	  --edit tb/hekat_sfe_tb.sv=tests/cutcopy/hekat_sfe_tb.sed \
	  --add tests/cutcopy/replayed_broadcast_test.svh=tb/replayed_broadcast_test.svh \
	  --edit rtl/sfe_tx.sv=tests/cutcopy/tx_restarts_cut_frame.sed \
	  --edit tb/sfe_far_end.sv=tests/cutcopy/rule_before_f1f9033.sed
	$(PYTHON) tests/cutcopy/cutcopy_check.py --builds $(CUTCOPY) --set replayed_broadcast --jobs $(CUTCOPY_JOBS)
