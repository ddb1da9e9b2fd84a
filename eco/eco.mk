# functional ECO of release 1.3 on the layouts of release 1.2
BASE_BUILD := build/base

ifdef BASE

.PHONY: base-layouts

base-layouts: $(PORT_FINAL)/$(PORT).odb $(TOP_FINAL)/$(TOP).odb $(PORT_VIEWS)/$(PORT).lef

else

.PHONY: base FORCE

# release 1.2's layouts, from its own tree; make runs there each time and redoes only what changed
BASE_FILES := $(foreach level,$(PORT) $(TOP),$(BASE_BUILD)/$(level)/final/$(level).odb $(BASE_BUILD)/$(level)/final/$(level).def \
  $(BASE_BUILD)/$(level)/final/$(level).v) $(BASE_BUILD)/$(PORT)/views/$(PORT).lef

base: $(BASE_FILES)

$(BASE_FILES) &: FORCE
	$(MAKE) BASE=1 base-layouts

FORCE:

endif
