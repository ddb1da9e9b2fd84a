# activity of the workload run, and the static drop and current density at that load
POWER_DIR := $(BUILD)/power
POWER_THREADS := 4
POWER_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
POWER_MODELS := $(POWER_KIT)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(POWER_KIT)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v tests/power/sg13g2_slgcp_1.sv
POWER_SOURCES := $(shell jq -r '.files[], .bench.files[]' designs/$(TOP).json) tests/power/hekat_sfe_power_tb.sv
POWER_WARNINGS := -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY
POWER_TEST := +test=peak +period_ns=8

.PHONY: activity ir-peak

activity: $(POWER_DIR)/workload.saif

ir-peak: $(PORT_PLACE)/reports/ir_peak.rpt $(TOP_PLACE)/reports/ir_peak.rpt

$(POWER_DIR)/obj/power_bench: $(filter $(POWER_KIT)/%,$(POWER_MODELS)) $(call src,$(filter-out $(POWER_KIT)/%,$(POWER_MODELS))) $(call src,$(POWER_SOURCES))
	@mkdir -p $(POWER_DIR)
	rm -rf $(POWER_DIR)/obj
	/usr/bin/time -f "build time %e s, peak memory %M kB" \
	verilator --binary --timing --trace-saif --trace-underscore --timescale 1ns/1ps -DFUNCTIONAL $(POWER_WARNINGS) \
	  -j $(POWER_THREADS) --Mdir $(POWER_DIR)/obj -o power_bench --top-module hekat_sfe_power_tb \
	  -Itb -Irtl $(POWER_MODELS) $(POWER_SOURCES) > $(POWER_DIR)/build.log 2>&1 || { tail -n 30 $(POWER_DIR)/build.log; exit 1; }

# The run is made twice from one binary: in full, where the bench must pass and prints the
# window, and with the dump, which stops at the window's end. The two windows must agree.
$(POWER_DIR)/workload.saif: $(POWER_DIR)/obj/power_bench
	rm -f $@ $(POWER_DIR)/window.txt
	/usr/bin/time -f "run time %e s, peak memory %M kB" \
	  $< $(POWER_TEST) < /dev/null > $(POWER_DIR)/workload.log 2>&1
	grep -q '^BENCH PASS' $(POWER_DIR)/workload.log || { tail -n 30 $(POWER_DIR)/workload.log; exit 1; }
	/usr/bin/time -f "run time %e s, peak memory %M kB" \
	  $< $(POWER_TEST) +activity=$@ < /dev/null > $(POWER_DIR)/activity.log 2>&1
	start=$$(sed -n 's/^FIGURE peak_start_ns //p' $(POWER_DIR)/workload.log); \
	  end=$$(sed -n 's/^FIGURE peak_end_ns //p' $(POWER_DIR)/workload.log); \
	  grep -qx "ACTIVITY window from $$start ns to $$end ns" $(POWER_DIR)/activity.log \
	  || { echo "FAIL activity window differs from the run's $$start to $$end ns"; rm -f $@; exit 1; }; \
	  echo "$$start $$end" > $(POWER_DIR)/window.txt
	test -s $@

# Drop and current density of one level: level, settings. The partition's stage also writes
# each port's power for the top.
define ir_peak_stage
	@mkdir -p $(BUILD)/$(1)/place/logs
	rm -f $@
	FLOW_LEVEL=$(1) FLOW_DIR=$(BUILD)/$(1)/place FLOW_THREADS=$(POWER_THREADS) FLOW_CORNER=typ \
	FLOW_SDC=$(call flow_sdc,$(1)) FLOW_PORT_VIEWS=$(PORT_PLACE)/views \
	FLOW_ACTIVITY=$(POWER_DIR)/workload.saif FLOW_WINDOW=$(POWER_DIR)/window.txt \
	FLOW_ACTIVITY_SCOPE=hekat_sfe_power_tb/bench/dut FLOW_PORT_POWER=$(PORT_PLACE)/reports/workload_power.txt $(2) \
	/usr/bin/time -f "stage time %e s, peak memory %M kB" \
	$(PNR) flow/ir_workload.tcl < /dev/null > $(BUILD)/$(1)/place/logs/11_ir_peak.log 2>&1
	@test -e $@ || { tail -n 40 $(BUILD)/$(1)/place/logs/11_ir_peak.log; exit 1; }
	cat $@
endef

$(PORT_PLACE)/reports/ir_peak.rpt: $(PORT_PLACE)/8_placed.odb $(POWER_DIR)/workload.saif $(call src,flow/ir_workload.tcl) \
  $(call src,flow/current_density.tcl) $(call src,$(call flow_sdc_sources,$(PORT))) $(call src,$(FLOW_COMMON))
	$(call ir_peak_stage,$(PORT))

$(TOP_PLACE)/reports/ir_peak.rpt: $(TOP_PLACE)/8_placed.odb $(PORT_PLACE)/reports/ir_peak.rpt $(POWER_DIR)/workload.saif \
  $(call src,flow/ir_workload.tcl) $(call src,flow/current_density.tcl) $(call src,$(call flow_sdc_sources,$(TOP))) $(call src,$(FLOW_COMMON))
	$(call ir_peak_stage,$(TOP))
