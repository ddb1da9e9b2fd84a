CHECKS := $(BUILD)/checks
CHECK_THREADS := 4
CHECK_LEVELS := $(PORT) $(TOP)
CHECK_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_SRAM := RM_IHPSG13_2P_512x32_c2_bm_bist
CELL_MODELS := $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SRAM_MODELS := $(CHECK_KIT)/sg13g2_sram/verilog/$(CHECK_SRAM).v \
  $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
SIM_OPTIONS := -DFUNCTIONAL -nospecify --threads $(CHECK_THREADS) --seed 1
RUN_TIME := /usr/bin/time -f "run time %e s, peak memory %M kB"

# Netlists: the final one once the flow has finished a level, else one written from the newest
# database of its stages. CHECK_DB_<level> or CHECK_NETLIST_<level> on the command line names another.
newest_database = $(firstword $(shell ls -t $(wildcard $(BUILD)/$(1)/final/$(1).odb $(BUILD)/$(1)/route/*.odb \
  $(BUILD)/$(1)/place/8_placed.odb) 2>/dev/null))
last_netlist = $(if $(filter %/final/$(1).odb,$(CHECK_DB_$(1))),$(BUILD)/$(1)/final/$(1).v,$(CHECKS)/netlists/$(1).v)
CHECK_DB_$(PORT) ?= $(call newest_database,$(PORT))
CHECK_DB_$(TOP) ?= $(call newest_database,$(TOP))
CHECK_NETLIST_$(PORT) ?= $(call last_netlist,$(PORT))
CHECK_NETLIST_$(TOP) ?= $(call last_netlist,$(TOP))
CHECK_SCAN_REPORT_$(PORT) ?= $(BUILD)/$(PORT)/place/scan_chains.txt
CHECK_SCAN_REPORT_$(TOP) ?= $(BUILD)/$(TOP)/place/scan_chains.txt

.PHONY: checks xcheck xcheck-rtl xcheck-netlist xcheck-bad scan-sim scan-sim-bad equiv \
  $(addprefix check-netlist-,$(CHECK_LEVELS)) $(addprefix scan-sim-,$(CHECK_LEVELS)) $(addprefix equiv-,$(CHECK_LEVELS))

checks: xcheck xcheck-bad scan-sim scan-sim-bad equiv

$(addprefix check-netlist-,$(CHECK_LEVELS)): check-netlist-%:
	@mkdir -p $(CHECKS)/netlists
	@rm -f $(CHECKS)/netlists/$*.source
	@if [ "$(CHECK_NETLIST_$*)" = "$(CHECKS)/netlists/$*.v" ]; then \
	  rm -f $(CHECK_NETLIST_$*); \
	  test -n "$(CHECK_DB_$*)" || { echo "FAIL no database of $*"; exit 1; }; \
	  CHECK_DB=$(CHECK_DB_$*) CHECK_NETLIST=$(CHECK_NETLIST_$*) \
	    $(PNR) tests/scan/write_netlist.tcl < /dev/null > $(CHECKS)/netlists/$*.log 2>&1; \
	  echo "$* netlist $(CHECK_NETLIST_$*), written from $(CHECK_DB_$*) of $$(date -r $(CHECK_DB_$*) '+%F %T')" \
	    > $(CHECKS)/netlists/$*.source; \
	else \
	  echo "$* netlist $(CHECK_NETLIST_$*) of $$(date -r $(CHECK_NETLIST_$*) '+%F %T' 2>/dev/null)" \
	    > $(CHECKS)/netlists/$*.source; \
	fi
	@test -s "$(CHECK_NETLIST_$*)" || { echo "FAIL no netlist of $*: $(CHECK_NETLIST_$*)"; exit 1; }
	@cat $(CHECKS)/netlists/$*.source

# four-state simulation from reset: one run on the RTL, one on the netlists, and one on a copy
# of the top's netlist whose m_axis_tvalid floats, which must fail
XCHECK := $(CHECKS)/xcheck
XCHECK_BENCH := tests/xcheck/sfe_port_xcheck.sv tests/xcheck/hekat_sfe_xcheck_tb.sv
XCHECK_NETLISTS = rtl/sfe_pkg.sv $(CHECK_NETLIST_$(PORT))

# run one simulation: log name, design files; the verdict lines are shown and the status kept
define xcheck_run
	@mkdir -p $(XCHECK)
	$(RUN_TIME) $(SIM) sim $(CELL_MODELS) $(SRAM_MODELS) $(2) $(XCHECK_BENCH) --top hekat_sfe_xcheck_tb $(SIM_OPTIONS) \
	  < /dev/null > $(XCHECK)/$(1).log 2>&1; echo $$? > $(XCHECK)/$(1).status
	@grep -E '^(PASS|FAIL)|FATAL|unknown or floating|run time' $(XCHECK)/$(1).log | head -n 12
endef

xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl:
	$(call xcheck_run,rtl,$(TOP_RTL))
	@grep -qx 0 $(XCHECK)/rtl.status
	@grep -q '^PASS control outputs' $(XCHECK)/rtl.log

xcheck-netlist: check-netlist-$(PORT) check-netlist-$(TOP)
	$(call xcheck_run,netlist,$(XCHECK_NETLISTS) $(CHECK_NETLIST_$(TOP)))
	@grep -qx 0 $(XCHECK)/netlist.status
	@grep -q '^PASS control outputs' $(XCHECK)/netlist.log

xcheck-bad: check-netlist-$(PORT) check-netlist-$(TOP) $(call src,tests/xcheck/undrive.tcl)
	@mkdir -p $(XCHECK)
	tclsh tests/xcheck/undrive.tcl $(CHECK_NETLIST_$(TOP)) $(XCHECK)/$(TOP)_undriven.v m_axis_tvalid
	$(call xcheck_run,bad,$(XCHECK_NETLISTS) $(XCHECK)/$(TOP)_undriven.v)
	@grep -qx 1 $(XCHECK)/bad.status
	@grep -q 'unknown or floating: m_axis_tvalid' $(XCHECK)/bad.log

# scan shift through every chain of each level, the top with the partition's netlist in its four
# places, and once through a partition whose chain 1 is opened halfway, which must fail
SCAN := $(CHECKS)/scan
SCAN_BENCH := tests/scan/scan_flush.sv

# run one shift: log name, design files, testbench, chain lengths
define scan_run
	@mkdir -p $(SCAN)
	$(RUN_TIME) $(SIM) sim $(CELL_MODELS) $(SRAM_MODELS) $(2) $(SCAN_BENCH) tests/scan/$(3).sv --top $(3) $(SIM_OPTIONS) \
	  +lengths=$(4) < /dev/null > $(SCAN)/$(1).log 2>&1; echo $$? > $(SCAN)/$(1).status
	@grep -E '^(PASS|FAIL)|FATAL|run time' $(SCAN)/$(1).log
endef

scan-sim: $(addprefix scan-sim-,$(CHECK_LEVELS))

scan-sim-$(PORT): check-netlist-$(PORT) $(call src,tests/scan/chain_lengths.tcl)
	@mkdir -p $(SCAN)
	tclsh tests/scan/chain_lengths.tcl $(CHECK_SCAN_REPORT_$(PORT)) $(CHECK_NETLIST_$(PORT)) > $(SCAN)/$(PORT).lengths
	$(call scan_run,$(PORT),$(CHECK_NETLIST_$(PORT)),$(PORT)_scan_tb,$(SCAN)/$(PORT).lengths)
	@grep -qx 0 $(SCAN)/$(PORT).status
	@grep -q '^PASS scan shift' $(SCAN)/$(PORT).log

scan-sim-$(TOP): check-netlist-$(PORT) check-netlist-$(TOP) $(call src,tests/scan/chain_lengths.tcl)
	@mkdir -p $(SCAN)
	tclsh tests/scan/chain_lengths.tcl $(CHECK_SCAN_REPORT_$(TOP)) $(CHECK_NETLIST_$(TOP)) \
	  $(CHECK_SCAN_REPORT_$(PORT)) $(CHECK_NETLIST_$(PORT)) > $(SCAN)/$(TOP).lengths
	$(call scan_run,$(TOP),$(CHECK_NETLIST_$(PORT)) $(CHECK_NETLIST_$(TOP)),$(TOP)_scan_tb,$(SCAN)/$(TOP).lengths)
	@grep -qx 0 $(SCAN)/$(TOP).status
	@grep -q '^PASS scan shift' $(SCAN)/$(TOP).log

scan-sim-bad: check-netlist-$(PORT) $(call src,tests/scan/chain_lengths.tcl) $(call src,tests/scan/break_chain.tcl)
	@mkdir -p $(SCAN)
	tclsh tests/scan/chain_lengths.tcl $(CHECK_SCAN_REPORT_$(PORT)) $(CHECK_NETLIST_$(PORT)) > $(SCAN)/bad.lengths
	tclsh tests/scan/break_chain.tcl $(CHECK_NETLIST_$(PORT)) $(SCAN)/$(PORT)_broken.v 1
	$(call scan_run,bad,$(SCAN)/$(PORT)_broken.v,$(PORT)_scan_tb,$(SCAN)/bad.lengths)
	@grep -qx 1 $(SCAN)/bad.status
	@grep -q '^FAIL chain 1:' $(SCAN)/bad.log
	@test $$(grep -c '^PASS chain [023]:' $(SCAN)/bad.log) -eq 3

# Equivalence of each level's netlist with its RTL in functional mode, scan held off and the
# scan outputs taken off both sides. The checker refuses paths through symbolic links and
# inputs in its working folder, so it runs in the real folder with its inputs in in/.
EQUIV := $(or $(realpath $(BUILD)),$(abspath $(BUILD)))/checks/equiv
EQUIV_BUDGET := 3600
CHECK_CELL_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CHECK_SRAM_LIB := $(CHECK_KIT)/sg13g2_sram/lib/$(CHECK_SRAM)_slow_1p08V_125C.lib
EQUIV_RTL_$(PORT) = $(PORT_RTL)
EQUIV_RTL_$(TOP) = $(TOP_RTL)
EQUIV_LIBS_$(PORT) := $(CHECK_CELL_LIB) $(CHECK_SRAM_LIB)
EQUIV_LIBS_$(TOP) := $(CHECK_CELL_LIB)
EQUIV_BOXES_$(TOP) := --blackbox $(PORT)

equiv: $(addprefix equiv-,$(CHECK_LEVELS))

$(addprefix equiv-,$(CHECK_LEVELS)): equiv-%: check-netlist-% $(call src,tools/eqcheck/job.tcl) $(call src,tools/eqcheck/without_scan_out.tcl)
	rm -rf $(EQUIV)/$*
	mkdir -p $(EQUIV)/$*/in
	tclsh tools/eqcheck/without_scan_out.tcl $(CHECK_NETLIST_$*) $(EQUIV)/$*/in/net.v
	@test -d $(BUILD)/$*/synth/stages || { echo "FAIL no synthesis stages of $*"; exit 1; }
	cp -r $(BUILD)/$*/synth/stages $(EQUIV)/$*/in/stages
	$(SYNTH) ref --top $* $(addprefix --lib ,$(EQUIV_LIBS_$*)) $(EQUIV_BOXES_$*) --remove-port scan_out \
	  --findings $(EQUIV)/$*/in/ref.findings -o $(EQUIV)/$*/in/ref.v $(EQUIV_RTL_$*) > $(EQUIV)/$*/ref.log 2>&1 \
	  || { tail -n 20 $(EQUIV)/$*/ref.log; exit 1; }
	tclsh tools/eqcheck/job.tcl $* "$$(jq -r '.clocks[].port' designs/$*.json)" $(EQUIV_BUDGET) $(CHECK_THREADS) \
	  $(EQUIV_LIBS_$*) > $(EQUIV)/$*/job.yaml
	cd $(EQUIV)/$* && $(RUN_TIME) $(EQ) --config job.yaml < /dev/null > run.log 2>&1; echo $$? > $(EQUIV)/$*/status
	@grep -E 'Verdict|run time' $(EQUIV)/$*/run.log
	@grep -qx 0 $(EQUIV)/$*/status
