Sign-off of the route-3 layouts
===============================

Run ``signoff-2``: ``signoff run`` on the layouts of ``route-3`` (commit de3fe12 with the sign-off configuration of 725d3ef, peak-load power workload), 8 threads. The partition ran in full. The top ran with ``--only`` over the timing, electrical, clock, constraint, grid, macro, routing and antenna checks, since its power, drop, DRC and LVS read the partition's report, which was being rewritten. The session that made these runs was cut off before a run with ``--record`` finished, so no report of them is kept, and the figures below are the ones read from the runs' output at the time.

.. list-table::
   :header-rows: 1

   * - figure
     - ``sfe_port``
     - ``hekat_sfe``
   * - verdict
     - SIGNOFF FAIL on ``record`` alone (every other check passed)
     - SIGNOFF PARTIAL, every check that ran passed
   * - setup, func, slow corner
     - +0.284 ns
     - +0.361 ns
   * - hold, fast corner
     - +0.123 ns
     - +0.070 ns
   * - power on the peak run
     - 37.238 mW
     - not run
   * - static drop, VDD / VSS
     - 0.045% / 0.039%
     - not run

The ``record`` check failed because the committed figures came from ``signoff-1`` on the workload run (28.237 mW), and five bench figures of the new peak run (``bench_peak_*``) were not yet in ``runs/signoff.csv``. The top's ``min_period`` check had failed in a first attempt at -0.037 ns on the partitions' clock pins. The partition's timing views had been written with the kit's standard-cell Liberty (revision 0.1.4), while sign-off times with the flow platform's copy (revision 0.1.3). Views written with the platform's copy gave a minimum period of 7.793 ns and the top passed (commit 1688aff).

The flow's own timing on the same partition read -0.037 ns at setup with the kit's Liberty, where sign-off read +0.284 ns. On the same extraction the platform's Liberty gave +0.207 ns, so about 0.25 ns of the difference came from the library revision and the rest from extraction. The flow now reads the platform's Liberty throughout (run ``route-4``, record ``correlation-1``).
