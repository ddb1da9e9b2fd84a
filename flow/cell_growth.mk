# cells and area by kind at each stage of both levels, from the databases as they stand, and
# the buffer trees of the final layouts, with the power of a sign-off run where there is one
GROWTH_STAGES = synthesis:synth/$(1).v 4_scan:place/4_scan.odb 6_global:place/6_global.odb \
  7_stitch:place/7_stitch.odb 8_placed:place/8_placed.odb 1_clock:route/1_clock.odb 2_repair:route/2_repair.odb \
  3_global:route/3_global.odb 4_detail:route/4_detail.odb 5_repaired:route/5_repaired.odb 6_eco:route/6_eco.odb \
  final:final/$(1).odb

# One session a database. A missing one gets its row and fails the target, and the next
# stage is compared with the last that was read.
define cell_growth_rule
$(BUILD)/$(1)/reports/cell_growth.txt: $(call src,scripts/cell_growth.tcl)
	@mkdir -p $(BUILD)/$(1)/reports/cell_growth
	rm -f $$@ $(BUILD)/$(1)/reports/buffer_trees.txt $(BUILD)/$(1)/reports/cell_growth/*
	@status=0; previous=; \
	for entry in $(GROWTH_STAGES); do \
	  stage=$$$${entry%%:*}; \
	  list=$(BUILD)/$(1)/reports/cell_growth/$$$$stage.tsv; \
	  settings=; \
	  if [ $$$$stage = final ]; then \
	    power=$$(SIGNOFF_RUNS)/$(1)_$(FLOW_GRADE)/power/instances.tsv; \
	    [ -e $$$$power ] || power=; \
	    settings="GROWTH_SPEF=$(BUILD)/$(1)/final/$(1).spef GROWTH_SDC=$$(call flow_sdc,$(1)) \
	      GROWTH_TREES=$(BUILD)/$(1)/reports/buffer_trees.txt GROWTH_POWER=$$$$power"; \
	  fi; \
	  env $$$$settings GROWTH_LEVEL=$(1) GROWTH_STAGE=$$$$stage GROWTH_DB=$(BUILD)/$(1)/$$$${entry#*:} GROWTH_TABLE=$$@ \
	    GROWTH_VIEWS=$$(PORT_VIEWS) GROWTH_LIST=$$$$list GROWTH_PREVIOUS_LIST=$$$$previous \
	    $(PNR) scripts/cell_growth.tcl < /dev/null > $(BUILD)/$(1)/reports/cell_growth/$$$$stage.log 2>&1; \
	  if grep -q "^$$$$stage " $$@ && test -s $$$$list && ! grep -q '^FAIL' $(BUILD)/$(1)/reports/cell_growth/$$$$stage.log; then \
	    previous=$$$$list; \
	  else \
	    grep '^FAIL' $(BUILD)/$(1)/reports/cell_growth/$$$$stage.log || echo "FAIL $(1) $$$$stage: no row"; \
	    status=1; \
	  fi; \
	done; \
	cat $$@; \
	test -s $(BUILD)/$(1)/reports/buffer_trees.txt || { echo "FAIL $(1): no buffer trees"; status=1; }; \
	exit $$$$status
endef
$(foreach level,$(PORT) $(TOP),$(eval $(call cell_growth_rule,$(level))))

.PHONY: cell-growth $(foreach level,$(PORT) $(TOP),$(BUILD)/$(level)/reports/cell_growth.txt)

cell-growth: $(foreach level,$(PORT) $(TOP),$(BUILD)/$(level)/reports/cell_growth.txt)
