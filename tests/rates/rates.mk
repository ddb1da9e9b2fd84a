# One port's transmit rate against the number of channels with frames waiting, on a scratch copy
# of the bench with its own test added; the table goes to build/rates/tx_rates.txt.
RATES := $(BUILD)/rates
RATES_JOBS ?= $(THREADS)

.PHONY: tx-rates

tx-rates:
	$(PYTHON) scripts/scratch_bench.py --dir $(RATES)/bench --jobs $(RATES_JOBS) \
	  --edit tb/hekat_sfe_tb.sv=tests/rates/hekat_sfe_tb.sed --add tests/rates/rates_test.svh=tb/rates_test.svh
	$(PYTHON) tests/rates/tx_rates.py --bench $(RATES)/bench --jobs $(RATES_JOBS) --out $(RATES)

# The workload with its port order (+src_order), channel limit (+src_vc_depth) and the far ends'
# NACKs (+far_nacks) varied, at both grades' periods, seeds 1 to 4, on two scratch benches that
# count s_axis and each lane in the window, one of them at NUM_VC = 4. The two builds take 8 to 15
# minutes and the 128 runs under a minute, so CI does not run it. A line rate under its limit is a
# figure of the table; a run fails the target only when a figure is missing or unparsed, a check
# other than the two line rates fails (or, without NACKs, the count of NACKs measured), or its
# replays do not match its NACK setting.
# Table in build/rates/workload/workload_rates.txt.
WORKLOAD_RATES := $(RATES)/workload
WORKLOAD_EDIT := --edit tb/hekat_sfe_tb.sv=tests/rates/workload_window.sed

.PHONY: workload-rates

workload-rates:
	$(PYTHON) scripts/scratch_bench.py --dir $(WORKLOAD_RATES)/vc16 --jobs $(RATES_JOBS) $(WORKLOAD_EDIT)
	$(PYTHON) scripts/scratch_bench.py --dir $(WORKLOAD_RATES)/vc4 --jobs $(RATES_JOBS) $(WORKLOAD_EDIT) \
	  --edit rtl/sfe_pkg.sv=tests/rates/num_vc_4.sed
	$(PYTHON) tests/rates/workload_rates.py --jobs $(RATES_JOBS) --out $(WORKLOAD_RATES) \
	  --bench 16=$(WORKLOAD_RATES)/vc16/bench/bench/obj/bench --bench 4=$(WORKLOAD_RATES)/vc4/bench/bench/obj/bench
