Partition buffering built once, and a global route that fits the strip
======================================================================

Run ``route-5``: ``make route-port`` of the partition from commit 4bb8d36 (4 threads a stage), with ``make cell-growth`` on its databases and ``signoff run signoff/sfe_port.toml --only timing,electrical,clocks,routing,antenna,power``. The baseline is commit c284213, the RTL of release 1.1 with the same flow as ``route-4``, built and signed off with every check (``b12a`` below; that run failed only its 1.2 goals and its record). The top was not rebuilt on the new partition.

Cause
-----

The baseline's first global route overflowed by 15,601 tracks on 6,762 gcell edges, almost all of it vertical (Metal2 10,745, Metal4 3,995) in the strip east of the SRAM column between y = 450 and 1,250 um. The detailed router started from 17,440 markers and took 210 s, and the setup slack fell from +0.381 ns on the global routes to +0.044 ns on the first extraction, which the repairs on the global routes covered with a margin of 0.3 ns::

  Metal2           88427         55751           63.05%             0 / 18 / 10745
  Metal4          252120        107145           42.50%             0 /  5 / 3995
  Total           858165        326537           38.05%            10 / 23 / 15601
  [WARNING GRT-9012] 5% of the die asks for more than detailed routing can fill, up to 161% near (763.2, 676.8) um.

The nets of the overflowing gcells were, in order, short nets of the scheduler (which the placer spreads along the strip beside the SRAMs) and segments of long buffered nets running along the strip. The layer adjustments held back more than the detailed router needed: in the baseline's clean detailed route, wire over track length in the strip (x = 700 to 921 um, y = 465 to 1,316 um) was 49% on Metal2, 47% on Metal3, 83% on Metal4 and 30% on Metal5, and in the fullest 1% of 36 um squares 74%, 65%, 106% and 63%, against a global-route capacity of 35% of the Metal2 tracks. With the other changes in place (build 2 below), the last overflow stood in the gcells under the three TopMetal1 strap pairs in the strip, whose via stacks to the rails take Metal2 to Metal4.

The buffering grew in every stage: global placement kept 8,380 repeaters of its own repairs in the baseline, and the repairs after it patched the trees that the moves left. Of the setup repair's 8,626 repeaters in the final layout, 7,314 sat on paths with 1 ns of slack or more, or on none, since the repair before detailed routing sizes and rebuffers all cells together. The flow's functional variant also timed the scan enable's setup paths at 8 ns, which sign-off times only in the shift mode: the worst endpoint of the repair after the clock tree was an ``SCE`` pin, at -2.12 ns in the baseline and -1.64 ns in build E1.

Fix
---

- Global placement keeps none of its repairs at either level; the trees for slew, load and fanout are built once by the repair of the legal placement.
- The partition is placed at a density of 0.57 (0.65 before), routability-driven, with a site of padding on each side of the scheduler's cells and at most 45% cells under the TopMetal1 straps east of the SRAM column.
- The partition's layer adjustments follow the baseline's track use: Metal2 0.3, Metal3 0.35, Metal4 0, Metal5 0.05 (0.65, 0.5, 0.15, 0.15 before), for the placer and the global router.
- The scan enable's setup paths are false in the flow's functional variant, as at the top.
- The repairs on the global routes keep 0.1 ns of setup and a tenth of the slew and load limits in hand (0.3 ns, 25% and 20% before). After the setup repair, buffers on nets whose eight loads or fewer all stand within 100 um of the driver are taken out where the driver's paths have 1 ns of slack, and a driver whose loads' slew passes 0.4 ns is made one size larger.
- The repair rounds after detailed routing end at 0.13 ns of setup, since sign-off read the worst paths of build 3 up to 0.03 ns below the flow.

Builds on the way
-----------------

Figures to ``3_global`` are the flow's, at the slow corner. Overflow is that of the first full global route and, after the slash, of the route after the stage's repairs. Cells are those of the final layout where a build went that far.

.. list-table::
   :header-rows: 1

   * - build
     - change
     - outcome
   * - E1
     - no placer repairs kept
     - 33,989 cells at ``3_global``; overflow 12,438
   * - E2, E3
     - E1, routability-driven, adjustments for the placer, scan enable's setup paths false
     - overflow 10,837 and 14,143
   * - trials
     - density 0.5 and 0.56; global padding of one site; a higher routability target; ``repair_design`` without the wire length limit
     - overflow 6,701 to 14,385, or more cells; not kept
   * - trial
     - setup repair limited to the cells of failing paths, an option of the router's own
     - setup -2.1 ns; not kept
   * - 1
     - scheduler padding, Metal2 0.35, Metal3 0.4, Metal4 0
     - overflow 914 / 153; the repair rounds went from -0.460 to -0.723 ns, and the ECO stage stopped on the padding (padding is now set only before detailed routing)
   * - 2
     - 1, density 0.57, Metal2 0.3, Metal3 0.35, Metal5 0.05, margin 0.3 ns on the global routes
     - 35,037 cells; overflow 156 / 39; flow +0.074 ns, sign-off +0.153 ns, 38.175 mW
   * - trials
     - repair after the tree keeping the slew trees; margin 0 ns after the tree
     - more cells; not kept
   * - 3
     - 2, at most 50% cells under the strap pairs, margin 0.1 ns, slew and load margins 10%, buffers on near loads removed
     - 33,396 cells; overflow 3 / 3; flow +0.056 ns, sign-off +0.026 ns (``u_tx/lane_tx_data[24]``), 38.747 mW
   * - trials
     - 40%, 45% and 55% under the straps; density 0.58, 0.61 and 0.65
     - overflow after repairs 2, 1, 47, 35, 7 and 493
   * - 4 (``route-5``)
     - 3 at 45%, repair rounds to 0.13 ns
     - below

Build 4 was made once more from the commit (whose comments changed after it) and gave the same DEF and netlist, byte for byte.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``b12a`` (1.1 flow)
     - ``route-5``
   * - cells (``make cell-growth``), area
     - 36,247, 657,504 um2
     - 32,664, 627,320 um2
   * - setup repair cells
     - 11,686, 103,789 um2
     - 4,401, 37,814 um2
   * - slew, load and fanout repair cells
     - 2,180, 21,751 um2
     - 3,991, 35,747 um2
   * - hold cells
     - 358, 2,718 um2
     - 166, 1,571 um2
   * - clock tree cells
     - 1,267, 43,662 um2
     - 1,288, 46,423 um2
   * - synthesized logic left
     - 19,454, 403,158 um2
     - 21,535, 423,345 um2
   * - trees of near loads with repeaters (``buffer_trees.txt``)
     - 1,476 with 1,665 repeaters
     - 629 with 669
   * - repeaters without a load, any stage
     - 0
     - 0
   * - first global route, overflow
     - 15,601 tracks on 6,762 edges
     - 3 tracks on 3 edges
   * - global route after its repairs
     - accepted with overflow
     - 1 track (Metal3 or Metal5, at the bottom edge of ``u_sram_rx_odd``), accepted
   * - detailed route
     - 210 s, 17,440 markers at the first pass, 0 at the end
     - 6.5 s, 1,268 at the first pass, 0 at the end
   * - setup, flow (global route / first extraction / final)
     - +0.381 / +0.044 / +0.211 ns
     - +0.156 / -0.205 / +0.176 ns
   * - setup, sign-off (func, slow)
     - +0.274 ns
     - +0.161 ns (``u_rx/link_clear`` to ``u_retry/write_data_q[26]``; flow +0.176 ns)
   * - hold, sign-off (fast)
     - +0.102 ns
     - +0.101 ns
   * - power, sign-off (peak run)
     - 37.705 mW
     - 38.972 mW
   * - clock tree, sign-off power
     - 9.260 mW, 131,178 um of routed clock nets
     - 10.275 mW, 148,383 um
   * - setup and limit repair cells, sign-off power
     - 3.573 mW
     - 3.483 mW
   * - sign-off checks run
     - all
     - timing, electrical, clocks, routing, antenna and power: PASS

On this layout the flow read sign-off's three worst setup paths 0.013 to 0.022 ns above sign-off. On build 3 it read the worst 0.030 ns above and the next three from 0.024 ns above to 0.024 ns below. On the baseline the flow was below sign-off, as record ``correlation-1`` found for ``route-4``.

Open
----

- The global route still ends with one to three tracks of overflow at single gcells beside the SRAM column, in every build with the fix; a second full route did not clear it, so the partition keeps ``-allow_congestion``.
- Power rose by 1.27 mW, against a goal of 36.5 mW. The clock tree draws 1.02 mW more, its routed nets being 13% longer on the more spread placement, and the placer put the receive front end and the receive buffer's read side in the north band and the transmit back end in the middle band, where the baseline had the transmit back end in the lane band and the receive side around the middle band. The repeaters draw 0.09 mW less although 5,474 fewer, since most of a repeater's figure is the switching of the wire it drives.
- The reset and scan-enable trees are still built by the repair (1,002 and 1,060 repeaters, 31 and 36 deep); the placed trunks that ``cells-1`` proposes were not part of this run.
- The hold margin of 0.1 ns was kept. Sign-off's DRC, LVS, drop, equivalence and gate-level simulation, the project's clock check (the SRAMs' clock lead, ``make check-clocks``, which needs the top), and the top's layout and sign-off on the new views, were not run. Sign-off's hold check of the SRAM inputs passed (worst hold +0.101 ns).
