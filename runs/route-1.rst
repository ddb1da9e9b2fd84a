First routed layouts of both levels
===================================

Runs ``route-1`` (the first routed top, from the layout scripts that were later committed as d156078, without their final changes) and ``route-2`` (``make route`` from commit a85981f, 8 threads, with the RTL frozen at 02c80df). Timing is the flow's own: the slow and fast corners on its extraction with the nominal rules, with scan enable free at the top and the clocks propagated. The sign-off figures of the same layouts are in the sign-off record.

Partition
---------

The partition routed cleanly from the start. Its clock trunk runs down the east strip and reaches the SRAMs' clock pins 0.98 to 1.60 ns ahead of their input registers. Detailed routing left no marker; three rounds of repair on the extracted wires took the pins over a limit from 11 to 2 to 0 and setup from -0.092 to +0.077 ns. The SRAM pairs, which stood back to back with no gap, broke the kit's Metal2 spacing 2,070 times along the two joints (sign-off DRC), and now stand one row apart.

Top
---

``route-1`` reached a routed top with no router marker, but 1.04 ns short of setup on 103 endpoints in the stream units, with 12,492 ``rebuffer`` cells from timing-driven global placement and global routing that took 725 s. The placement showed the cause: the receive collectors of all four ports stood in the band's west half and the transmit feeds in its east half, each following the stream ports, which the pin placer had drawn to the two ends of the north edge. Every word crossed the band twice, 1,232 nets had to leave the west column through 1,139 tracks, and the repairs strung buffers into chains (20 in a row on one select line, 40 on the reset net).

The fixes, in the order that the placement and global-route reports called for them:

- the stream ports at the centre of the north edge, in bus order and evenly spaced (the pin placer had packed them and left 74 shorts at the edge);
- each port's slice of the router (collector, feed, broadcast queues and the partition's reset stage) held over its partition during global placement, then placed once more without the regions, with the south strip still blocked (cells of the first try had spread into it and missed by 2.96 ns at global route);
- no timing repairs kept from global placement at the top;
- the band made taller, for a die of 1.6 to 1 (band 39.5% at the start instead of 51.9%);
- in the flow's constraints, no setup repair of scan enable, which sign-off times at 50 ns in the shift mode;
- no repair rounds over the whole routed top (one such round buffered the clock trunk and took setup from -0.41 to -1.58 ns) but an ECO that repairs only the nets over a limit, or on paths within 0.1 ns of setup or 0.05 ns of hold, aiming at a slew of 0.44 ns for sign-off's maximum RC;
- repeaters on the partition branch of the top's clock trunk;
- the reset trees held during the setup repair after the clock tree (rebuffering had strung a branch of the core reset through 20 buffers to the ``s_axis_tready`` gate, -0.21 ns after routing).

The partition of ``route-2``: 35,243 standard cells (649,840 um2), setup +0.078 ns, hold +0.103 ns, no router marker, no antenna violation, no pin over a limit after three repair rounds and the ECO (two nets over its slew limit of 0.44 ns).

.. list-table::
   :header-rows: 1

   * - figure
     - route-1
     - route-2
   * - standard cells (area)
     - 49,658 (1,217,524 um2)
     - 52,935 (1,241,875 um2)
   * - rows used, whole core
     - 77.7% (band 359.10 um)
     - 58.8% (band 498.96 um)
   * - global route
     - 725 s
     - 15 s, no overflow
   * - detailed route
     - 54 s, 0 markers
     - 18 s, 0 markers, 0 antenna violations
   * - setup, slow corner
     - -1.038 ns, TNS -49.796 ns
     - +0.120 ns
   * - hold, fast corner
     - -0.060 ns, TNS -5.804 ns
     - +0.058 ns
   * - pins over a limit
     - 51
     - 0 (ECO: 25 nets, then 1, then 0)

The band's own registers reach their clock within 0.08 ns of the partitions' registers at the slow corner (``make check-clocks``: 3.627 ns against 1.120 + 2.428 ns).

The sign-off figures of ``route-2`` are in the sign-off record.
