# antennas of the merged top GDS, with a stricter copy of the kit's antenna deck
ANTENNA_GDS ?= $(TOP_FINAL)/$(TOP).gds
ANTENNA_TOP_CELL ?= $(TOP)
ANTENNA_DEF ?= $(TOP_FINAL)/$(TOP).def
ANTENNA_PORT_DEF ?= $(PORT_FINAL)/$(PORT).def
ANTENNA_OUT ?= $(BUILD)/$(TOP)/check/antenna
ANTENNA_THREADS := 4
ANTENNA_TIME_LIMIT := 5400
ANTENNA_STANDING := 220
KLAYOUT ?= klayout

.PHONY: check-antenna check-antenna-bad $(ANTENNA_OUT)/antenna.status

KIT_ANTENNA_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
ANTENNA_DECK := $(ANTENNA_OUT)/antenna_strict.drc

$(ANTENNA_DECK): $(call src,scripts/antenna_deck.py) $(KIT_ANTENNA_DECK)
	@mkdir -p $(@D)
	$(PYTHON) scripts/antenna_deck.py --kit-deck $(KIT_ANTENNA_DECK) --out $@

# one run of the deck: GDS, top cell, report, log. The report is written under another name
# and kept only after a clean exit, so that a crash or time-out leaves none to be read.
define antenna_drc
	rm -f $(3) $(3).part
	/usr/bin/time -f "check time %e s, peak memory %M kB" timeout $(ANTENNA_TIME_LIMIT) \
	  $(KLAYOUT) -b -r $(ANTENNA_DECK) -rd input=$(abspath $(1)) -rd topcell=$(2) -rd report=$(abspath $(3)).part \
	  -rd threads=$(ANTENNA_THREADS) < /dev/null > $(4) 2>&1; \
	  status=$$?; grep '^check time' $(4); \
	  if [ $$status -ne 0 ]; then tail -n 5 $(4); echo "FAIL antenna run: exit status $$status (124 is the time limit)"; exit 1; fi
	mv $(3).part $(3)
endef

$(ANTENNA_OUT)/$(TOP).lyrdb: $(ANTENNA_DECK) $(ANTENNA_GDS)
	$(call antenna_drc,$(ANTENNA_GDS),$(ANTENNA_TOP_CELL),$@,$(ANTENNA_OUT)/drc.log)

# The report names the level and net of each item from the DEF files where they exist.
$(ANTENNA_OUT)/antenna.status: $(ANTENNA_OUT)/$(TOP).lyrdb $(call src,scripts/antenna_report.py)
	$(PYTHON) scripts/antenna_report.py --lyrdb $< --log $(ANTENNA_OUT)/drc.log --gds $(ANTENNA_GDS) \
	  --top-cell $(ANTENNA_TOP_CELL) --def $(ANTENNA_DEF) --port-cell $(PORT) --port-def $(ANTENNA_PORT_DEF) \
	  --lef $(KIT_LEF) --standing $(ANTENNA_STANDING) --out $(ANTENNA_OUT)/antenna.rpt; \
	  echo "$$?" > $@
	@grep -E '^(FAIL|STANDING|PASS)' $(ANTENNA_OUT)/antenna.rpt || true

check-antenna: $(ANTENNA_OUT)/antenna.status
	! grep -vx 0 $^

# An inverter in one of two copies of a block, joined at the block's edge to a long Metal2 wire
# of the top whose driver joins it only on Metal3 (ratio 740), and two inverters in the top on
# such wires of ratio 210, which may stand, and 740 with the driver on Metal2. The stricter
# deck must fail the first alone, and the kit's deck must pass all of them, since it counts
# the later driver as a diode.
ANTENNA_BAD := $(ANTENNA_OUT)/bad
STDCELL_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds

$(ANTENNA_BAD)/antenna_bad.gds: $(call src,tests/cases/antenna_bad.py)
	@mkdir -p $(@D)
	$(PYTHON) tests/cases/antenna_bad.py --library $(STDCELL_GDS) --out $@

$(ANTENNA_BAD)/antenna_bad.lyrdb: $(ANTENNA_DECK) $(ANTENNA_BAD)/antenna_bad.gds
	$(call antenna_drc,$(ANTENNA_BAD)/antenna_bad.gds,antenna_bad,$@,$(ANTENNA_BAD)/drc.log)

check-antenna-bad: $(ANTENNA_BAD)/antenna_bad.lyrdb $(call src,scripts/antenna_report.py)
	$(PYTHON) scripts/antenna_report.py --lyrdb $< --log $(ANTENNA_BAD)/drc.log --gds $(ANTENNA_BAD)/antenna_bad.gds \
	  --top-cell antenna_bad --port-cell antenna_bad_block --lef $(KIT_LEF) --standing $(ANTENNA_STANDING) \
	  --out $(ANTENNA_BAD)/antenna.rpt; \
	  echo "$$?" > $(ANTENNA_BAD)/antenna.status
	grep -E '^(FAIL|STANDING|PASS)' $(ANTENNA_BAD)/antenna.rpt
	grep -qx 1 $(ANTENNA_BAD)/antenna.status
	test $$(grep -c '^FAIL Ant' $(ANTENNA_BAD)/antenna.rpt) -eq 1
	grep -q '^FAIL Ant.b_Metal2 .* ratio 740\.[0-9]*,.* at (0\.7[0-9]*, 0\.9[0-9]*) antenna_bad_block at (0\.0, 0\.0), .* gates sg13g2_inv_1/A$$' $(ANTENNA_BAD)/antenna.rpt
	test $$(grep -c '^STANDING Ant.b_Metal2 .* ratio 210\.[0-9]*, .* top, ' $(ANTENNA_BAD)/antenna.rpt) -eq 1
	$(KLAYOUT) -b -r $(KIT_ANTENNA_DECK) -rd input=$(abspath $(ANTENNA_BAD))/antenna_bad.gds -rd topcell=antenna_bad \
	  -rd report=$(abspath $(ANTENNA_BAD))/kit_deck.lyrdb -rd threads=$(ANTENNA_THREADS) < /dev/null > $(ANTENNA_BAD)/kit_deck.log 2>&1
	test -s $(ANTENNA_BAD)/kit_deck.lyrdb
	! grep -q '<item>' $(ANTENNA_BAD)/kit_deck.lyrdb
