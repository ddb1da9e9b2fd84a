# functional ECO of release 1.3 on the layouts of release 1.2
BASE_BUILD := build/base

ifdef BASE

.PHONY: base-layouts

base-layouts: $(PORT_FINAL)/$(PORT).odb $(TOP_FINAL)/$(TOP).odb $(PORT_VIEWS)/$(PORT).lef

else

.PHONY: base FORCE

# release 1.2's layouts, from its own tree; make runs there each time and redoes only what changed
BASE_FILES := $(foreach level,$(PORT) $(TOP),$(BASE_BUILD)/$(level)/final/$(level).odb $(BASE_BUILD)/$(level)/final/$(level).def \
  $(BASE_BUILD)/$(level)/final/$(level).v $(BASE_BUILD)/$(level)/synth/$(level).v $(BASE_BUILD)/$(level)/place/scan_chains.txt) \
  $(BASE_BUILD)/$(PORT)/views/$(PORT).lef

base: $(BASE_FILES)

$(BASE_FILES) &: FORCE
	$(MAKE) BASE=1 base-layouts

FORCE:

# The fixes as cells and connections, from release 1.2's final netlist and the synthesized
# netlist of this RTL, placed and routed on release 1.2's final partition.
ECO_LIBERTY := $(CHECK_CELL_LIB) $(CHECK_SRAM_LIB)
ECO_PORT_PATCH := $(BUILD)/$(PORT)/route/functional_eco.tcl

$(ECO_PORT_PATCH): $(PORT_SYNTH)/$(PORT).v $(BASE_BUILD)/$(PORT)/final/$(PORT).v $(BASE_BUILD)/$(PORT)/final/$(PORT).def \
  $(call src,scripts/eco_patch.py)
	@mkdir -p $(@D)
	$(PYTHON) scripts/eco_patch.py --patched $(PORT_SYNTH)/$(PORT).v \
	  --layout $(BASE_BUILD)/$(PORT)/final/$(PORT).v --def $(BASE_BUILD)/$(PORT)/final/$(PORT).def --top $(PORT) \
	  --liberty $(ECO_LIBERTY) --prefix eco --tcl $@ --report $(@D)/functional_eco_patch.txt

$(PORT_FINAL)/$(PORT).odb: $(ECO_PORT_PATCH) $(BASE_BUILD)/$(PORT)/final/$(PORT).odb $(call src,flow/functional_eco.tcl) \
  $(call src,$(subst %,$(PORT),$(ROUTE_SDC))) $(call src,$(FLOW_COMMON))
	$(call route_stage,$(PORT),flow/functional_eco.tcl,functional_eco,FLOW_ECO_START=$(BASE_BUILD)/$(PORT)/final/$(PORT).odb \
	  FLOW_ECO_PATCH=$(ECO_PORT_PATCH) FLOW_ECO_SCAN_REPORT=$(BASE_BUILD)/$(PORT)/place/scan_chains.txt)

# The top's own layout is that of release 1.2: its database is read from 1.2's DEF with the
# ECO'd partition's abstract in place of 1.2's.
$(TOP_FINAL)/$(TOP).odb: $(BASE_BUILD)/$(TOP)/final/$(TOP).def $(PORT_VIEWS)/$(PORT).lef $(call src,flow/eco_top.tcl) \
  $(call src,$(FLOW_COMMON))
	$(call route_stage,$(TOP),flow/eco_top.tcl,eco_top,FLOW_CORNER=slow FLOW_ECO_START=$(BASE_BUILD)/$(TOP)/final/$(TOP).def)

# the scan reports that the layouts' chains follow, and the top's router report
CHECK_SCAN_REPORT_$(PORT) := $(PORT_FINAL)/scan_chains.txt
CHECK_SCAN_REPORT_$(TOP) := $(BASE_BUILD)/$(TOP)/place/scan_chains.txt
GATE_REPORTS_$(TOP) := $(BASE_BUILD)/$(TOP)/route/reports

endif
