# Hekat-SFE

Hekat-SFE is a four-port SpaceFibre virtual-channel endpoint in IHP SG13G2 at 125 MHz. Four identical port partitions (`sfe_port`, four 512x32 two-port SRAMs each) exchange 32-bit words with the lane PCS, and the top level (`hekat_sfe`) joins them to a 128-bit AXI4-Stream in each direction, a register port, memory BIST and the 144-bit mass-memory bus.

![hekat_sfe routed: four partitions on a 951.2 um pitch above the south strip, the top band along the north edge](doc/images/hekat_sfe_routed.png)

The routed top level of run route-2 (made by `make doc-picture` from the flow's picture stage).

## Status

Not signed off. Both levels are built from committed files by `make route` to routed, filled GDS with no router marker, and both have been through `signoff run` in both modes at the slow, typical and fast corners. The figures below come from commit a85981f (runs route-2 and signoff-1). The items that are still open stand in `signoff/pending`:

- the top: setup -0.106 ns on 3 of 25,409 endpoints at the slow corner in sign-off (the stream output's beat multiplexer across the band), where the flow's own timing saw +0.120 ns; the next ECO is to be timed on sign-off's parasitics. Its `levels` check is open because the partition's run is;
- the partition: one pin at 0.516 ns against the slew limit of 0.5 ns at the slow corner (a two-pin net in the strip beside the SRAMs);
- the flat timing check across the hierarchy: hold -0.020 ns at one input of the top, where the flat port reference includes the partitions' registers;
- the gate after routing counts 2 (func) and 6 (shift) endpoints without a timing check in the router's timer, which sign-off's constrained check does not see as unconstrained;
- one SRAM's clock lead in the partition is 0.833 ns against the 0.9 ns that the plan's 1 ns lead allows;
- coverage is in CI from this commit; the three mutant survivors that remain are shown in the test plan to change no output;
- the bench sees the partition repeat an unchanged FCT count more often than the specification's list of occasions gives (test plan, section Limits of the bench); not yet judged against the RTL;
- the top's run leaves out the kit's extra DRC rules, as a release does over 10,000 cells (the partition's run includes them).

RTL freeze is declared at commit 02c80df (specification, section RTL freeze), with the outline 3804.80 x 2381.40 um (1.60 to 1) and partitions of 921.20 x 1810.62 um.

## Targets and results

Figures name the run (records in [runs/](runs/index.rst)) and the commit it was made from.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, slow corner (1.08 V, 125 C) | 8 ns, setup slack >= 0 in sign-off | partition +0.136 ns; top -0.106 ns (func, slow; 3 endpoints, open), +1.738 ns in shift (sign-off) | signoff-1, a85981f |
| hold | slack >= 0 at every corner | partition +0.112 ns, top +0.086 ns (sign-off, fast corner) | signoff-1, a85981f |
| register clock | 50 ns, asynchronous | crossings through sfe_sync, listed and passed by sign-off's crossings check | signoff-1, a85981f |
| uncertainty, modes, port delays | 240/50 ps; `func`, `shift`; lanes 3.2, AXI4-Stream 4.0, mass-memory 4.4, register 20 ns | sign-off `sdc`, `constrained`, `exceptions` PASS at both levels | signoff-1, a85981f |
| `tx_line_mbps` | at least 15,800 | 15,882 | signoff-1, a85981f |
| `rx_line_mbps` | at least 15,800 | 16,000 | signoff-1, a85981f |
| `nack_to_replay_cycles` | at most 7 | 6 | signoff-1, a85981f |
| cells per partition | estimate 24,000, ceiling 48,000 | 23,290 synthesized, 35,243 placed and routed | route-2, a85981f |
| cells at the top | estimate 29,000, ceiling 58,000 | 26,904 synthesized, 52,935 placed and routed | route-2, a85981f |
| outline | about 1.6 to 1, 62% starting utilization | 3804.80 x 2381.40 um (1.60); partitions at 62.0%, die at 53.8% (62% would give 1.84 to 1) | route-2, a85981f |
| static IR drop, partition | 0.15% at peak | 0.041% VDD, 0.036% VSS (sign-off, workload power 28.24 mW) | signoff-1, a85981f |
| static IR drop, top | 1.45% at peak | 0.230% VDD, 0.660% VSS (sign-off, 164.2 mW with the partitions as loads of 28.24 mW each) | signoff-1, a85981f |
| supply current density | under 56% of the DC limit at peak | partition 10.2%, top 19.5% of the limit (`make check-current-density` on sign-off's segment currents) | signoff-1, a85981f |
| layers | partition signals Metal1 to Metal5; top through TopMetal1, TopMetal2 for power | sign-off `routing` PASS at both levels | signoff-1, a85981f |
| DRC and LVS | no violation | partition: DRC (main and extra rules) and LVS PASS; top: DRC (main rules) and LVS PASS | signoff-1, a85981f |
| scan | 20 chains, full scan with clock gating | every chain of the final netlists shifts end to end (`make scan-sim`) | route-2, a85981f |
| equivalence | final netlist equal to RTL | EQUIVALENT at both levels (`make equiv`), and sign-off `equiv` and `rtl` PASS | route-2, signoff-1, a85981f |
| coverage | 90% of lines and branches | top 100% and 99.7%, partition 100% and 99.5% | signoff-1, a85981f |
| mutants | 85% of 30, 70% of 20 | top 30 of 30 and 19 of 20, partition 28 of 30 and 20 of 20 | signoff-1, a85981f |
| sign-off | SIGNOFF PASS at every level | partition SIGNOFF OPEN (electrical), top SIGNOFF OPEN (slack, levels) | signoff-1, a85981f |

## Building

Tools that the project needs: the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD, Yosys, Verilator, KLayout, `jq`, the machine's sign-off command `signoff`, and the synthesis, place-and-route, simulation and equivalence tools named in [tools/README.rst](tools/README.rst). `build/` may be a link to a folder outside the clone.

| command | result |
|---|---|
| `make synth` | synthesized netlists of both levels in `build/<level>/synth/` |
| `make place` | both levels placed, with reports and pictures in `build/<level>/place/` |
| `make route` | both levels through clock trees, routing, ECO and fill to `build/<level>/final/` (database, DEF, netlist, SPEF, GDS; the top's GDS holds the partitions'), and the partition's LEF and Liberty views in `build/sfe_port/views/` |
| `make signoff` | `make route`, then `signoff run` on the partition and the top, then the project's own checks; fails unless both levels give SIGNOFF PASS |
| `make ci` | the test command that CI runs (`.ci/run`): sign-off's function checks on both levels, placement with sign-off's early checks, the floorplan check, routing of both levels with the flow's gate, and the four-state, scan-shift and equivalence checks on the routed netlists |
| `make checks` | the four-state, scan-shift and equivalence checks on the last netlists, each with its deliberately broken input |
| `make check-route`, `make check-flat-timing`, `make check-route-gate` | current density, clock figures, clock slew, flat timing across the hierarchy and the flow's gate, each with a `-bad` target on a spoiled input |
| `make model` | the two Murphi protocol models (needs Debian's `rumur`; not run in CI) |

## Documents

- [doc/specification.rst](doc/specification.rst): the specification, with the RTL freeze
- [doc/interface.rst](doc/interface.rst): ports and registers
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them
- [doc/floorplan.rst](doc/floorplan.rst): floorplan, clocking and power grid
- [doc/constraints.rst](doc/constraints.rst): timing budgets and exceptions
- [doc/power.rst](doc/power.rst): power and the grid's drop at peak load
- [doc/models.rst](doc/models.rst): protocol models
- [doc/test_plan.rst](doc/test_plan.rst): testbench runs, coverage and mutants
- [doc/checks.rst](doc/checks.rst): the project's own checks
- [runs/](runs/index.rst): run records
