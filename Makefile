# levels
PORT := sfe_port
TOP := hekat_sfe
BUILD := build

# The layouts are closed at the faster grade and signed off at both; a grade's SDC sets the
# core period and sources the functional constraints that the grades share.
SDC_ROOT ?= constraints
FLOW_GRADE := g133
flow_sdc = $(SDC_ROOT)/$(1)_$(FLOW_GRADE).sdc
flow_sdc_sources = $(call flow_sdc,$(1)) $(SDC_ROOT)/$(1)_func.sdc

THREADS ?= 4

.PHONY: all synth place model ci ci-function ci-sweep ci-early clean

all: place

# A stage is redone when the content of a source file that it reads changes, not its date: a
# rule names a source through $(call src,FILE ...), a stamp under build/.src that holds the
# file's hash. Every tracked file is stamped when make reads this file, and a stamp is written
# only when the hash changes. The stamps have no rule: with a rule that always ran, make took a
# stage whose stamps had not changed as out of date in some runs (runs record make-1), and a
# missing source now fails as a missing prerequisite.
SRC_STAMPS := $(BUILD)/.src
src = $(patsubst %,$(SRC_STAMPS)/%.sha256,$(1))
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
include tools/regreset_skew.mk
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
include tests/mutants/mutants.mk
include tests/cutcopy/cutcopy.mk
include tests/refusal/refusal.mk
include tests/rates/rates.mk
include tests/bench_sweep.mk

clean:
	rm -rf $(BUILD)/$(PORT) $(BUILD)/$(TOP)

# The 133 MHz grade's design descriptions are written from the 125 MHz grade's by
# scripts/grade_design.py and committed; the check writes them again and compares, and its
# spoiled case (a period of 7.6 ns) must differ.
GRADE_DESIGNS := $(PORT) $(TOP)
.PHONY: grade-designs check-grade-designs check-grade-designs-bad

grade-designs:
	for level in $(GRADE_DESIGNS); do scripts/grade_design.py designs/$$level.json designs/$${level}_g133.json --grade g133 --period 7.5 || exit 1; done

check-grade-designs:
	@mkdir -p $(BUILD)/grade
	for level in $(GRADE_DESIGNS); do \
	  scripts/grade_design.py designs/$$level.json $(BUILD)/grade/$${level}_g133.json --grade g133 --period 7.5 && \
	  cmp designs/$${level}_g133.json $(BUILD)/grade/$${level}_g133.json || exit 1; done

check-grade-designs-bad:
	@mkdir -p $(BUILD)/grade
	scripts/grade_design.py designs/$(TOP).json $(BUILD)/grade/bad.json --grade g133 --period 7.6
	! cmp -s designs/$(TOP)_g133.json $(BUILD)/grade/bad.json

# continuous integration
CI_OUT := $(BUILD)/ci
CI_CHECKS := lock,design,bench,mutants,coverage
# the faster grade's bench at 7.5 ns; mutants and coverage do not depend on the period
CI_GRADE_CHECKS := design,bench
CI_THREADS := 12

# function, placement with the early sign-off, routing of both levels with the flow's gate,
# then the netlist checks on the routed netlists
ci: check-grade-designs check-grade-designs-bad regreset-skew regreset-skew-bad ci-function ci-sweep prove-mutants prove-mutants-bad place ci-early check-floorplan check-floorplan-bad route check-route-gate check-route-gate-bad checks

ci-function:
	signoff run signoff/$(PORT).toml -j $(CI_THREADS) --only $(CI_CHECKS) --out $(CI_OUT)/$(PORT).function
	signoff run signoff/$(TOP).toml -j $(CI_THREADS) --only $(CI_CHECKS) --out $(CI_OUT)/$(TOP).function
	signoff run signoff/$(PORT)_g133.toml -j $(CI_THREADS) --only $(CI_GRADE_CHECKS) --out $(CI_OUT)/$(PORT)_g133.function
	signoff run signoff/$(TOP)_g133.toml -j $(CI_THREADS) --only $(CI_GRADE_CHECKS) --out $(CI_OUT)/$(TOP)_g133.function

# the fixed set of seeds, periods and register clock offsets of the bench sweep
ci-sweep:
	$(MAKE) bench-sweep SWEEP=ci SWEEP_JOBS=$(CI_THREADS)

ci-early: place
	signoff run signoff/$(PORT)_g133.toml -j $(THREADS) --early $(BUILD)/$(PORT)/place/$(PORT).def --out $(CI_OUT)/$(PORT).early
	signoff run signoff/$(TOP)_g133.toml -j $(THREADS) -D port_views=$(BUILD)/$(PORT)/place/views \
	  --early $(BUILD)/$(TOP)/place/$(TOP).def --out $(CI_OUT)/$(TOP).early

# Sign-off of both levels from the sources, the partition first since the top's levels check
# reads its run; then the project's own checks on the final layouts, which read sign-off's
# segment currents, and the antenna check of the merged top GDS. A sign-off run ends with
# status 0 on OPEN, so the verdicts are read from its log. make goes on past a failing part,
# so that one run shows every result.
SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_THREADS := 7
# --record on the command line renews runs/signoff.csv after a change that moves the figures
SIGNOFF_FLAGS ?=
.PHONY: signoff signoff-port signoff-top signoff-checks

# Both grades are signed off on the same layouts, side by side; each top run reads its own
# grade's partition run.
signoff: route
	status=0; \
	$(MAKE) -k -j 2 signoff-top || status=1; \
	$(MAKE) -k signoff-checks || status=1; \
	exit $$status

signoff-port: signoff-$(PORT) signoff-$(PORT)_g133

signoff-top: signoff-$(TOP) signoff-$(TOP)_g133

# configuration, level's route target, the run that it reads
define signoff_rule
.PHONY: signoff-$(1)
signoff-$(1): route-$(2) $(3)
	signoff run signoff/$(1).toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(1) > $(BUILD)/signoff-$(1).log 2>&1
	tail -n 1 $(BUILD)/signoff-$(1).log | grep -q '^SIGNOFF PASS'
endef
$(eval $(call signoff_rule,$(PORT),port,))
$(eval $(call signoff_rule,$(PORT)_g133,port,))
$(eval $(call signoff_rule,$(TOP),top,signoff-$(PORT)))
$(eval $(call signoff_rule,$(TOP)_g133,top,signoff-$(PORT)_g133))

# The merged top GDS with the kit's extra DRC rules, which the top's own runs leave out; over
# an hour at the top's size, so it runs apart from make signoff.
.PHONY: drc-extra
drc-extra: route-top $(SIGNOFF_OUT)/$(PORT)/report.json
	signoff run signoff/$(TOP)_drc.toml -j $(SIGNOFF_THREADS) --only drc --out $(SIGNOFF_OUT)/$(TOP)_drc | tee $(BUILD)/drc-extra.log
	tail -n 1 $(BUILD)/drc-extra.log | grep -q '^SIGNOFF PARTIAL'
	jq -e '.checks.drc.status == "pass"' $(SIGNOFF_OUT)/$(TOP)_drc/report.json

# the top's runs take the partitions' GDS as checked by the partition's own run
$(SIGNOFF_OUT)/$(PORT)/report.json:
	@echo "no sign-off run of the partition in $(SIGNOFF_OUT)/$(PORT): run make signoff-port first"; exit 1

signoff-checks: route
	$(MAKE) -k check-route check-current-density-bad check-clocks-bad check-clock-slew-bad \
	  check-flat-timing check-flat-timing-bad check-route-gate check-antenna check-antenna-bad checks bist-sim \
	  prove-mutants prove-mutants-bad
