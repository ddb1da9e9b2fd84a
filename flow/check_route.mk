# gate after detailed routing
# The gate reads what the flow has left and never starts the flow, so a missing database fails
# it. GATE_FINAL_<level> and GATE_REPORTS_<level> select other folders.
GATE_LEVELS ?= $(PORT) $(TOP)
GATE_MODES := func shift
GATE_CORNERS := slow fast
GATE_THREADS := 2
GATE_PENDING := tb/pending
GATE_VIEWS ?= $(PORT_VIEWS)
GATE_FINAL_$(PORT) ?= $(PORT_FINAL)
GATE_FINAL_$(TOP) ?= $(TOP_FINAL)
GATE_REPORTS_$(PORT) ?= $(BUILD)/$(PORT)/route/reports
GATE_REPORTS_$(TOP) ?= $(BUILD)/$(TOP)/route/reports

# run one session: level, log name, settings; the settings come last and may replace the defaults
define gate_session
	@mkdir -p $(BUILD)/$(1)/check/route_gate
	CHECK_LEVEL=$(1) CHECK_THREADS=$(GATE_THREADS) CHECK_OUT=$(BUILD)/$(1)/check/route_gate CHECK_PENDING=$(GATE_PENDING) $(3) \
	  /usr/bin/time -f "check time %e s, peak memory %M kB" $(PNR) scripts/check_route.tcl < /dev/null > $(BUILD)/$(1)/check/$(2).log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|PENDING|STALE|route gate)|^check time' $(BUILD)/$(1)/check/$(2).log; \
	  echo "$$status" > $(BUILD)/$(1)/check/$(2).status
endef

define gate_layout_rule
$(BUILD)/$(1)/check/route_gate_layout.status: $(call src,scripts/check_route.tcl scripts/unconstrained.tcl)
	$$(call gate_session,$(1),route_gate_layout,CHECK_DB=$(GATE_FINAL_$(1))/$(1).odb \
	  CHECK_DRC=$(GATE_REPORTS_$(1))/route_drc.rpt CHECK_MODES="$(GATE_MODES)" CHECK_CORNERS="$(GATE_CORNERS)")
endef

define gate_timing_rule
$(BUILD)/$(1)/check/route_gate_$(2)_$(3).status: $(call src,scripts/check_route.tcl scripts/unconstrained.tcl)
	$$(call gate_session,$(1),route_gate_$(2)_$(3),CHECK_MODE=$(2) CHECK_CORNER=$(3) \
	  CHECK_CELL_CORNER=$(CELL_CORNER_$(3)) CHECK_SRAM_CORNER=$(SRAM_CORNER_$(3)) CHECK_DB=$(GATE_FINAL_$(1))/$(1).odb \
	  CHECK_SPEF=$(GATE_FINAL_$(1))/$(1)_$(3).spef CHECK_SDC=$(call MODE_SDC_$(2),$(1)) CHECK_VIEWS=$(GATE_VIEWS))
endef

GATE_STATUS := $(foreach level,$(GATE_LEVELS),$(BUILD)/$(level)/check/route_gate_layout.status \
  $(foreach mode,$(GATE_MODES),$(foreach corner,$(GATE_CORNERS),$(BUILD)/$(level)/check/route_gate_$(mode)_$(corner).status)))
$(foreach level,$(PORT) $(TOP),$(eval $(call gate_layout_rule,$(level))))
$(foreach level,$(PORT) $(TOP),$(foreach mode,$(GATE_MODES),$(foreach corner,$(GATE_CORNERS),\
  $(eval $(call gate_timing_rule,$(level),$(mode),$(corner))))))

.PHONY: check-route-gate check-route-gate-bad $(GATE_STATUS)

check-route-gate: $(GATE_STATUS)
	! grep -vx 0 $^

# The gate on a spoiled copy of the partition: its layout with a pending list of its own, and
# the functional mode at the slow corner with spoiled constraints. Each session must fail, on
# at least the items below, with the listed item pending and the stale rows reported.
GATE_BAD := $(BUILD)/$(PORT)/check/route_bad

check-route-gate-bad: $(call src,scripts/check_route.tcl scripts/unconstrained.tcl) $(call src,tests/cases/route_bad.tcl)
	@mkdir -p $(GATE_BAD)
	rm -f $(GATE_BAD)/route_bad.odb
	CHECK_DB=$(GATE_FINAL_$(PORT))/$(PORT).odb CHECK_SDC=$(call MODE_SDC_func,$(PORT)) CHECK_BAD_DIR=$(GATE_BAD) \
	  $(PNR) tests/cases/route_bad.tcl < /dev/null > $(GATE_BAD)/spoil.log 2>&1
	test -e $(GATE_BAD)/route_bad.odb
	$(call gate_session,$(PORT),route_bad_layout,CHECK_OUT=$(GATE_BAD) CHECK_PENDING=$(GATE_BAD)/pending \
	  CHECK_DB=$(GATE_BAD)/route_bad.odb CHECK_DRC=$(GATE_REPORTS_$(PORT))/route_drc.rpt \
	  CHECK_MODES="$(GATE_MODES)" CHECK_CORNERS="$(GATE_CORNERS)")
	grep -qx 1 $(BUILD)/$(PORT)/check/route_bad_layout.status
	for item in macros supply-pins grid-VDD drc; do \
	  grep -q "^FAIL route-$(PORT)-$$item:" $(BUILD)/$(PORT)/check/route_bad_layout.log || { echo "no failure of $$item"; exit 1; }; \
	done
	grep -q '^PENDING route-$(PORT)-unrouted:' $(BUILD)/$(PORT)/check/route_bad_layout.log
	grep -q '^STALE route-$(PORT)-grid-VSS:' $(BUILD)/$(PORT)/check/route_bad_layout.log
	grep -q '^STALE route-$(PORT)-setup-slow-fnc:' $(BUILD)/$(PORT)/check/route_bad_layout.log
	$(call gate_session,$(PORT),route_bad_func_slow,CHECK_OUT=$(GATE_BAD) CHECK_PENDING=$(GATE_BAD)/pending \
	  CHECK_MODE=func CHECK_CORNER=slow CHECK_CELL_CORNER=$(CELL_CORNER_slow) CHECK_SRAM_CORNER=$(SRAM_CORNER_slow) \
	  CHECK_DB=$(GATE_FINAL_$(PORT))/$(PORT).odb CHECK_SPEF=$(GATE_FINAL_$(PORT))/$(PORT).spef CHECK_SDC=$(GATE_BAD)/route_bad.sdc)
	grep -qx 1 $(BUILD)/$(PORT)/check/route_bad_func_slow.status
	for item in unmatched-func unconstrained-func setup-slow-func hold-slow-func; do \
	  grep -q "^FAIL route-$(PORT)-$$item:" $(BUILD)/$(PORT)/check/route_bad_func_slow.log || { echo "no failure of $$item"; exit 1; }; \
	done
