Bench and mutants at full size
==============================

Run ``bench-1``: sign-off's function checks from commit c208e65, 4 cores for the bench and 8 for mutants.

.. list-table::
   :header-rows: 1

   * - check
     - level
     - result
   * - design, bench
     - ``hekat_sfe``
     - PASS, 12 of 12 runs (60 s with the build)
   * - mutants
     - ``hekat_sfe``
     - PASS, 29 of 30 and 18 of 20 caught (bench before its last check was taken out; the same checks otherwise)
   * - mutants
     - ``sfe_port``
     - PASS, 227 s, survivors 2, 15, 23, 28 and 100 of its draw

Workload figures: ``FIGURE tx_line_mbps 15882``, ``FIGURE rx_line_mbps 16000``, ``FIGURE nack_to_replay_cycles 6``, window 17,932 to 41,932 ns.

At 7b828ef, before the new checks, the top's draw left eight survivors; the partition's draw at eddfc4d caught 24 of 30, under the bar of 26. The survivors left, and why the bench does not reach them, are listed in the test plan.

The partition's survivors are: the scheduler's credit-overflow compare, the bandwidth account's reset and its upper clamp, a transmit descriptor's reset, and two link-state conditions (INIT_ACK taken as any good word in READY, and INIT_ACK stuck at 1). Not yet given better tests.
