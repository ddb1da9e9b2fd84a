First synthesis and the choice of NUM_VC
========================================

Both levels were synthesized from commit f37ad26 at the slow corner with the project's synthesis script (register names kept, clock gating on, technology LEF for wire estimates, 4 threads), once at ``NUM_VC`` = 16 and once at 4 with only the package constant changed in a copy of the tree. The top was synthesized with the partition as a black box, so its count is the top's own logic.

.. list-table::
   :header-rows: 1

   * - ``NUM_VC``
     - partition cells
     - partition flip-flops
     - partition area (no SRAMs)
     - top cells
     - top flip-flops
     - top area
   * - 16
     - 23,246
     - 4,937
     - 430,825 um2
     - 26,713
     - 12,257
     - 742,786 um2
   * - 4
     - 14,854
     - 4,065
     - 315,355 um2
     - 25,947
     - 12,113
     - 730,246 um2

The estimates are 24,000 cells per partition and 29,000 at the top. At 16 the partition is 3% under and the top 8% under; at 4 the partition is 38% under, as the requirements expected (about two fifths less), while the top hardly moves, because most of its logic is the beat queues, which do not depend on the channel count. ``NUM_VC`` stays at 16, the value nearest both estimates. The whole block is about 119,700 cells before layout.

The top is under its estimate because its queues were built with clock gates on every entry. The first version, which left every stored bit behind an enable multiplexer, gave 50,734 cells; nothing was cut from its function to reach the present count.

Of the partition's 23,246 cells at 16 channels, the scheduler takes about 8,000 (precomputed retry-space comparisons for every possible grant), the retry manager 3,900 and frame assembly 2,850.
