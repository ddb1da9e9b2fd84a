# functional ECO of the partition on the release 1.0 layouts
ECO_NAME := err_count
ECO_MAKE = $(MAKE) ECO=$(ECO_NAME)
ECO_CONFIGS := $(PORT)_eco $(TOP)_eco

ifndef ECO

.PHONY: eco-sources eco-route eco-checks eco-views eco-antenna eco-ci signoff-eco signoff-eco-port signoff-eco-top signoff-1.0

eco-sources:
	$(ECO_MAKE) eco-sources

eco-route: route
	$(ECO_MAKE) eco-sources route

# in CI: the ECO on the layouts that CI routed, with the flow's gate and the equivalence check
eco-ci: route
	$(ECO_MAKE) eco-sources route check-route-gate equiv

# The ECO's checks run in its own tree on its layouts; the BIST run reads them too.
eco-checks: eco-route
	$(ECO_MAKE) -k check-route check-current-density-bad check-clocks-bad check-clock-slew-bad \
	  check-flat-timing check-flat-timing-bad check-route-gate checks bist-sim

# hand-off views of release 1.1 and their read-back
eco-views: eco-route
	$(ECO_MAKE) views check-views check-views-bad

# the antennas of the top's GDS with the ECO'd partitions
eco-antenna: eco-route
	$(ECO_MAKE) check-antenna

signoff-eco-port: eco-route
	signoff run signoff/$(PORT)_eco.toml -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT)/$(PORT)_eco | tee $(BUILD)/signoff-$(PORT)_eco.log
	tail -n 1 $(BUILD)/signoff-$(PORT)_eco.log | grep -q '^SIGNOFF PASS'

signoff-eco-top: eco-route signoff-eco-port
	signoff run signoff/$(TOP)_eco.toml -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT)/$(TOP)_eco | tee $(BUILD)/signoff-$(TOP)_eco.log
	tail -n 1 $(BUILD)/signoff-$(TOP)_eco.log | grep -q '^SIGNOFF PASS'

signoff-eco: signoff-eco-port signoff-eco-top eco-checks

else

.PHONY: eco-sources

# the release's sources with the patch applied, and the design descriptions that name them
ECO_PATCH := eco/$(ECO).patch
ECO_DESIGNS := $(BUILD)/$(PORT).json $(BUILD)/$(TOP).json

eco-sources: $(BUILD)/src/applied $(ECO_DESIGNS)

$(BUILD)/src/applied: $(call src,$(ECO_PATCH) $(wildcard rtl/*.sv tb/*.sv tb/*.f))
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl tb $(@D)/
	patch -p1 -d $(@D) --fuzz=0 --no-backup-if-mismatch < $(ECO_PATCH) > $(@D)/patch.log
	touch $@

$(PORT_SYNTH)/$(PORT).v xcheck-rtl: $(BUILD)/src/applied

$(ECO_DESIGNS): $(BUILD)/%.json: designs/%.json $(BUILD)/src/applied
	jq --arg dir $(BUILD)/src/ '.files |= map($$dir + .) | .bench.files |= map(if test("^(rtl|tb)/") then $$dir + . else . end) | .model |= $$dir + .' \
	  $< > $@.new
	mv -f $@.new $@

# The patch as cells and connections, from the release's final netlist and the patched synthesized one,
# placed and routed on the release's final partition.
ECO_LIBERTY := $(CHECK_CELL_LIB) $(CHECK_SRAM_LIB)
ECO_PORT_PATCH := $(BUILD)/$(PORT)/route/functional_eco.tcl

$(ECO_PORT_PATCH): $(PORT_SYNTH)/$(PORT).v $(BASE_BUILD)/$(PORT)/final/$(PORT).v $(BASE_BUILD)/$(PORT)/final/$(PORT).def \
  $(call src,scripts/eco_patch.py)
	@mkdir -p $(@D)
	$(PYTHON) scripts/eco_patch.py --patched $(PORT_SYNTH)/$(PORT).v \
	  --layout $(BASE_BUILD)/$(PORT)/final/$(PORT).v --def $(BASE_BUILD)/$(PORT)/final/$(PORT).def --top $(PORT) --liberty $(ECO_LIBERTY) --prefix eco \
	  --tcl $@ --report $(@D)/functional_eco_patch.txt

$(PORT_FINAL)/$(PORT).odb: $(ECO_PORT_PATCH) $(BASE_BUILD)/$(PORT)/final/$(PORT).odb $(call src,flow/functional_eco.tcl) \
  $(call src,$(subst %,$(PORT),$(ROUTE_SDC))) $(call src,$(FLOW_COMMON))
	$(call route_stage,$(PORT),flow/functional_eco.tcl,functional_eco,FLOW_ECO_START=$(BASE_BUILD)/$(PORT)/final/$(PORT).odb \
	  FLOW_ECO_PATCH=$(ECO_PORT_PATCH) FLOW_ECO_SCAN_REPORT=$(BASE_BUILD)/$(PORT)/place/scan_chains.txt)

# The top's own layout is that of the release: its database is read from the release's DEF
# with the ECO'd partition's abstract in place of the release's.
$(TOP_FINAL)/$(TOP).odb: $(BASE_BUILD)/$(TOP)/final/$(TOP).def $(PORT_VIEWS)/$(PORT).lef $(call src,flow/eco_top.tcl) \
  $(call src,$(FLOW_COMMON))
	$(call route_stage,$(TOP),flow/eco_top.tcl,eco_top,FLOW_CORNER=slow FLOW_ECO_START=$(BASE_BUILD)/$(TOP)/final/$(TOP).def)

$(TOP_SYNTH)/$(TOP).v: $(BASE_BUILD)/$(TOP)/synth/$(TOP).v
	rm -rf $(@D)
	cp -r $(<D) $(@D)

route-top equiv-$(TOP): $(TOP_SYNTH)/$(TOP).v

# the scan report with the ECO's registers, and sign-off's segment currents of the ECO's runs
CHECK_SCAN_REPORT_$(PORT) := $(PORT_FINAL)/scan_chains.txt
CHECK_SCAN_REPORT_$(TOP) := $(BASE_BUILD)/$(TOP)/place/scan_chains.txt
currents = $(firstword $(wildcard $(BASE_BUILD)/signoff/$(1)_eco/ir/$(2).current.csv) $(BUILD)/$(1)/route/reports/em_$(2).csv)

endif
