Hekat-SFE power and supply grid at peak load
============================================

Hekat-SFE draws 209.1 mW at the specification's peak load, at the typical corner (1.2 V, 25 C): 58.2 mW in the top's own logic and 37.7 mW in each of the four port partitions. Supply enters only at five VDD and five VSS taps on the south edge. At peak the worst static drop of both levels together is 0.330% (VSS), and 0.412% at 1.25 times peak against the requirement of 2%. The worst current density is 26.4% of the technology LEF's DC limit at peak and 33.0% at 1.25 times peak, against 56% and 70%.

The figures in this manual come from sign-off run ``signoff-3`` on the layouts of run ``route-4`` (commit c7b7c52), and the current densities from ``make check-current-density`` on that run's segment currents. The floorplan manual, section Power grid, describes the grid itself.

Release 1.1 changes the partition by an ECO of 122 cells inside its outline (run ``eco-1``). Each partition then draws 37.78 mW and the die 209.36 mW at peak, 0.2% more, and the worst drops change by less than 0.001 percentage points (partition 0.0379% VDD and 0.0381% VSS, top 0.2566% and 0.2918%); at 1.25 times peak both levels together still drop 0.368% (VDD) and 0.412% (VSS). The tables below keep the figures of release 1.0.

Release 1.2 lays the same RTL out anew on the same grid with less buffering (run record release-3). Each partition draws 36.141 mW and the die 198.41 mW at peak; the clock draws 7.26 mW in each partition and 7.19 mW in the top's own logic. The worst drops are 0.052% (VDD) and 0.046% (VSS) in the partition, with the worst node at a clock leaf in the middle band, and 0.246% and 0.305% at the top; at 1.25 times peak both levels together drop 0.372% and 0.439%.

Release 1.3 keeps the layouts of 1.2, and its bench's peak run now offers the broadcast beats that the peak load's definition asks for (run record bench-2). Each partition draws 35.209 mW and the die 193.03 mW at peak. The worst drops are 0.051% (VDD) and 0.046% (VSS) in the partition and 0.241% and 0.301% at the top; at 1.25 times peak both levels together drop 0.366% and 0.433%. The worst current density is 34.9% of the DC limit at peak and 43.6% at 1.25 times peak (top, VSS Metal1), as in 1.2 (run release-4).

Release 1.4 is laid out anew at 7.5 ns on the same grid and signed off at 125 MHz and at 133 MHz (run release-5). At 125 MHz each partition draws 35.245 mW and the die 190.39 mW at peak, and at 133 MHz 37.843 mW and 203.34 mW, since the switching power follows the clock. The worst drops at 133 MHz are 0.062% (VDD) and 0.059% (VSS) in the partition and 0.230% and 0.282% at the top, and both levels together drop 0.364% and 0.426% at 1.25 times peak, 1.57 points under the requirement of 2%; at 125 MHz they drop 0.342% and 0.400%. The worst current density at 1.25 times peak is 28.9% of the DC limit at 133 MHz and 27.1% at 125 MHz (top, VSS Metal1, at the east end of the band), 41.1 points under 70%. It fell from the 43.6% of 1.2 and 1.3 because the crossing bus's first repeaters no longer stand on the rail ends west of the band's first VSS strap, which are fed from one side only (run record grid-3).

Peak load
---------

The peak load is the testbench's ``+test=peak`` run, defined in the test plan, section Peak load: all four lanes at line rate in both directions, every port alternating new frames with their replays after a NACK from the far end, both AXI4-Stream directions saturated, and every bit of the mass-memory bus toggling in every cycle. Sign-off takes the activity of the final netlist's simulation of that run over its window, from ``FIGURE peak_start_ns`` to ``FIGURE peak_end_ns`` (20,180 to 44,180 ns, 3,000 cycles at 8 ns). The run in sign-off's list repeats the test three times (test plan, section Runs). Only the first repetition prints the window, and it starts at time 0 as a single run does, so the window and its activity are those of the single run; the later repetitions come after the window's end. In that window each lane output carries 15,894 Mb/s, each lane input 16,000 Mb/s, and 48% of the words sent are replays, and s_axis carries 194 broadcast beats besides the data beats. Release 1.2's window carried no broadcast beat, because the bench's stream source passed over them (run record bench-2); its lane outputs carried 15,840 Mb/s with 47% replays.

Power
-----

.. list-table:: Power on the peak run, typical corner (``signoff-3``)
   :header-rows: 1

   * - level
     - total
     - internal
     - switching
     - leakage
     - clock network
     - SRAMs or partitions
   * - ``sfe_port``
     - 37.72 mW
     - 29.26 mW
     - 8.45 mW
     - 0.011 mW
     - 10.63 mW
     - 9.26 mW (four SRAMs)
   * - ``hekat_sfe``
     - 209.12 mW
     - 33.46 mW
     - 24.76 mW
     - 0.018 mW
     - 10.15 mW
     - 150.88 mW (four partitions)

Internal, switching and leakage power are those of the level's own cells, the SRAMs included in the partition's internal power and the partitions left out at the top. The partition is signed off on its own bench, which drives one port at the peak load. At the top each partition copy is a load of 37.72 mW at its supply pins, the partition's figure, since its timing view carries no power. Every copy sees the same traffic at peak, so all four take the same figure. The top's own 58.24 mW is 26.39 mW in the synthesized logic, 15.16 mW in the setup repair's buffers, mostly the switching of the long wires of the band that they drive, 9.86 mW in the clock tree and 6.83 mW in the other repair cells (run record ``cells-2``).

Analysis
--------

Sign-off's drop analysis is static, with ideal sources. At the partition the sources are its 30 TopMetal1 pin shapes, 10 straps of each net, which the top's grid feeds. At the top they are the five tap shapes of each net on the south edge. Each partition is a load spread over its supply pins. Static drop is linear in the load, so the figures at 1.25 times peak are those at peak times 1.25.

The drop of the chip's own rails up to the taps is not part of these figures and adds to them.

Static drop
-----------

.. list-table:: Worst static drop at peak (``signoff-3``)
   :header-rows: 1

   * - level
     - rail
     - drop
     - share of the limit
     - used
     - worst place
   * - ``sfe_port``
     - VDD
     - 0.455 mV, 0.038%
     - 0.15%
     - 25%
     - a clock leaf buffer of the north band (766, 1443 um)
   * - ``sfe_port``
     - VSS
     - 0.458 mV, 0.038%
     - 0.15%
     - 25%
     - a clock leaf buffer of the middle band (566, 1070 um)
   * - ``hekat_sfe``
     - VDD
     - 3.08 mV, 0.256%
     - 1.45%
     - 18%
     - west end of the north band (22, 2306 um)
   * - ``hekat_sfe``
     - VSS
     - 3.50 mV, 0.292%
     - 1.45%
     - 20%
     - west end of the north band (31, 2272 um)

.. list-table:: Both levels together
   :header-rows: 1

   * - rail
     - at peak, against 1.6%
     - at 1.25 times peak, against 2%
   * - VDD
     - 0.294%
     - 0.368%
   * - VSS
     - 0.330%
     - 0.412%

The top's worst points are the cells of the north band farthest from the taps, at the west end. The mean drop over the top's cells is 1.91 mV on VDD and 2.09 mV on VSS. Before the top's TopMetal2 straps were paired, VSS dropped 0.889% at the same load, because sign-off's network fed the VSS straps over the partitions only from the north (run records ``grid-1`` and ``grid-2``).

.. image:: images/drop_hekat_sfe_VDD.png
.. image:: images/drop_hekat_sfe_VSS.png
.. image:: images/drop_sfe_port_VDD.png
.. image:: images/drop_sfe_port_VSS.png

The maps are drawn by ``make drop-maps DROP_RUN=signoff-3``. Both nets of a level share one scale, each square shows the worst drop of the cells in it, white boxes mark the supply pins or taps and a cross the worst point. The partitions are grey at the top, whose analysis sees them as loads at their pins.

Current density
---------------

.. list-table:: Largest current density at peak, in % of the technology LEF's DC limit (56% allowed at peak, 70% at 1.25 times peak)
   :header-rows: 1

   * - layer or via
     - ``sfe_port`` VDD
     - ``sfe_port`` VSS
     - ``hekat_sfe`` VDD
     - ``hekat_sfe`` VSS
   * - Metal1
     - 11.1
     - 11.0
     - 18.6
     - 26.4
   * - Via1 to Via4
     - 1.2
     - 1.3
     - 0.5
     - 0.5
   * - Metal2
     - 0.8
     - 1.5
     - 2.3
     - 5.4
   * - Metal3
     - 0.1
     - 0.2
     - 1.2
     - 2.1
   * - Metal4
     - 0.5
     - 0.5
     - 0.5
     - 0.9
   * - Metal5
     - 1.3
     - 1.5
     - 0.8
     - 2.1
   * - TopVia1
     - 0.8
     - 0.8
     - 0.3
     - 0.3
   * - TopMetal1
     - 0.0
     - 0.0
     - 14.2
     - 13.0
   * - TopVia2
     -
     -
     - 1.4
     - 1.3
   * - TopMetal2
     -
     -
     - 4.7
     - 4.8

At 1.25 times peak every figure grows by the same factor, the largest to 33.0% (the top's VSS Metal1). The worst wire of the top is a rail at the west end of the north band (83, 1932 um), where the rails gather the band's current to the first TopMetal1 strap. The partition's worst rails lie in the lane band (789, 333 um). The TopMetal1 figure of the partition is zero because sign-off's sources are its TopMetal1 pins. At the top, the densest TopMetal1 is a strap where it meets the south strip's TopMetal2 (3407, 15 um).

Supply taps
-----------

.. list-table:: Current of each tap at peak (``make tap-currents`` on ``signoff-3``)
   :header-rows: 1

   * - tap
     - VDD
     - VSS
   * - x = 0.1 of the width (VDD 330.48 um, VSS 430.48 um)
     - 33.4 mA
     - 36.6 mA
   * - 0.3 (1091.44, 1191.44 um)
     - 34.3 mA
     - 35.7 mA
   * - 0.5 (1852.40, 1952.40 um)
     - 35.5 mA
     - 31.2 mA
   * - 0.7 (2613.36, 2713.36 um)
     - 35.0 mA
     - 34.9 mA
   * - 0.9 (3374.32, 3474.32 um)
     - 36.1 mA
     - 35.9 mA
   * - all five
     - 174.3 mA
     - 174.3 mA

Each tap's current is the sum of the currents of the grid segments that leave its pin shape. The five taps of each net carry 174.3 mA, the total power of 209.1 mW at 1.2 V.

Limits of the analysis
----------------------

- The activity comes from a zero-delay simulation, so glitch power is left out.
- Each partition copy at the top is a uniform load of the partition's own figure. The top's analysis does not see how the current is spread inside a partition, and the partition's own run covers that.
- The analysis is static. Dynamic drop and the decoupling that it would need were not analysed.
- The flow's own drop analysis (``flow/ir.tcl``, at an activity of 0.5 on every net, and ``make ir-peak`` at placement) uses other loads and a solver that joins the straps differently, and its figures are estimates for the floorplan, not results.
