# tools
SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQ := eqcheck

# synthesis inputs
SYNTH_THREADS := 4
PORT_RTL := $(shell jq -r '.files[]' designs/$(PORT).json)
TOP_RTL := $(shell jq -r '.files[]' designs/$(TOP).json)
PORT_UNITS := sfe_rx sfe_rxbuf sfe_credit sfe_sched sfe_txbuf sfe_tx sfe_retry sfe_bist_collar sfe_port_regs
TOP_UNITS := sfe_axis_in sfe_axis_out sfe_bcast sfe_regs sfe_mbist sfe_mm_pipe
PORT_SDC := $(call flow_sdc,$(PORT))
TOP_SDC := $(call flow_sdc,$(TOP))
PORT_SYNTH := $(BUILD)/$(PORT)/synth
TOP_SYNTH := $(BUILD)/$(TOP)/synth

# Liberty view of the hardened partition for the top's synthesis; without it the partition is a black box
PORT_LIB :=

.PHONY: synth-port synth-top

synth: synth-port synth-top

synth-port: $(PORT_SYNTH)/$(PORT).v

synth-top: $(TOP_SYNTH)/$(TOP).v

$(PORT_SYNTH)/$(PORT).v: $(call src,tools/synth.tcl) $(call src,$(PORT_RTL)) $(call src,$(call flow_sdc_sources,$(PORT))) $(call src,constraints/$(PORT)_io.sdc) $(call src,constraints/$(PORT)_drive.sdc)
	rm -rf $(@D)
	mkdir -p $(@D)
	SYNTH_TOP=$(PORT) SYNTH_DIR=$(@D) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_VIEWS= \
	SYNTH_RTL="$(PORT_RTL)" SYNTH_BLACKBOX= SYNTH_KEEP="$(PORT_UNITS)" \
	SYNTH_RESETS=rst_n SYNTH_SDC="$(PORT_SDC)" \
	$(SYNTH) tools/synth.tcl > $(@D)/$(PORT).log 2>&1 || { tail -20 $(@D)/$(PORT).log; exit 1; }
	grep -h 'FLOW-040\|Warning' $(@D)/$(PORT).log || true

$(TOP_SYNTH)/$(TOP).v: $(call src,tools/synth.tcl) $(call src,$(TOP_RTL)) $(call src,$(call flow_sdc_sources,$(TOP))) $(call src,constraints/$(TOP)_io.sdc) $(call src,constraints/$(TOP)_drive.sdc) $(PORT_LIB)
	rm -rf $(@D)
	mkdir -p $(@D)
	SYNTH_TOP=$(TOP) SYNTH_DIR=$(@D) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_VIEWS="$(PORT_LIB)" \
	SYNTH_RTL="$(TOP_RTL)" SYNTH_BLACKBOX="$(if $(PORT_LIB),,$(PORT))" SYNTH_KEEP="$(TOP_UNITS)" \
	SYNTH_RESETS="rst_n reg_rst_n" SYNTH_SDC="$(TOP_SDC)" \
	$(SYNTH) tools/synth.tcl > $(@D)/$(TOP).log 2>&1 || { tail -20 $(@D)/$(TOP).log; exit 1; }
	grep -h 'FLOW-040\|Warning' $(@D)/$(TOP).log || true
