Layouts of release 1.4
======================

Run ``grade-2``: the layouts of both levels closed at 7.5 ns on the floorplan and grid of release 1.3, from the first layouts at the faster grade (run record grade-1, ``route1``) to those of commit 609a2a1, which the release is built from.

Changes
-------

Each change answers a weakness that the faster clock sharpened or a figure of ``route1``:

- The partition's ``rst_n`` is a placed trunk down the strip beside the SRAM column, with held trees under its taps, in place of a chain of slew buffers 37 deep (run record trunks-1). Its latest arrival at a reset pin fell from 5.44 to 2.77 ns, recovery rose from +0.202 to +2.579 ns and removal from +0.140 to +0.398 ns. The partition's timing view now gives ``rst_n`` a setup time of 1.23 ns in place of 3.46 ns, which closes the top's paths from the reset stages into the partitions (-0.470 ns in ``route1``).
- Each beat field of the stream input is a chain of ``sg13g2_buf_8`` at most 500 um apart that drive the queue entries and broadcast queue pins of their stretch, without taps or trees (run record trunks-1): 1,113 repeaters in place of 1,790 against a bound of 608, and 4.26 mW in place of 5.19 mW at the peak run's activity in the flow's estimate.
- The crossing bus's first repeater stands midway between the band's first two VSS straps. West of the first strap the rails are fed from one side only, and 84 first repeaters stood there in 1.2 and 1.3, which is the cause of the rise of the top's current density from 26.4% to 34.9% (run record grid-3).
- Global-route capacity held back as the layers' pins call for (run record route-6, and below). The partition's Metal5 and the top's Metal3, Metal4 and Metal5 hold no cell pin and keep nothing back, and the top's Metal2 keeps the partition's 0.3 in place of 0.65, with no share in the gcell columns at the TopMetal1 straps' edges.
- The ECO stage repairs hold within its margin at every corner. A partition output into a gated register of the top came out at +0.040 ns at the slow corner, where the stage had looked at the fast corner alone.

Flow figures
------------

From the flow's final reports at the slow (setup) and fast (hold) corners, on wires extracted as sign-off extracts them.

.. list-table::
   :header-rows: 1

   * - figure
     - ``route1``, partition
     - 609a2a1, partition
     - ``route1``, top
     - 609a2a1, top
   * - cells
     - 34,104
     - 33,591
     - 46,707
     - 42,755
   * - cell area
     - 610,250 um2
     - 607,080 um2
     - 1,180,962 um2
     - 1,119,231 um2
   * - setup (slow)
     - +0.169 ns
     - +0.190 ns
     - -0.470 ns
     - +0.249 ns
   * - hold (fast; slow)
     - +0.102 ns
     - +0.073 ns; +0.234 ns
     - +0.051 ns
     - +0.052 ns; +0.060 ns
   * - overflow, first route and last before detailed routing
     - 12 and 2 tracks
     - 6 and 0 tracks
     - 5,435 and 6,001 tracks
     - 105 and 35 tracks
   * - router markers
     - 0
     - 0
     - 0
     - 0

``make route`` at 609a2a1 took 427 s. ``make check-grid-kept`` against the build of release 1.3 passed: the grid of both levels and the partition's abstract (outline, 452 pins, pin order, obstructions) are unchanged.

The top's overflow
------------------

The top counts overflow as the router does, as the tracks by which gcell edges exceed the capacity that the layer shares leave, although no edge is short of real tracks. Global route alone was repeated on the same repaired placement of the top (``2_repair.odb`` of the build before the last change), with one setting changed each time:

.. list-table::
   :header-rows: 1

   * - trial
     - first route
     - last before detailed routing
   * - Metal2 0.3 with the straps' edge columns free, Metal3 0.3 (run record route-6)
     - 2,273
     - 2,385 (Metal3 2,007)
   * - the crossing bus's spacing rule taken off, as a diagnosis only
     - 157
     - 149
   * - the spacing rule's layer spacing scaled to two thirds
     - 2,273
     - 2,385
   * - Metal3 0.3, but none held back over the partitions' pin rows (y = 1,882 to 1,940 um)
     - 365
     - 311
   * - Metal3 0.15
     - 124
     - 134
   * - Metal3 0.1
     - 79
     - 59
   * - Metal3 0.0
     - 105
     - 35, all Metal2

Metal3 carries the crossing bus, whose spacing rule makes each of its 720 wires count as three tracks, and the slices' traffic to the centre. No cell pin lies on Metal3, so it keeps no share. The last 35 tracks are Metal2 at gcells beside the partitions' north pins and the straps, where the cells' own pins need the share. They stay listed in ``tb/pending``: the goal of no overflow at the top is missed after three attempts (the layer shares of route-6, Metal3's share, and Metal3 kept free over the partitions' pin rows), and the detailed route ends with no marker.
