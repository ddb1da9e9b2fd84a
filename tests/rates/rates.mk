# One port's transmit rate against the number of channels with frames waiting, on a scratch copy
# of the bench with its own test added; the table goes to build/rates/tx_rates.txt.
RATES := $(BUILD)/rates
RATES_JOBS ?= $(THREADS)

.PHONY: tx-rates

tx-rates:
	$(PYTHON) scripts/scratch_bench.py --dir $(RATES)/bench --jobs $(RATES_JOBS) \
	  --edit tb/hekat_sfe_tb.sv=tests/rates/hekat_sfe_tb.sed --add tests/rates/rates_test.svh=tb/rates_test.svh
	$(PYTHON) tests/rates/tx_rates.py --bench $(RATES)/bench --jobs $(RATES_JOBS) --out $(RATES)
