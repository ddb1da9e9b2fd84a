First placement of both levels
==============================

Run ``place-1``: ``make place`` from commit 4c6907b, 8 threads, about 1.5 minutes for synthesis and placement of both levels together. Timing is at the slow corner with ideal clocks and placement parasitics, with scan enable free (so shift paths are timed at 8 ns too) and test mode held low.

.. list-table::
   :header-rows: 1

   * - level
     - outline
     - cells
     - cell area
     - rows filled
     - WNS
     - TNS
   * - ``sfe_port``
     - 921.20 x 1810.62 um
     - 31,468
     - 577,756 um2
     - 56.8%
     - -0.304 ns
     - -3.057 ns
   * - ``hekat_sfe``
     - 3804.80 x 2241.54 um
     - 40,289
     - 1,049,487 um2
     - 66.4%
     - +0.228 ns
     - 0

Partition paths reported apart, from ``reports/paths.rpt``::

    sram read u_retry/u_sram_retry.u_macro slack 0.264
    sram read u_rxbuf/u_sram_rx_even.u_macro slack -0.236
    sram read u_rxbuf/u_sram_rx_odd.u_macro slack -0.275
    sram read u_txbuf/u_sram_tx.u_macro slack -0.304
    grant loop slack -0.122 over 656 registers

Both levels are within 5% of the 8 ns period. The partition's worst paths are the SRAM reads, timed here with the SRAM clock at the same arrival as the capture flip-flops; the clock tree drives the SRAM clock pins about 1 ns early, which gives these paths about 1 ns more. The grant loop (``u_sched/space`` to ``u_sched/space_ok``) misses by 0.122 ns, the logic's own worst.

Three runs before this one decided its constraints.

.. list-table::
   :header-rows: 1

   * - change
     - before
     - after
   * - each partition's reset from its own stage beside the partition, with a 1.2 ns budget instead of 3.0 ns from the centre of the band
     - top -0.53 ns (core reset across the die into ``u_port0/rst_n``), partition -0.29 ns (recovery inside)
     - top met, partition reset paths +0.57 ns
   * - reset pins bounded at 40 ns in ``shift``, where the bypass drives every flip-flop
     - a fixed 8 ns bound, never met in ``shift``
     - 40 ns in ``shift``, 8 ns in ``func``
   * - test mode held low in the layout flow's constraints
     - top -2.33 ns from ``test_mode`` through the reset bypass into the partitions
     - +0.228 ns

IR drop and current density, from ``reports/ir.rpt``, with a default switching activity of 0.5 at the typical corner until the testbench's workload gives the activity; partition peak power at that activity 118.3 mW:

.. list-table::
   :header-rows: 1

   * - level
     - VDD drop
     - VSS drop
     - share
     - worst current density
   * - ``sfe_port``
     - 0.099%
     - 0.133%
     - 0.15%
     - 14.3% of the DC limit (VSS, Metal5)
   * - ``hekat_sfe``
     - 1.254%
     - 1.298%
     - 1.45%
     - 14.8% of the DC limit (VSS, Metal1)

Not run here: the clock tree, routing, hold, the fast corner, and the drop with the workload's activity.
