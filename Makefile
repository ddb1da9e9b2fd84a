# levels
PORT := sfe_port
TOP := hekat_sfe
BUILD := build

THREADS ?= 4

.PHONY: all synth place model signoff-early check clean

all: place

include tools/tools.mk
include flow/flow.mk
include model/model.mk

clean:
	rm -rf $(BUILD)/$(PORT) $(BUILD)/$(TOP)
