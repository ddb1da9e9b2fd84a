Closure layouts of both levels
==============================

Run ``route-3``: ``make route-port`` and ``make route-top`` from commit de3fe12 (8 threads), with the RTL changes 3ea9e66 (stream output) and 8542b49 (credit). Timing is the flow's own, on its extraction with the capacitance scaled per corner as sign-off scales it (1.12 slow, 0.88 fast), scan enable free at the top, clocks propagated, and the kit's standard-cell Liberty (revision 0.1.4). The sign-off figures of the same layouts are in the sign-off record ``signoff-2``.

What changed against ``route-2``
--------------------------------

- Every repair and the ECO time each corner on sign-off's parasitics. On the top of ``route-2`` the flow's ECO had seen +0.120 ns where sign-off saw -0.106 ns.
- The stream output's beat multiplexer takes each port's bytes already cleared by their own TKEEP (3ea9e66), which takes the TKEEP decode out of the ``select`` to ``out_fields`` path.
- The routed repair rounds of the partition keep 15% of the slew limit in hand instead of 40%. A first attempt with 40% on the corner parasitics buffered 1,412 nets in its second round; their routes crowded the strip beside the SRAM column, setup went from -0.064 to -0.976 ns in two rounds, and 512 router markers were left. That attempt was stopped.
- The ECO gives a net that its previous round left over a limit a driver one size larger; no net needed it in this run.
- The partition's outline stays at 479 rows. After the credit fix the outline sized from the utilization had grown by a row, past the die area goal; that attempt was stopped at placement.
- The SRAM clock feeds aim at a lead of 1.15 ns, and 18 feed buffers that the search had left without a load are removed.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - standard cells (area)
     - 35,822 (657,856 um2)
     - 53,823 (1,229,535 um2)
   * - utilization, standard cells over their rows
     - 65.0%
     - 58.2%
   * - global route, fill estimate at the tightest spot
     - 172% (the strip beside the upper SRAM pair), 6.9% of the die above 100%
     - 116%, 1.5% of the die above 100%
   * - detailed route and repair rounds
     - 0 markers; rounds at -0.425, -0.160, -0.039 ns with 63, 14, 3 pins over a limit
     - 0 markers in the first round
   * - setup, slow corner (flow)
     - -0.037 ns (TNS -0.141 ns), ``u_sched`` ``pending_ok`` to ``space_ok``
     - +0.225 ns
   * - hold, fast corner (flow)
     - +0.104 ns
     - +0.052 ns
   * - pins over a limit after the ECO
     - 0
     - 0 (ECO rounds: 21 nets, then 1, then 0)
   * - SRAM clock lead, slow corner (``make check-clocks``)
     - 1.188 to 1.449 ns, at least 0.9 ns
     -
   * - boundary skew (``make check-clocks``)
     -
     - 0.096 / -0.010 / -0.068 ns at slow / typical / fast, at most 0.3 ns
   * - stage time, placement to final reports
     - 398 s
     - 175 s

The partition's worst path reads -0.037 ns with the kit's standard-cell Liberty and +0.207 ns with the flow platform's copy on the same extraction; sign-off reads that copy. The difference is in the libraries alone, so the flow's setup is pessimistic by about 0.25 ns against sign-off (correlation record ``correlation-1``).

The partition's global route still overflows in the strip east of the SRAM column. The overflow is vertical: the strip, about 230 um wide, carries every connection between the lane band, the middle band and the north band, since the SRAM column blocks Metal2 to Metal4 over its width. Lowering the layer adjustments from 0.65/0.5/0.15 to 0.2/0.2/0.05 left the router's estimate at the tightest spot unchanged (149% of what detailed routing can fill), and a partial placement blockage of 45% over the strip moved the overflow to Metal3 and Metal5 without reducing it. Detailed routing completes it with no marker. The cure is in the floorplan (the pins and bands arranged so that fewer nets cross the SRAM column's height), which is not done.
