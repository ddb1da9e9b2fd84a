# placement of the partition and the top
PLACE_THREADS := 8
PLACE_STAGES := 1_floorplan 2_macros 3_pins 4_scan 5_grid 6_global 7_stitch 8_placed
SYNTH_ROOT ?= $(BUILD)
PORT_PLACE := $(BUILD)/$(PORT)/place
TOP_PLACE := $(BUILD)/$(TOP)/place
PLACE_VIEWS := $(PORT_PLACE)/views
PORT_VIEWS ?= $(BUILD)/$(PORT)/views
CORNERS := slow typ fast
OPENROAD ?= openroad

.PHONY: place-port place-top check-floorplan check-floorplan-bad

place: place-port place-top

place-port: $(PORT_PLACE)/reports/summary.rpt $(PORT_PLACE)/reports/ir.rpt $(PORT_PLACE)/$(PORT).png \
  $(PLACE_VIEWS)/$(PORT).lef $(foreach corner,$(CORNERS),$(PLACE_VIEWS)/$(PORT)_$(corner).lib)

place-top: $(TOP_PLACE)/reports/summary.rpt $(TOP_PLACE)/reports/ir.rpt $(TOP_PLACE)/$(TOP).png

# run one stage: level, script, log name, settings. The target is removed first and must
# exist afterwards, since a script that stops on an error still leaves the router with status 0.
define place_stage
	@mkdir -p $(BUILD)/$(1)/place/logs
	rm -f $@
	FLOW_LEVEL=$(1) FLOW_DIR=$(BUILD)/$(1)/place FLOW_THREADS=$(PLACE_THREADS) \
	FLOW_NETLIST=$(SYNTH_ROOT)/$(1)/synth/$(1).v FLOW_SDC=$(call flow_sdc,$(1)) \
	FLOW_PORT_VIEWS=$(PORT_VIEWS) $(4) \
	/usr/bin/time -f "stage time %e s, peak memory %M kB" \
	$(PNR) $(2) < /dev/null > $(BUILD)/$(1)/place/logs/$(3).log 2>&1
	@test -e $@ || { tail -n 40 $(BUILD)/$(1)/place/logs/$(3).log; exit 1; }
endef

FLOW_COMMON := flow/setup.tcl flow/plan.tcl tools/router_options.tcl

$(BUILD)/%/place/1_floorplan.odb: $(call src,flow/%/floorplan.tcl) $(call src,$(FLOW_COMMON))
	$(call place_stage,$*,flow/$*/floorplan.tcl,1_floorplan)

$(PORT_PLACE)/1_floorplan.odb: $(SYNTH_ROOT)/$(PORT)/synth/$(PORT).v
$(TOP_PLACE)/1_floorplan.odb: $(SYNTH_ROOT)/$(TOP)/synth/$(TOP).v \
  $(PORT_VIEWS)/$(PORT).lef $(PORT_VIEWS)/$(PORT)_slow.lib

$(BUILD)/%/place/2_macros.odb: $(BUILD)/%/place/1_floorplan.odb $(call src,flow/%/macros.tcl) $(call src,$(FLOW_COMMON))
	$(call place_stage,$*,flow/$*/macros.tcl,2_macros)

$(BUILD)/%/place/3_pins.odb: $(BUILD)/%/place/2_macros.odb $(call src,flow/pins.tcl flow/%/pin_places.txt) $(call src,$(FLOW_COMMON))
	$(call place_stage,$*,flow/pins.tcl,3_pins)

$(BUILD)/%/place/4_scan.odb: $(BUILD)/%/place/3_pins.odb $(call src,flow/scan_swap.tcl) $(call src,$(FLOW_COMMON))
	$(call place_stage,$*,flow/scan_swap.tcl,4_scan)

$(BUILD)/%/place/5_grid.odb: $(BUILD)/%/place/4_scan.odb $(call src,flow/%/grid.tcl) $(call src,$(FLOW_COMMON))
	$(call place_stage,$*,flow/$*/grid.tcl,5_grid)


$(BUILD)/%/place/6_global.odb: $(BUILD)/%/place/5_grid.odb $(call src,flow/global_place.tcl) $(call src,$(call flow_sdc_sources,%)) $(call src,$(FLOW_COMMON))
	$(call place_stage,$*,flow/global_place.tcl,6_global)

$(BUILD)/%/place/7_stitch.odb: $(BUILD)/%/place/6_global.odb $(call src,flow/scan_stitch.tcl) $(call src,$(FLOW_COMMON))
	$(call place_stage,$*,flow/scan_stitch.tcl,7_stitch)

$(BUILD)/%/place/8_placed.odb: $(BUILD)/%/place/7_stitch.odb $(call src,flow/repair.tcl) $(call src,$(call flow_sdc_sources,%)) $(call src,$(FLOW_COMMON))
	$(call place_stage,$*,flow/repair.tcl,8_placed)

$(TOP_PLACE)/8_placed.odb: $(call src,flow/signal_trunk.tcl flow/clock_trunk.tcl flow/$(TOP)/trunks.tcl)
$(PORT_PLACE)/8_placed.odb: $(call src,flow/signal_trunk.tcl flow/clock_trunk.tcl flow/$(PORT)/trunks.tcl)

# Partition views of the placement, abstract and a timing model of each corner in a session of
# its own. They are estimates with ideal clocks; the top is built from the routed partition's.
$(PLACE_VIEWS)/$(PORT).lef: $(PORT_PLACE)/8_placed.odb $(call src,flow/abstract.tcl) $(call src,$(FLOW_COMMON))
	$(call place_stage,$(PORT),flow/abstract.tcl,9_abstract,FLOW_VIEWS=$(PLACE_VIEWS) FLOW_VIEW_DB=$(PORT_PLACE)/8_placed.odb)

$(PLACE_VIEWS)/$(PORT)_%.lib: $(PORT_PLACE)/8_placed.odb $(call src,flow/timing_model.tcl) $(call src,$(call flow_sdc_sources,$(PORT))) $(call src,$(FLOW_COMMON))
	$(call place_stage,$(PORT),flow/timing_model.tcl,9_timing_model_$*,FLOW_VIEWS=$(PLACE_VIEWS) FLOW_VIEW_DB=$(PORT_PLACE)/8_placed.odb FLOW_CORNER=$*)

# reports at the slow corner, the picture, and the static drop and current density at peak load
$(BUILD)/%/place/reports/summary.rpt: $(BUILD)/%/place/8_placed.odb $(call src,flow/reports.tcl) $(call src,$(call flow_sdc_sources,%)) $(call src,$(FLOW_COMMON))
	$(call place_stage,$*,flow/reports.tcl,9_reports)

$(BUILD)/%/place/reports/ir.rpt: $(BUILD)/%/place/8_placed.odb $(call src,flow/ir.tcl) $(call src,flow/current_density.tcl) $(call src,$(call flow_sdc_sources,%)) $(call src,$(FLOW_COMMON))
	$(call place_stage,$*,flow/ir.tcl,10_ir,FLOW_CORNER=typ FLOW_PORT_POWER=$(PORT_PLACE)/reports/peak_power.txt)

# the top's drop analysis runs at the typical corner, with the partition's typical view
$(TOP_PLACE)/reports/ir.rpt: $(PORT_PLACE)/reports/ir.rpt $(foreach corner,$(CORNERS),$(PORT_VIEWS)/$(PORT)_$(corner).lib)

define picture_rule
$(BUILD)/$(1)/place/$(1).png: $(BUILD)/$(1)/place/8_placed.odb $(call src,flow/image.tcl) $(call src,flow/plan.tcl)
	rm -f $$@
	FLOW_LEVEL=$(1) FLOW_IMAGE_DEF=$(BUILD)/$(1)/place/$(1).def FLOW_IMAGE=$$@ FLOW_PORT_VIEWS=$(PORT_VIEWS) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit flow/image.tcl < /dev/null > $(BUILD)/$(1)/place/logs/9_image.log 2>&1
	@test -e $$@ || { tail -n 20 $(BUILD)/$(1)/place/logs/9_image.log; exit 1; }
endef
$(foreach level,$(PORT) $(TOP),$(eval $(call picture_rule,$(level))))

# the floorplan and scan targets on the placed levels, and once on a spoiled partition
check-floorplan: $(PORT_PLACE)/8_placed.odb $(TOP_PLACE)/8_placed.odb $(call src,scripts/check_floorplan.tcl)
	for level in $(PORT) $(TOP); do \
	  CHECK_LEVEL=$$level CHECK_DB=$(BUILD)/$$level/place/8_placed.odb \
	  $(PNR) scripts/check_floorplan.tcl < /dev/null > $(BUILD)/$$level/place/logs/check_floorplan.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)|checks' $(BUILD)/$$level/place/logs/check_floorplan.log; \
	  test $$status -eq 0 || exit 1; \
	done

check-floorplan-bad: $(PORT_PLACE)/8_placed.odb $(call src,scripts/check_floorplan.tcl) $(call src,tests/cases/floorplan_bad.tcl)
	mkdir -p $(BUILD)/$(PORT)/check
	CHECK_DB=$(PORT_PLACE)/8_placed.odb CHECK_BAD_DB=$(BUILD)/$(PORT)/check/floorplan_bad.odb \
	  $(PNR) tests/cases/floorplan_bad.tcl < /dev/null > $(BUILD)/$(PORT)/check/floorplan_bad.log 2>&1
	test -e $(BUILD)/$(PORT)/check/floorplan_bad.odb
	CHECK_LEVEL=$(PORT) CHECK_DB=$(BUILD)/$(PORT)/check/floorplan_bad.odb \
	  $(PNR) scripts/check_floorplan.tcl < /dev/null > $(BUILD)/$(PORT)/check/check_floorplan.log 2>&1; \
	  status=$$?; grep -E '^FAIL|checks' $(BUILD)/$(PORT)/check/check_floorplan.log; test $$status -eq 1
	for item in outline macros pins keepouts chains; do \
	  grep -q "^FAIL $$item" $(BUILD)/$(PORT)/check/check_floorplan.log || { echo "no failure of $$item"; exit 1; }; \
	done

# clock trees, routing and the final layout of both levels
ROUTE_THREADS := 8
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM := RM_IHPSG13_2P_512x32_c2_bm_bist
KIT_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(KIT)/sg13g2_sram/lef/$(SRAM).lef
KIT_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT)/sg13g2_sram/gds/$(SRAM).gds
LAYER_MAP := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
PYTHON ?= $(PYTHON_EXE)
PORT_FINAL := $(BUILD)/$(PORT)/final
TOP_FINAL := $(BUILD)/$(TOP)/final
ROUTE_STAGES := 1_clock 2_repair 3_global 4_detail 5_repaired 6_eco

.PHONY: route route-port route-top gds

route: route-port route-top

route-port: $(PORT_FINAL)/$(PORT).gds $(BUILD)/$(PORT)/route/reports/summary.rpt $(PORT_FINAL)/$(PORT).png \
  $(PORT_VIEWS)/$(PORT).lef $(foreach corner,$(CORNERS),$(PORT_VIEWS)/$(PORT)_$(corner).lib)

route-top: $(TOP_FINAL)/$(TOP).gds $(BUILD)/$(TOP)/route/reports/summary.rpt $(TOP_FINAL)/$(TOP).png

gds: $(PORT_FINAL)/$(PORT).gds $(TOP_FINAL)/$(TOP).gds

# run one stage of the route: level, script, log name, settings; timed at the slow and fast
# corners unless the settings name others
define route_stage
	@mkdir -p $(BUILD)/$(1)/route/logs
	rm -f $@
	FLOW_LEVEL=$(1) FLOW_DIR=$(BUILD)/$(1)/route FLOW_THREADS=$(ROUTE_THREADS) FLOW_CORNER="slow fast" \
	FLOW_SDC=$(call flow_sdc,$(1)) FLOW_PORT_VIEWS=$(PORT_VIEWS) FLOW_OPENROAD=$(OPENROAD) $(4) \
	/usr/bin/time -f "stage time %e s, peak memory %M kB" \
	$(PNR) $(2) < /dev/null > $(BUILD)/$(1)/route/logs/$(3).log 2>&1
	@test -e $@ || { tail -n 40 $(BUILD)/$(1)/route/logs/$(3).log; exit 1; }
endef

ROUTE_SDC := $(call flow_sdc_sources,%) $(SDC_ROOT)/%_io.sdc $(SDC_ROOT)/%_drive.sdc


$(BUILD)/%/route/1_clock.odb: $(BUILD)/%/place/8_placed.odb $(call src,flow/%/clock.tcl) $(call src,flow/clock_trunk.tcl) $(call src,flow/clock_sizing.tcl) $(call src,$(FLOW_COMMON))
	$(call route_stage,$*,flow/$*/clock.tcl,1_clock,FLOW_CORNER=slow)

$(BUILD)/$(TOP)/route/1_clock.odb: $(foreach corner,$(CORNERS),$(PORT_VIEWS)/$(PORT)_$(corner).lib)

$(BUILD)/%/route/2_repair.odb: $(BUILD)/%/route/1_clock.odb $(call src,flow/clock_repair.tcl) $(call src,$(ROUTE_SDC)) $(call src,$(FLOW_COMMON))
	$(call route_stage,$*,flow/clock_repair.tcl,2_repair)

$(BUILD)/%/route/3_global.odb: $(BUILD)/%/route/2_repair.odb $(call src,flow/global_route.tcl) $(call src,$(ROUTE_SDC)) $(call src,$(FLOW_COMMON))
	$(call route_stage,$*,flow/global_route.tcl,3_global)

$(BUILD)/%/route/4_detail.odb: $(BUILD)/%/route/3_global.odb $(call src,flow/detail_route.tcl) $(call src,$(FLOW_COMMON))
	$(call route_stage,$*,flow/detail_route.tcl,4_detail,FLOW_CORNER=slow)

$(BUILD)/%/route/5_repaired.odb: $(BUILD)/%/route/4_detail.odb $(call src,flow/route_repair.tcl flow/extract.tcl) $(call src,$(ROUTE_SDC)) $(call src,$(FLOW_COMMON))
	$(call route_stage,$*,flow/route_repair.tcl,5_repaired)

# the last limit violations, repaired net by net on the routed database
$(BUILD)/%/route/6_eco.odb: $(BUILD)/%/route/5_repaired.odb $(call src,flow/eco.tcl flow/extract.tcl flow/antenna_check.tcl) $(call src,$(ROUTE_SDC)) $(call src,$(FLOW_COMMON))
	$(call route_stage,$*,flow/eco.tcl,6_eco)

# final database, DEF and netlist with fill; an ECO tree has rules of its own for them
define final_database_rule
$(BUILD)/$(1)/final/$(1).odb: $(BUILD)/$(1)/route/6_eco.odb $(call src,flow/finish.tcl) $(call src,$(FLOW_COMMON))
	$$(call route_stage,$(1),flow/finish.tcl,6_finish,FLOW_CORNER=slow)
endef
ifndef ECO
$(foreach level,$(PORT) $(TOP),$(eval $(call final_database_rule,$(level))))
endif

# reports and parasitics; GDS and picture
define final_rules
# the DEF and netlist come with the database; rules that read them name the database too,
# since make takes a file without a recipe of its own as unchanged
$(BUILD)/$(1)/final/$(1).def $(BUILD)/$(1)/final/$(1).v: $(BUILD)/$(1)/final/$(1).odb

$(BUILD)/$(1)/route/reports/summary.rpt: $(BUILD)/$(1)/final/$(1).odb $(call src,flow/route_reports.tcl flow/extract.tcl) $(call src,$(call flow_sdc_sources,$(1))) $(call src,$(FLOW_COMMON))
	$$(call route_stage,$(1),flow/route_reports.tcl,7_reports)
	cat $$@

$(BUILD)/$(1)/final/$(1).spef $(foreach corner,$(CORNERS),$(BUILD)/$(1)/final/$(1)_$(corner).spef): $(BUILD)/$(1)/route/reports/summary.rpt

$(BUILD)/$(1)/route/reports/ir.rpt: $(BUILD)/$(1)/final/$(1).spef $(call src,flow/ir.tcl) $(call src,flow/current_density.tcl) $(call src,$(FLOW_COMMON))
	$$(call route_stage,$(1),flow/ir.tcl,10_ir,FLOW_CORNER=typ FLOW_IR_DB=$(BUILD)/$(1)/final/$(1).odb \
	  FLOW_IR_SPEF=$(BUILD)/$(1)/final/$(1).spef FLOW_PORT_POWER=$(BUILD)/$(PORT)/route/reports/peak_power.txt)

$(BUILD)/$(1)/final/$(1).png: $(BUILD)/$(1)/final/$(1).odb $(call src,flow/image.tcl) $(call src,flow/plan.tcl)
	rm -f $$@
	FLOW_LEVEL=$(1) FLOW_IMAGE_DEF=$(BUILD)/$(1)/final/$(1).def FLOW_IMAGE=$$@ FLOW_PORT_VIEWS=$(PORT_VIEWS) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit flow/image.tcl < /dev/null > $(BUILD)/$(1)/route/logs/8_image.log 2>&1
	@test -e $$@ || { tail -n 20 $(BUILD)/$(1)/route/logs/8_image.log; exit 1; }
endef
$(foreach level,$(PORT) $(TOP),$(eval $(call final_rules,$(level))))

$(PORT_FINAL)/$(PORT).gds: $(PORT_FINAL)/$(PORT).odb $(PORT_FINAL)/$(PORT).def $(call src,flow/gds.py)
	rm -f $@
	$(PYTHON) flow/gds.py --def $(PORT_FINAL)/$(PORT).def --top $(PORT) --lef $(KIT_LEF) --map $(LAYER_MAP) --library $(KIT_GDS) \
	  --out $@ > $(BUILD)/$(PORT)/route/logs/8_gds.log 2>&1 || { tail -n 20 $(BUILD)/$(PORT)/route/logs/8_gds.log; exit 1; }

$(TOP_FINAL)/$(TOP).gds: $(TOP_FINAL)/$(TOP).odb $(TOP_FINAL)/$(TOP).def $(PORT_FINAL)/$(PORT).gds $(PORT_VIEWS)/$(PORT).lef $(call src,flow/gds.py)
	rm -f $@
	$(PYTHON) flow/gds.py --def $(TOP_FINAL)/$(TOP).def --top $(TOP) --lef $(KIT_LEF) $(PORT_VIEWS)/$(PORT).lef --map $(LAYER_MAP) \
	  --library $(KIT_GDS) --block $(PORT_FINAL)/$(PORT).gds \
	  --out $@ > $(BUILD)/$(TOP)/route/logs/8_gds.log 2>&1 || { tail -n 20 $(BUILD)/$(TOP)/route/logs/8_gds.log; exit 1; }

# partition views for the top from the routed partition, a corner in each session
$(PORT_VIEWS)/$(PORT).lef: $(PORT_FINAL)/$(PORT).odb $(call src,flow/abstract.tcl) $(call src,$(FLOW_COMMON))
	$(call route_stage,$(PORT),flow/abstract.tcl,9_abstract,FLOW_CORNER=slow FLOW_VIEWS=$(PORT_VIEWS) FLOW_VIEW_DB=$(PORT_FINAL)/$(PORT).odb)

$(PORT_VIEWS)/$(PORT)_%.lib: $(PORT_FINAL)/$(PORT).odb $(PORT_FINAL)/$(PORT).spef $(call src,flow/timing_model.tcl) $(call src,$(call flow_sdc_sources,$(PORT))) $(call src,$(FLOW_COMMON))
	$(call route_stage,$(PORT),flow/timing_model.tcl,9_timing_model_$*,FLOW_CORNER=$* FLOW_VIEWS=$(PORT_VIEWS) \
	  FLOW_VIEW_DB=$(PORT_FINAL)/$(PORT).odb FLOW_VIEW_SPEF=$(PORT_FINAL)/$(PORT).spef)

$(BUILD)/$(TOP)/route/reports/ir.rpt: $(BUILD)/$(PORT)/route/reports/ir.rpt

# the partition's reset tree and the top's beat field trees in the final layouts, at the slow and
# fast corners on the extracted wires
.PHONY: trunk-figures
trunk-figures: $(BUILD)/$(PORT)/route/reports/summary.rpt $(BUILD)/$(TOP)/route/reports/summary.rpt $(call src,scripts/trunk_figures.tcl)
	for level in $(PORT) $(TOP); do for corner in slow fast; do \
	  mkdir -p $(BUILD)/$$level/reports/trunks; \
	  FLOW_LEVEL=$$level FLOW_DIR=$(BUILD)/$$level/reports/trunks FLOW_THREADS=$(ROUTE_THREADS) FLOW_CORNER=$$corner \
	    FLOW_SDC=$(SDC_ROOT)/$${level}_$(FLOW_GRADE).sdc FLOW_PORT_VIEWS=$(PORT_VIEWS) \
	    FIGURES_DB=$(BUILD)/$$level/final/$$level.odb FIGURES_PARASITICS=$(BUILD)/$$level/final/$$level.spef \
	    $(PNR) scripts/trunk_figures.tcl < /dev/null > $(BUILD)/$$level/reports/trunks_$$corner.log 2>&1; \
	  grep -q '^worst slew' $(BUILD)/$$level/reports/trunks_$$corner.log || { tail -n 20 $(BUILD)/$$level/reports/trunks_$$corner.log; exit 1; }; \
	  grep -v '^\[\|^read \|generated-by' $(BUILD)/$$level/reports/trunks_$$corner.log; \
	done; done

# The project's own checks on the routed levels: current density of the supply wires and vias,
# clock figures across the hierarchy, and clock slew where the constraints limit it. Each
# also runs once on a spoiled input from tests/cases and passes only if the check fails there.
CELL_CORNER_slow := slow_1p08V_125C
CELL_CORNER_typ := typ_1p20V_25C
CELL_CORNER_fast := fast_1p32V_m40C
SRAM_CORNER_slow := slow_1p08V_125C
SRAM_CORNER_typ := typ_1p20V_25C
SRAM_CORNER_fast := fast_1p32V_m55C
SIGNOFF_RUNS := $(BUILD)/signoff
MODE_SDC_func = $(call flow_sdc,$(1))
MODE_SDC_shift = $(SDC_ROOT)/$(1)_shift.sdc

# segment currents of sign-off's drop analysis where a sign-off run has one, else the flow's own
currents = $(firstword $(wildcard $(SIGNOFF_RUNS)/$(1)_$(FLOW_GRADE)/ir/$(2).current.csv) $(BUILD)/$(1)/route/reports/em_$(2).csv)

# run a check script: level, script, log, settings; the log's verdict lines are shown
define run_check
	@mkdir -p $(BUILD)/$(1)/check
	$(4) CHECK_LEVEL=$(1) $(PNR) $(2) < /dev/null > $(BUILD)/$(1)/check/$(3).log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|N/A)|checks|layers and nets' $(BUILD)/$(1)/check/$(3).log; \
	  echo "$$status" > $(BUILD)/$(1)/check/$(3).status
endef

.PHONY: check-route check-current-density check-current-density-bad check-clocks check-clocks-bad \
  check-clock-slew check-clock-slew-bad

check-route: check-current-density check-clocks check-clock-slew

# one rule a check run, each leaving the script's exit status in build/<level>/check/
define current_density_rule
$(BUILD)/$(1)/check/current_density.status: $(BUILD)/$(1)/route/reports/ir.rpt $(call src,scripts/check_current_density.tcl) $(call src,flow/current_density.tcl)
	$$(call run_check,$(1),scripts/check_current_density.tcl,current_density,\
	  CHECK_DB=$(BUILD)/$(1)/final/$(1).odb CHECK_VDD=$$(call currents,$(1),VDD) CHECK_VSS=$$(call currents,$(1),VSS))
endef

define clocks_rule
$(BUILD)/$(1)/check/clocks_$(2).status: $(CHECK_CLOCK_FILES)
	$$(call run_check,$(1),scripts/check_clocks.tcl,clocks_$(2),CHECK_CORNER=$(2) CHECK_CELL_CORNER=$(CELL_CORNER_$(2)) \
	  CHECK_SRAM_CORNER=$(SRAM_CORNER_$(2)) CHECK_DB=$(BUILD)/$(1)/final/$(1).odb CHECK_SPEF=$(BUILD)/$(1)/final/$(1)_$(2).spef \
	  CHECK_SDC=$(call MODE_SDC_func,$(1)) CHECK_VIEWS=$(PORT_VIEWS))
endef

define clock_slew_rule
$(BUILD)/$(1)/check/clock_slew_$(2)_$(3).status: $(CHECK_CLOCK_FILES) $(call src,scripts/check_clock_slew.tcl)
	$$(call run_check,$(1),scripts/check_clock_slew.tcl,clock_slew_$(2)_$(3),CHECK_MODE=$(2) CHECK_CORNER=$(3) \
	  CHECK_CELL_CORNER=$(CELL_CORNER_$(3)) CHECK_SRAM_CORNER=$(SRAM_CORNER_$(3)) CHECK_DB=$(BUILD)/$(1)/final/$(1).odb \
	  CHECK_SPEF=$(BUILD)/$(1)/final/$(1)_$(3).spef CHECK_SDC=$(call MODE_SDC_$(2),$(1)) CHECK_VIEWS=$(PORT_VIEWS))
endef

CHECK_CLOCK_FILES := $(call src,scripts/check_clocks.tcl) $(foreach corner,$(CORNERS),$(PORT_FINAL)/$(PORT)_$(corner).spef $(TOP_FINAL)/$(TOP)_$(corner).spef) \
  $(foreach corner,$(CORNERS),$(PORT_VIEWS)/$(PORT)_$(corner).lib)
DENSITY_STATUS := $(foreach level,$(PORT) $(TOP),$(BUILD)/$(level)/check/current_density.status)
CLOCKS_STATUS := $(foreach level,$(PORT) $(TOP),$(foreach corner,$(CORNERS),$(BUILD)/$(level)/check/clocks_$(corner).status))
SLEW_STATUS := $(foreach level,$(PORT) $(TOP),$(foreach mode,func shift,$(foreach corner,$(CORNERS),\
  $(BUILD)/$(level)/check/clock_slew_$(mode)_$(corner).status)))
$(foreach level,$(PORT) $(TOP),$(eval $(call current_density_rule,$(level))))
$(foreach level,$(PORT) $(TOP),$(foreach corner,$(CORNERS),$(eval $(call clocks_rule,$(level),$(corner)))))
$(foreach level,$(PORT) $(TOP),$(foreach mode,func shift,$(foreach corner,$(CORNERS),$(eval $(call clock_slew_rule,$(level),$(mode),$(corner))))))
.PHONY: $(DENSITY_STATUS) $(CLOCKS_STATUS) $(SLEW_STATUS)

check-current-density: $(DENSITY_STATUS)
	! grep -vx 0 $^

check-clocks: $(CLOCKS_STATUS)
	! grep -vx 0 $^

check-clock-slew: $(SLEW_STATUS)
	! grep -vx 0 $^

check-current-density-bad: $(BUILD)/$(PORT)/route/reports/ir.rpt $(call src,scripts/check_current_density.tcl) $(call src,tests/cases/current_density_bad.tcl)
	@mkdir -p $(BUILD)/$(PORT)/check
	CHECK_VDD=$(call currents,$(PORT),VDD) CHECK_BAD_VDD=$(BUILD)/$(PORT)/check/current_bad_VDD.csv \
	  $(PNR) tests/cases/current_density_bad.tcl < /dev/null > $(BUILD)/$(PORT)/check/current_bad.log 2>&1
	$(call run_check,$(PORT),scripts/check_current_density.tcl,current_density_bad,\
	  CHECK_DB=$(PORT_FINAL)/$(PORT).odb CHECK_VDD=$(BUILD)/$(PORT)/check/current_bad_VDD.csv CHECK_VSS=$(call currents,$(PORT),VSS))
	grep -qx 1 $(BUILD)/$(PORT)/check/current_density_bad.status
	grep -q '^FAIL VDD Via4' $(BUILD)/$(PORT)/check/current_density_bad.log

check-clocks-bad: $(CHECK_CLOCK_FILES) $(call src,tests/cases/clocks_bad.tcl) $(call src,tests/cases/clocks_bad_view.tcl)
	@mkdir -p $(BUILD)/$(PORT)/check $(BUILD)/$(TOP)/check/views
	CHECK_DB=$(PORT_FINAL)/$(PORT).odb CHECK_BAD_DB=$(BUILD)/$(PORT)/check/clocks_bad.odb \
	  $(PNR) tests/cases/clocks_bad.tcl < /dev/null > $(BUILD)/$(PORT)/check/clocks_bad_db.log 2>&1
	$(call run_check,$(PORT),scripts/check_clocks.tcl,clocks_bad,CHECK_CORNER=slow CHECK_CELL_CORNER=$(CELL_CORNER_slow) \
	  CHECK_SRAM_CORNER=$(SRAM_CORNER_slow) CHECK_DB=$(BUILD)/$(PORT)/check/clocks_bad.odb CHECK_SPEF=$(PORT_FINAL)/$(PORT)_slow.spef \
	  CHECK_SDC=$(call MODE_SDC_func,$(PORT)) CHECK_VIEWS=$(PORT_VIEWS))
	grep -qx 1 $(BUILD)/$(PORT)/check/clocks_bad.status
	grep -q '^FAIL sram lead .*sram_tx' $(BUILD)/$(PORT)/check/clocks_bad.log
	CHECK_VIEWS=$(PORT_VIEWS) CHECK_BAD_VIEWS=$(BUILD)/$(TOP)/check/views \
	  $(PNR) tests/cases/clocks_bad_view.tcl < /dev/null > $(BUILD)/$(TOP)/check/clocks_bad_view.log 2>&1
	$(call run_check,$(TOP),scripts/check_clocks.tcl,clocks_bad,CHECK_CORNER=slow CHECK_CELL_CORNER=$(CELL_CORNER_slow) \
	  CHECK_SRAM_CORNER=$(SRAM_CORNER_slow) CHECK_DB=$(TOP_FINAL)/$(TOP).odb CHECK_SPEF=$(TOP_FINAL)/$(TOP)_slow.spef \
	  CHECK_SDC=$(call MODE_SDC_func,$(TOP)) CHECK_VIEWS=$(BUILD)/$(TOP)/check/views)
	grep -qx 1 $(BUILD)/$(TOP)/check/clocks_bad.status
	grep -q '^FAIL boundary skew' $(BUILD)/$(TOP)/check/clocks_bad.log

check-clock-slew-bad: $(PORT_FINAL)/$(PORT)_slow.spef $(call src,scripts/check_clock_slew.tcl) $(call src,tests/cases/clock_slew_bad.sdc)
	$(call run_check,$(PORT),scripts/check_clock_slew.tcl,clock_slew_bad,CHECK_MODE=func CHECK_CORNER=slow \
	  CHECK_CELL_CORNER=$(CELL_CORNER_slow) CHECK_SRAM_CORNER=$(SRAM_CORNER_slow) CHECK_DB=$(PORT_FINAL)/$(PORT).odb \
	  CHECK_SPEF=$(PORT_FINAL)/$(PORT)_slow.spef CHECK_SDC=tests/cases/clock_slew_bad.sdc CHECK_VIEWS=$(PORT_VIEWS))
	grep -qx 1 $(BUILD)/$(PORT)/check/clock_slew_bad.status
