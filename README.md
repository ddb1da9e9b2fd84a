# Hekat-SFE

Hekat-SFE is a four-port SpaceFibre virtual-channel endpoint in IHP SG13G2 at 125 MHz. Four identical port partitions (`sfe_port`, four 512x32 two-port SRAMs each) exchange 32-bit words with the lane PCS, and the top level (`hekat_sfe`) joins them to a 128-bit AXI4-Stream in each direction, a register port, memory BIST and the 144-bit mass-memory bus.

![hekat_sfe placed: four partitions on a 951.2 um pitch above the south strip, the top band along the north edge](doc/images/hekat_sfe_placed.png)

The top level after placement (run place-1, made by the flow's picture stage and reduced).

## Status

Not signed off. Both levels are synthesized and placed at full size from committed files by `make place`, and CI runs sign-off's function and early checks on them. The clock trees, routing, GDS and sign-off runs of both levels are open.

Open items:
- clock trees, routing, GDS and sign-off runs of both levels (work in progress, not in this commit);
- the IR-drop estimate with the workload's activity puts the partition at 0.453% against its 0.15% share, with 59.6% of the DC limit on Metal5 at one middle-band spot; the power manual records it as not yet a result until the cells behind the spot are found (the top is at 0.396% against 1.45%);
- mutant survivors: three at the top (a retry control-flag row, a broadcast-open flag after a restart, ERR_COUNT per error), five in the partition's draw; listed in the test plan;
- the bench sees the partition repeat an unchanged FCT count more often than the specification's list of FCT causes allows (up to 14 repeats in the errors run); not yet judged;
- coverage is not yet in CI, and the outline (aspect 1.70) is not yet frozen.

## Targets and results

Figures name the run (records in [runs/](runs/index.rst)) and the commit it was made from. CI runs at every landing repeat them.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, slow corner (1.08 V, 125 C) | 8 ns, WNS >= 0 at sign-off | placement: partition WNS -0.203 ns (grant loop -0.119 ns), top +0.304 ns, ideal clocks | place-2, 8404a9e |
| within 5% at placement (issue of the trial netlist) | WNS about -0.4 ns or better | met at both levels | as above |
| register clock | 50 ns, asynchronous | constrained; crossings bounded at 8 ns | sign-off early, 40d50f3 |
| uncertainty | 240 ps setup, 50 ps hold | in both modes' constraints; sign-off `sdc` PASS | sign-off early, 40d50f3 |
| modes | `func`, `shift` | both constrained; sign-off `sdc`, `constrained`, `exceptions` PASS at both levels | sign-off early, 40d50f3 |
| port delays | lanes 3.2, AXI4-Stream 4.0, mass-memory 4.4, register 20 ns | at the mean clock arrival; sign-off `sdc` PASS | sign-off early, 40d50f3 |
| `tx_line_mbps` | at least 15,800 | 15,882 | bench-1, c208e65 |
| `rx_line_mbps` | at least 15,800 | 16,000 | bench-1, c208e65 |
| `nack_to_replay_cycles` | at most 7 | 6 | bench-1, c208e65 |
| cells per partition | estimate 24,000, ceiling 48,000 | 23,366 synthesized (`NUM_VC` = 16) | place-2, 8404a9e |
| cells at the top | estimate 29,000, ceiling 58,000 | 26,904 synthesized | place-2, 8404a9e |
| SRAM area per partition | at least 602,000 um2 | 602,601 um2 (four macros) | place-1, 4c6907b |
| outline | about 1.6 to 1, 62% starting utilization | 3804.80 x 2241.54 um (1.70); partition 921.20 x 1810.62 um at 62.0% | place-1, 4c6907b |
| static IR drop, top | 1.45% at peak | 0.396% with the workload's activity (1.290% at a default activity of 0.5) | ir-peak (power manual); place-2, 8404a9e |
| static IR drop, partition | 0.15% at peak | 0.453% with the workload's activity, not yet a result (0.140% at a default activity of 0.5) | ir-peak (power manual); place-2, 8404a9e |
| supply current density | under 56% of the DC limit at peak | 59.6% (partition Metal5, one spot) with the workload's activity; 14.9% at activity 0.5 | ir-peak (power manual); place-2, 8404a9e |
| layers | partition signals Metal1 to Metal5; top through TopMetal1, TopMetal2 for power | flow settings and placed pins checked by `make check-floorplan` | ci-1, 40d50f3 |
| scan | 20 chains, full scan with clock gating | 4 chains per partition, 3 + 1 at the top; every chain shifts end to end in simulation | ci-1, 40d50f3 |
| equivalence | placed netlist equal to RTL | equivalent at both levels (scan held off) | ci-1, 40d50f3 |
| bench and mutants | all runs pass; 85% and 70% of mutants caught | 12 of 12 runs pass; top 29 of 30 and 18 of 20, partition passes the bars with 5 survivors | bench-1, c208e65 |
| sign-off | SIGNOFF PASS at every level | not run: no level is routed | |

## Building

Tools that the project needs: the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD, Yosys, Verilator, KLayout, `jq`, the machine's sign-off command `signoff`, and the synthesis, place-and-route, simulation and equivalence tools named in [tools/README.rst](tools/README.rst). `build/` may be a link to a folder outside the clone.

| command | result |
|---|---|
| `make synth` | synthesized netlists of both levels in `build/<level>/synth/` |
| `make place` | both levels placed, with reports and pictures in `build/<level>/place/` |
| `make model` | the two Murphi protocol models (needs Debian's `rumur`; not run in CI) |
| `make ci` | the test command that CI runs (`.ci/run`): sign-off's function checks on both levels, the flow at full size as far as it goes, sign-off's early checks on each placed level, the floorplan check, and the four-state, scan-shift and equivalence checks |
| `make checks` | the four-state, scan-shift and equivalence checks on the last netlists, each with its deliberately broken input |

## Documents

- [doc/specification.rst](doc/specification.rst): the specification
- [doc/interface.rst](doc/interface.rst): ports and registers
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them
- [doc/floorplan.rst](doc/floorplan.rst): floorplan, clocking and power grid
- [doc/constraints.rst](doc/constraints.rst): timing budgets and exceptions
- [doc/models.rst](doc/models.rst): protocol models
- [doc/test_plan.rst](doc/test_plan.rst): testbench runs
- [doc/checks.rst](doc/checks.rst): the project's own checks
- [runs/](runs/index.rst): run records
