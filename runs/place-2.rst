Synthesis derate and the second placement
=========================================

Run ``place-2``: ``make place`` from commit 8404a9e, 8 threads. The only change from the CI run at 40d50f3 is a late derate of 1.10 in synthesis, 5% over the layout's, so that synthesis leaves room for what placement loses. At 40d50f3 the partition's worst path was the grant loop (``u_tx/replay_words`` and ``u_sched/space`` into ``u_sched/space_ok``).

.. list-table::
   :header-rows: 1

   * - level
     - figure
     - 40d50f3 (CI)
     - 8404a9e (place-2)
   * - ``sfe_port``
     - synthesized cells
     - 23,246
     - 23,366
   * - ``sfe_port``
     - WNS / TNS at placement
     - -0.327 / -3.200 ns
     - -0.203 / -2.416 ns
   * - ``sfe_port``
     - grant loop
     - -0.327 ns
     - -0.119 ns
   * - ``sfe_port``
     - SRAM reads (retry, receive even, receive odd, transmit)
     - 0.258, 0.135, -0.009, -0.220 ns
     - 0.323, 0.309, 0.232, 0.168 ns
   * - ``hekat_sfe``
     - synthesized cells
     - 26,713
     - 26,904
   * - ``hekat_sfe``
     - WNS at placement
     - +0.382 ns
     - +0.304 ns

The remaining partition misses are the grant loop and paths of similar depth beside it; 0.203 ns is 2.5% of the period. IR drop at the default activity of 0.5: partition 0.099% (VDD) and 0.140% (VSS), top 1.283% and 1.290%; worst current density 14.9% of the DC limit (partition VSS, Metal5).

Not run: the clock tree and routing, which decide whether the grant loop needs an RTL change.
