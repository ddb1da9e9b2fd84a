# Hekat-SFE

Hekat-SFE is a four-port SpaceFibre virtual-channel endpoint in IHP SG13G2 at 125 MHz. Four identical port partitions (`sfe_port`, four 512x32 two-port SRAMs each) exchange 32-bit words with the lane PCS, and the top level (`hekat_sfe`) joins them to a 128-bit AXI4-Stream in each direction, a register port, memory BIST and the 144-bit mass-memory bus.

![hekat_sfe, final GDS: four partitions on a 951.2 um pitch above the south strip, the top's logic in the north band](doc/images/hekat_sfe_routed.png)

The final GDS of the top with the partitions' contents, and below it one partition, drawn by `make doc-picture` from the layouts of run route-4 (Metal2, Metal3 and Metal4 at the top; Metal2, Metal4, TopMetal1 and TopMetal2 in the partition).

![sfe_port, final GDS: SRAM column on the west, the strip east of it, three bands of logic and the TopMetal1 straps](doc/images/sfe_port_routed.png)

## Status

**Release 1.0 is commit 8a802cf.** From a clean checkout of it, `make signoff` gave **SIGNOFF PASS at both levels**, with the bench's peak-load run as the power workload, and `signoff run --release` passed at both levels; `make views`, the views' read-back and `make bist-sim` passed too (run release-1). The layouts are those of run route-4 (layout scripts of c7b7c52), and their figures below come from sign-off run signoff-3, which the release build matched figure for figure. Every project check passes on these layouts: flat timing across the hierarchy, the flow's route gate, current density, clock figures and clock slew, four-state, scan shift, equivalence, BIST on the final netlists and the read-back of the hand-off views. `signoff/pending` is empty. A dry run of `.ci/run` on a clean clone of 8a802cf with an empty HOME passed in 28 minutes.

Still open, none of which fails a check:

- the partition's global route leaves overflow to the detailed router in the scheduler and credit area (run record route-4); detailed routing completes with no marker;
- the flow's setup timing is 40 to 140 ps more pessimistic than sign-off's on the worst paths, against an aim of 20 ps, because its extraction of its own database gives 2.7% more wire capacitance than sign-off's extraction of the DEF (run record correlation-1); hold agrees within 5 ps;
- buffering: smaller clock leaves and a setup repair that keeps the slew trees were tried and added area or broke the partition's route, and a placed trunk for the reset and scan enable and placed repeaters on the crossing bus were not tried; the top's setup repair cells draw 15.2 mW at peak (run record cells-2);
- the top's sign-off leaves out the kit's extra DRC rules, as the configuration does above 10,000 cells (the partition's run includes them);
- the two partition mutant survivors change no output (test plan, section Answers to surviving mutants);
- ERR_COUNT counts each received frame-error word, where the specification counts discarded frames; the RTL stays frozen and the interface manual states what it does (specification, section RTL freeze; run record interface-1);
- after `make signoff` from a clean build, the next two make invocations placed and routed both levels again from the floorplan with the same result, although no source had changed; the cause in the make rules was not found (run record release-1);
- the top's ECO stage once stopped with a bus error before writing its database and passed when run again, and it numbers the few cells of its last round in a different order from run to run (run records route-4 and release-1).

## Targets and results

Figures name the run (records in [runs/](runs/index.rst)) and the commit it was made from.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, slow corner (1.08 V, 125 C) | 8 ns, setup slack >= 0 in sign-off | partition +0.114 ns, top +0.180 ns (func); +27.013 and +1.924 ns in shift | signoff-3, c7b7c52 |
| hold | slack >= 0 at every corner | partition +0.098 ns, top +0.053 ns (fast corner, both modes) | signoff-3, c7b7c52 |
| register clock | 50 ns, asynchronous | crossings through `sfe_sync`, listed and passed by sign-off's crossings check (690 at the top) | signoff-3, c7b7c52 |
| uncertainty, modes, port delays | 240/50 ps; `func`, `shift`; lanes 3.2, AXI4-Stream 4.0, mass-memory 4.4, register 20 ns | sign-off `sdc`, `constrained`, `exceptions` PASS at both levels | signoff-3, c7b7c52 |
| `tx_line_mbps` | at least 15,800 | 15,849 | signoff-3, c7b7c52 |
| `rx_line_mbps` | at least 15,800 | 16,000 | signoff-3, c7b7c52 |
| `nack_to_replay_cycles` | at most 7 | 6 | signoff-3, c7b7c52 |
| cells per partition | estimate 24,000, ceiling 48,000 | 23,228 synthesized, 35,942 placed and routed | signoff-3, c7b7c52 |
| cells at the top | estimate 29,000, ceiling 58,000 | 26,987 synthesized, 53,066 placed and routed | signoff-3, c7b7c52 |
| outline | about 1.6 to 1, 62% starting utilization; die at most 9,270,000 um2 (top) and 1,670,000 um2 (partition) | 3804.80 x 2381.40 um (1.60 to 1, 9,060,751 um2); partition 921.20 x 1810.62 um (1,667,943 um2) at 62.0% | signoff-3, c7b7c52 |
| peak power | all ports at line rate with continuous replays, both streams saturated, mass-memory bus toggling | 209.1 mW: partition 37.72 mW each, top's own logic 58.2 mW (typical corner) | signoff-3, c7b7c52 |
| static IR drop, partition | 0.15% at peak | 0.038% VDD, 0.038% VSS | signoff-3, c7b7c52 |
| static IR drop, top | 1.45% at peak | 0.256% VDD, 0.292% VSS | signoff-3, c7b7c52 |
| static IR drop, both levels | 2% at 1.25 times peak | 0.368% VDD, 0.412% VSS | signoff-3, c7b7c52 |
| supply current density | under 56% of the DC limit at peak, 70% at 1.25 times peak | 26.4% and 33.0% (top, VSS Metal1); partition 11.1% and 13.8% (`make check-current-density`) | signoff-3, c7b7c52 |
| layers | partition signals Metal1 to Metal5; top through TopMetal1, TopMetal2 for power | sign-off `routing` PASS at both levels | signoff-3, c7b7c52 |
| DRC and LVS | no violation | PASS at both levels (the top on the kit's main rules) | signoff-3, c7b7c52 |
| scan | 20 chains, full scan with clock gating | every chain of the final netlists shifts end to end (`make scan-sim`) | route-4, c7b7c52 |
| equivalence | final netlist equal to RTL | EQUIVALENT at both levels (`make equiv`), and sign-off `equiv` and `rtl` PASS | route-4, signoff-3, c7b7c52 |
| coverage | 90% of lines and branches | top 100% and 99.7%, partition 100% and 99.5% | signoff-3, c7b7c52 |
| mutants | 85% of 30, 70% of 20 | top 30 of 30 and 20 of 20, partition 28 of 30 and 20 of 20 | signoff-3, c7b7c52 |
| memory BIST | all 16 SRAMs from the register port | pass on the final netlists with slow and fast delays; a stuck bit in one SRAM of each partition names those four | bist-2, c7b7c52 |
| sign-off | SIGNOFF PASS at every level | SIGNOFF PASS at both levels | signoff-3, c7b7c52 |

## Building

Tools that the project needs: the IHP SG13G2 kit in `$PDK_ROOT`, the OpenROAD flow platform in `$FLOW_HOME` (its standard-cell Liberty, which sign-off also reads), OpenROAD, Yosys, Verilator, KLayout, `jq`, the machine's sign-off command `signoff`, and the synthesis, place-and-route, simulation and equivalence tools named in [tools/README.rst](tools/README.rst). `build/` may be a link to a folder outside the clone. A stage is redone when the content of a source that it reads changes, not its date.

| command | result |
|---|---|
| `make synth` | synthesized netlists of both levels in `build/<level>/synth/` |
| `make place` | both levels placed, with reports and pictures in `build/<level>/place/` |
| `make route` | both levels through clock trees, routing, ECO and fill to `build/<level>/final/` (database, DEF, netlist, SPEF, GDS; the top's GDS holds the partitions'), and the partition's LEF and Liberty views in `build/sfe_port/views/` |
| `make signoff` | `make route`, then `signoff run` on the partition and the top, then the project's own checks; fails unless both levels give SIGNOFF PASS |
| `make ci` | the test command that CI runs (`.ci/run`): sign-off's function checks on both levels, placement with sign-off's early checks, the floorplan check, routing of both levels with the flow's gate, and the four-state, scan-shift and equivalence checks on the routed netlists |
| `make checks` | the four-state, scan-shift and equivalence checks on the last netlists, each with its deliberately broken input |
| `make check-route`, `make check-flat-timing`, `make check-route-gate` | current density, clock figures, clock slew, flat timing across the hierarchy and the flow's gate, each with a `-bad` target on a spoiled input |
| `make views`, `make check-views` | hand-off views of both levels in `build/handoff/` (GDS, LEF, Liberty at three corners, netlists with and without supply pins, SPEF at three corners, SDC for each mode and corner) and their read-back |
| `make bist-sim` | memory BIST on the final netlists with the corner delays, and the run with stuck bits that must fail |
| `make drop-maps DROP_RUN=<run>`, `make tap-currents` | drop maps of both nets at both levels and the current of each supply tap, from the last sign-off run |
| `make cell-growth` | cells, area and power by kind from synthesis to the final layout |
| `make doc-picture` | the pictures above, from the final GDS |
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
- [runs/](runs/index.rst): run records
