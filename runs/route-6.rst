Global-route overflow of the layouts at 7.5 ns
==============================================

Run ``route-6``: ``make route-port`` and ``make route-top`` at 4 threads a stage, at commit 4a939bc, on the floorplan, grid, pins and partition and SRAM places of release 1.3. The baseline is main's build at commit d3c2bfd, the same flow before these changes (8 threads a stage). Overflow is counted as the router reports it at the end of the last global route before detailed routing, the incremental route after the repairs in the global-route stage: the tracks by which gcell edges exceed the adjusted capacity (``GRT-9010``). The split by layer and place comes from the gcell grid that the router stores in the database, whose usage counts blockages, the held-back share and wires, so that usage over capacity is the overflow against the adjusted capacity. Its sums agree with ``GRT-9010`` within 1%.

Partition
---------

The baseline's first full route ended with 12 tracks over, all on Metal2 and 9 of them in the gcells at x = 698 to 713 um, under the TopMetal1 strap pair beside the SRAM column, at the rows where the bands' traffic turns round the SRAMs' pin edges (y = 461, 1,087 to 1,101 and 1,526 to 1,540 um). The repairs' incremental route left 2 tracks, on Metal5 at the same strap pair, just under the rx_odd SRAM's pin edge::

  violation type: Horizontal congestion
  	comment: capacity:23 usage:24 congestion:1
  	bbox = (698.4000, 1072.8000) - (705.6000, 1080.0000) on Layer -

The gcell grid shows 18 of Metal5's 17 tracks taken in both gcells. The strap pair's via stacks take part of the Metal5 tracks at every rail, and the 5% share held back took one more. Metal5 holds no pin in the partition: the cells' pins are on Metal1, the SRAM's LEF has no Metal5 shape, and the partition's pins are on Metal4. Metal5 now keeps nothing back, for global placement and global routing alike.

Top
---

All of the top's overflow lay in the north band, above y = 1,882 um. The first full route ended at 5,435 tracks (Metal2 3,758, Metal4 1,341, Metal3 248, Metal5 88), and 4,291 of them stood in the gcells at the edges of the top's TopMetal1 straps. These straps are 24 um wide, two in each 95.12 um slot, so they cover half of the band's width. Under each of them the grid drops a via stack from every rail, a 24 um bar on each of Metal2 to Metal5 every 3.78 um, so that no Metal2 or Metal4 track crosses a rail there. The vertical capacity of a gcell at a strap's edge is 2 to 8 tracks, against 18 in the open. The cells under the straps (48% of the rows' area there, 50% in the open columns) go up and down on the tracks beside the edges. In the baseline's detailed route, the Metal2 tracks within 1.4 um of an edge carry wire over 45% of the band's height, the next 1.4 um 36%, and those farther out 13 to 18%. Of the 1,040 nets on the edges that still overflowed once Metal2 kept 0.3, 989 have a pin under a strap, with a median span of 27 um.

The top held back 65% of Metal2, set for pin access on crowded rows and for the detailed router's time. The band's rows are filled to about 50% (60 to 66% in its middle rows), less than the partition's logic rows (58% before the repairs), which route clean with 0.3 on Metal2. In the fullest 1% of the 36 um squares of the band's open columns, the baseline's detailed route filled 43% of the Metal2 tracks, against the 35% that global routing could use. The fix:

- Metal2 keeps 0.3, Metal3 keeps 0.3, Metal4 and Metal5 keep nothing (0.15 before), since no cell pin lies on them, and TopMetal1 keeps 0.15.
- Metal2 keeps no share in the gcell columns at the straps' edges. There the share was taken from a few free tracks and removed one of them, which was the track or two by which those edges overflowed. The flow stops if the router's gcells are not 15 Metal2 pitches wide, since the columns are found from that width.
- The ECO stage legalizes a FIRM trunk repeater that one of its rounds makes larger. On the new layout, its second round upsized ``trunk_bus207284`` to ``sg13g2_buf_8`` over its neighbour, and the stage stopped (``DPL-0033``).

What is left at the top is the crossing bus's spacing rule. The router counts each of its 720 wires as three tracks, 287 tracks more than without the rule at every cut through the band (median over the gcell columns, 263 to 304). In the baseline the router gave up the rule on 637 of those nets during its rounds (``GRT-9039``), while the detailed route kept it on all 720. The new route gave it up on none::

  [INFO GRT-9010] 2453 gcell edges exceed the adjusted capacity by 3067 tracks; all have free tracks.
  Metal3          499673        305186           61.08%             5 /  0 / 2706

Routed once with the rule cleared from the database, as a diagnosis only, the same placement gave 85 tracks at the first route and 140 at the last. At the band's centre the horizontal capacity, with Metal3's 30% (about 350 tracks a cut) held back, is spent. Either the bus's rule is narrowed, or Metal3 keeps almost no share in the band, and neither was done here.

Trials
------

Global routes of the top on the baseline's ``2_repair.odb``, with the shares of Metal2, Metal3, Metal4, Metal5 and TopMetal1, and runs from global placement on, give the tracks over at the first and the last route:

.. list-table::
   :header-rows: 1

   * - trial
     - first
     - last
   * - baseline: 0.65, 0.3, 0.15, 0.15, 0.15
     - 5,435
     - 6,001
   * - 0.3, 0.35, 0, 0.05, 0.15 (the partition's); its detailed route ended with 0 markers
     - 342
     - 426
   * - 0.3, 0.3, 0, 0.05, 0.15
     - 237
     - 375
   * - 0.3, 0.3, 0.15, 0.15, 0.15
     - 11,705
     - 7,625
   * - 0.3, 0.3, 0, 0.15, 0.15
     - 11,289
     - not reported
   * - 0.65, 0.3, 0, 0.15, 0.15
     - 3,678
     - 3,774
   * - 0.3, 0.3, 0, 0.05, 0.15 with no Metal2 share at the straps' edges
     - 21
     - 59
   * - the same with Metal5 0, as committed
     - 7
     - 62
   * - the same with Metal3 0.35
     - 6,269
     - 7,034
   * - placement: at most 45% cells under the straps in the band, baseline shares
     - 17,436
     - 18,450
   * - placement: at most 30% under the straps, baseline shares
     - 20,690
     - 22,009
   * - placement: at most 45% and 30% under the straps, shares 0.3, 0.35, 0, 0.05, 0.15
     - 6,957 and 4,892
     - 7,473 and 5,270
   * - placement: density 0.6, and routability-driven, shares 0.3, 0.3, 0, 0.05, 0.15
     - 3,035 and 983
     - 3,239 and 1,144

Keeping cells from under the straps crowded the open columns, whose tracks carry all the band's vertical traffic, so no placement change was kept. With Metal2 at 0.3, the routes with Metal5 at 0.15 overflowed horizontally by over 11,000 tracks, while Metal5 at 0.05 or 0 gave a few hundred. The router stops its rounds once no edge is short of real tracks, so what is left over the adjusted capacity depends on the placement. The committed shares gave 7 and 62 tracks on the baseline's placement, and 3,067 and 3,392 on the placement of ``route-6``, where the partition's new views had moved the top's cells. On that placement the baseline's shares gave 6,610 and 6,636 tracks.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``sfe_port``, d3c2bfd
     - ``sfe_port``, ``route-6``
     - ``hekat_sfe``, d3c2bfd
     - ``hekat_sfe``, ``route-6``
   * - first full route, tracks over
     - 12 (Metal2)
     - 9 (Metal2)
     - 5,435 (Metal2 3,758, Metal4 1,341, Metal3 248, Metal5 88)
     - 3,067 (Metal3 2,706, Metal2 351, TopMetal1 10)
   * - last route before detailed routing
     - 2 (Metal5)
     - 0
     - 6,001 (Metal2 3,999, Metal4 1,524, Metal3 345, Metal5 141, TopMetal1 9)
     - 3,392 (Metal3 2,931, Metal2 349, TopMetal1 114)
   * - setup / hold at global route, slow
     - +0.004 / +0.304 ns
     - +0.019 / +0.312 ns
     - -0.217 / +0.225 ns
     - +0.344 / +0.215 ns
   * - setup / hold at global route, fast
     - +2.897 / +0.100 ns
     - +2.743 / +0.097 ns
     - +2.154 / +0.077 ns
     - +2.316 / +0.058 ns
   * - setup / hold final, slow
     - +0.169 / +0.321 ns
     - +0.162 / +0.293 ns
     - -0.470 / +0.144 ns
     - +0.148 / +0.113 ns
   * - setup / hold final, fast
     - +2.887 / +0.102 ns
     - +2.791 / +0.096 ns
     - +2.200 / +0.051 ns
     - +2.273 / +0.051 ns
   * - detailed route: markers, time (threads, processor time)
     - 0, 3.4 s (8, 14 s)
     - 0, 6.5 s (4, 16 s)
     - 0, 93 s (8, 8 min 37 s)
     - 0, 165 s (4, 9 min 30 s)
   * - cells, area
     - 34,104, 610,250 um2
     - 35,449, 623,702 um2
     - 46,707, 1,180,962 um2
     - 44,606, 1,147,205 um2

The worst setup and hold of each level (setup at the slow corner, hold at the fast one) are within 20 ps of the baseline or better, at global route and final. At the other corners, the partition's final hold at the slow corner fell by 28 ps to +0.293 ns and its setup at the fast corner by 96 ps to +2.791 ns, and the top's final hold at the slow corner fell by 31 ps to +0.113 ns. The partition's new placement holds 1,345 cells more.

Not checked
-----------

- The top's last global route still ends 3,392 tracks over the adjusted capacity, with no edge short of real tracks.
- Sign-off was not run on these layouts, nor the flow's route gate, flat timing or the own checks.
- The partition's ``congestion.rpt`` holds the first full route's 9 markers, since the incremental route that ends with none writes no new ones (``GRT-1279``).
- The detailed routes ran at 4 threads, the baseline's at 8, so their times were compared by processor time alone.
- Whether the committed shares give no overflow on other placements was not tried.
