The top's densest supply rail
=============================

Run ``grid-3`` looks for the cause of the rise in the top's supply current density from 26.4% of the DC limit in release 1.1 to 34.9% in release 1.2 (VSS Metal1 at peak, ``make check-current-density`` on sign-off's segment currents), and tries a fix in the flow on release 1.3's placement. The grid of both levels is not changed.

The 1.3 figures come from the build of record ``release-4``. No build of release 1.1 was at hand, so commit 4b97cdf was built afresh with ``make place route-top`` (the top of 1.1 is the top of 1.0, since the ECO of 1.1 changed the partition only), and ``signoff run signoff/hekat_sfe.toml --only power,ir`` was run on it. It gave 209.12 mW and the recorded 26.4% at the recorded place, so the figures of 1.1 below are those of the release.

::

  1.1  PASS VSS Metal1  26.4% of the DC limit at peak, 33.0% at 1.25 times peak, worst at 83.0500 1931.5800
  1.3  PASS VSS Metal1  34.9% of the DC limit at peak, 43.6% at 1.25 times peak, worst at 90.3850 1893.7800

Cause
-----

Both maxima lie on VSS rails at the west end of the north band, west of the band's first VSS strap (x = 95.62 to 119.62 um). The first slot has no VSS strap (record ``grid-2``), so each rail from the die edge to its first via stack (x = 0.48 to 95.79 um) is fed from one side only, and the rail's piece beside the stack carries the current of every cell on that stretch of the two rows that share it. In 1.3 the rail at y = 1893.78 um carries 153.6 uA there, and the cells on its stretch draw 184.4 uW in sign-off's power by instance, which is 153.6 uA at 1.2 V. The same sum gives 116.1 uA for 1.1's worst rail at y = 1931.58 um.

.. list-table:: Cells on the rail ends west of the first VSS stack, band of the top, power at peak by sign-off
   :header-rows: 1

   * - cells
     - 1.1
     - 1.3
     - 1.3 with the fix (``fix-a``)
   * - west registers of the crossing bus (``sg13g2_sdfrbpq_1``)
     - 144, 1,784 uW
     - 144, 1,974 uW
     - 144, 2,050 uW
   * - first repeaters of the crossing bus (``sg13g2_buf_4``)
     - none
     - 84, 967 uW
     - none
   * - slew and setup repair buffers
     - 230, 754 uW
     - 5, 3 uW
     - 5, 3 uW
   * - input port buffers
     - 145 delay cells, 487 uW
     - 145, 273 uW
     - 145, 325 uW
   * - hold cells
     - none
     - 224, 604 uW
     - 170, 467 uW
   * - clock buffers
     - 30, 335 uW
     - 21, 229 uW
     - 21, 250 uW
   * - all
     - 3,360 uW
     - 4,049 uW
     - 3,094 uW
   * - worst rail end
     - 116.1 uA (26.4%), y = 1931.58 um
     - 153.6 uA (34.9%), y = 1893.78 um
     - 104.1 uA (23.7%), y = 1916.46 um

Release 1.2 built the crossing bus as placed repeaters (record ``cells-3``), the first 50 um along the path from each west register, at the register's height. The registers stand at x = 0.5 to 43.7 um, so 84 of the 144 first repeaters landed at x = 60.5 to 95.8 um, inside the one-sided stretch and on the very rows of their registers, and they are held there. Each draws 11 to 13 uW, since the bus toggles every cycle at peak. On the worst rail six registers (84 uW) and their six repeaters (75 uW) share the stretch with seven port buffers and three hold cells. The slew repair of 1.1, which the repeaters replaced, had spread weaker buffers over more rows. Without the repeaters the same cells of 1.3 would give at most 102.9 uA (23.4%) on any rail end there. The hold cells of the bus inputs, which 1.2 adds where 1.1 used delay cells as port buffers, add less. The band's southern rows east of the strap, x = 120 to 264 um, held almost no powered cells.

The flow's drop reports did not show it. Their analysis joins each cell to the nearest node of the grid, a via stack, so no rail segment carries a cell's current, and the placed top of 1.3 read 14.0% on VSS Metal1 (``ir.rpt``, activity 0.5) and 8.5% (``ir_peak.rpt``, the workload's activity), both between stacks. Commit b05b601 adds a line for the rails, each taken as a wire between ideal stacks and loaded by each cell's power. On the routed 1.3 top with sign-off's power by instance it gives 34.9% at the same rail, the one-sided stretches equal sign-off's segment currents, and VDD reads 21.8% against sign-off's 22.3%. At placement with the workload's activity it finds the same rail at 31.2%, the clock tree and hold cells not yet being there.

Fix
---

Commit f688b01 places the first repeater of each bus bit midway between the band's first two VSS straps, which the script reads from the grid (x = 155.18 um), so that the rails under it are fed from both sides. The rest of the bus is unchanged: four more repeaters evenly to the east register, at most 750 um apart. The grid, pins and partition places are as before, and ``make check-grid-kept`` against 1.3's build passed on the routed result (``PASS grid and abstract unchanged``), as did ``make check-floorplan`` and ``make check-route-gate``.

Results at placement
--------------------

Only ``8_placed`` and its reports were rebuilt, with 4 threads. The unchanged flow rebuilt 1.3's ``8_placed.odb`` byte for byte, so the ``before`` column is 1.3's placement.

::

  before  VSS Metal1 rails current density 31.2% of the DC limit at 95.79 1893.78, rail from 0.48 to 95.79, fed from one side
  after   VSS Metal1 rails current density 17.9% of the DC limit at 3734.01 1908.90, rail from 3734.01 to 3804.00, fed from one side

.. list-table:: Placed top, ``ir_peak.rpt`` (the workload's activity, 132.9 mW) and ``ir.rpt`` (activity 0.5, 649.7 mW)
   :header-rows: 1

   * - figure
     - before
     - after
   * - VSS Metal1 rails, worst, workload
     - 31.2% at (95.79, 1893.78)
     - 17.9% at the east end (3734.01, 1908.90)
   * - VSS Metal1 rails, west end, workload
     - 31.2%
     - 15.4% at y = 1939.14 um
   * - VDD Metal1 rails, worst, workload
     - 17.5% at the west end (67.17, 1988.28)
     - 17.1% at (3039.55, 1958.04)
   * - VSS Metal1 rails, west end, activity 0.5
     - 20.8%
     - 13.1%
   * - VSS static drop, workload
     - 4.946 mV, 0.412%
     - 4.396 mV, 0.366%
   * - VDD static drop, workload
     - 3.784 mV, 0.315%
     - 3.742 mV, 0.312%
   * - standard cells, area
     - 38,462, 1,051,443 um2
     - 38,456, 1,051,448 um2
   * - setup at the slow corner, hold
     - +0.544 ns, +0.287 ns
     - +0.556 ns, +0.287 ns

At activity 0.5 the worst rail lies elsewhere in the north band, at 45.7% (VSS) and 66.8% (VDD) before and 44.4% and 43.6% after. The fix moves no cell there directly, but the placement's later passes moved 29,914 cells by a little, so these figures change for that reason alone.

Routed trials
-------------

The top was routed with 4 threads from each placement, on the routed partition of 1.3, and three of the layouts were run through ``signoff run --only power,ir``. ``fix-a`` is the commit, ``fix-b`` the same with the repeaters one site (0.48 um) further east, and ``control`` the unchanged flow with the first repeater one site further from its register (50.48 um), a change that should cost nothing, which shows how far the layout moves by chance.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.3 (``release-4``)
     - ``control``
     - ``fix-a``
     - ``fix-b``
   * - sign-off VSS Metal1, at peak
     - 34.9% at (90.39, 1893.78)
     - not run
     - 23.7% at (73.81, 1916.46)
     - 21.9% at (80.53, 1908.90)
   * - sign-off VDD Metal1, at peak
     - 22.3%
     - not run
     - 20.7%
     - 18.8%
   * - sign-off static drop, VDD / VSS
     - 0.241 / 0.301%
     - not run
     - 0.216 / 0.335%
     - 0.196 / 0.267%
   * - sign-off power at peak
     - 193.03 mW
     - not run
     - 193.53 mW
     - 193.13 mW
   * - standard cells
     - 44,614
     - 44,360
     - 45,609
     - 44,829
   * - cell area
     - 1,149,221 um2
     - 1,143,836 um2
     - 1,163,753 um2
     - 1,153,224 um2
   * - hold cells
     - 2,098
     - 1,851
     - 3,061
     - 2,401
   * - setup (slow), hold (fast), flow's final report
     - +0.150, +0.052 ns
     - +0.157, +0.050 ns
     - +0.115, +0.050 ns
     - +0.113, +0.050 ns
   * - crossing bus, worst setup slack
     - 4.153 ns
     - not read
     - 3.977 ns
     - 4.350 ns
   * - detailed route wire length
     - 5,433,267 um
     - 5,415,710 um
     - 5,450,686 um
     - 5,376,148 um
   * - router markers, antenna violations
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0

Both fixed layouts bring the top's densest rail below 1.1's 26.4%. The cost lies elsewhere. The extra cells are hold cells, added at global route (1,861 and 1,553 against 1,241) and in the ECO stage, most of them on scan inputs of ``u_axis_out`` and ``u_axis_in`` in the middle of the band, far from the bus. The worst setup paths of both (``s_axis_tdest[6]`` to ``u_axis_in/s_axis_room``, and ``u_port1/txq_vc`` into ``u_axis_in``) do not touch the bus either. Two samples and one control do not tell whether the fix causes this or the layout merely moved, but both fixed layouts came out above the cell area goal of 1,150,000 um2, which 1.3 met by 779 um2. Sign-off's power at peak rose by 0.50 and 0.10 mW.

Not run, and open
-----------------

- No full sign-off and none of the project's other checks ran on the fixed layouts. Timing, DRC, LVS and the bench on them are unchecked.
- In ``fix-a`` the worst VSS drop rose to 4.02 mV at the far west end of the rail at y = 1924.02 um, while every other rail end there dropped less than in 1.3 (at most 3.52 mV). Sign-off's network joins that rail's two pieces at x = 7.93 and 8.20 um only through nodes of a cell's pin, but the cause was not established. ``fix-b`` shows no such point.
- The rails' one-sided west end remains. With the bus repeaters gone from it, 2 mW of west registers, their port buffers and hold cells still feed it, up to 104 uA on one rail, and the east end (the east registers) reads 17.9% at placement.
- The rail figure of the flow's reports is an estimate with ideal stacks. It was compared with sign-off on one layout only, where it matched the one-sided stretches and read VDD 0.5 points low.
- The hold growth and the lower setup margin of the routed trials need more samples, or a placement that the later passes move less, before the fix goes into a release.
