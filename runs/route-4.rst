Layouts on sign-off's Liberty, with the paired TopMetal2 grid
=============================================================

Run ``route-4``: ``make route`` from commit c7b7c52 (8 threads a stage). Against ``route-3`` it changes three things, each found in a run of its own that is listed below.

- Synthesis, every layout stage, the partition's views and the project's own timing checks read the flow platform's standard-cell Liberty (revision 0.1.3), which sign-off times with, in place of the kit's revision 0.1.4. On the ``route-3`` partition the kit's Liberty had made the flow's slow corner about 0.25 ns more pessimistic than sign-off's.
- The top's TopMetal2 straps stand in pairs, VSS 5 um above VDD and both 25 um wide, so that sign-off's drop analysis feeds each net's straps over the partitions from the south strip (record ``grid-2``).
- The partition's clock trunk, taps, SRAM buffers and SRAM feeds keep the nets they drive as built. The repair after the tree had cut two long feed nets to ``u_sram_retry`` with small buffers.

Runs on the way
---------------

.. list-table::
   :header-rows: 1

   * - build
     - change
     - outcome
   * - 1
     - ``make route`` of 38f98ca, the ``route-3`` sources
     - both layouts equal to ``route-3`` (35,822 and 50,536 cells, flow setup -0.037 and +0.253 ns), which shows that a run repeats exactly
   * - 2
     - platform Liberty
     - partition 35,751 cells, flow setup +0.059 ns, sign-off PASS on every check but ``record``; but ``make check-clocks`` failed: the clock of ``u_sram_retry`` arrived 0.072 ns after its input registers, against a lead of at least 0.9 ns
   * - 3
     - 2 and a VSS strap in the first slot, as record ``grid-1`` proposed
     - 14 shorts left by the top's detailed route, all on ``mm_bus_in`` pins of the west edge, whose routes the strap's via stacks to the rails blocked; the strap was left out
   * - 4
     - 2 and the paired TopMetal2 straps
     - top 51,985 cells, flow setup +0.372 ns; the partition equal to build 2
   * - 5 (``route-4``)
     - 4 and the kept clock nets
     - below

In build 2 the repair after the tree had inserted a ``sg13g2_buf_2`` and three ``sg13g2_buf_1`` into the feed chain of ``u_sram_retry``, for the partition's wire-length limit of 500 um, which added 1.1 ns to the SRAM's clock. The clock stage had estimated a lead of 1.093 ns for this SRAM, and the routed layout now gives 0.953 ns.

The top's ECO stage of build 5 stopped once with a bus error after its last antenna check, before it wrote its database. The same stage ran again unchanged and completed. The cause was not found. In a later build of the same sources the ECO's last round gave its six new cells other numbers in their names, with the same masters, places and wires (record ``release-1``), so the top's final files repeat in content but not byte for byte.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - partition, ``route-3``
     - partition, ``route-4``
     - top, ``route-3``
     - top, ``route-4``
   * - standard cells (area)
     - 35,822 (657,856 um2)
     - 35,942 (657,914 um2)
     - 50,536 (1,219,669 um2)
     - 53,066 (1,226,790 um2)
   * - utilization, standard cells over their rows
     - 65.0%
     - 65.0%
     - 57.7%
     - 58.0%
   * - setup, slow corner (flow)
     - -0.037 ns
     - +0.043 ns
     - +0.253 ns
     - +0.108 ns
   * - hold, fast corner (flow)
     - +0.104 ns
     - +0.098 ns
     - +0.052 ns
     - +0.050 ns
   * - router markers, antenna violations
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - SRAM clock lead, slow corner (``make check-clocks``)
     - 1.188 to 1.449 ns
     - 0.953 to 1.348 ns
     -
     -
   * - boundary skew, slow / typical / fast (``make check-clocks``)
     -
     -
     - 0.096 / -0.010 / -0.068 ns
     - 0.065 / -0.047 / -0.097 ns
   * - stage time, placement to final reports
     - 398 s
     - 471 s
     - 175 s
     - 124 s

The route-3 figures for the top are those of its rebuild with the partition's later views (record ``route-3``). The flow's setup at the partition is now within 0.1 ns of sign-off's (record ``correlation-1``).

The partition's global route still leaves overflow to the detailed router (3,141 after the last incremental pass). The congestion report of this run places the worst cells at about x = 680 to 800 um, y = 760 to 920 um, among the scheduler's and the credit unit's nets, where a cell of 7.2 um carries up to 35 horizontal wires against a capacity of 24. Detailed routing completes with no marker. The cause in the floorplan is not settled, and no layout with a clean global route was made.
