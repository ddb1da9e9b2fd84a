# floorplan pictures of the final layouts for the README, and close-ups of listed cells, both committed
PICTURE_SCRIPT := scripts/layout_picture.py

.PHONY: doc-picture doc-picture-eco picture-run

# The pictures are drawn from whatever final DEFs lie in the build folder, and nothing there
# records the run that made them, so the run is named on the command line and printed under
# each picture. They depend on no layout target, so that drawing them never starts the flow.
picture-run:
	@test -n "$(PICTURE_RUN)" || { echo "name the run of the final layouts, as in PICTURE_RUN=route-4"; exit 1; }

# The top's straps are drawn as lines, since at their true width they cover most of the die.
doc-picture: picture-run $(call src,$(PICTURE_SCRIPT))
	$(PYTHON) $(PICTURE_SCRIPT) --def $(TOP_FINAL)/$(TOP).def --block $(PORT)=$(PORT_FINAL)/$(PORT).def --lef $(KIT_LEF) \
	  --run $(PICTURE_RUN) --width 1000 --straps TopMetal1,TopMetal2 --strap-pixels 1.5 --strap-alpha 0.9 --own-straps \
	  --areas "south strip,north band" --out doc/images/$(TOP)_routed.png
	$(PYTHON) $(PICTURE_SCRIPT) --def $(PORT_FINAL)/$(PORT).def --lef $(KIT_LEF) \
	  --run $(PICTURE_RUN) --width 400 --straps TopMetal1,Metal5 --strap-alpha 0.85 --out doc/images/$(PORT)_routed.png

# close-up of the partition around the instances listed in ECO_CELLS, one name a line
ECO_DEF ?= $(PORT_FINAL)/$(PORT).def
ECO_PICTURE ?= doc/images/$(PORT)_eco.png

doc-picture-eco: picture-run $(call src,$(PICTURE_SCRIPT))
	@test -n "$(ECO_CELLS)" || { echo "name a file of the partition's instance names, as in ECO_CELLS=cells.txt"; exit 1; }
	$(PYTHON) $(PICTURE_SCRIPT) --def $(ECO_DEF) --lef $(KIT_LEF) --run $(PICTURE_RUN) --cells $(ECO_CELLS) \
	  --straps TopMetal1,Metal5 --width 1200 --out $(ECO_PICTURE)
