The top's VSS drop in sign-off
==============================

Run ``grid-1`` reads the static drop analysis of ``signoff-1`` (layouts of commit a85981f) and the routed DEF of both levels, and estimates a change of the top's grid. In ``signoff-1`` the top's VSS drop is almost three times its VDD drop, although the two grids are meant to be alike:

::

  PASS  drop/VDD  0.23017 % (at most 1.45), 2.76 mV at load_slew199135 (23.448, 2094.4)
  PASS  drop/VSS  0.66008 % (at most 1.45), 7.92 mV at load_slew199355 (42.416, 2196.49)
  PASS  drop/VDD  0.040583 % (at most 0.15), 0.487 mV at clkbuf_leaf_14_clock_tap_middle14025 (772.08, 839.667)
  PASS  drop/VSS  0.036333 % (at most 0.15), 0.436 mV at clock_pad_lane14169 (565.68, 336.809)

Cause
-----

Both worst points lie at the west end of the north band. The drop builds up differently on the way there. On VSS the cells of the south strip see at most 1.26 mV (VDD 1.06 mV), the partitions' supply pins 6.76 to 6.80 mV (VDD 1.26 to 1.30 mV), and the band up to 7.9 mV with a mean of 6.6 mV (VDD up to 2.8 mV, mean 1.6 mV). The extra 5.5 mV of VSS arises between the south strip and the partitions.

The layout itself is symmetric where it matters. Each net has five tap pins of 20 x 30 um on TopMetal2, which sign-off takes as its sources, and a TopMetal2 strap under them. Every TopMetal1 strap of the top is one continuous piece of metal from the south edge to the north edge, because the pieces that the grid script joins across the partition row overlap. Each partition strap of either net gets 19 TopVia2 arrays of 45 cuts. The asymmetry lies in how sign-off's analysis turns these shapes into a resistor network.

The analysis places its nodes at the vias. In the south strip and in the band, a top strap's nodes come from the via stacks over the rails, 5.04 um apart across the strap. Over the partitions they come from the TopVia2 arrays at the TopMetal2 crossings, 5.88 um apart, so the two sets stand in different columns. Nodes in one column are joined in order, however far apart. A crossing's array is joined to the other column only at its nearest neighbour along the strap. VDD's lowest crossing over the partitions (80 to 110 um) has its top node row 36.8 um above the south strip's last node (68.04 um), nearer than the next VDD crossing (71.6 um), and is joined downward. VSS's lowest crossing (127.56 to 157.56 um) is 88.6 um from the south strip's last node (63.76 um) but 71.6 um from the next VSS crossing, so it is joined upward only. The south strip's column then runs straight to the band. In the analysis, VSS current reaches the partitions only from the north.

.. list-table:: Top straps in sign-off's network (segment currents of ``signoff-1``)
   :header-rows: 1

   * - path
     - VDD
     - VSS
   * - joins from the south strip into the straps over the partitions
     - 40, 120.5 mA
     - 0
   * - sections without vias from the south strip to the band (1822 um of 24 um TopMetal1, 1.59 ohm each)
     - 40, 16.0 mA
     - 39, 136.6 mA
   * - joins from the band down into the straps over the partitions
     - 80, 43.6 mA
     - 79, 172.8 mA

The 39 VSS sections in parallel are 41 mohm, and 136.6 mA through them gives 5.6 mV, which is the difference at the partitions' pins. The following trials confirm the rule. All of them use the estimate described below.

- Moving VSS's TopMetal2 straps and their crossings 47.56 um down, to VDD's heights, gave VSS 2.868 mV (0.239%).
- Merging each strap's pieces into one shape, or joining the pieces only across their gaps, left VSS at 7.921 mV. Only the node positions count.
- With 30 um straps in pairs 5 um apart, VSS at 80 um and VDD above it, VDD's lowest crossing lay 71.76 um from the south strip against 71.6 um to its next crossing, and VDD rose to 7.743 mV. With VSS at 77 um, both nets were joined.

Two smaller differences are real. The VSS strap of the first slot (x = 0.5 to 24.5 um) is missing, because the slot pattern starts with VDD at 67 um. Three VSS straps in the channels have no TopVia2 over the partitions, because the partition grid's pattern ends at the partition edge.

.. list-table:: Grids of the routed layouts (DEF of a85981f)
   :header-rows: 1

   * - item
     - VDD
     - VSS
   * - tap pins, TopMetal2, 20 x 30 um
     - 5, y = 2 to 32 um, x = 330.48, 1091.44, 1852.40, 2613.36, 3374.32 um
     - 5, y = 37 to 67 um, 100 um east of VDD's
   * - sign-off's sources
     - the 5 pin shapes
     - the 5 pin shapes
   * - TopMetal2 straps, 30 um
     - 25 (the south strap, 19 over the partitions from y = 80 um, 5 in the band)
     - 25 (the south strap, 19 over the partitions from y = 127.56 um, 5 in the band)
   * - top's TopMetal1 straps, 24 um
     - 40
     - 39, none at x = 0.5 um
   * - of them with crossings over the partitions
     - 40
     - 36
   * - TopVia2 arrays on top straps, 15 x 12 cuts
     - 1,000 (40 at the taps, 760 over the partitions, 200 in the band)
     - 918 (39, 684, 195)
   * - TopVia2 arrays on partition straps, 15 x 3 cuts
     - 760
     - 760
   * - TopVia2 cuts in all
     - 214,200
     - 199,440
   * - via stacks from Metal1 to the top's straps
     - 2,960
     - 2,925
   * - partition's supply pins (TopMetal1, 6 um, full height)
     - 10
     - 10
   * - partition's Metal5 straps over the SRAMs, 4 um
     - 44
     - 44
   * - Via4 onto the SRAMs' Metal4 pins
     - 1,408 arrays of 72 cuts and 352 of 48, 29,568 cuts a SRAM
     - the same
   * - TopVia1 onto the SRAM straps
     - 308 arrays of 24 cuts
     - 308
   * - partition's rail stacks to TopMetal1
     - 1,536
     - 1,546

The partition's grid is symmetric, and so is its drop.

Drop maps
---------

``make drop-maps DROP_RUN=signoff-1`` draws sign-off's voltages of each level with ``scripts/drop_map.py``. The two nets of a level share one scale. Each square of 3 pixels shows the worst drop of the cells in it. The supply pins are shown as white boxes and the worst point as a cross. Grey means no cell, as over the partitions at the top, which the top's analysis sees only as loads at their pins.

.. image:: ../doc/images/drop_hekat_sfe_VDD.png
.. image:: ../doc/images/drop_hekat_sfe_VSS.png
.. image:: ../doc/images/drop_sfe_port_VDD.png
.. image:: ../doc/images/drop_sfe_port_VSS.png

Fix
---

Two changes, to ``flow/plan.tcl`` and ``flow/hekat_sfe/grid.tcl``, are proposed and not yet applied. First, the TopMetal2 straps stand in pairs, each VSS strap 5 um above its VDD strap instead of half a pitch away, and are 25 um wide. Their pitch stays 95.12 um and VDD stays at 80 um. Second, the VSS strap of the first slot is added as a strap of its own. With 30 um straps the pair does not fit. The lower strap of the first pair must stay at least 13 um above the south strap, or pdngen narrows the south strap to 15 um (seen with the lower strap at 72, 73 and 77 um), and the upper strap's crossings must then lie within 71.6 um of the south strip. With 27 um straps VSS stayed at 7.034 mV. With 25 um straps, VSS's lowest crossing lies 65.6 um from the south strip and 77.5 um from its next crossing, which leaves 11.9 um in hand. VDD's lowest crossing lies 31.3 um from the south strip, with 46.2 um in hand.

The estimate runs OpenROAD's ``analyze_power_grid`` on sign-off's imported layout of ``signoff-1``, with every instance's power from the same run's power report and 28.24 mW for each partition. On the unchanged layout it reproduces sign-off's figures to the microvolt. For each change, the grid stage ran again from the placed database with the changed scripts, and its supply wiring replaced the routed top's in the analysis. The cells, signal routes and loads are those of ``signoff-1``.

.. list-table:: Worst static drop of the top, workload of ``signoff-1``
   :header-rows: 1

   * - grid
     - VDD
     - VSS
     - VSS at the partitions' pins
   * - as routed, sign-off
     - 2.762 mV, 0.230%
     - 7.921 mV, 0.660%
     - 6.76 to 6.80 mV
   * - as routed, estimate
     - 2.762 mV, 0.230%
     - 7.921 mV, 0.660%
     - 6.76 to 6.80 mV
   * - TopMetal2 in pairs, 25 um
     - 2.801 mV, 0.233%
     - 3.154 mV, 0.263%
     - 1.48 to 1.56 mV
   * - and the first slot's VSS strap (proposed)
     - 2.801 mV, 0.233%
     - 2.323 mV, 0.194%
     - 1.48 to 1.55 mV

VDD's worst point stays at the west end of the band, 65 um from the first VDD strap. VSS's worst point moves to the east end (x = 3780 um). The largest segment currents change little. The south VSS strap carries 16.4 mA (15.2 mA before) and a TopVia2 segment on VSS carries 1.11 mA (VDD 1.13 mA before).

Margins
-------

The currents are those of the testbench's workload run in ``signoff-1``, which is 164.2 mW at the top, partitions included. This is not yet the specification's peak, and the peak run will replace these figures. Static drop is linear in current, so the margins below scale with the ratio of the peak's current to the workload's.

.. list-table:: Each level against its share of the specification's limit
   :header-rows: 1

   * - level
     - rail
     - drop, ``signoff-1``
     - share
     - share used
     - drop with the proposed grid (estimate)
   * - ``hekat_sfe``
     - VDD
     - 0.230%
     - 1.45%
     - 15.9%
     - 0.233%
   * - ``hekat_sfe``
     - VSS
     - 0.660%
     - 1.45%
     - 45.5%
     - 0.194%
   * - ``sfe_port``
     - VDD
     - 0.041%
     - 0.15%
     - 27.1%
     - unchanged
   * - ``sfe_port``
     - VSS
     - 0.036%
     - 0.15%
     - 24.2%
     - unchanged

.. list-table:: Both levels at 1.25 times the load against 2%
   :header-rows: 1

   * - rail
     - ``signoff-1``
     - with the proposed grid (estimate)
   * - VDD
     - 1.25 x (0.2302 + 0.0406) = 0.338%
     - 1.25 x (0.2334 + 0.0406) = 0.343%
   * - VSS
     - 1.25 x (0.6601 + 0.0363) = 0.871%
     - 1.25 x (0.1936 + 0.0363) = 0.287%

As routed, VSS reaches 2% at 1.25 times a load 2.3 times the workload's. It reaches the top's share at 2.2 times. With the proposed grid, the worse rail (VDD) reaches them at 5.8 and 6.2 times. The flow's own drop analysis of the routed top at an activity of 0.5 (850.1 mW) gives 1.686% and 1.704%, above the top's share. That analysis uses its own load model and a solver that joins the straps, and it shows how much depends on where the peak lies.

Not run
-------

The flow was not run again with the proposed grid. Placement, routing, the router's checks, DRC and sign-off are still to come. The first slot's new VSS strap takes TopMetal1 tracks at the west edge of the band from the top's signals. The trimming of the south strap was seen but not explained. The rule that joins the node columns was inferred from the trials above, not read from the analysis, and sign-off's run on the new layout must confirm the estimate. ``make check-current-density`` was not run on the estimate's currents.
