Partition reset and beat field trunks
=====================================

Run ``trunks-1``: the partition's ``rst_n`` and the top's beat fields built again by script at ``8_placed``, on the floorplan, grid, pins and SRAM places of release 1.3, with the flow reading the 133 MHz constraints. The baseline is the build of commit 46a45f9, copied and not rebuilt. Three builds are compared:

.. list-table::
   :header-rows: 1

   * - build
     - sources
     - what was run
   * - baseline
     - 46a45f9
     - copied whole, both levels routed
   * - beat fields alone
     - 43f9ca4, top only
     - the top from its baseline ``7_stitch`` on the baseline partition's views, ``8_placed`` to the final layout
   * - ``trunks-1``
     - 43f9ca4
     - ``make route`` of both levels, 4 threads a stage, with the same summaries as a run before a change of comments only; a further ``make route`` found nothing to do

The reset and beat field figures come from ``make trunk-figures`` (the flow's extraction, one corner a session, the slow corner's capacitance scaled by 1.12 as sign-off scales it). Repeater counts against the bound come from the buffer trees of ``scripts/cell_growth.tcl`` on the final layouts, as in record ``cells-3``. The other figures come from the flow's ``route/reports/summary.rpt``.

Cause
-----

In the partition nothing built the reset. Synthesis leaves ``rst_n`` behind two inverters, and the slew repair of ``8_placed`` then builds a tree upwards from clusters of reset pins, which each later repair patched. In the baseline's final layout the reset held 1,335 repeaters, 579 of them ``sg13g2_buf_1`` and 646 ``sg13g2_buf_2``, and the deepest reset pin sat 37 repeaters from the port, 5.44 ns at the slow corner. That delay also reaches the partition's timing view, which gave ``rst_n`` a setup time of 3.46 ns, and the top's paths from each partition's reset stage to its ``rst_n`` pin missed by up to 0.470 ns::

    max	-0.4697	u_port2/rst_n	u_port2_reset.stages[1]$_DFF_PP0_/Q
    max	-0.4405	u_port3/rst_n	u_port3_reset.stages[1]$_DFF_PP0_/Q

At the top each beat field goes to 40 sinks at most, mostly the eight queue entries of each slice and a spare register and an ``a22oi`` gate of each slice's broadcast queue. The trunk builder gave every group of sinks within 300 um along the spine a ``sg13g2_buf_4`` tap, put a tree under every tap of more than eight sinks, and ran ``sg13g2_buf_8`` trunk buffers every 500 um along both arms. At the baseline's ``8_placed`` a field held 6 trunk buffers, 4 to 7 taps and up to 6 leaves, 813, 682 and 268 cells over the 153 fields. The 355 taps with exactly eight sinks each drove one slice's entries, which a trunk buffer passing by could have driven itself. Stretches of 1000 um on one arm are no cure, since at that step the beat nets reached 0.888 ns of slew at placement.

Fix
---

``flow/sfe_port/trunks.tcl`` legalizes the placement, takes out the inverter pair and any buffers of synthesis on the net behind the port buffer (``join_repeaters`` in ``flow/signal_trunk.tcl``), and builds ``rst_n`` with ``build_trunk`` along a spine down the middle of the strip east of the SRAM column, from 20 um under the north edge to 20 um over the south edge. Each sink is placed on that line by its own height, so no group of 125 um spans an SRAM. A first spine along the north band drew the middle band's west end to it across the SRAM pair, and a tree built before legalizing had leaves up to 500 um from their reset pins, which the legalizer had moved by up to 493 um across an SRAM. The trunk and taps are ``sg13g2_buf_16`` and the trees by place ``sg13g2_buf_2``, ``_4`` and ``_8``, eight loads at most on every net, and all of it is held. ``flow/flow.mk`` redoes the partition's ``8_placed`` when its trunk script or the trunk library changes.

``build_chain`` in ``flow/signal_trunk.tcl`` builds a net as a trunk without taps. From a root on the spine nearest the driver, buffers run outwards on both sides, each driving the sinks of its stretch and the next buffer, eight loads at most. A new buffer starts where the one before is full, or 500 um beyond it where no sink comes sooner. At the top each beat field gets its own spine at the mean height of its sinks, which lies up to 223 um from the mean height of all the slices' entries. All buffers are ``sg13g2_buf_8``, and the buffers and their nets are held.

Results
-------

.. list-table:: Partition reset, final layouts
   :header-rows: 1

   * - figure
     - baseline
     - ``trunks-1``
   * - repeaters on the reset, area, depth
     - 1,335, 12,476 um2, 37
     - 742, 8,000 um2, 11
   * - the same by ``cell_growth.tcl``, needed by fanout and distance
     - 1,332 and 3 hold cells, 708
     - 742, 708
   * - insertion from the port, slow, latest arrivals (fastest to slowest pin)
     - 0.677 to 5.437 ns
     - 1.348 to 2.772 ns
   * - insertion from the port, fast, earliest arrivals
     - 0.244 to 2.044 ns
     - 0.526 to 1.186 ns
   * - recovery slack, slow
     - +0.202 ns
     - +2.579 ns
   * - removal slack, fast
     - +0.140 ns
     - +0.398 ns
   * - worst slew on the reset nets, slow
     - 0.412 ns
     - 0.426 ns
   * - partition cells, area
     - 34,104, 610,250 um2
     - 33,443, 608,838 um2
   * - setup (slow) / hold (fast)
     - +0.169 / +0.102 ns
     - +0.179 / +0.101 ns
   * - global route overflow, router markers
     - 12 tracks, 0
     - 5 tracks, 0
   * - setup time of ``rst_n`` rising in the slow timing view, smallest slews
     - 3.464 ns
     - 1.234 ns

.. list-table:: Top beat fields, final layouts
   :header-rows: 1

   * - figure
     - baseline
     - beat fields alone
     - ``trunks-1``
   * - repeaters by ``cell_growth.tcl``, area
     - 1,790, 33,189 um2
     - 1,118, 26,087 um2
     - 1,113, 25,944 um2
   * - above the bound of 608 by fanout and distance
     - 1,182
     - 510
     - 505
   * - hold cells on the beat trees
     - 25
     - 2
     - 80
   * - setup slack into the queue entries / broadcast queues, slow
     - +3.761 / +3.467 ns
     - +3.707 / +3.820 ns
     - +3.602 / +3.819 ns
   * - hold slack into the queue entries / broadcast queues, fast
     - +0.122 / +0.108 ns
     - +0.167 / +0.202 ns
     - +0.133 / +0.246 ns
   * - worst slew on the beat nets, slow
     - 0.466 ns
     - 0.461 ns
     - 0.462 ns
   * - power of the beat repeaters, typical corner, the peak run's activity
     - 5.19 mW
     - 4.07 mW
     - 4.26 mW
   * - the same at an activity of 0.5
     - 11.81 mW
     - 9.32 mW
     - 9.75 mW
   * - power of the top's own cells, the peak run's activity
     - 41.38 mW
     - 39.07 mW
     - 38.71 mW
   * - top cells, area
     - 46,707, 1,180,962 um2
     - 44,335, 1,144,005 um2
     - 43,829, 1,136,669 um2
   * - top setup (slow) / hold (fast)
     - -0.470 / +0.051 ns
     - +0.002 / +0.050 ns
     - +0.157 / +0.051 ns

A field with repeaters now has 8 on average, against 13. The rest above the bound is the second arm, which the bound does not count, one buffer a field that only bridges 500 um towards the east slices, and buffers left part full at the end of an arm or of a slice. The worst beat slew is on the net from a field's register to its root, which the trunk does not hold. On 17 fields the slew repair put a ``sg13g2_buf_1`` or ``sg13g2_buf_2`` on that net, with up to 0.493 ns at the global route, and the later repairs kept it under the limit. On the held nets the worst slew at the global route fell from 0.522 to 0.356 ns.

The paths from the partitions' reset stages to their ``rst_n`` pins now have 2.018 ns of setup slack or more. With the beat fields alone on the old views they were still the top's worst paths, at +0.002 ns. The top's figures mix the trunks with a new placement, clock tree and repairs. Most of the fall in hold cells (4,294 to 1,951) comes from that. In ``trunks-1`` the hold repair put 70 delay cells between a field's register and its root, where the beat fields alone on the old views took 2.

The flow's reports give no power by net, so the power rows come from a session of the router on each final layout with the flow's extraction at the typical corner, annotated as ``flow/ir_workload.tcl`` annotates it from the peak run of ``make activity``, or at the activity of 0.5 that the flow's peak drop analysis assumes. Each cell carries the switching of the net that it drives, and the partitions count nothing. Most of the beat repeaters' power is the switching of the nets that they drive, which fell by a quarter at peak (3.76 to 2.87 mW with the beat fields alone).

``make check-grid-kept`` against release 1.3's build passed on the ``trunks-1`` layouts, as did ``make check-route-gate``, ``make check-clocks`` and ``make check-floorplan``. The partition's SRAM leads are 1.158 to 1.508 ns at the slow corner, and the boundary skew is 0.009, -0.044 and -0.063 ns at the slow, typical and fast corners.

Not checked
-----------

No sign-off run was made on these layouts. Slew and slack are the flow's, on its own extraction, which matched sign-off's within 2 ps in record ``correlation-2``. The partition's worst reset slew is 0.426 ns on one trunk net of 1,057 um, which drives two taps about 340 um west, in the middle band. The final netlists of both levels were run through ``make equiv``, which proved each equivalent to its RTL (the partition's without the inverter pair that the flow takes out), ``make scan-sim``, which shifted through all 20 chains, and ``make xcheck-netlist``, which found every control output known. The BIST and the bench were not run on them. The partition's ``scan_en`` is still built by the slew repair (1,047 repeaters, 36 deep). The current density and the drop were not measured again, and sign-off's power was not run.
