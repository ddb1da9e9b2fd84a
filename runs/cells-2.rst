Cell growth of the route-4 layouts
==================================

Run ``cells-2``: ``make cell-growth`` on the layouts of ``route-4`` (commit c7b7c52), with the power of sign-off run ``signoff-3`` (typical corner, peak run). The kinds and the method are those of record ``cells-1``. The full tables are in ``build/<level>/reports/cell_growth.txt``, and the totals are below.

.. list-table:: Cells and area (um2) by kind in the final layouts
   :header-rows: 1

   * - kind
     - ``sfe_port`` cells
     - ``sfe_port`` area
     - ``sfe_port`` mW
     - ``hekat_sfe`` cells
     - ``hekat_sfe`` area
     - ``hekat_sfe`` mW
   * - synthesized logic
     - 19,890
     - 408,461
     - 15.43
     - 25,900
     - 735,933
     - 26.39
   * - scan swap (area added)
     - 4,946
     - 71,792
     -
     - 12,257
     - 177,913
     -
   * - clock tree
     - 1,207
     - 44,796
     - 9.14
     - 2,652
     - 112,092
     - 9.86
   * - hold
     - 473
     - 3,667
     - 0.12
     - 2,277
     - 18,877
     - 0.76
   * - setup repair
     - 10,999
     - 97,972
     - 2.74
     - 9,611
     - 77,538
     - 15.16
   * - slew, load and fanout repair
     - 2,083
     - 20,817
     - 0.84
     - 9,667
     - 82,720
     - 4.73
   * - port buffers
     - 430
     - 4,193
     - 0.19
     - 1,073
     - 11,429
     - 1.34
   * - ties
     - 846
     - 6,140
     - 0
     - 12
     - 87
     - 0
   * - antenna diodes
     - 14
     - 76
     - 0
     - 1,874
     - 10,201
     - 0
   * - all but fill
     - 35,942
     - 657,914
     - 28.46
     - 53,066
     - 1,226,790
     - 58.24

The partition grows from 23,228 synthesized cells (432,214 um2) to 35,942 (+54.7%, area +52.2%), and the top from 26,987 (745,131 um2) to 53,066 (+96.6%, area +64.6%). Against ``cells-1`` (``route-2``) the partition has 699 more cells and the top 131 more. The partition's SRAMs draw the remaining 9.26 mW of its 37.72 mW, and the top's 150.88 mW are the four partitions.

The scan swap and the clock tree are required. Of the proposals in ``cells-1`` the removal of the clock feed buffers without a load was made in ``route-3``. Two more were tried on the ``route-4`` sources in trial builds that were not kept, each against ``route-4``:

.. list-table::
   :header-rows: 1

   * - trial
     - level
     - outcome
   * - clock leaves from ``sg13g2_buf_2`` to ``sg13g2_buf_8`` (no ``sg13g2_buf_16``) in ``flow/<level>/clock.tcl``
     - both
     - the partition's detailed route did not close: 1,120 markers after three repair rounds, and 567 faults at the ECO's extraction
   * - the same
     - top only
     - 356 more clock cells and 11,240 um2 more clock area (123,332 against 112,092 um2), since the tree builder took more levels of ``sg13g2_buf_8``; 523 fewer cells in all, 5,396 um2 more area; boundary skew -0.024 / -0.109 / -0.138 ns
   * - ``repair_timing -setup`` with ``-skip_buffer_removal`` at ``2_repair``, keeping the slew repair's trees
     - both
     - the partition's route failed as above (689 faults at the ECO's extraction)
   * - the same
     - top only
     - 2,301 fewer setup cells but 4,100 more slew and load cells, 2,842 more cells and 25,855 um2 more area (55,908 cells, 1,252,645 um2), setup +0.144 ns in the flow

No trial saved area, so no power before and after can be given for them. The partition's routing has no margin for more cells in the scheduler's area (record ``route-4``), so every trial that changes the partition's buffering must first pass its detailed route. The others were not tried: a placed trunk for the top's core reset and both levels' scan enables, placed repeaters on the crossing bus and the beat fields, and no placer repairs kept in the partition. The top's setup repair cells draw 15.16 mW on the peak run, most of it the switching of the wires that they drive.
