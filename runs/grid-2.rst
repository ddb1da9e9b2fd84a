The top's grid with paired TopMetal2 straps
==========================================

Run ``grid-2`` compares sign-off's static drop of the top before and after the first change proposed in record ``grid-1``: the TopMetal2 straps in pairs, VSS 5 um above VDD, both 25 um wide (commit 3627f61). Both layouts read the platform's Liberty and the peak run.

- Before: build 2 of record ``route-4`` (TopMetal2 straps of 30 um, VSS half a pitch above VDD), ``signoff run --only power,ir`` with the partitions as loads of 37.24 mW.
- After: the ``route-4`` layout, in the full sign-off run ``signoff-3`` with the partitions as loads of 37.72 mW.

::

  before  PASS  drop/VDD  0.261 % (at most 1.45), 3.13 mV at load_slew199965 (24.5, 2275.07)
          PASS  drop/VSS  0.889 % (at most 1.45), 10.7 mV at load_slew199485 (14.996, 1901.72)
  after   Worstcase IR drop: 3.08e-03 V   Percentage drop  : 0.26 %    (VDD)
          Worstcase IR drop: 3.50e-03 V   Percentage drop  : 0.29 %    (VSS)

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - top power on the peak run, partitions included
     - 206.7 mW
     - 209.1 mW
   * - worst drop, VDD
     - 3.13 mV, 0.261%
     - 3.08 mV, 0.257%
   * - worst drop, VSS
     - 10.7 mV, 0.889%
     - 3.50 mV, 0.292%
   * - mean drop over the cells, VDD / VSS
     -
     - 1.91 / 2.09 mV
   * - current of the five taps of each net, least to most
     - VDD 33.1 to 35.5 mA, VSS 32.8 to 35.1 mA
     - VDD 33.4 to 36.1 mA, VSS 31.2 to 36.6 mA

The VSS drop fell to a third and now lies within 0.04 points of VDD's, as the estimate of record ``grid-1`` predicted (0.263% with the pairs, on the workload's lower load). Both worst points lie at the west end of the north band (x = 22 to 43 um, y = 2272 to 2306 um), the farthest cells from the taps.

The first slot's VSS strap, the second change of ``grid-1``, was tried and left out: its via stacks to the rails of the north band blocked the routes from 14 ``mm_bus_in`` pins on the west edge (record ``route-4``). The tap currents come from ``make tap-currents``.

Not compared: the current density before the change, which was not checked on the ``--only`` run. After it, ``make check-current-density`` on the ``signoff-3`` currents gives at most 26.4% of the DC limit at the top (VSS Metal1) and 11.1% in the partition.
