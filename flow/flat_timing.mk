# flat timing of both levels
FLAT_TOP_DIR ?= $(TOP_FINAL)
FLAT_PORT_DIR ?= $(PORT_FINAL)
FLAT_OUT := $(BUILD)/$(TOP)/check
FLAT_THREADS := 4
FLAT_TIME_LIMIT := 1800
FLAT_MODES := func shift
FLAT_CORNERS := slow fast
FLAT_SDC_func := $(call flow_sdc,$(TOP))
FLAT_SDC_shift := $(SDC_ROOT)/$(TOP)_shift.sdc
FLAT_INPUTS := $(call src,scripts/flat_timing.tcl scripts/unconstrained.tcl) $(FLAT_TOP_DIR)/$(TOP).v $(FLAT_PORT_DIR)/$(PORT).v \
  $(foreach corner,$(FLAT_CORNERS),$(FLAT_TOP_DIR)/$(TOP)_$(corner).spef $(FLAT_PORT_DIR)/$(PORT)_$(corner).spef) $(call src,$(SDC_ROOT)/$(TOP)_io.sdc $(SDC_ROOT)/$(TOP)_drive.sdc $(SDC_ROOT)/$(TOP)_func.sdc)

# one run: log name, mode, corner, settings that replace the defaults. A log without the closing
# count gets status 2, since the router can stop on a script error with status 0.
define flat_timing_run
	@mkdir -p $(FLAT_OUT)
	CHECK_LEVEL=$(TOP) CHECK_PORT=$(PORT) CHECK_MODE=$(2) CHECK_CORNER=$(3) CHECK_SDC=$(FLAT_SDC_$(2)) CHECK_REFERENCE=$(FLAT_OUT)/port_reference_$(2)_$(3).txt \
	  CHECK_CELL_CORNER=$(CELL_CORNER_$(3)) CHECK_SRAM_CORNER=$(SRAM_CORNER_$(3)) CHECK_THREADS=$(FLAT_THREADS) \
	  CHECK_TOP_NETLIST=$(FLAT_TOP_DIR)/$(TOP).v CHECK_TOP_SPEF=$(FLAT_TOP_DIR)/$(TOP)_$(3).spef \
	  CHECK_PORT_NETLIST=$(FLAT_PORT_DIR)/$(PORT).v CHECK_PORT_SPEF=$(FLAT_PORT_DIR)/$(PORT)_$(3).spef $(4) \
	  /usr/bin/time -f "check time %e s, peak memory %M kB" timeout $(FLAT_TIME_LIMIT) \
	  $(PNR) scripts/flat_timing.tcl < /dev/null > $(FLAT_OUT)/$(1).log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && ! grep -q '^$(TOP) flat $(2) $(3): [0-9]* checks, 0 failed$$' $(FLAT_OUT)/$(1).log; then status=2; fi; \
	  grep -E '^(PASS|FAIL)|checks, |^check time|^Command' $(FLAT_OUT)/$(1).log; \
	  echo "$$status" > $(FLAT_OUT)/$(1).status
endef

# the register that the top timed alone counts its port budgets from, for each mode and corner
define port_reference_rule
$(FLAT_OUT)/port_reference_$(1)_$(2).txt: $(call src,scripts/port_reference.tcl) $(FLAT_TOP_DIR)/$(TOP).v $(FLAT_TOP_DIR)/$(TOP)_$(2).spef \
  $(PORT_VIEWS)/$(PORT)_$(2).lib $(call src,$(FLAT_SDC_$(1))) $(call src,$(SDC_ROOT)/$(TOP)_io.sdc)
	@mkdir -p $(FLAT_OUT)
	rm -f $$@
	CHECK_LEVEL=$(TOP) CHECK_PORT=$(PORT) CHECK_CORNER=$(2) CHECK_SDC=$(FLAT_SDC_$(1)) CHECK_THREADS=$(FLAT_THREADS) \
	  CHECK_CELL_CORNER=$(CELL_CORNER_$(2)) CHECK_SRAM_CORNER=$(SRAM_CORNER_$(2)) CHECK_VIEWS=$(PORT_VIEWS) \
	  CHECK_TOP_NETLIST=$(FLAT_TOP_DIR)/$(TOP).v CHECK_TOP_SPEF=$(FLAT_TOP_DIR)/$(TOP)_$(2).spef CHECK_REFERENCE=$$@ \
	  $(PNR) scripts/port_reference.tcl < /dev/null > $(FLAT_OUT)/port_reference_$(1)_$(2).log 2>&1 \
	  || { tail -n 20 $(FLAT_OUT)/port_reference_$(1)_$(2).log; rm -f $$@; exit 1; }
	grep 'budgets count from' $(FLAT_OUT)/port_reference_$(1)_$(2).log
	test -s $$@
endef

define flat_timing_rule
$(FLAT_OUT)/flat_timing_$(1)_$(2).status: $(FLAT_INPUTS) $(call src,$(FLAT_SDC_$(1))) $(FLAT_OUT)/port_reference_$(1)_$(2).txt
	$$(call flat_timing_run,flat_timing_$(1)_$(2),$(1),$(2))
endef

FLAT_STATUS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_OUT)/flat_timing_$(mode)_$(corner).status))
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call port_reference_rule,$(mode),$(corner)))))
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_timing_rule,$(mode),$(corner)))))

.PHONY: check-flat-timing check-flat-timing-bad $(FLAT_STATUS)

check-flat-timing: $(FLAT_STATUS)
	! grep -vx 0 $^

# a partition SPEF with one net 10,000 times as resistive; the run must fail at its endpoint
FLAT_BAD_SPEF := $(FLAT_OUT)/flat_timing_bad.spef

check-flat-timing-bad: $(FLAT_INPUTS) $(call src,$(FLAT_SDC_func)) $(FLAT_OUT)/port_reference_func_slow.txt $(call src,tests/cases/flat_timing_bad.tcl)
	@mkdir -p $(FLAT_OUT)
	rm -f $(FLAT_BAD_SPEF) $(FLAT_BAD_SPEF).endpoint
	CHECK_PORT=$(PORT) CHECK_CELL_CORNER=$(CELL_CORNER_slow) CHECK_SRAM_CORNER=$(SRAM_CORNER_slow) \
	  CHECK_PORT_NETLIST=$(FLAT_PORT_DIR)/$(PORT).v CHECK_PORT_SPEF=$(FLAT_PORT_DIR)/$(PORT)_slow.spef CHECK_BAD_SPEF=$(FLAT_BAD_SPEF) \
	  $(PNR) tests/cases/flat_timing_bad.tcl < /dev/null > $(FLAT_OUT)/flat_timing_bad_spef.log 2>&1
	test -s $(FLAT_BAD_SPEF).endpoint
	$(call flat_timing_run,flat_timing_bad,func,slow,CHECK_PORT_SPEF=$(FLAT_BAD_SPEF))
	grep -qx 1 $(FLAT_OUT)/flat_timing_bad.status
	! grep -q '^PASS .* inside setup ' $(FLAT_OUT)/flat_timing_bad.log
	grep '^FAIL .* inside setup ' $(FLAT_OUT)/flat_timing_bad.log | grep -qF "/$$(cat $(FLAT_BAD_SPEF).endpoint)"
