# A register reset that reaches the access fields at different times in the core's decode cycle:
# the register block as written must pass, and a copy whose fields are reset by reg_rst_n again
# must fail. SKEW_FRONT on the command line names another front end.
SKEW := $(BUILD)/regreset_skew
SKEW_FRONT ?= rtl/sfe_regs_front.sv
SKEW_BENCH := tests/regreset_skew/sfe_regs_skew_tb.sv
skew_rtl = rtl/sfe_pkg.sv rtl/sfe_sync.sv $(1) rtl/sfe_regs_core.sv rtl/sfe_regs.sv

.PHONY: regreset-skew regreset-skew-bad

# run one sweep: log name, front end
define skew_run
	@mkdir -p $(SKEW)
	$(RUN_TIME) $(SIM) sim $(call skew_rtl,$(2)) $(SKEW_BENCH) --top sfe_regs_skew_tb --seed 1 \
	  < /dev/null > $(SKEW)/$(1).log 2>&1; echo $$? > $(SKEW)/$(1).status
	@grep -E '^(PASS|MISS)|FAIL|^trials|run time' $(SKEW)/$(1).log | head -n 12
endef

regreset-skew:
	$(call skew_run,front,$(SKEW_FRONT))
	@grep -qx 0 $(SKEW)/front.status
	@grep -q '^PASS regreset_skew' $(SKEW)/front.log

regreset-skew-bad: $(call src,tests/regreset_skew/fields_reset.sed)
	@mkdir -p $(SKEW)
	sed -f tests/regreset_skew/fields_reset.sed rtl/sfe_regs_front.sv > $(SKEW)/sfe_regs_front_reset.sv
	! cmp -s rtl/sfe_regs_front.sv $(SKEW)/sfe_regs_front_reset.sv
	$(call skew_run,bad,$(SKEW)/sfe_regs_front_reset.sv)
	@grep -qx 1 $(SKEW)/bad.status
	@grep -q '^MISS regreset_skew access_addr\[9\] early' $(SKEW)/bad.log
