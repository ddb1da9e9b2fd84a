# colour maps of sign-off's static drop, both nets of a level on one scale; committed
DROP_SUPPLY := $(shell sed -n 's/^set supply_voltage //p' flow/plan.tcl)
DROP_LEVELS := $(PORT) $(TOP)
DROP_NETS := VDD VSS

.PHONY: drop-maps

# The maps are drawn from whatever sign-off run lies in the build folder, and nothing there
# records its name, so the run is named on the command line and printed on every map.
# They depend on no layout target, so that drawing them never starts the flow.
define drop_map_level
	python3 scripts/drop_map.py --level $(1) --def $(BUILD)/$(1)/final/$(1).def --ir $(SIGNOFF_RUNS)/$(1)_$(FLOW_GRADE)/ir \
	  $(foreach net,$(DROP_NETS),--net $(net)) --supply $(DROP_SUPPLY) --run $(DROP_RUN) --output doc/images/drop_$(1)_{net}.png

endef

drop-maps:
	@test -n "$(DROP_RUN)" || { echo "drop-maps: name the sign-off run, as in make drop-maps DROP_RUN=signoff-1"; exit 1; }
	@test -n "$(DROP_SUPPLY)" || { echo "drop-maps: no supply_voltage in flow/plan.tcl"; exit 1; }
	$(foreach level,$(DROP_LEVELS),$(call drop_map_level,$(level)))

# current through each supply tap of the top, from the segment currents of its sign-off run
.PHONY: tap-currents

tap-currents: $(call src,scripts/tap_currents.py)
	python3 scripts/tap_currents.py --def $(TOP_FINAL)/$(TOP).def --ir $(SIGNOFF_RUNS)/$(TOP)_$(FLOW_GRADE)/ir --net VDD --net VSS --supply $(DROP_SUPPLY)
