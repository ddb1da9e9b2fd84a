# levels
PORT := sfe_port
TOP := hekat_sfe
BUILD := build

THREADS ?= 4

.PHONY: all synth place model ci ci-function ci-early clean

all: place

include tools/tools.mk
include tools/checks.mk
include flow/flow.mk
include flow/ir_workload.mk
include model/model.mk

clean:
	rm -rf $(BUILD)/$(PORT) $(BUILD)/$(TOP)

# continuous integration
CI_OUT := $(BUILD)/ci
CI_CHECKS := lock,design,bench,mutants
CI_THREADS := 8

ci: ci-function place ci-early check-floorplan check-floorplan-bad checks

ci-function:
	signoff run signoff/$(PORT).toml -j $(CI_THREADS) --only $(CI_CHECKS) --out $(CI_OUT)/$(PORT).function
	signoff run signoff/$(TOP).toml -j $(CI_THREADS) --only $(CI_CHECKS) --out $(CI_OUT)/$(TOP).function

ci-early: place
	signoff run signoff/$(PORT).toml -j $(THREADS) --early $(BUILD)/$(PORT)/place/$(PORT).def --out $(CI_OUT)/$(PORT).early
	signoff run signoff/$(TOP).toml -j $(THREADS) -D port_views=$(BUILD)/$(PORT)/place/views \
	  --early $(BUILD)/$(TOP)/place/$(TOP).def --out $(CI_OUT)/$(TOP).early
