# levels
PORT := sfe_port
TOP := hekat_sfe
BUILD := build

# A functional ECO builds in a tree of its own from the release 1.0 layouts in build/: make
# ECO=<name> runs the usual targets there, on the sources as eco/<name>.patch leaves them.
ifdef ECO
BASE_BUILD := $(BUILD)
BUILD := $(BASE_BUILD)/eco/$(ECO)
ECO_SOURCES := $(BUILD)/src/
# the top's routing, and so its router report, is the release's
GATE_REPORTS_$(TOP) := $(BASE_BUILD)/$(TOP)/route/reports
endif

THREADS ?= 4

.PHONY: all synth place model ci ci-function ci-function-1.0 ci-early clean

all: place

# A stage is redone when the content of a source file that it reads changes, not its date: a
# rule names a source through $(call src,FILE ...), a stamp under build/.src that holds the
# file's hash. Every tracked file is stamped when make reads this file, and a stamp is written
# only when the hash changes. The stamps have no rule: with a rule that always ran, make took a
# stage whose stamps had not changed as out of date in some runs (runs record make-1), and a
# missing source now fails as a missing prerequisite. In an ECO tree, a patched source counts
# as its original, and the patch is a prerequisite of its own.
SRC_STAMPS := $(BUILD)/.src
src = $(patsubst %,$(SRC_STAMPS)/%.sha256,$(patsubst $(ECO_SOURCES)%,%,$(1)))
SOURCE_FILES := $(shell git ls-files --cached --others --exclude-standard)
ifeq ($(SOURCE_FILES),)
$(error no tracked files: make runs in a checkout of the repository)
endif
$(shell scripts/stamp_sources.sh $(SRC_STAMPS) $(SOURCE_FILES))
# Stage databases that only pattern rules name are intermediate files, and .SECONDARY keeps
# them between runs. A .SECONDARY rule with prerequisites anywhere else would turn this off.
.SECONDARY:

include tools/tools.mk
include tools/checks.mk
include tools/bist.mk
include flow/flow.mk
include flow/pictures.mk
include flow/cell_growth.mk
include flow/handoff.mk
include flow/drop_maps.mk
include flow/check_route.mk
include flow/flat_timing.mk
include flow/ir_workload.mk
include flow/antenna.mk
include model/model.mk
include eco/eco.mk

clean:
	rm -rf $(BUILD)/$(PORT) $(BUILD)/$(TOP)

# continuous integration
CI_OUT := $(BUILD)/ci
CI_CHECKS := lock,design,bench,mutants,coverage
CI_THREADS := 8

# function, placement with the early sign-off, routing of both levels with the flow's gate,
# then the netlist checks on the routed netlists, and the ECO of release 1.1 on those layouts
ci: ci-function place ci-early check-floorplan check-floorplan-bad route check-route-gate check-route-gate-bad checks eco-ci

# The function checks run on the configurations of release 1.1, whose sources are release 1.0's
# with the ECO's patch; those of release 1.0 would add about 15 minutes, so they run in
# make signoff-1.0 and ci-function-1.0 only.
ci-function: eco-sources
	signoff run signoff/$(PORT)_eco.toml -j $(CI_THREADS) --only $(CI_CHECKS) --out $(CI_OUT)/$(PORT)_eco.function
	signoff run signoff/$(TOP)_eco.toml -j $(CI_THREADS) --only $(CI_CHECKS) --out $(CI_OUT)/$(TOP)_eco.function

ci-function-1.0:
	signoff run signoff/$(PORT).toml -j $(CI_THREADS) --only $(CI_CHECKS) --out $(CI_OUT)/$(PORT).function
	signoff run signoff/$(TOP).toml -j $(CI_THREADS) --only $(CI_CHECKS) --out $(CI_OUT)/$(TOP).function

ci-early: place
	signoff run signoff/$(PORT).toml -j $(THREADS) --early $(BUILD)/$(PORT)/place/$(PORT).def --out $(CI_OUT)/$(PORT).early
	signoff run signoff/$(TOP).toml -j $(THREADS) -D port_views=$(BUILD)/$(PORT)/place/views \
	  --early $(BUILD)/$(TOP)/place/$(TOP).def --out $(CI_OUT)/$(TOP).early

# Sign-off of both levels from the sources, the partition first since the top's levels check
# reads its run; then the project's own checks on the final layouts, which read sign-off's
# segment currents. A sign-off run ends with
# status 0 on OPEN, so the verdicts are read from its log. Release 1.1 is the ECO of release
# 1.0 (eco/eco.mk), so make signoff builds 1.0 and signs off the ECO; signoff-1.0 signs off
# release 1.0 itself.
SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_THREADS := 8
.PHONY: signoff signoff-1.0 signoff-port signoff-top signoff-checks

signoff: eco-route
	status=0; \
	$(MAKE) -k -j 3 signoff-eco-top check-antenna check-antenna-bad eco-antenna || status=1; \
	$(MAKE) eco-checks || status=1; \
	exit $$status

signoff-1.0: signoff-port signoff-top signoff-checks

signoff-port: route-port
	signoff run signoff/$(PORT).toml -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT)/$(PORT) | tee $(BUILD)/signoff-$(PORT).log
	tail -n 1 $(BUILD)/signoff-$(PORT).log | grep -q '^SIGNOFF PASS'

signoff-top: route-top signoff-port
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT)/$(TOP) | tee $(BUILD)/signoff-$(TOP).log
	tail -n 1 $(BUILD)/signoff-$(TOP).log | grep -q '^SIGNOFF PASS'

signoff-checks: route
	$(MAKE) -k check-route check-current-density-bad check-clocks-bad check-clock-slew-bad \
	  check-flat-timing check-flat-timing-bad check-route-gate check-antenna check-antenna-bad checks
