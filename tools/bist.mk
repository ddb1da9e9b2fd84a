BIST := $(BUILD)/bist
BIST_THREADS := 2
BIST_TOP_NETLIST := $(BUILD)/$(TOP)/final/$(TOP).v
BIST_PORT_NETLIST := $(BUILD)/$(PORT)/final/$(PORT).v
BIST_TOP_SPEF := $(BUILD)/$(TOP)/final/$(TOP).spef
BIST_PORT_SPEF := $(BUILD)/$(PORT)/final/$(PORT).spef
BIST_LAYOUT := $(BIST_TOP_NETLIST) $(BIST_PORT_NETLIST) $(BIST_TOP_SPEF) $(BIST_PORT_SPEF)
BIST_BENCH := rtl/sfe_pkg.sv tests/bist/hekat_sfe_bist_tb.sv
BIST_FAILED := u_port0 retry, u_port1 receive even, u_port2 receive odd, u_port3 transmit

# The layouts are order-only prerequisites, and only while they are missing, so that this check
# never starts a layout build of its own; the delays are written again on every call.
BIST_MISSING := $(filter-out $(wildcard $(BIST_LAYOUT)),$(BIST_LAYOUT))

.PHONY: bist-sim bist-sdf-slow bist-sdf-fast bist-sim-slow bist-sim-fast bist-sim-bad

bist-sim: bist-sim-slow bist-sim-fast bist-sim-bad

bist-sdf-slow bist-sdf-fast: bist-sdf-%: $(call src,tests/bist/write_sdf.tcl) | $(BIST_MISSING)
	@mkdir -p $(BIST)
	@for file in $(BIST_LAYOUT); do echo "$$file of $$(date -r $$file '+%F %T')"; done
	BIST_CORNER=$* BIST_DIR=$(BIST) BIST_THREADS=$(BIST_THREADS) BIST_SDC=$(call flow_sdc,$(TOP)) \
	  BIST_TOP_NETLIST=$(BIST_TOP_NETLIST) BIST_PORT_NETLIST=$(BIST_PORT_NETLIST) \
	  BIST_TOP_SPEF=$(BIST_TOP_SPEF) BIST_PORT_SPEF=$(BIST_PORT_SPEF) BIST_SDF=$(BIST)/$(TOP)_$*.sdf \
	  $(RUN_TIME) $(PNR) -exit tests/bist/write_sdf.tcl < /dev/null > $(BIST)/sdf_$*.log 2>&1 \
	  || { tail -n 20 $(BIST)/sdf_$*.log; exit 1; }
	@grep -E '^written|^run time' $(BIST)/sdf_$*.log
	@grep -q '^written .* 1024 access arcs copied' $(BIST)/sdf_$*.log

# one run: log name, corner, delay triple, extra arguments; the verdict lines are shown and the
# status kept, and the annotation must have matched every cell and row
define bist_run
	$(RUN_TIME) $(SIM) sim $(CELL_MODELS) $(SRAM_MODELS) $(BIST_PORT_NETLIST) $(BIST_TOP_NETLIST) $(BIST_BENCH) \
	  --top hekat_sfe_bist_tb --threads $(BIST_THREADS) --seed 1 -sdf $(3):hekat_sfe_bist_tb.dut=$(BIST)/$(TOP)_$(2).sdf \
	  -tchk_xgen -tchk_report $(BIST)/$(1).violations $(4) < /dev/null > $(BIST)/$(1).log 2>&1; echo $$? > $(BIST)/$(1).status
	@grep -E '^\[sdf\]|^forced|^resets|^STATUS|^BIST_RESULT|^failed|^start|^(PASS|FAIL)|FATAL|^\[tchk\]|run time' $(BIST)/$(1).log
	@grep -q '^\[sdf\] .* (0 not found, 0 CELLTYPE mismatch).* 0 unresolved).* parse errors 0;' $(BIST)/$(1).log \
	  || { echo "FAIL $(1): the delays were not annotated in full"; exit 1; }
endef

bist-sim-slow: bist-sdf-slow
	$(call bist_run,good_slow,slow,max)
	@grep -qx 0 $(BIST)/good_slow.status
	@grep -q '^PASS memory BIST' $(BIST)/good_slow.log
	@grep -q '^\[tchk\] .*: 0 violation(s)' $(BIST)/good_slow.log

bist-sim-fast: bist-sdf-fast
	$(call bist_run,good_fast,fast,min)
	@grep -qx 0 $(BIST)/good_fast.status
	@grep -q '^PASS memory BIST' $(BIST)/good_fast.log
	@grep -q '^\[tchk\] .*: 0 violation(s)' $(BIST)/good_fast.log

# one read data bit of one SRAM in each partition held; the run must fail and name exactly those four
bist-sim-bad: bist-sdf-slow
	$(call bist_run,stuck_slow,slow,max,+stuck)
	@grep -qx 1 $(BIST)/stuck_slow.status
	@grep -q '^FATAL: .*FAIL memory BIST' $(BIST)/stuck_slow.log
	@grep -qx 'failed SRAMs: $(BIST_FAILED)' $(BIST)/stuck_slow.log
	@grep -qx 'BIST_RESULT 0x00008421' $(BIST)/stuck_slow.log
