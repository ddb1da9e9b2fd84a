# Hekat-SFE

Hekat-SFE is a four-port SpaceFibre virtual-channel endpoint in IHP SG13G2, in two speed grades from one set of layouts: 125 MHz and 133 MHz. Four identical port partitions (`sfe_port`, four 512x32 two-port SRAMs each) exchange 32-bit words with the lane PCS, and the top level (`hekat_sfe`) joins them to a 128-bit AXI4-Stream in each direction, a register port, memory BIST and the 144-bit mass-memory bus.

![hekat_sfe floorplan: four partitions on a 951.2 um pitch above the south strip, the top's logic in the north band, TopMetal1 and TopMetal2 straps](doc/images/hekat_sfe_routed.png)

The floorplans of the top and, below, of one partition, drawn by `make doc-picture` from the final DEFs of release 1.4 (run release-5). Black outlines are the die and the partitions, orange the SRAMs, grey-green the placed standard cells, red and blue the VDD and VSS straps (at the top drawn as lines, in the partition to scale, TopMetal1 and the fainter Metal5 over the SRAMs). No routing layer is drawn.

![sfe_port floorplan: SRAM column on the west, the strip east of it, the logic around them and the TopMetal1 straps](doc/images/sfe_port_routed.png)

## Status

### Releases

| release | commit | content | rebuild |
|---|---|---|---|
| 1.0 | 8a802cf | RTL freeze and the first signed-off layouts of both levels (run release-1) | `git checkout 8a802cf`, then `make signoff` |
| 1.1 | 4b97cdf | 1.0 with ERR_COUNT counting discarded frames, as a functional ECO of the routed partition (run release-2) | `git checkout 4b97cdf`, then `make signoff` (rebuilds 1.0 and applies the ECO) |
| 1.2 | 7f03301 | the RTL and bench of 1.1 laid out as a whole on the floorplan and grid of 1.1, with less buffering (run release-3) | `git checkout 7f03301`, then `make signoff` |
| 1.3 | afa8650 | the RTL and layouts of 1.2, with the testbench run across seeds and clock phases and its failures fixed at their cause (runs bench-2 and release-4) | `git checkout afa8650`, then `make signoff` |
| 1.4 | ce7a239 | the RTL of 1.3 laid out anew at 7.5 ns on the floorplan and grid of 1.3, signed off at 125 MHz and at 133 MHz (runs grade-1, grade-2, release-5) | `git checkout ce7a239`, then `make signoff` |
| 1.5 | 6a0a061 | seven faults of 1.4 mended in the RTL, the register port's reset crossing and the timing of `scan_en`, laid out anew on the floorplan and grid of 1.4 (run release-6) | `git checkout 6a0a061`, then `make route` and `signoff run` on the four configurations as in run record release-6 |

**Release 1.5 is commit 6a0a061.** It mends the seven faults found at the ports of release 1.4 (design review, section Faults found in release 1.4), in one layout: five in the protocol and stream-input RTL, the register port's reset crossing, and the timing of `scan_en`. Both levels were laid out anew from the mended RTL on the floorplan and grid of 1.4 and closed at 7.5 ns. From a clean checkout of 86e2195, whose layout inputs are those of 6a0a061, `make route` built both levels in 1,331 s on a loaded machine, final DEFs and GDS byte for byte those of the build on which the partition's figures were recorded, and a second `make route` found nothing to do, also after the checkout moved to 6a0a061. On that build sign-off with `--release` gave **SIGNOFF PASS for the partition at both grades**, with the goals, the release bars and `record` within 2% of the partition's recorded figures, and sign-off with `--record` gave **SIGNOFF PASS for the top at both grades**, whose figures it wrote; the tops were not run again with `--release` in this release, so their release bars and `record` comparison are open (run release-6). On that build `make signoff` ran every own check at 7.5 ns after its sign-off part had stopped on a refused pair of flags, and every check passed with each spoiled case failing. On an identical build, `make views check-views check-views-bad` wrote and read back the hand-off views, and `make check-grid-kept` found the grid of both levels and the partition's abstract equal to those of a build with release 1.4's partition. A dry run of `.ci/run` with an empty HOME passed in 91 minutes (5,445 s) on a clean clone of 86e2195; the commits up to 6a0a061 change documents, the pending list, the top's sign-off configuration and the recorded figures, which change no check that CI runs. The kit's extra DRC rules were not run on the merged top GDS of 1.5 (`make drc-extra`, over an hour). The later commits change documents, the pending list and `make workload-rates`, which CI does not run.

What 1.5 changed from 1.4, and why:

- A frame refused for want of room after a NACK is remembered, and a NACK is raised in the cycle after its room returns, so a refused broadcast no longer waits for the far end's time-out, and with TIMEOUT = 0 the link no longer stalls (P1). The word that moves READY to ACTIVE is handled as in ACTIVE (P4). Only a NACK that starts a replay holds new output, so the first replayed word leaves 6 cycles after it however many ignored NACKs follow (P5). The FCT_IDLE interval starts once the last round of counts has been sent, so frames flow at every value (P3). A frame whose first beat waits in the stream input while its port is disabled and enabled again is dropped to its end (P2), and the register port's command fields lose their reset, so a register reset during the core's decode leaves an abandoned write whole or undone (P6).
- The specification, the interface manual, the link model and the testbench's far end follow the mended rules. Each fault has a test that fails on 1.4 and passes on 1.5, in the bench runs of sign-off's list (`bcast`, `restart`, `nack`, `credit`, each also alone), in `make regreset-skew` and `make refusal-old-rule`, and in the link model's runs with the time-out off (run records protocol-1, topcases-1, topfix-1 and model-1).
- `scan_en` is timed in the `shift` mode from the tester's 20 ns to every SE and SCE pin at both levels, and the layout flow bounds it the same way instead of false-pathing it. The partition's timing views keep its setup arc, and the partition builds it as a trunk of 809 cells along the reset's spine, so that the slew repair places 704 buffers in place of 1,674 (P7, run record scanen-1).
- The first layout of the mended RTL left the partition at +0.048 ns after routing at 7.5 ns, on the scheduler's grant loop from the transmit unit's replay count. The grant is now searched among the channels alone and the port's conditions gate its result, and an ACK or NACK word is qualified by the link state directly. A proof by induction found both units equal to their previous RTL, and the partition closed at +0.200 ns in the flow.
- The line rates of the targets hold for the sign-off workload: the ports in strict rotation, each port's frames on three channels or more, and far ends that NACK about every 500 cycles, so that about a fifth of the words sent are replays, which take no s_axis beat. With the ports in random order the transmit direction reaches 69.3 to 77.7% of the line on a link without faults, and 82.8 to 93.8% with the workload's replays, a miss of the requirement for such traffic. At `NUM_VC` = 4, which is not laid out, the workload's source in strict rotation also falls short of the line on a link without faults in 6 of 8 runs (97.2 to 100% of the line). Both are listed in `tb/pending` (`make workload-rates`, run record rates-3).

| figure (sign-off, run release-6) | 1.4 at 125 MHz | 1.5 at 125 MHz | 1.5 at 133 MHz | goals 125 / 133 MHz |
|---|---|---|---|---|
| setup (func, slow), partition / top | +0.702 / +0.716 ns | +0.701 / +0.505 ns | +0.201 / +0.210 ns | at least +0.100 |
| hold (fast), partition / top | +0.093 / +0.054 ns | +0.098 / +0.054 ns | +0.098 / +0.054 ns | at least +0.050 |
| power at peak, partition / top | 35.245 / 190.39 mW | 36.074 / 194.93 mW | 38.903 / 209.34 mW | 37.0 / 203; 39.0 / 215 |
| cell area, partition / top | 607,080 / 1,119,231 um2 | 612,128 / 1,133,060 um2 (one layout) | the same | 650,000 / 1,230,000 |
| placed and routed cells, partition / top | 33,591 / 42,755 | 34,024 / 43,593 | the same | 37,000 / 50,000 |
| static drop at peak (VDD, VSS), partition / top | 0.058, 0.055 / 0.215, 0.265% | 0.064, 0.051 / 0.209, 0.366% | 0.068, 0.054 / 0.223, 0.392% | limits 0.15 / 1.45% |
| current density at 1.25 times peak, worst supply wire or via | 27.1% (top, VSS Metal1; partition 16.0%) | 21.7% (top, VSS Metal1; partition 20.1%), margin 48.3 points | the same layout | limit 70% |
| `tx_line_mbps`, `rx_line_mbps`, `nack_to_replay_cycles` | 15,884, 16,000, 6 | 15,877, 16,000, 6 | 16,942, 17,066, 6 | 15,800 / 16,850 each way, at most 7 |
| coverage lines / branches, mutants all / control | top 100 / 99.6%, partition 100 / 99.3%; mutants top 100 / 95%, partition 93.3 / 100% | top 100 / 99.6%, partition 100 / 99.3%; mutants top 100 / 90%, partition 93.3 / 100% | the same RTL | 90%; 85 / 70% |
| global-route overflow before detailed routing, partition / top | 0 / 35 tracks | 2 / 10 tracks | the same layout | 0 (missed at both levels) |

Still open, none of which fails a sign-off check run in this release:

- the tops' sign-off with `--release` (release bars and the `record` comparison) was not run on 1.5; their runs with `--record` gave SIGNOFF PASS (run release-6);
- the bench sweep stopped after 1,035 of its 1,383 runs to free the machine for the release's sign-off; one of them, `+test=bcast` seed 2 at 7.7 ns, fails `err_count_answers_fit` on port 0, whose cause was not established (listed in `tb/pending`); `restart`, `room_sched`, `peak` and `saturation` were not reached;
- the transmit direction misses the requirement's line rate when the ports come in random order: 69.3 to 77.7% of the line on a link without faults, 82.8 to 93.8% with the sign-off workload's replays; and at `NUM_VC` = 4, which is not laid out, in strict rotation on a link without faults in 6 of 8 runs (listed in `tb/pending`, run record rates-3);
- the weaknesses W1 to W4 of the mended rules (design review, section Weaknesses of the mended rules), chief among them that a replayed broadcast accepted inside the cut copy of a data frame ends the NACK's exemption, so the replayed SDF that follows counts a delimiter error and costs a further replay, more often now that room returns with a NACK;
- the global route ends with 2 tracks over the adjusted capacity in the partition and 10 at the top, no edge short of tracks, and both detailed routes end with no marker (listed in `tb/pending`);
- the bench's far end excuses an SDF inside the copy of a replay's first frame when the replay starts at a data frame holding the broadcast that the NACK named (`make cutcopy-replayed-broadcast` fails, listed in `tb/pending`), and the full sweep of 1.4 failed `+test=bcast` seed 13 at 7.5 ns on a case check (listed in `tb/pending`);
- the bench list takes 65 to 74 s of simulation against sign-off's advice of 40 s (noted, not failed);
- the beat fields hold 1,113 repeaters against a bound of 608, since a field's buffers must stand at most 500 um apart on both sides of its register;
- the partition's mutant survivors 15 and 23 change no output (test plan), and the top's control mutant 107 in `sfe_retry.sv` (`~link_clear` stuck at 1 in `lookup_valid`) is answered by `make prove-mutants`; the top's control mutant 108, new in 1.5 (`sfe_sched.sv` line 257, `frames_next >= 7'd2` stuck at 1 in port 1's `frames_ok`), survives sign-off's mutant check with no test yet that kills it (control mutants 90% against the limit of 70%);
- the kit's extra DRC rules were not run on the merged top GDS of 1.5;
- one stop of the top's ECO stage with a bus error in release 1.0's build was not seen again and its cause was not established (run record make-1).

No locked limit was found to misstate the requirements.

### Release 1.4

**Release 1.4 is commit ce7a239.** The block is closed at 7.5 ns and signed off at 8.0 ns (125 MHz) and at 7.5 ns (133 MHz) on one set of layouts, laid out anew on the floorplan and grid of release 1.3 from the RTL of 1.3, which no path class needed changed (run record grade-1). From a clean checkout of ce7a239, `make route` built both levels in 498 s, final DEFs and GDS byte for byte those of the recorded layouts, and a second `make route` found nothing to do; `make signoff SIGNOFF_FLAGS=--release` then gave **SIGNOFF PASS at both levels at both grades**, with the goals, the release bars and sign-off's `record` within 2% of the figures recorded for 1.4 (run release-5). In the same run, which exited with 0 in 4,424 s, every own check passed on those layouts at 7.5 ns, each spoiled case failing: flat timing of both levels in every mode and corner, the flow's route gate, current density on the faster grade's segment currents, clock figures and clock slew, four-state, scan shift through every chain, equivalence, BIST on the final netlists with its stuck-bit case, the antenna check of the merged top GDS and the proof of the surviving control mutant. On the recorded build, whose layouts the release run rebuilt byte for byte, `make views check-views check-views-bad` wrote the hand-off views, a standalone functional SDC of each grade among them, and read them back, `make check-grid-kept` against release 1.3's build passed, and `make drc-extra` passed the merged top GDS with the kit's extra rules (6,862 s). A dry run of `.ci/run` with an empty HOME passed in 37 minutes on a clean clone of a6d0754, which differs from ce7a239 in documents only. The later commits are documents.

What 1.4 changed from 1.3, and why:

- Constraints of both grades come from one source: a grade's SDC sets the core period, and the shared functional constraints take the interface budgets as the period's shares (lanes 40%, AXI4-Stream 50%, mass-memory bus 55%) and the reset and crossing bounds as one core period. `sfe_port_g133` and `hekat_sfe_g133` include the grade's locked limits, and each top reads its own grade's partition run. Synthesis, the flow and the own checks run at 7.5 ns.
- Release 1.3's layouts missed 7.5 ns by 0.288 ns in the partition (the scheduler's grant loop, 38 gates) and 0.335 ns at the top (the stream input's feed into a partition). Every class closed under the flow's own sizing once synthesis and the repairs timed at 7.5 ns, so **no RTL changed** (run record grade-1).
- The partition's reset is a placed trunk with trees by place, in place of a chain of slew buffers 37 deep: latest arrival 2.77 ns in place of 5.44 ns, recovery +2.58 ns, and the top's paths into the partitions' `rst_n` closed (trunks-1).
- Each beat field is a chain of buffers that drive the queue entries of their stretch directly: 1,113 repeaters in place of 1,790 (bound 608), 4.26 mW in place of 5.19 mW (trunks-1).
- The top's current density rose in 1.2 because the crossing bus's first repeaters stood on the band's rail ends west of the first VSS strap, which are fed from one side only; they now stand between the first two VSS straps (grid-3). The flow's drop report now counts Metal1 rails between via stacks, which shows such rail ends.
- Global routing holds back capacity only on layers with cell pins: the partition ends its global route with no overflow (2 tracks in 1.3), the top with 35 tracks over the adjusted capacity (22,065 in 1.3), none short of tracks (route-6, grade-2). The ECO stage repairs hold at every corner.
- The bench sweep runs both grades' periods (1,383 runs); the far end's cut-copy rule was shown to fail on a spoiled transmit side (cutcopy-1); one port's transmit rate against the channels with frames waiting is measured at both grades (rates-1, integration notes).

| figure (sign-off, run release-5) | 1.3 at 125 MHz | 1.4 at 125 MHz | 1.4 at 133 MHz | goals 125 / 133 MHz |
|---|---|---|---|---|
| setup (func, slow), partition / top | +0.212 / +0.151 ns | +0.702 / +0.716 ns | +0.202 / +0.249 ns | at least +0.100 |
| hold (fast), partition / top | +0.098 / +0.051 ns | +0.093 / +0.054 ns | +0.093 / +0.054 ns | at least +0.050 |
| power at peak, partition / top | 35.209 / 193.03 mW | 35.245 / 190.39 mW | 37.843 / 203.34 mW | 37.0 / 203; 39.0 / 215 |
| cell area, partition / top | 607,091 / 1,149,221 um2 | 607,080 / 1,119,231 um2 (one layout) | the same | 650,000 / 1,230,000 |
| placed and routed cells, partition / top | 33,832 / 44,614 | 33,591 / 42,755 | the same | 37,000 / 50,000 |
| static drop at peak (VDD, VSS), partition / top | 0.051, 0.046 / 0.241, 0.301% | 0.058, 0.055 / 0.215, 0.265% | 0.062, 0.059 / 0.230, 0.282% | limits 0.15 / 1.45% |
| both levels at 1.25 times peak (VDD, VSS) | 0.366, 0.433% | 0.342, 0.400% (margin 1.60 points) | 0.364, 0.426% (margin 1.57 points) | limit 2% |
| current density at 1.25 times peak, worst supply wire or via | 43.6% (top) | 27.1% (top, VSS Metal1; partition 16.0%), margin 42.9 points | 28.9% (top, VSS Metal1; partition 17.1%), margin 41.1 points | limit 70% |
| `tx_line_mbps`, `rx_line_mbps`, `nack_to_replay_cycles` | 15,884, 16,000, 6 | 15,884, 16,000, 6 | 16,942, 17,066, 6 | 15,800 / 16,850 each way, at most 7 |
| coverage lines / branches, mutants all / control (both levels) | the same as 1.4 at 125 MHz | top 100 / 99.6%, partition 100 / 99.3%; mutants top 100 / 95% (96.7 / 95% at 7.5 ns), partition 93.3 / 100% | the same RTL | 90%; 85 / 70% |
| global-route overflow before detailed routing, partition / top | 2 / 22,065 tracks | 0 / 35 tracks | the same layout | 0 (top missed) |

### Release 1.3

**Release 1.3 is commit afa8650.** Release 1.2's bench passed with one seed and one phase between `clk` and `reg_clk` in each test; with only `+seed=` or `+period_ns=` changed it failed on release 1.2's own RTL. Every failure was traced to its cause, and every cause lay in the testbench: the stream source's stimulus, the far end's model, the ERR_COUNT model or a check's window (test plan, section Failing cases of release 1.2 at other seeds and phases; run record bench-2). No RTL change was needed, so **release 1.3 keeps the RTL and the layouts of release 1.2**: from a clean checkout of afa8650, `make route` rebuilt both levels' final DEFs and GDS byte for byte equal to release 1.2's (642 s), and a second `make route` found nothing to do. On that build `make signoff SIGNOFF_FLAGS=--release` gave **SIGNOFF PASS at both levels with the goals and the release bars**, and sign-off's `record` within 2% of the figures recorded for 1.3 (run release-4). In the same run every own check passed on those layouts, each spoiled case failing (flat timing, the flow's route gate, current density on sign-off's segment currents, clock figures and clock slew, four-state, scan shift through every chain, equivalence, BIST on the final netlists with its stuck-bit case, the antenna check of the merged top GDS and the proof of the surviving control mutant); `make views check-views check-views-bad` wrote and read back the hand-off views, `make check-grid-kept` against release 1.2's build passed, and `signoff run --only lock` passed at both levels. The kit's extra DRC rules were not run again, since the merged top GDS is byte for byte that of release 1.2, which passed them (run release-3). A dry run of `.ci/run` with an empty HOME passed in 35 minutes on a clean clone of 1dcfc9a, whose files differ from afa8650 only in the recorded figures and the partitions' power at the top, which CI does not read. The later commits are documents.

What 1.3 found and changed:

- The far end charged a frame that the port ends while the far end is down to the wrong channel, and the bench's room model then held that channel's slot: the restart failures at seeds 2, 7, 9, 15, 17, 20 and 25 and at periods 7.5 to 8.01 ns. The port behaves as the specification's section Link restart gives. A new directed case restarts a far end 0 to 7 words before a frame's end in every restart run.
- The stream source's look-ahead moved its round robin and passed over ports (peak seed 6), and the same fault kept every broadcast out of the peak run, whose definition fills the cycles that the room rule leaves with broadcasts. The peak window now carries 194 broadcast beats: peak power is 35.209 mW per partition (36.141 in 1.2) and 193.03 mW at the top (198.41), 0.760 mW of the partition's difference in the transmit SRAM, which writes fewer data beats.
- Further stimulus faults: the room run's rule breaker met a free slot (room_sched seed 2), the test-mode reset released near a rising edge (resets at 7.5 ns), a frame ended before its port's disable (restart seed 2 at 7.7 and 7.8 ns), the workload's frames could bunch on two channels (workload seed 22), and the credit run's depth counted the blocked channel (credit seed 17).
- Checks and models: the line-rate limits of the workload are the specification's at 8 ns and now scale with the period run; a lost EDF followed by a broadcast gives the sequence flag, not the delimiter flag (errors at 7.99 and 8.5 ns); an ERR_COUNT read that two far-end views leave open is judged against the views that hold it (bcast seed 9); a frame cut by a NACK stays a cut copy after a replayed broadcast.
- Every sign-off run repeats its test three times with seeds 1 to 3 and `reg_clk` offsets of 0, 0.667 and 1.334 ns (`+runs=3`), which together with the 2 ns steps of the two clocks' phase at 8 ns reach twelve phases. `make bench-sweep` runs 879 cases over seeds, periods from 7.5 to 9 ns and offsets, and passed all of them; CI runs its fixed set of 60. `+test=saturation` in the sweep takes ERR_COUNT to 0xFFFF on every port and holds it there.
- The top's control mutant at `sfe_retry.sv` line 188 survives sign-off's mutant check again, whose proof does not finish; `make prove-mutants` proves by equivalence that it changes no output, and a spoiled edit fails that proof. The test plan and this README now say the same.

| figure (sign-off) | 1.2 (release-3) | 1.3 (release-4) | goal |
|---|---|---|---|
| power at peak, top / partition | 198.41 / 36.141 mW | 193.03 / 35.209 mW | 200.0 / 36.5 |
| cell area, top / partition | 1,149,221 / 607,091 um2 | the same layouts | 1,150,000 / 645,000 |
| placed and routed cells, top / partition | 44,614 / 33,832 | the same layouts | 46,000 / 34,000 |
| setup (func, slow), partition / top | +0.212 / +0.151 ns | +0.212 / +0.151 ns | at least +0.100 |
| hold (fast), partition / top | +0.098 / +0.051 ns | +0.098 / +0.051 ns | at least +0.050 |
| static drop at peak, partition / top (VDD, VSS) | 0.052, 0.046% / 0.246, 0.305% | 0.051, 0.046% / 0.241, 0.301% | limits 0.15% / 1.45% |
| both levels at 1.25 times peak (VDD, VSS) | 0.372, 0.439% | 0.366, 0.433% | limit 2% |
| current density at peak / 1.25 times peak, top / partition | 34.9 / 43.6% / 11.4 / 14.3% | 34.9 / 43.6% / 11.4 / 14.3% | limits 56 / 70% |
| `tx_line_mbps`, `rx_line_mbps`, `nack_to_replay_cycles` | 15,849, 16,000, 6 | 15,884, 16,000, 6 | 15,800, 15,800, 7 |
| peak window: lane output, replays, broadcast beats | 15,840 Mb/s, 47%, 0 | 15,894 Mb/s, 48%, 194 | |
| bench runs in sign-off, simulation time | 12 runs of one repetition, 23 s | 12 runs of three repetitions, 60 to 64 s | |
| coverage, lines / branches, top / partition | 100 / 99.6%, 100 / 99.3% | 100 / 99.6%, 100 / 99.3% | 90% |
| mutants, all / control, top / partition | 100 / 95%, 93.3 / 100% | 100 / 95%, 93.3 / 100% | 85 / 70% |

Open at release 1.3:

- the bench list takes 60 to 64 s of simulation, over the 40 s that sign-off asks for; sign-off notes it and fails nothing; its mutant check took 1,655 s at the top and 1,078 s in the partition (1,426 and 934 s in 1.2), its gate-level check 1,013 and 791 s (963 and 760 s);
- the long sweep runs on the RTL only; the final netlists run sign-off's twelve runs of three repetitions from four starts in its gate-level check;
- the far end's change that keeps a frame cut by a NACK as a cut copy after a replayed broadcast was not shown to fail on a spoiled input;
- the partition's global route ends with 2 tracks of overflow (listed in `signoff/pending`, run record release-3);
- the top's hold slack of +0.051 ns and its cell area, 779 um2 under the goal, are the thinnest margins;
- the beat fields' trunk holds about three times the repeaters that its length and fanout need, and the top's current density rose from 26.4% in 1.1 to 34.9% in 1.2 without its cause examined;
- the partition's mutant survivors 15 and 23 change no output (test plan); the bench cannot tell a discard in the cycle of a clearing write from one a cycle away;
- one stop of the top's ECO stage with a bus error in release 1.0's build was not seen again and its cause was not established (run record make-1).

No locked limit was found to misstate the requirements.

### Release 1.2

**Release 1.2 is commit 7f03301.** It holds the RTL and testbench of release 1.1, now in `rtl/` and `tb/` (`tb/` equals the specification's locked bench), laid out anew on the outlines, partition and SRAM places, pins and supply grid of 1.1, with the buffering that the cell-growth records found in excess taken out. From a clean checkout of 2e9b207, `make signoff` rebuilt both levels and gave **SIGNOFF PASS at both levels with the goals of 1.2** and sign-off's `record` within 2% of the recorded figures (run release-3); `signoff run --release` passed at both levels. The project's own checks passed on those layouts (flat timing, the flow's route gate, current density on sign-off's segment currents, clock figures and clock slew, four-state, scan shift through every chain, equivalence, BIST on the final netlists with its stuck-bit case, and the antenna check of the merged top GDS), except the spoiled cases of the clock and flat-timing checks, whose scripts did not run on the new layouts; 7f03301 mends those two scripts, and `make signoff-checks` at 7f03301 on the same build passed every check with every spoiled case failing. A second `make route` found nothing to do. `make drc-extra` passed the merged top GDS with the kit's extra rules (4,179 s), `make views check-views check-views-bad` wrote and read back the hand-off views, and a dry run of `.ci/run` with an empty HOME passed in 31 minutes on a clean clone of 2591155, a commit that was replaced by 7f03301 and the document commits after it and held the same files apart from draft documents. The later commits are documents.

What 1.2 changed against 1.1 (run record release-3 and the records it names):

- The flow's routed wires are extracted as sign-off extracts them, so the flow's worst setup paths agree with sign-off's within 13 ps in the partition and 1 ps at the top, against 40 to 140 ps before (correlation-2), and the repairs keep margins for the estimates' error rather than for that pessimism.
- Clock buffers are sized for their loads: clock cells 60% smaller in the partition and 56% at the top, and 1.9 and 2.7 mW less clock power (clock-1).
- The partition's trees are built once on the legal placement; the top's core reset and scan enable are placed trunks with trees by place, the crossing bus has placed repeaters, the beat fields are trunks to the four slices, and the top's setup repair after the tree touches only failing paths (route-5, cells-3).
- The top's synthesized buffers go before the placement's repair, and diodes stand only at partition inputs whose abstract gives no gate area; the ECO stage runs OpenROAD's antenna check, as sign-off does, and puts a diode beside each pin over a limit.
- Pins of both levels are placed from lists taken from 1.1's final DEFs; `make check-grid-kept` shows the grid of both levels and the partition's abstract equal to 1.1's.
- The ECO tree of 1.1 and its two sign-off configurations were retired; the ECO stage's scripts stay for the next functional change ([doc/eco.rst](doc/eco.rst)).

| figure (sign-off, peak load) | 1.1 (eco-1) | 1.2 (release-3) | goal of 1.2 |
|---|---|---|---|
| power, top / partition | 209.36 / 37.78 mW | 198.41 / 36.141 mW | 200.0 / 36.5 |
| cell area, top / partition | 1,226,790 / 659,084 um2 | 1,149,221 / 607,091 um2 | 1,150,000 / 645,000 |
| placed and routed cells, top / partition | 53,066 / 36,020 | 44,614 / 33,832 | 46,000 / 34,000 |
| top's own cells by kind: clock, setup, slew, trunks, hold | 2,652, 9,473, 9,896, 0, 2,186 | 2,647, 22, 8,038, 6,352, 2,099 | |
| top's own power: clock, setup, slew, trunks | 9.86, 15.06, 5.14, 0 mW | 7.19, 0.00, 3.86, 14.44 mW | |
| partition's power: clock, setup, slew | 9.16, 2.75, 0.85 mW | 7.26, 2.27, 1.60 mW | |
| setup (func, slow), partition / top | +0.116 / +0.180 ns | +0.212 / +0.151 ns | at least +0.100 |
| hold (fast), partition / top | +0.098 / +0.053 ns | +0.098 / +0.051 ns | at least +0.050 |
| static drop at peak, partition / top (VDD, VSS) | 0.038, 0.038% / 0.257, 0.292% | 0.052, 0.046% / 0.246, 0.305% | limits 0.15% / 1.45% |
| both levels at 1.25 times peak (VDD, VSS) | 0.368, 0.412% | 0.372, 0.439% | limit 2% |
| current density at peak / 1.25 times peak, top / partition | 26.4 / 33.0% / 11.1 / 13.8% | 34.9 / 43.6% / 11.4 / 14.3% | limits 56 / 70% |
| partition global-route overflow | about 15,600 tracks, accepted | 2 tracks, accepted | 0 (missed) |
| flow against sign-off, worst setup paths | 40 to 140 ps | within 13 ps | within 20 ps |

Open at release 1.2:

- the partition's global route ends with 2 tracks of overflow at the SRAM column's edge in the middle band, beside a strap pair whose via stacks take the tracks, after three placement trials; the detailed route ends with no marker (listed in `signoff/pending`, run record release-3);
- the top's hold slack of +0.051 ns and its cell area, 779 um2 under the goal, are the release's thinnest margins;
- the beat fields' trunk holds about three times the repeaters that its length and fanout need, and the trunks' wires draw 14.4 mW at peak (run record cells-3);
- the two partition mutant survivors of release 1.0 change no output (test plan, section Answers to surviving mutants); the control mutant of the top's run of 1.1 (`sfe_retry.sv` line 188, `~link_clear` stuck at 1) survives in 1.2 too, and the bench, now locked, has no check that kills it;
- ERR_COUNT's saturation at 0xFFFF is reached only by the bench sweep's `+test=saturation` runs, outside sign-off's list, and the bench cannot tell a discard in the cycle of a clearing write from one a cycle away (test plan);
- one stop of the top's ECO stage with a bus error in release 1.0's build was not seen again and its cause was not established (run record make-1).

## Targets and results

Figures of release 1.5 name the run (records in [runs/](runs/index.rst)) and the commit. Run release-6 built the layouts from a clean checkout of 86e2195, whose layout inputs are those of 6a0a061, signed off the partition with `--release` at both grades (its `record` check within sign-off's 2% of the partition's recorded figures) and the top with `--record` at both grades; the tops' release bars were not run. Where a figure differs between the grades, the 125 MHz figure comes first.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, slow corner (1.08 V, 125 C) | 8 ns (125 MHz) and 7.5 ns (133 MHz), setup slack >= 0 in sign-off | partition +0.701 and +0.201 ns, top +0.505 and +0.210 ns (func); partition +24.351 ns and top +2.927 ns in shift, where `scan_en` is timed from the tester's 20 ns | release-6, 6a0a061 |
| hold | slack >= 0 at every corner | partition +0.098 ns, top +0.054 ns (both grades, every corner and mode) | release-6, 6a0a061 |
| register clock | 50 ns, asynchronous | crossings through `sfe_sync`, listed and passed by sign-off's crossings check; the resets' direct paths in `shift` listed as a test-mode entry | release-6, 6a0a061 |
| uncertainty, modes, port delays | 240/50 ps; `func`, `shift`; lanes 3.2 / 3.0, AXI4-Stream 4.0 / 3.75, mass-memory 4.4 / 4.125, register 20 ns | sign-off `sdc`, `constrained`, `exceptions` PASS at both levels and both grades | release-6, 6a0a061 |
| `tx_line_mbps`, sign-off workload: the ports taken in strict rotation, frame by frame, frames waiting for three channels or more of every port, and a NACK about every 500 cycles a port, so that about a fifth of the words sent are replays ([integration notes](doc/integration.rst), section Line rate and the payload source) | at least 15,800 / 16,850 | 15,877 / 16,942 | release-6, 6a0a061 |
| `rx_line_mbps`, the same workload, `m_axis_tready` held at 1 | at least 15,800 / 16,850 | 16,000 / 17,066 | release-6, 6a0a061 |
| transmit line rate, the ports in random order (the requirement's 16 Gb/s each way with the four ports at line rate) | at least 15,800 / 16,850 | **missed**: 11,602 to 12,276 / 11,835 to 13,257 Mb/s on a link without faults (69.3 to 77.7% of the line); 13,241 to 15,001 / 14,219 to 16,014 Mb/s with the sign-off workload's NACKs, whose replays take no s_axis beat (82.8 to 93.8%); in all 64 runs, either channel limit and `NUM_VC`; receive 16,000 / 17,066 | rates-3, RTL of 6a0a061 |
| transmit line rate, strict rotation with the channel limit, on a link without faults | at least 15,800 / 16,850 | `NUM_VC` = 16: 16,000 / 17,052 to 17,066 Mb/s; `NUM_VC` = 4, not laid out: **missed** in 6 of 8 runs, 15,588 to 15,800 / 16,593 to 17,066 Mb/s; receive 16,000 / 17,066 | rates-3, RTL of 6a0a061 |
| transmit line rate, strict rotation without the channel limit | at least 15,800 / 16,850 | with the sign-off workload's NACKs 15,869 to 15,900 / 16,594 to 16,932 Mb/s, 1 run of 16 under the limit, one port's frames on fewer than three channels; on a link without faults 15,990 to 16,000 / 16,991 to 17,066 Mb/s; receive 16,000 / 17,066 | rates-3, RTL of 6a0a061 |
| `nack_to_replay_cycles` | at most 7 | 6 at both grades, also with ignored NACKs just after the one that starts the replay (`ignored_nack_replay_latency`) | release-6, 6a0a061 |
| ERR_COUNT | each discarded frame once (specification, section Sequence numbers) | exact against the far end's count in every case of the bench; held at 0xFFFF on every port by `+test=saturation` (bench sweep) | release-6, 6a0a061; `+test=saturation` in the sweep of release 1.4 (ce7a239), not reached by the sweep of 1.5 |
| cells per partition | estimate 24,000, ceiling 48,000 | 23,477 synthesized, 34,024 placed and routed | release-6, 6a0a061 |
| cells at the top | estimate 29,000, ceiling 58,000 | 27,134 synthesized, 43,593 placed and routed | release-6, 6a0a061 |
| floorplan and grid of 1.4 | outlines, partition and SRAM places, pins and pin order, supply grid kept | `make check-grid-kept` against the build of 94b3a08, whose partition has the RTL and flow of 1.4: grid of both levels and the partition's abstract unchanged | release-6, on a build byte for byte that of 86e2195 |
| outline | die at most 9,270,000 um2 (top) and 1,670,000 um2 (partition) | 3804.80 x 2381.40 um (9,060,751 um2); partition 921.20 x 1810.62 um (1,667,943 um2) | release-6, 6a0a061 |
| peak power | all ports at line rate with continuous replays, both streams saturated, mass-memory bus toggling | 194.93 / 209.34 mW: partition 36.074 / 38.903 mW each (typical corner) | release-6, 6a0a061 |
| static IR drop, partition | 0.15% at peak | 0.064% VDD, 0.051% VSS / 0.068%, 0.054% | release-6, 6a0a061 |
| static IR drop, top | 1.45% at peak | 0.209% VDD, 0.366% VSS / 0.223%, 0.392% | release-6, 6a0a061 |
| static IR drop, both levels | 2% at 1.25 times peak | not run on 1.5; the two levels' drops at peak add to 0.291% VDD and 0.446% VSS at 133 MHz | release-6, 6a0a061 |
| supply current density | under 70% of the DC limit at 1.25 times peak on every supply wire and via | top 21.7% (VSS Metal1), partition 20.1% (VSS Metal1): 48.3 points of margin (`make check-current-density` in `make signoff`'s own checks) | release-6, 86e2195 |
| antennas across the partition edge | the kit's limit, up to a ratio of 220 with the stricter deck | `make check-antenna` on the merged top GDS, and sign-off `antenna` PASS at both levels | release-6, 6a0a061 |
| layers | partition signals Metal1 to Metal5; top through TopMetal1, TopMetal2 for power | sign-off `routing` PASS at both levels | release-6, 6a0a061 |
| DRC and LVS | no violation | PASS at both levels; the merged top GDS of 1.5 was not run with the kit's extra rules (`make drc-extra`; 1.4's passed) | release-6, 6a0a061 |
| scan | 20 chains, full scan with clock gating | every chain of the final netlists shifts end to end (`make scan-sim`); `scan_en` timed in `shift` from the tester's 20 ns | release-6, 6a0a061 |
| equivalence | final netlist equal to RTL | EQUIVALENT at both levels (`make equiv`), and sign-off `equiv` and `rtl` PASS | release-6, 6a0a061 |
| coverage | 90% of lines and branches | top 100% and 99.6%, partition 100% and 99.3% | release-6, 6a0a061 |
| mutants | 85% of 30, 70% of 20 | top 100% and 90% (control) at both grades, control mutant 108 new and not yet killed; partition 93.3% and 100% | release-6, 6a0a061 |
| memory BIST | all 16 SRAMs from the register port | `make bist-sim` on the final netlists with slow and fast delays, with a stuck bit in one SRAM of each partition | release-6, 86e2195 |
| sign-off | SIGNOFF PASS at every level | SIGNOFF PASS on `sfe_port` and `sfe_port_g133` with `--release`, and on `hekat_sfe` and `hekat_sfe_g133` with `--record` (their release bars not run) | release-6, 6a0a061 |

## Building

Tools that the project needs: the IHP SG13G2 kit in `$PDK_ROOT`, the OpenROAD flow platform in `$FLOW_HOME` (its standard-cell Liberty, which sign-off also reads), OpenROAD, Yosys, Verilator, KLayout, `jq`, the machine's sign-off command `signoff`, and the synthesis, place-and-route, simulation and equivalence tools named in [tools/README.rst](tools/README.rst). `build/` may be a link to a folder outside the clone. A stage is redone when the content of a source that it reads changes, not its date.

| command | result |
|---|---|
| `make synth` | synthesized netlists of both levels in `build/<level>/synth/` |
| `make place` | both levels placed, with reports and pictures in `build/<level>/place/` |
| `make route` | both levels through clock trees, routing, ECO and fill to `build/<level>/final/` (database, DEF, netlist, SPEF, GDS; the top's GDS holds the partitions'), and the partition's LEF and Liberty views in `build/sfe_port/views/` |
| `make signoff` | `make route`, `signoff run` on the four configurations (`sfe_port` and `hekat_sfe` at 125 MHz, `sfe_port_g133` and `hekat_sfe_g133` at 133 MHz; the grades side by side, each top after its grade's partition), then the project's own checks on the final layouts at 7.5 ns (current density on the faster grade's segment currents), BIST on the final netlists and the antenna check of the merged top GDS; fails unless all four give SIGNOFF PASS and every check passes |
| `make ci` | the test command that CI runs (`.ci/run`): the check that the 133 MHz grade's design descriptions are those that `scripts/grade_design.py` writes, the register reset skew simulation and its spoiled case, sign-off's function checks (lock, design, bench, mutants, coverage) on both levels and its design and bench checks at 7.5 ns, the bench sweep's fixed set of 60 runs, the proof of the top's surviving control mutant, placement with sign-off's early checks, the floorplan check, routing of both levels with the flow's gate, and the four-state, scan-shift and equivalence checks on the routed netlists |
| `make signoff SIGNOFF_FLAGS=--record` | the same, with sign-off's figures written to `runs/signoff.csv`, after a change that moves them |
| `make drc-extra` | the merged top GDS with the kit's extra DRC rules, which the top's own runs leave out (over an hour; needs the partition's sign-off run) |
| `make check-grid-kept GRID_REFERENCE=<build>` | the supply grid of both levels and the partition's abstract against those of another build, such as release 1.2's (the `build/` of commit 7f03301); `check-grid-kept-bad` fails on a spoiled copy |
| `make checks` | the four-state, scan-shift and equivalence checks on the last netlists, each with its deliberately broken input |
| `make check-route`, `make check-flat-timing`, `make check-route-gate` | current density, clock figures, clock slew, flat timing across the hierarchy and the flow's gate, each with a `-bad` target on a spoiled input |
| `make views`, `make check-views` | hand-off views of both levels in `build/handoff/` (GDS, LEF, Liberty at three corners, netlists with and without supply pins, SPEF at three corners, SDC for each mode and corner, with a functional SDC of each grade) and their read-back |
| `make bench-sweep`, `make bench-sweep SWEEP=ci` | the testbench over seeds, core clock periods and register clock offsets (1,383 runs at both grades' periods, or 60), `SWEEP_JOBS` at once (4 unless set), with a summary in `build/sweep/<set>/`; fails when any run fails (test plan, section Bench sweep) |
| `make cutcopy-check` | the far end's rule for an SDF inside an open data frame on scratch copies under `build/cutcopy/`: the design as written passes, a transmit side that starts a cut frame again at its SDF fails at that rule, and the rule before f1f9033 fails the design on peak seed 6 (run record cutcopy-1) |
| `make cutcopy-replayed-broadcast` | the same spoiled transmit side in a directed case where the replay starts at a data frame's SDF and accepts a broadcast inside it; fails, as a listed miss of the locked bench (test plan, section Limits of the bench) |
| `make refusal-old-rule` | the sender's refusal case on a scratch bench whose far end never NACKs when its broadcast room returns; passes only when that case fails there and the receiver's case passes (test plan, section Rules of the bench on spoiled copies) |
| `make workload-rates` | the workload with the ports in strict rotation and in random order, with and without the limit of 8 waiting frames a channel, with the workload's NACKs and on a link without faults, at 8.0 and 7.5 ns, seeds 1 to 4, at both `NUM_VC` values, on scratch benches; table of transmit and receive Mb/s in `build/rates/workload` (8 to 15 minutes, not run in CI; run record rates-3) |
| `make regreset-skew`, `make regreset-skew-bad` | the register block in four states with `reg_rst_n` reaching the access fields at different times around the core's decode, on the front end as written and on a copy whose fields are reset again, which must fail (run in CI) |
| `make tx-rates` | one port's transmit rate with frames waiting for 1, 2, 3, 4 and 16 channels, at 8.0 and 7.5 ns, on a scratch bench; table in `build/rates/tx_rates.txt` (run record rates-1) |
| `make prove-mutants`, `make prove-mutants-bad` | the proof that the top's surviving control mutant changes no output (equivalence of the partition with the mutant against the partition as written), and the proof that must fail on a spoiled edit |
| `make bist-sim` | memory BIST on the final netlists with the corner delays, and the run with stuck bits that must fail |
| `make drop-maps DROP_RUN=<run>`, `make tap-currents` | drop maps of both nets at both levels and the current of each supply tap, from the last sign-off run |
| `make cell-growth` | cells, area and power by kind from synthesis to the final layout |
| `make doc-picture PICTURE_RUN=<run>`, `make doc-picture-eco PICTURE_RUN=<run> ECO_CELLS=<file>` | the pictures above, from the final DEFs, and a close-up of the partition's cells named in a file |
| `make check-antenna` | the stricter antenna deck on the merged top GDS, with `check-antenna-bad` on a spoiled case |
| `make grade-designs`, `make check-grade-designs` | the 133 MHz grade's design descriptions written from the 125 MHz grade's, and the check that the committed ones are those (`-bad` on a spoiled period) |
| `make trunk-figures` | the partition's reset tree and the top's beat-field trees in the final layouts: repeaters, depth, insertion delay, recovery and removal, slack and slew |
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
