Placed trunks and narrower repairs at the top
=============================================

Run ``cells-3``: the top's buffering of release 1.2, laid out from commit 0122a5e on the routed partition of the baseline build of commit c284213, which was copied and not rebuilt. Every figure below comes from ``make cell-growth`` on the top (``build/hekat_sfe/reports/cell_growth.txt`` and ``buffer_trees.txt``) and from the flow's own final reports, for the baseline build and for this run, and from the top's sign-off runs ``so-top-1`` (layout of commit b8c7302) and ``so-top-2`` (0122a5e), each ``signoff run signoff/hekat_sfe.toml -j 4 --only timing,electrical,clocks,routing`` with the baseline partition's sign-off report.

Cause
-----

Record ``cells-1`` traced most of the top's repeaters to four groups of nets that cross the band: the core reset behind the test-mode multiplexer, ``scan_en``, the crossing bus ``u_mm_pipe/u_mm_west.q[*]`` and the beat fields ``u_axis_in/beat_fields[*]``. In the baseline build they held 2,825, 2,485, 874 and 2,144 repeaters, and the reset and scan enable trees were 22 and 26 deep. Three repairs made them so:

- the slew repair builds its trees upwards from clusters of loads, so the upper levels across a 3.8 mm band become chains of weak buffers, and each later stage patches them;
- the setup repair behind the clock tree sizes and rebuffers every cell whether its path fails or not: from a worst slack of +0.40 ns it took out 4,000 buffers and put in 4,105;
- the slew repair on the global routes keeps a quarter of the slew limit in hand, and the router applies that margin to the fanout limit as well, so that it split every net of seven or eight loads (4,399 fanout violations with the margin, none without it; 1,736 buffers against 696).

Fix
---

``flow/signal_trunk.tcl`` builds a net as a trunk along a spine. The sinks are cut into groups that span at most 125 um of the spine (300 um for the beat fields), a tap stands at the centre of each group, and trunk buffers run outwards from the point of the spine nearest the driver, each driving the taps within one step and the next trunk buffer, eight loads at most. Under each tap a tree is built by place, each level grouping the one below in halves across its longer side. The trunk, the taps and the trees are held from then on and keep their places, and buffers that synthesis put on the net are taken out first. A call needs a net and a spine; the step, tap span, cells and fanout have defaults. The script also places repeaters along a path (``repeat_net``).

``flow/hekat_sfe/trunks.tcl`` uses it at the top, before the slew repair of ``8_placed``:

- the core reset, with ``sg13g2_buf_16`` on the trunk and taps, since its recovery paths cross the band from the centre, and ``scan_en`` with ``sg13g2_buf_8``, along the middle of the band;
- each partition's reset stage (its two registers and multiplexer) is placed beside the partition's ``rst_n`` pin; the placer had put them up to 870 um away;
- the crossing bus gets a ``sg13g2_buf_4`` 50 um after the west register and four more evenly to the east register, with a free track beside each wire;
- the beat fields run along a spine at the height of the slices' queues, ``sg13g2_buf_8`` every 500 um at most, a ``sg13g2_buf_4`` tap at each slice.

The setup repair behind the tree changes only the cells of failing paths and takes out no buffer (the router's option stands in ``tools/router_options.tcl``). The slew repair on the global routes aims at 0.45 ns with no margin. Hold is padded with delay cells alone, since chains of ``sg13g2_buf_1`` on the scan paths gave a third of the delay for the same area. Nets held before a repair stay held after it: ``2_repair`` had cleared the hold of every reset net after its setup repair, and each ECO round that of every net.

Results
-------

.. list-table:: Final layout of the top, flow's own figures (slow corner for setup, fast for hold) and sign-off's
   :header-rows: 1

   * - figure
     - baseline (c284213)
     - ``cells-3`` (0122a5e)
   * - standard cells (``make cell-growth``)
     - 49,451
     - 47,423
   * - area
     - 1,204,408 um2
     - 1,226,427 um2
   * - setup repair cells
     - 4,105 (31,070 um2)
     - 0
   * - slew, load and fanout repair cells
     - 11,400 (105,667 um2)
     - 6,890 (63,058 um2)
   * - trunk cells
     - 0
     - 6,195 (80,737 um2)
   * - hold cells
     - 2,423 (20,118 um2)
     - 1,876 (28,089 um2)
   * - clock tree cells (not changed here)
     - 2,659 (113,093 um2)
     - 2,700 (113,953 um2)
   * - repeaters: core reset, ``scan_en``, crossing bus, beat fields
     - 2,825, 2,485, 874, 2,144
     - 1,783, 1,867, 720, 1,843
   * - depth of the reset and ``scan_en`` trees
     - 22, 26
     - 10, 11
   * - setup / hold at the end of the flow
     - +0.324 / +0.053 ns
     - +0.159 / +0.053 ns
   * - setup / hold on the global routes
     - +0.547 / +0.070 ns
     - +0.351 / +0.061 ns
   * - router markers, antenna violations
     - 0, 0
     - 0, 0
   * - sign-off setup (func, slow) / hold (fast)
     - not run
     - +0.259 / +0.058 ns (``so-top-2``)

The reset and scan enable trees are now within 3% and 6% of the least that the fanout limit allows (1,733 and 1,765). The core reset's worst recovery slack is 0.721 ns in the flow, against 1.022 ns in the baseline, through a trunk of six buffers, a tap and three tree levels instead of a chain of 22.

The cell count of the same sources moves with the clock tree, which the trunks' places change: the layout of b8c7302, with the beat trunk of ``sg13g2_buf_4``, had 46,771 cells (1,210,493 um2), of which 1,292 hold cells, against 1,876 here. Sign-off run ``so-top-1`` on that layout gave setup +0.389 ns and hold +0.063 ns, passed routing, and failed the slew limit on 443 pins of the beat fields' trunk (worst 0.817 ns at the slow corner), which the flow had held and so left unrepaired; the flow's own timing shows the same 0.820 ns. The trunk is now of ``sg13g2_buf_8``.

Sign-off run ``so-top-2`` passed parasitics, electrical (slew, capacitance, fanout), corners, slack, routing, clocks and sdc: setup +0.259 ns at ``u_axis_out/out_fields[29]`` (func, slow), hold +0.058 ns at a scan input of ``u_axis_out`` (fast), worst recovery +3.720 ns on the core reset, clock-pin slew 61 ps, register latency 3.557 ns. The flow's final setup (+0.159 ns) is 100 ps under sign-off's, against the aim of 20 ps, as in record ``correlation-1``. The other checks of sign-off (power and drop among them) were not run on this layout.

Power of the top's own cells in the flow's estimate (typical corner, the peak run's activity from ``make activity``, partitions left out): 44.18 mW in the baseline, 43.77 mW here. The crossing bus's repeaters fall from 11.97 to 8.68 mW, nearly all of it the switching of wires that the free tracks took off, and hold cells from 0.66 to 0.42 mW; the beat fields' trees rise from 4.30 to 5.83 mW, and with the trunk of ``sg13g2_buf_4`` (b8c7302) the whole was 42.65 mW. The repeaters of the reset and scan enable trees draw nothing at peak, since the nets do not switch, so their trunks save area and cells but no power. This estimate is not sign-off's power analysis, which gave 58.24 mW for the top's cells of release 1.1, and no sign-off power run was made on this layout.

Tried and dropped
-----------------

.. list-table::
   :header-rows: 1

   * - trial
     - outcome
   * - trees under the taps left to the slew repair
     - it added about 600 buffers to each of the reset and scan enable trees by ``3_global``
   * - reset trunk of ``sg13g2_buf_8`` with smaller tree cells
     - the reset's recovery path to the far end of the band failed the detailed route's timing by 0.128 ns
   * - crossing bus and beat field trunks kept to Metal4 and Metal5
     - the bus drew 11.97 mW instead of 11.26 mW
   * - the beat fields' trunk wires spaced as the bus's
     - detailed routing left -0.200 ns of setup, and the final layout had 709 more cells
   * - beat field trunk of ``sg13g2_buf_8`` every 600 um
     - 0.9 mW more than the baseline's trees in the flow's estimate

Open
----

The top misses its cell and area goals of release 1.2: 47,423 cells against 46,000, and 1,226,427 um2 against 1,150,000. The power goal was not measured by sign-off, and the flow's estimate falls by only 0.4 mW. The repeaters of the four groups are now near their bounds; the rest of the area lies in the clock tree (111,740 um2), the slew repair of the partitions' outputs, the hold padding of the scan paths and the antenna diodes beside the partitions' pins (2,044). Smaller clock leaves (record ``cells-1``, about 34,500 um2) belong to the clock tree's work. The beat fields' trees take 1,843 repeaters against 609 by the bound, since each slice's eight queue entries need a tap of their own, and draw more than the baseline's trees. The flow reports no limit on nets that it holds, so a trunk over the slew limit shows only in sign-off or in a check of its own, which was not written. Four ``scan_en`` tree nets drive eight loads and the antenna diode beside a partition's pin, which the flow's repair counts as nine; sign-off counts no diode.

The partition's own trunks for ``rst_n`` and ``scan_en`` were not built; its flow needs a spine and a call of ``build_trunk`` in a ``flow/sfe_port/trunks.tcl``, which ``flow/repair.tcl`` sources when it exists.
