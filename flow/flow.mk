# placement of the partition and the top
PLACE_THREADS := 8
PLACE_STAGES := 1_floorplan 2_macros 3_pins 4_scan 5_grid 6_global 7_stitch 8_placed
SYNTH_ROOT ?= $(BUILD)
SDC_ROOT ?= constraints
PORT_PLACE := $(BUILD)/$(PORT)/place
TOP_PLACE := $(BUILD)/$(TOP)/place
PORT_VIEWS ?= $(PORT_PLACE)/views
CORNERS := slow typ fast
OPENROAD ?= openroad

.PHONY: place-port place-top check-floorplan check-floorplan-bad

place: place-port place-top

place-port: $(PORT_PLACE)/reports/summary.rpt $(PORT_PLACE)/reports/ir.rpt $(PORT_PLACE)/$(PORT).png \
  $(PORT_VIEWS)/$(PORT).lef $(foreach corner,$(CORNERS),$(PORT_VIEWS)/$(PORT)_$(corner).lib)

place-top: $(TOP_PLACE)/reports/summary.rpt $(TOP_PLACE)/reports/ir.rpt $(TOP_PLACE)/$(TOP).png

# run one stage: level, script, log name, settings. The target is removed first and must
# exist afterwards, since a script that stops on an error still leaves the router with status 0.
define place_stage
	@mkdir -p $(BUILD)/$(1)/place/logs
	rm -f $@
	FLOW_LEVEL=$(1) FLOW_DIR=$(BUILD)/$(1)/place FLOW_THREADS=$(PLACE_THREADS) \
	FLOW_NETLIST=$(SYNTH_ROOT)/$(1)/synth/$(1).v FLOW_SDC=$(SDC_ROOT)/$(1).sdc \
	FLOW_PORT_VIEWS=$(PORT_VIEWS) $(4) \
	/usr/bin/time -f "stage time %e s, peak memory %M kB" \
	$(PNR) $(2) < /dev/null > $(BUILD)/$(1)/place/logs/$(3).log 2>&1
	@test -e $@ || { tail -n 40 $(BUILD)/$(1)/place/logs/$(3).log; exit 1; }
endef

FLOW_COMMON := flow/setup.tcl flow/plan.tcl

$(BUILD)/%/place/1_floorplan.odb: flow/%/floorplan.tcl $(FLOW_COMMON)
	$(call place_stage,$*,flow/$*/floorplan.tcl,1_floorplan)

$(PORT_PLACE)/1_floorplan.odb: $(SYNTH_ROOT)/$(PORT)/synth/$(PORT).v
$(TOP_PLACE)/1_floorplan.odb: $(SYNTH_ROOT)/$(TOP)/synth/$(TOP).v \
  $(PORT_VIEWS)/$(PORT).lef $(PORT_VIEWS)/$(PORT)_slow.lib

$(BUILD)/%/place/2_macros.odb: $(BUILD)/%/place/1_floorplan.odb flow/%/macros.tcl $(FLOW_COMMON)
	$(call place_stage,$*,flow/$*/macros.tcl,2_macros)

$(BUILD)/%/place/3_pins.odb: $(BUILD)/%/place/2_macros.odb flow/%/pins.tcl $(FLOW_COMMON)
	$(call place_stage,$*,flow/$*/pins.tcl,3_pins)

$(BUILD)/%/place/4_scan.odb: $(BUILD)/%/place/3_pins.odb flow/scan_swap.tcl $(FLOW_COMMON)
	$(call place_stage,$*,flow/scan_swap.tcl,4_scan)

$(BUILD)/%/place/5_grid.odb: $(BUILD)/%/place/4_scan.odb flow/%/grid.tcl $(FLOW_COMMON)
	$(call place_stage,$*,flow/$*/grid.tcl,5_grid)

.SECONDARY: $(foreach level,$(PORT) $(TOP),$(foreach stage,$(PLACE_STAGES),$(BUILD)/$(level)/place/$(stage).odb))

$(BUILD)/%/place/6_global.odb: $(BUILD)/%/place/5_grid.odb flow/global_place.tcl $(SDC_ROOT)/%.sdc $(FLOW_COMMON)
	$(call place_stage,$*,flow/global_place.tcl,6_global)

$(BUILD)/%/place/7_stitch.odb: $(BUILD)/%/place/6_global.odb flow/scan_stitch.tcl $(FLOW_COMMON)
	$(call place_stage,$*,flow/scan_stitch.tcl,7_stitch)

$(BUILD)/%/place/8_placed.odb: $(BUILD)/%/place/7_stitch.odb flow/repair.tcl $(SDC_ROOT)/%.sdc $(FLOW_COMMON)
	$(call place_stage,$*,flow/repair.tcl,8_placed)

# partition views for the top: abstract, and a timing model of each corner in a session of its own
$(PORT_VIEWS)/$(PORT).lef: $(PORT_PLACE)/8_placed.odb flow/abstract.tcl $(FLOW_COMMON)
	$(call place_stage,$(PORT),flow/abstract.tcl,9_abstract,FLOW_VIEWS=$(PORT_VIEWS))

$(PORT_VIEWS)/$(PORT)_%.lib: $(PORT_PLACE)/8_placed.odb flow/timing_model.tcl $(SDC_ROOT)/$(PORT).sdc $(FLOW_COMMON)
	$(call place_stage,$(PORT),flow/timing_model.tcl,9_timing_model_$*,FLOW_VIEWS=$(PORT_VIEWS) FLOW_CORNER=$*)

# reports at the slow corner, the picture, and the static drop and current density at peak load
$(BUILD)/%/place/reports/summary.rpt: $(BUILD)/%/place/8_placed.odb flow/reports.tcl $(SDC_ROOT)/%.sdc $(FLOW_COMMON)
	$(call place_stage,$*,flow/reports.tcl,9_reports)

$(BUILD)/%/place/reports/ir.rpt: $(BUILD)/%/place/8_placed.odb flow/ir.tcl $(SDC_ROOT)/%.sdc $(FLOW_COMMON)
	$(call place_stage,$*,flow/ir.tcl,10_ir,FLOW_CORNER=typ FLOW_PORT_POWER=$(PORT_PLACE)/reports/peak_power.txt)

$(TOP_PLACE)/reports/ir.rpt: $(PORT_PLACE)/reports/ir.rpt

define picture_rule
$(BUILD)/$(1)/place/$(1).png: $(BUILD)/$(1)/place/8_placed.odb flow/image.tcl flow/plan.tcl
	rm -f $$@
	FLOW_LEVEL=$(1) FLOW_DIR=$(BUILD)/$(1)/place FLOW_PORT_VIEWS=$(PORT_VIEWS) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit flow/image.tcl < /dev/null > $(BUILD)/$(1)/place/logs/9_image.log 2>&1
	@test -e $$@ || { tail -n 20 $(BUILD)/$(1)/place/logs/9_image.log; exit 1; }
endef
$(foreach level,$(PORT) $(TOP),$(eval $(call picture_rule,$(level))))

# the floorplan and scan targets on the placed levels, and once on a spoiled partition
check-floorplan: $(PORT_PLACE)/8_placed.odb $(TOP_PLACE)/8_placed.odb scripts/check_floorplan.tcl
	for level in $(PORT) $(TOP); do \
	  CHECK_LEVEL=$$level CHECK_DB=$(BUILD)/$$level/place/8_placed.odb \
	  $(PNR) scripts/check_floorplan.tcl < /dev/null > $(BUILD)/$$level/place/logs/check_floorplan.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)|checks' $(BUILD)/$$level/place/logs/check_floorplan.log; \
	  test $$status -eq 0 || exit 1; \
	done

check-floorplan-bad: $(PORT_PLACE)/8_placed.odb scripts/check_floorplan.tcl tests/cases/floorplan_bad.tcl
	mkdir -p $(BUILD)/$(PORT)/check
	CHECK_DB=$(PORT_PLACE)/8_placed.odb CHECK_BAD_DB=$(BUILD)/$(PORT)/check/floorplan_bad.odb \
	  $(PNR) tests/cases/floorplan_bad.tcl < /dev/null > $(BUILD)/$(PORT)/check/floorplan_bad.log 2>&1
	test -e $(BUILD)/$(PORT)/check/floorplan_bad.odb
	CHECK_LEVEL=$(PORT) CHECK_DB=$(BUILD)/$(PORT)/check/floorplan_bad.odb \
	  $(PNR) scripts/check_floorplan.tcl < /dev/null > $(BUILD)/$(PORT)/check/check_floorplan.log 2>&1; \
	  status=$$?; grep -E '^FAIL|checks' $(BUILD)/$(PORT)/check/check_floorplan.log; test $$status -eq 1
	for item in macros pins keepouts chains; do \
	  grep -q "^FAIL $$item" $(BUILD)/$(PORT)/check/check_floorplan.log || { echo "no failure of $$item"; exit 1; }; \
	done
