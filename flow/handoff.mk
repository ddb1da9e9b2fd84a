# hand-off views of both levels, from their final layouts
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_THREADS := 2
HANDOFF_MODES := func func_g133 shift
HANDOFF_SDC_func = $(SDC_ROOT)/$(1).sdc
HANDOFF_SDC_func_g133 = $(SDC_ROOT)/$(1)_g133.sdc
HANDOFF_SDC_shift = $(SDC_ROOT)/$(1)_shift.sdc
HANDOFF_LOGS := $(HANDOFF_DIR)/logs
HANDOFF_CHECK := $(HANDOFF_DIR)/check
LIBERTY_TOLERANCE_PS := 15
SDC_TOLERANCE_PS := 1

handoff_parasitics = $(addprefix $(HANDOFF_DIR)/$(1)/,$(1).v $(1)_supply.v $(foreach corner,$(CORNERS),$(1)_$(corner).spef))
handoff_views = $(HANDOFF_DIR)/$(1)/$(1).gds $(HANDOFF_DIR)/$(1)/$(1).lef $(call handoff_parasitics,$(1)) \
  $(foreach corner,$(CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).lib \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1)/$(1)_$(mode)_$(corner).sdc))

.PHONY: views check-views check-views-bad

views: $(call handoff_views,$(PORT)) $(call handoff_views,$(TOP))

# one session: level, script, log name, outputs, settings. The outputs are removed first and
# must all exist afterwards, since a script that stops on an error leaves the router with status 0.
define handoff_stage
	@mkdir -p $(HANDOFF_LOGS) $(HANDOFF_DIR)/$(1)
	rm -f $(4)
	FLOW_LEVEL=$(1) FLOW_DIR=$(HANDOFF_DIR)/$(1) FLOW_THREADS=$(HANDOFF_THREADS) FLOW_PORT_VIEWS=$(PORT_VIEWS) \
	FLOW_VIEW_DB=$(BUILD)/$(1)/final/$(1).odb FLOW_VIEWS=$(HANDOFF_DIR)/$(1) FLOW_OPENROAD=$(OPENROAD) $(5) \
	/usr/bin/time -f "stage time %e s, peak memory %M kB" \
	$(PNR) $(2) < /dev/null > $(HANDOFF_LOGS)/$(1)_$(3).log 2>&1
	@for file in $(4); do test -s $$file || { tail -n 40 $(HANDOFF_LOGS)/$(1)_$(3).log; exit 1; }; done
endef

# netlists, parasitics and constraints of each level
define handoff_rules
$(HANDOFF_DIR)/$(1)/$(1).gds: $(BUILD)/$(1)/final/$(1).gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(call handoff_parasitics,$(1)) &: $(BUILD)/$(1)/final/$(1).odb $(call src,flow/handoff_parasitics.tcl flow/extract.tcl) $(call src,$(FLOW_COMMON))
	$$(call handoff_stage,$(1),flow/handoff_parasitics.tcl,parasitics,$(call handoff_parasitics,$(1)),FLOW_CORNER=typ)
endef

define handoff_sdc_rule
$(HANDOFF_DIR)/$(1)/$(1)_$(2)_$(3).sdc: $(BUILD)/$(1)/final/$(1).odb $(HANDOFF_DIR)/$(1)/$(1)_$(3).spef $(call src,flow/handoff_sdc.tcl) \
  $(call src,$(call HANDOFF_SDC_$(2),$(1)) $(SDC_ROOT)/$(1)_func.sdc) $(call src,$(SDC_ROOT)/$(1)_io.sdc) $(call src,$(SDC_ROOT)/$(1)_drive.sdc) $(call src,$(FLOW_COMMON)) \
  $(if $(filter $(TOP),$(1)),$(PORT_VIEWS)/$(PORT)_$(3).lib)
	$$(call handoff_stage,$(1),flow/handoff_sdc.tcl,sdc_$(2)_$(3),$$@,FLOW_CORNER=$(3) FLOW_MODE=$(2) FLOW_SDC=$(call HANDOFF_SDC_$(2),$(1)))
endef

$(foreach level,$(PORT) $(TOP),$(eval $(call handoff_rules,$(level))))
$(foreach level,$(PORT) $(TOP),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS),\
  $(eval $(call handoff_sdc_rule,$(level),$(mode),$(corner))))))

# The partition's abstract and timing views are those that the top was built with; the top's
# are written here, the timing views a corner in each session.
$(HANDOFF_DIR)/$(PORT)/$(PORT).lef: $(PORT_VIEWS)/$(PORT).lef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(PORT)/$(PORT)_%.lib: $(PORT_VIEWS)/$(PORT)_%.lib
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(TOP)/$(TOP).lef: $(TOP_FINAL)/$(TOP).odb $(call src,flow/handoff_abstract.tcl) $(call src,$(FLOW_COMMON))
	$(call handoff_stage,$(TOP),flow/handoff_abstract.tcl,abstract,$@,FLOW_CORNER=typ)

$(HANDOFF_DIR)/$(TOP)/$(TOP)_%.lib: $(TOP_FINAL)/$(TOP).odb $(HANDOFF_DIR)/$(TOP)/$(TOP)_%.spef $(PORT_VIEWS)/$(PORT)_%.lib \
  $(call src,flow/handoff_timing_model.tcl) $(call src,$(call flow_sdc_sources,$(TOP))) $(call src,$(SDC_ROOT)/$(TOP)_io.sdc) $(call src,$(FLOW_COMMON))
	$(call handoff_stage,$(TOP),flow/handoff_timing_model.tcl,timing_model_$*,$@,FLOW_CORNER=$* FLOW_SDC=$(call flow_sdc,$(TOP)))

# Each view is read back once: the abstract in the placer, the timing views against the level's
# netlist and parasitics port by port, and the standalone constraints against the mode's own.
# A log without the closing count gets status 2, since the router can stop on a script error
# with status 0.
define view_check
	@mkdir -p $(HANDOFF_CHECK)
	@CHECK_LEVEL=$(1) CHECK_THREADS=$(HANDOFF_THREADS) CHECK_WORK=$(HANDOFF_CHECK) CHECK_PORT_VIEWS=$(HANDOFF_DIR)/$(PORT) $(3) \
	  $(PNR) scripts/check_views.tcl < /dev/null > $(HANDOFF_CHECK)/$(1)_$(2).log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && ! grep -q '^$(1) [a-z ]*: [0-9]* checks, 0 failed$$' $(HANDOFF_CHECK)/$(1)_$(2).log; then status=2; fi; \
	  grep -E '^(PASS|FAIL)|checks, |^     ' $(HANDOFF_CHECK)/$(1)_$(2).log; \
	  echo "$$status" > $(HANDOFF_CHECK)/$(1)_$(2).status
endef

corner_settings = CHECK_CORNER=$(1) CHECK_CELL_CORNER=$(CELL_CORNER_$(1)) CHECK_SRAM_CORNER=$(SRAM_CORNER_$(1))

define lef_check_rule
$(HANDOFF_CHECK)/$(1)_lef.status: $(HANDOFF_DIR)/$(1)/$(1).lef $(HANDOFF_DIR)/$(1)/$(1).v $(BUILD)/$(1)/final/$(1).def $(call src,scripts/check_views.tcl)
	$$(call view_check,$(1),lef,CHECK_VIEW=lef CHECK_LEF=$(HANDOFF_DIR)/$(1)/$(1).lef CHECK_DEF=$(BUILD)/$(1)/final/$(1).def \
	  CHECK_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v)
endef

define liberty_check_rule
$(HANDOFF_CHECK)/$(1)_liberty_$(2).status: $(call handoff_views,$(1)) $(call handoff_views,$(PORT)) $(call src,scripts/check_views.tcl)
	$$(call view_check,$(1),liberty_$(2)_flat,CHECK_VIEW=liberty CHECK_SIDE=flat $(call corner_settings,$(2)) \
	  CHECK_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v CHECK_SPEF=$(HANDOFF_DIR)/$(1)/$(1)_$(2).spef \
	  CHECK_FIGURES=$(HANDOFF_CHECK)/$(1)_liberty_$(2).figures)
	$$(call view_check,$(1),liberty_$(2),CHECK_VIEW=liberty CHECK_SIDE=model $(call corner_settings,$(2)) \
	  CHECK_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v CHECK_LIBERTY=$(HANDOFF_DIR)/$(1)/$(1)_$(2).lib \
	  CHECK_TOLERANCE_PS=$(LIBERTY_TOLERANCE_PS) CHECK_FIGURES=$(HANDOFF_CHECK)/$(1)_liberty_$(2).figures)
endef

define sdc_check_rule
$(HANDOFF_CHECK)/$(1)_sdc_$(2)_$(3).status: $(call handoff_views,$(1)) $(call handoff_views,$(PORT)) $(call src,scripts/check_views.tcl)
	$$(call view_check,$(1),sdc_$(2)_$(3)_original,CHECK_VIEW=sdc CHECK_SIDE=original $(call corner_settings,$(3)) \
	  CHECK_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v CHECK_SPEF=$(HANDOFF_DIR)/$(1)/$(1)_$(3).spef CHECK_SDC=$(call HANDOFF_SDC_$(2),$(1)) \
	  CHECK_FIGURES=$(HANDOFF_CHECK)/$(1)_sdc_$(2)_$(3).figures)
	$$(call view_check,$(1),sdc_$(2)_$(3),CHECK_VIEW=sdc CHECK_SIDE=standalone $(call corner_settings,$(3)) \
	  CHECK_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v CHECK_SPEF=$(HANDOFF_DIR)/$(1)/$(1)_$(3).spef \
	  CHECK_SDC=$(HANDOFF_DIR)/$(1)/$(1)_$(2)_$(3).sdc CHECK_TOLERANCE_PS=$(SDC_TOLERANCE_PS) \
	  CHECK_FIGURES=$(HANDOFF_CHECK)/$(1)_sdc_$(2)_$(3).figures)
endef

LEF_STATUS := $(foreach level,$(PORT) $(TOP),$(HANDOFF_CHECK)/$(level)_lef.status)
LIBERTY_STATUS := $(foreach level,$(PORT) $(TOP),$(foreach corner,$(CORNERS),$(HANDOFF_CHECK)/$(level)_liberty_$(corner).status))
SDC_STATUS := $(foreach level,$(PORT) $(TOP),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS),\
  $(HANDOFF_CHECK)/$(level)_sdc_$(mode)_$(corner).status)))
$(foreach level,$(PORT) $(TOP),$(eval $(call lef_check_rule,$(level))))
$(foreach level,$(PORT) $(TOP),$(foreach corner,$(CORNERS),$(eval $(call liberty_check_rule,$(level),$(corner)))))
$(foreach level,$(PORT) $(TOP),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS),\
  $(eval $(call sdc_check_rule,$(level),$(mode),$(corner))))))
.PHONY: $(LEF_STATUS) $(LIBERTY_STATUS) $(SDC_STATUS)

check-views: $(LEF_STATUS) $(LIBERTY_STATUS) $(SDC_STATUS)
	! grep -vx 0 $^ $(patsubst %.status,%_flat.status,$(LIBERTY_STATUS)) $(patsubst %.status,%_original.status,$(SDC_STATUS))

# each read-back once on a spoiled view of the top, where it must fail
VIEWS_BAD := $(HANDOFF_CHECK)/bad

check-views-bad: $(call handoff_views,$(TOP)) $(call handoff_views,$(PORT)) $(call src,scripts/check_views.tcl) $(call src,tests/cases/views_bad.tcl)
	@mkdir -p $(VIEWS_BAD)
	tclsh tests/cases/views_bad.tcl liberty $(HANDOFF_DIR)/$(TOP)/$(TOP)_slow.lib $(VIEWS_BAD)/$(TOP)_slow.lib
	tclsh tests/cases/views_bad.tcl lef $(HANDOFF_DIR)/$(TOP)/$(TOP).lef $(VIEWS_BAD)/$(TOP).lef
	tclsh tests/cases/views_bad.tcl sdc $(HANDOFF_DIR)/$(TOP)/$(TOP)_func_slow.sdc $(VIEWS_BAD)/$(TOP)_func_slow.sdc
	$(call view_check,$(TOP),bad_liberty_flat,CHECK_VIEW=liberty CHECK_SIDE=flat $(call corner_settings,slow) \
	  CHECK_NETLIST=$(HANDOFF_DIR)/$(TOP)/$(TOP).v CHECK_SPEF=$(HANDOFF_DIR)/$(TOP)/$(TOP)_slow.spef \
	  CHECK_FIGURES=$(VIEWS_BAD)/liberty.figures)
	grep -qx 0 $(HANDOFF_CHECK)/$(TOP)_bad_liberty_flat.status
	$(call view_check,$(TOP),bad_liberty,CHECK_VIEW=liberty CHECK_SIDE=model $(call corner_settings,slow) \
	  CHECK_NETLIST=$(HANDOFF_DIR)/$(TOP)/$(TOP).v CHECK_LIBERTY=$(VIEWS_BAD)/$(TOP)_slow.lib \
	  CHECK_TOLERANCE_PS=$(LIBERTY_TOLERANCE_PS) CHECK_FIGURES=$(VIEWS_BAD)/liberty.figures)
	grep -qx 1 $(HANDOFF_CHECK)/$(TOP)_bad_liberty.status
	grep -q '^FAIL setup .* at m_axis_tvalid,' $(HANDOFF_CHECK)/$(TOP)_bad_liberty.log
	$(call view_check,$(TOP),bad_lef,CHECK_VIEW=lef CHECK_LEF=$(VIEWS_BAD)/$(TOP).lef CHECK_DEF=$(TOP_FINAL)/$(TOP).def \
	  CHECK_NETLIST=$(HANDOFF_DIR)/$(TOP)/$(TOP).v)
	grep -qx 1 $(HANDOFF_CHECK)/$(TOP)_bad_lef.status
	grep -q '^FAIL pins .* missing 32 (lane0_rx_data' $(HANDOFF_CHECK)/$(TOP)_bad_lef.log
	grep -q '^FAIL supply VSS ' $(HANDOFF_CHECK)/$(TOP)_bad_lef.log
	$(call view_check,$(TOP),bad_sdc_original,CHECK_VIEW=sdc CHECK_SIDE=original $(call corner_settings,slow) \
	  CHECK_NETLIST=$(HANDOFF_DIR)/$(TOP)/$(TOP).v CHECK_SPEF=$(HANDOFF_DIR)/$(TOP)/$(TOP)_slow.spef \
	  CHECK_SDC=$(SDC_ROOT)/$(TOP).sdc CHECK_FIGURES=$(VIEWS_BAD)/sdc.figures)
	grep -qx 0 $(HANDOFF_CHECK)/$(TOP)_bad_sdc_original.status
	$(call view_check,$(TOP),bad_sdc,CHECK_VIEW=sdc CHECK_SIDE=standalone $(call corner_settings,slow) \
	  CHECK_NETLIST=$(HANDOFF_DIR)/$(TOP)/$(TOP).v CHECK_SPEF=$(HANDOFF_DIR)/$(TOP)/$(TOP)_slow.spef \
	  CHECK_SDC=$(VIEWS_BAD)/$(TOP)_func_slow.sdc CHECK_TOLERANCE_PS=$(SDC_TOLERANCE_PS) CHECK_FIGURES=$(VIEWS_BAD)/sdc.figures)
	grep -qx 1 $(HANDOFF_CHECK)/$(TOP)_bad_sdc.status
	grep -q '^FAIL unconstrained ' $(HANDOFF_CHECK)/$(TOP)_bad_sdc.log

# The supply grid of both levels and the partition's abstract against those of a release, whose
# build folder (laid out as build/) is named on the command line: the grid's special wiring,
# its vias and supply pins, and the abstract's outline, pins, pin order and obstructions.
.PHONY: check-grid-kept check-grid-kept-bad
GRID_REFERENCE ?=

check-grid-kept: $(PORT_FINAL)/$(PORT).def $(TOP_FINAL)/$(TOP).def $(PORT_VIEWS)/$(PORT).lef $(call src,scripts/compare_grid.py)
	@test -n "$(GRID_REFERENCE)" || { echo "name the release's build folder, as in GRID_REFERENCE=/path/to/build"; exit 1; }
	python3 scripts/compare_grid.py --def $(GRID_REFERENCE)/$(PORT)/final/$(PORT).def $(PORT_FINAL)/$(PORT).def \
	  --def $(GRID_REFERENCE)/$(TOP)/final/$(TOP).def $(TOP_FINAL)/$(TOP).def \
	  --lef $(GRID_REFERENCE)/$(PORT)/views/$(PORT).lef $(PORT_VIEWS)/$(PORT).lef

check-grid-kept-bad: $(PORT_FINAL)/$(PORT).def $(PORT_VIEWS)/$(PORT).lef $(call src,scripts/compare_grid.py tests/cases/grid_bad.py)
	@mkdir -p $(BUILD)/$(PORT)/check
	python3 tests/cases/grid_bad.py --def $(PORT_FINAL)/$(PORT).def --lef $(PORT_VIEWS)/$(PORT).lef \
	  --out-def $(BUILD)/$(PORT)/check/grid_bad.def --out-lef $(BUILD)/$(PORT)/check/grid_bad.lef
	python3 scripts/compare_grid.py --def $(PORT_FINAL)/$(PORT).def $(BUILD)/$(PORT)/check/grid_bad.def \
	  --lef $(PORT_VIEWS)/$(PORT).lef $(BUILD)/$(PORT)/check/grid_bad.lef > $(BUILD)/$(PORT)/check/grid_bad.log; \
	  status=$$?; cat $(BUILD)/$(PORT)/check/grid_bad.log; test $$status -eq 1
	grep -q '^DIFF VDD special wiring' $(BUILD)/$(PORT)/check/grid_bad.log
	grep -q '^DIFF pins' $(BUILD)/$(PORT)/check/grid_bad.log
