# Hekat-SFE

Hekat-SFE is a four-port SpaceFibre virtual-channel endpoint in IHP SG13G2 at 125 MHz. Four identical port partitions (`sfe_port`, four 512x32 two-port SRAMs each) exchange 32-bit words with the lane PCS, and the top level (`hekat_sfe`) joins them to a 128-bit AXI4-Stream in each direction, a register port, memory BIST and the 144-bit mass-memory bus.

![hekat_sfe floorplan: four partitions on a 951.2 um pitch above the south strip, the top's logic in the north band, TopMetal1 and TopMetal2 straps](doc/images/hekat_sfe_routed.png)

The floorplans of the top and, below, of one partition, drawn by `make doc-picture` from the final DEFs of release 1.0 (run route-4; release 1.1 keeps them). Black outlines are the die and the partitions, orange the SRAMs, grey-green the placed standard cells, red and blue the VDD and VSS straps (at the top drawn as lines, in the partition to scale, TopMetal1 and the fainter Metal5 over the SRAMs). No routing layer is drawn.

![sfe_port floorplan: SRAM column on the west, the strip east of it, the logic around them and the TopMetal1 straps](doc/images/sfe_port_routed.png)

## Status

### Releases

| release | commit | content | rebuild |
|---|---|---|---|
| 1.0 | 8a802cf | RTL freeze and the first signed-off layouts of both levels (run release-1) | `git checkout 8a802cf`, then `make signoff` |
| 1.1 | 4b97cdf | 1.0 with ERR_COUNT counting discarded frames, as a functional ECO of the routed partition (run release-2) | `git checkout 4b97cdf`, then `make signoff` (rebuilds 1.0 and applies the ECO) |
| 1.2 | not yet declared | the RTL and bench of 1.1 laid out as a whole, with less buffering on the floorplan and grid of 1.1 | `make signoff` on main |

**Work on release 1.2 (main).** The ECO's change is now part of `rtl/` and `tb/`; `tb/` equals the specification's locked bench. The ECO tree of 1.1 and its two sign-off configurations were retired; its scripts stay for the next functional change ([doc/eco.rst](doc/eco.rst)). `make signoff` now lays out both levels from the sources and signs off `sfe_port` and `hekat_sfe`. No layout of main has been signed off yet: the figures under Targets and results are those of release 1.1 until release 1.2 is declared.


**Release 1.1 is commit 4b97cdf.** It is release 1.0 with ERR_COUNT counting discarded frames, as the specification states, made as a functional ECO on the routed partition of release 1.0 ([doc/eco.rst](doc/eco.rst)). From a clean checkout of it, `make signoff` rebuilt release 1.0, applied the ECO, gave **SIGNOFF PASS on both ECO configurations** (`sfe_port_eco`, `hekat_sfe_eco`) with the bench's peak-load run as the power workload, and passed every project check on the ECO'd layouts: flat timing, the flow's route gate, current density, clock figures and clock slew, four-state, scan shift through every chain (chain 1 of the partition now 1,241 registers), equivalence with the patched RTL, BIST on the final netlists, and the antenna check of the merged top GDS of both releases (run release-2; the current-density check, which had run beside sign-off on the flow's own currents, was run again on sign-off's currents, and `make signoff` orders them since commit 7d1adb5). `signoff run --release` passed on both ECO configurations, and `make eco-views` wrote and read back the hand-off views. `rtl/` and `tb/` are those of release 1.0, equal to the lock. A dry run of `.ci/run` on a clean clone of 4b97cdf with an empty HOME passed in 30 minutes, beside the release run; the later commits change the order of `make signoff`'s parts and documents only.

What 1.1 changed against 1.0:

- ERR_COUNT counts each discarded frame once, while the link is ACTIVE (specification, sections Sequence numbers and RTL freeze); release 1.0 counted frame-error words. The receiver gained four registers that record which frames were open at the flagged word. The change is `eco/err_count.patch` on a copy of the frozen sources, with the testbench change: the bench checks ERR_COUNT exactly against the far end's own count of the frames that it made the port discard, under traffic, and fails the `errors` run on the release 1.0 RTL (run record eco-1).
- The partition's layout changed by 122 cells added and 44 removed, no start cell moved or resized, its pins, outline, clock tree (with four new sinks) and top-metal grid kept, as sign-off's `frozen` check shows; the top's own layout did not change at all (run record eco-1).
- Content stamps are written when make reads the Makefile, so a second `make route` after a clean one, and the own checks after `make signoff`, redo no layout; the ECO stage of the flow names its cells by master and place, so that builds repeat. Release 1.0 rebuilt with these changes differs from its first build only in those names and was signed off again at both levels (run record make-1).
- A project antenna check runs the kit's antenna deck in the stricter form that sign-off's notes give on the merged top GDS; neither release has an item (run records antenna-1 and release-2).
- The README's pictures show the floorplan, and a close-up of the ECO's cells in the partition is in [doc/images/sfe_port_eco.png](doc/images/sfe_port_eco.png).

Still open, none of which fails a check:

- the partition's global route leaves overflow to the detailed router in the scheduler and credit area (run record route-4); detailed routing completes with no marker;
- the flow's setup timing is 40 to 140 ps more pessimistic than sign-off's on the worst paths, against an aim of 20 ps, because the router's own extraction gives 2.7% more wire capacitance than sign-off's (run record correlation-1); hold agrees within 5 ps. On main the flow now extracts its routed wires as sign-off does, and both levels agree with sign-off within 2 ps (run record correlation-2);
- buffering: smaller clock leaves and a setup repair that keeps the slew trees were tried and added area or broke the partition's route, and a placed trunk for the reset and scan enable and placed repeaters on the crossing bus were not tried; the top's setup repair cells draw 15.2 mW at peak (run record cells-2);
- the top's sign-off leaves out the kit's extra DRC rules, as the configuration does above 10,000 cells (the partition's run includes them);
- the two partition mutant survivors of release 1.0 change no output (test plan, section Answers to surviving mutants); a control mutant of the link state machine survived the partition's first sign-off run of 1.1 and is killed by the new bench check `ready_ignores_init` (runs eco-1, release-2);
- a control mutant survived the top's mutant run of release 1.1 (`sfe_retry.sv`, `~link_clear` stuck at 1 in the logic of `lookup_valid`); the bar is met, but no bench check was added for it yet (run record release-2);
- the ECO finds the changed logic by random simulation of both netlists, which can match unequal nets; the equivalence checks of the ECO'd netlist with the patched RTL prove the result, and a false match would fail them (manual Hekat-SFE functional ECO);
- the bench does not reach ERR_COUNT's saturation at 0xFFFF, and it cannot tell a discard in the cycle of a clearing write from one a cycle away (test plan);
- one stop of the top's ECO stage with a bus error in release 1.0's build was not seen again and its cause was not established (run record make-1);

## Targets and results

Figures of release 1.1 name the run (records in [runs/](runs/index.rst)) and the commit it was made from. Sign-off's figures were recorded in run eco-1 and matched within sign-off's 2% by the release run release-2 (`record` PASS at both levels).

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, slow corner (1.08 V, 125 C) | 8 ns, setup slack >= 0 in sign-off | partition +0.116 ns, top +0.180 ns (func); +27.011 and +1.924 ns in shift | eco-1, release-2, 4b97cdf |
| hold | slack >= 0 at every corner | partition +0.098 ns, top +0.053 ns (fast corner, both modes) | eco-1, release-2, 4b97cdf |
| register clock | 50 ns, asynchronous | crossings through `sfe_sync`, listed and passed by sign-off's crossings check (690 at the top) | release-2, 4b97cdf |
| uncertainty, modes, port delays | 240/50 ps; `func`, `shift`; lanes 3.2, AXI4-Stream 4.0, mass-memory 4.4, register 20 ns | sign-off `sdc`, `constrained`, `exceptions` PASS at both levels | release-2, 4b97cdf |
| `tx_line_mbps` | at least 15,800 | 15,849 | release-2, 4b97cdf |
| `rx_line_mbps` | at least 15,800 | 16,000 | release-2, 4b97cdf |
| `nack_to_replay_cycles` | at most 7 | 6 | release-2, 4b97cdf |
| ERR_COUNT | each discarded frame once (specification, section Sequence numbers) | exact against the far end's count in every case of the bench; the 1.0 RTL fails 9 of those checks | eco-1, release-2, 4b97cdf |
| cells per partition | estimate 24,000, ceiling 48,000 | 23,266 synthesized, 36,020 placed and routed | eco-1, 4b97cdf |
| cells at the top | estimate 29,000, ceiling 58,000 | 26,987 synthesized, 53,066 placed and routed | eco-1, 4b97cdf |
| ECO of release 1.1 | pins, pin order, outline, supply grid and clock tree of the partition kept; the top's own layout untouched | partition: 122 cells added, 44 removed, 0 moved or resized, 791 nets with other wires, clock tree kept with 4 new sinks; top: no change (sign-off `frozen` and the ECO's goals) | eco-1, release-2, 4b97cdf |
| outline | about 1.6 to 1, 62% starting utilization; die at most 9,270,000 um2 (top) and 1,670,000 um2 (partition) | 3804.80 x 2381.40 um (1.60 to 1, 9,060,751 um2); partition 921.20 x 1810.62 um (1,667,943 um2) at 62.0% | release-2, 4b97cdf |
| peak power | all ports at line rate with continuous replays, both streams saturated, mass-memory bus toggling | 209.4 mW: partition 37.78 mW each, top's own logic 58.2 mW (typical corner) | eco-1, 4b97cdf |
| static IR drop, partition | 0.15% at peak | 0.038% VDD, 0.038% VSS | eco-1, 4b97cdf |
| static IR drop, top | 1.45% at peak | 0.257% VDD, 0.292% VSS | eco-1, 4b97cdf |
| static IR drop, both levels | 2% at 1.25 times peak | 0.368% VDD, 0.412% VSS | eco-1, 4b97cdf |
| supply current density | under 56% of the DC limit at peak, 70% at 1.25 times peak | 26.4% and 33.0% (top, VSS Metal1); partition 11.1% and 13.8% (`make ECO=err_count check-current-density` on sign-off's segment currents) | release-2, 4b97cdf |
| antennas across the partition edge | the kit's limit, up to a ratio of 220 with the stricter deck | no item on the merged top GDS of release 1.0 or 1.1 (`make check-antenna`) | antenna-1, release-2, 4b97cdf |
| layers | partition signals Metal1 to Metal5; top through TopMetal1, TopMetal2 for power | sign-off `routing` PASS at both levels | release-2, 4b97cdf |
| DRC and LVS | no violation | PASS at both levels (the top on the kit's main rules) | release-2, 4b97cdf |
| scan | 20 chains, full scan with clock gating | every chain of the final netlists shifts end to end, partition chain 1 with the 4 new registers (`make scan-sim`) | release-2, 4b97cdf |
| equivalence | final netlist equal to RTL | EQUIVALENT with the patched RTL at both levels (`make equiv` in the ECO tree), and sign-off `equiv` and `rtl` PASS | release-2, 4b97cdf |
| coverage | 90% of lines and branches | top 100% and 99.6%, partition 100% and 99.3% | release-2, 4b97cdf |
| mutants | 85% of 30, 70% of 20 | top 100% and 95% (control), partition 93.3% and 100% | release-2, 4b97cdf |
| memory BIST | all 16 SRAMs from the register port | pass on the ECO'd final netlists with slow and fast delays; a stuck bit in one SRAM of each partition names those four | release-2, 4b97cdf |
| sign-off | SIGNOFF PASS at every level | SIGNOFF PASS on `sfe_port_eco` and `hekat_sfe_eco`, and `--release`; release 1.0 rebuilt: SIGNOFF PASS on `sfe_port` and `hekat_sfe` (`make signoff-1.0`, commit 2729d78, whose layouts 4b97cdf rebuilds) | release-2, make-1, 4b97cdf |

## Building

Tools that the project needs: the IHP SG13G2 kit in `$PDK_ROOT`, the OpenROAD flow platform in `$FLOW_HOME` (its standard-cell Liberty, which sign-off also reads), OpenROAD, Yosys, Verilator, KLayout, `jq`, the machine's sign-off command `signoff`, and the synthesis, place-and-route, simulation and equivalence tools named in [tools/README.rst](tools/README.rst). `build/` may be a link to a folder outside the clone. A stage is redone when the content of a source that it reads changes, not its date.

| command | result |
|---|---|
| `make synth` | synthesized netlists of both levels in `build/<level>/synth/` |
| `make place` | both levels placed, with reports and pictures in `build/<level>/place/` |
| `make route` | both levels through clock trees, routing, ECO and fill to `build/<level>/final/` (database, DEF, netlist, SPEF, GDS; the top's GDS holds the partitions'), and the partition's LEF and Liberty views in `build/sfe_port/views/` |
| `make signoff` | `make route`, `signoff run` on `sfe_port` and `hekat_sfe`, then the project's own checks on the final layouts (current density on sign-off's segment currents), BIST on the final netlists and the antenna check of the merged top GDS; fails unless both levels give SIGNOFF PASS and every check passes |
| `make ci` | the test command that CI runs (`.ci/run`): sign-off's function checks (lock, design, bench, mutants, coverage) on both levels, placement with sign-off's early checks, the floorplan check, routing of both levels with the flow's gate, and the four-state, scan-shift and equivalence checks on the routed netlists |
| `make checks` | the four-state, scan-shift and equivalence checks on the last netlists, each with its deliberately broken input |
| `make check-route`, `make check-flat-timing`, `make check-route-gate` | current density, clock figures, clock slew, flat timing across the hierarchy and the flow's gate, each with a `-bad` target on a spoiled input |
| `make views`, `make check-views` | hand-off views of both levels in `build/handoff/` (GDS, LEF, Liberty at three corners, netlists with and without supply pins, SPEF at three corners, SDC for each mode and corner) and their read-back |
| `make bist-sim` | memory BIST on the final netlists with the corner delays, and the run with stuck bits that must fail |
| `make drop-maps DROP_RUN=<run>`, `make tap-currents` | drop maps of both nets at both levels and the current of each supply tap, from the last sign-off run |
| `make cell-growth` | cells, area and power by kind from synthesis to the final layout |
| `make doc-picture PICTURE_RUN=<run>`, `make doc-picture-eco PICTURE_RUN=<run> ECO_CELLS=<file>` | the pictures above, from the final DEFs, and a close-up of the partition's cells named in a file |
| `make check-antenna` | the stricter antenna deck on the merged top GDS, with `check-antenna-bad` on a spoiled case |
| `make model` | the two Murphi protocol models (needs Debian's `rumur`; not run in CI) |

## Documents

- [doc/specification.rst](doc/specification.rst): the specification, with the RTL freeze
- [doc/interface.rst](doc/interface.rst): ports and registers
- [doc/integration.rst](doc/integration.rst): integration notes for the chip
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them
- [doc/floorplan.rst](doc/floorplan.rst): floorplan, clocking and power grid
- [doc/constraints.rst](doc/constraints.rst): timing budgets and exceptions
- [doc/power.rst](doc/power.rst): power and the supply grid at peak load
- [doc/models.rst](doc/models.rst): protocol models
- [doc/test_plan.rst](doc/test_plan.rst): testbench runs, coverage and mutants
- [doc/checks.rst](doc/checks.rst): the project's own checks
- [doc/eco.rst](doc/eco.rst): the functional ECO of release 1.1, and the ECO stage's scripts kept for the next change
- [runs/](runs/index.rst): run records
