# testbench over seeds, core clock periods and register clock phases
SWEEP ?= full
SWEEP_JOBS ?= 4
SWEEP_TESTS ?=
SWEEP_OUT ?= $(BUILD)/sweep/$(SWEEP)
SWEEP_BENCH_OUT := $(BUILD)/sweep/bench
SWEEP_BENCH := $(SWEEP_BENCH_OUT)/bench/obj/bench
SWEEP_SOURCES := $(filter rtl/% tb/%,$(SOURCE_FILES)) designs/$(TOP).json signoff/$(TOP).toml

.PHONY: bench-sweep

# The bench binary is sign-off's own build. Its recorded command line alone does not rebuild it:
# the compiler then spends over half an hour on the largest generated file, which sign-off splits
# first. Sign-off's verdict on its own runs is left to the sweep, which repeats them among its cases.
$(SWEEP_BENCH): $(call src,$(SWEEP_SOURCES))
	@mkdir -p $(BUILD)/sweep
	rm -rf $(SWEEP_BENCH_OUT)
	signoff run signoff/$(TOP).toml --only bench --out $(SWEEP_BENCH_OUT) > $(BUILD)/sweep/bench.log 2>&1 || true
	@test -x $@ || { tail -n 5 $(BUILD)/sweep/bench.log; echo "FAIL no bench binary from sign-off's bench check"; exit 1; }

bench-sweep: $(SWEEP_BENCH) $(call src,scripts/bench_sweep.py)
	$(PYTHON) scripts/bench_sweep.py --bench $(SWEEP_BENCH) --sweep $(SWEEP) --tests "$(SWEEP_TESTS)" \
	  --jobs $(SWEEP_JOBS) --out $(SWEEP_OUT)
