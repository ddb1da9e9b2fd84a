Hekat-SFE floorplan manual
==========================

Hekat-SFE is placed as two levels. The port partition ``sfe_port`` is laid out once, and its abstract is placed four times (``u_port0`` to ``u_port3``) in the top level ``hekat_sfe``. This manual gives the outline of both levels, the placement of the SRAMs and pins, the power grid, the scan chains and the clock plan, with their main sizes derived. The figures in the results tables come from the placement run of the second synthesis (``make place``, ``NUM_VC`` = 16), and are estimates at placement: ideal clocks, parasitics estimated from the placement, and SRAM figures from the SRAM's Liberty and LEF views.

Power slots and pitch
---------------------

TopMetal1 is the only thick vertical layer, so both levels share it in power slots. A slot is 29 TopMetal1 pitches of 3.28 um, that is 95.12 um, and holds one VDD and one VSS strap of the partition and one VDD and one VSS strap of the top. The partition pitch is ten slots, 951.2 um, so that every copy of the partition sees the slots at the same place and one abstract serves all four. With 30 um channels between the partitions, the partition is 921.2 um wide, and the die is four pitches, 3804.8 um, with half a channel (15 um) west of ``u_port0`` and east of ``u_port3``.

.. list-table:: Straps in a slot, from the slot's west end on the die
   :header-rows: 1

   * - strap
     - level
     - position
     - width
   * - VSS
     - top
     - 0.5 um
     - 24 um
   * - VDD
     - partition
     - 47 um
     - 6 um
   * - VSS
     - partition
     - 57 um
     - 6 um
   * - VDD
     - top
     - 67 um
     - 24 um

The partition's pair of straps sits just east of its SRAM column in the eighth slot (partition x of 697.84 um and 707.84 um), so the rails of the strip beside the column reach a strap of each net within 12 um. The straps take 60 um of every 95.12 um, 63% of TopMetal1, under its maximum density of 70%. The 22.5 um between a top VSS strap and the next partition VDD strap are left for the top's signals on TopMetal1 in the channels and the north band.

Port partition
--------------

Outline
~~~~~~~

The partition's height follows from its synthesized area at 62% starting utilization over standard cells and SRAMs.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - standard cells after synthesis, tie cells included
     - 430,822 um2 (23,316 cells, 4,929 flip-flops)
   * - four SRAMs (685.49 x 219.77 um each)
     - 602,601 um2
   * - outline at 62%
     - 1,033,423 / 0.62 = 1,666,811 um2
   * - height at 921.2 um width
     - 1809.4 um, rounded up to 479 rows of 3.78 um: 1810.62 um
   * - outline
     - 921.2 x 1810.62 um, 1.668 mm2

The core is one row in from the north and south edges, where the pins stand, and one site in from the west and east edges, so that no rail reaches the outline.

SRAM column and bands
~~~~~~~~~~~~~~~~~~~~~

The four SRAMs stand in a column against the west edge of the core (x = 0.48 um). Every SRAM pin lies on the bottom edge of the macro on Metal2, so the orientation sets which band a pin edge faces. The column is split into two back-to-back pairs, and the logic bands between them take the space that the column leaves (1810.62 - 4 x 219.77 = 931.54 um) in the shares 50, 20 and 30%.

.. list-table:: SRAM column, from south to north
   :header-rows: 1

   * - SRAM
     - orientation
     - lower edge
     - pin edge faces
   * - lane band (receive front end, transmit back end, scheduler, retry manager)
     -
     - 3.78 um
     -
   * - retry (``u_sram_retry``)
     - N
     - 464.94 um
     - lane band
   * - first receive (``u_sram_rx_even``)
     - FS
     - 684.71 um
     - middle band
   * - middle band (receive buffer control), 187.94 um
     -
     - 904.48 um
     -
   * - second receive (``u_sram_rx_odd``)
     - N
     - 1092.42 um
     - middle band
   * - transmit (``u_sram_tx``)
     - FS
     - 1312.19 um
     - north band
   * - north band (top interface, transmit buffer write side), 278.66 um
     -
     - 1531.96 um
     -

Each SRAM has a 10 um halo along its pin edge and along its east side, as a hard placement blockage and as cut rows, so that the 379 Metal2 pins of each edge keep room for their wires. The strip east of the column is 921.2 - 685.97 - 10 = 225.2 um wide and carries the north-south wiring on Metal2 and Metal4. It holds cells at the placer's density. A partial blockage (at most 40% cells) was tried there, and the detailed placer emptied the strip instead, moving cells by up to 723 um.

Pins
~~~~

The ``lane_*`` pins stand on the south edge, and all others (``txq_*``, ``rxq_*``, ``bc_*``, ``cfg_*``, ``bist_*``, ``scan_*``, ``clk``, ``rst_n``) on the north edge, on Metal4. The pins ``scan_in[k]`` and ``scan_out[k]`` are placed above the west and east quarters of the stripe that chain k covers; the rest are placed by the pin placer for wire length.

Top level
---------

Outline
~~~~~~~

From south to north the die holds a strip of 19 rows (71.82 um) with the lane ports' buffers, the supply taps and a TopMetal2 strap of each net; the four partitions at y = 71.82 um and x = 15 + 951.2 p um, in orientation N; and the north band with the top's own logic.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - top's own standard cells after synthesis
     - 708,434 um2 (25,561 cells, 11,679 flip-flops)
   * - north band at 62% of the top's cells
     - 81 rows, 306.2 um
   * - north band at the accepted aspect ratio of 1.7
     - 3804.8 / 1.7 - 71.82 - 1810.62 = 355.7 um, 95 rows, 359.10 um
   * - die
     - 3804.8 x 2241.54 um, 8.529 mm2, aspect ratio 1.70
   * - starting utilization of the north band
     - 51.9%

The band takes the larger of the two heights. Because the pitch fixes the width and the partitions at 62% are 1810.62 um tall, a band at 62% would give an aspect ratio of 1.74, outside the accepted 1.5 to 1.7. The taller band also gives the top room for scan, which adds 15 um2 to each of its 11,679 flip-flops (+25% of its area). With the band at 62% and the south strip open to the placer, the placement of the first synthesis filled the rows to 82%, put logic into the south strip and missed the clock by 22 ns on wires across the die.

The channels, the 15 um edges beside the outer partitions and a one-row halo above and below the partitions are a hard placement blockage. The south strip is blocked for global placement and opened again for the lane ports' buffers.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layers
   * - ``lane<p>_*``
     - south, within 10 um of the edges of ``u_port<p>``
     - Metal2, Metal4
   * - ``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n``
     - north, within 60 um of the centre
     - Metal2, Metal4
   * - ``s_axis_*``, ``m_axis_*``, ``reg_*``, ``scan_en``, ``test_mode``
     - north
     - Metal2, Metal4
   * - ``scan_in[c]``, ``scan_out[c]``
     - north, above the partition's scan pins (c < 16) or the chain's stripe
     - Metal4
   * - ``mm_bus_in[143:0]``
     - west, along the north band
     - Metal3, Metal5
   * - ``mm_bus_out[143:0]``
     - east, along the north band
     - Metal3, Metal5

Signal layers
~~~~~~~~~~~~~

The partition routes signals on Metal2 to Metal5 and the top on Metal2 to TopMetal1, as the specification's layer limits give; the top keeps TopMetal2 for the grid. Both settings are stored in the placed databases.

Power grid
----------

Partition
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - shapes
   * - Metal1
     - rails along the rows, 0.44 um
   * - Metal5
     - over each SRAM, 4 um straps every 10 um, alternately VDD and VSS, across the Metal4 pins ``VDD!``, ``VDDARRAY!`` and ``VSS!``; the 20 um pitch of each net puts two or three VDD straps over the 47 um of ``VDD!`` pins along the pin edge
   * - TopMetal1
     - 6 um straps in the slots, the partition's supply pins

The rails reach TopMetal1 through via stacks at every crossing. Metal5 carries no strap over the logic: straps there run parallel to the rails, take Metal5 tracks from the signals, and made the grid generator drop the rails' via stacks for about 8 um on each side, which left rails unconnected. The abstract obstructs Metal1 to Metal5 over the whole outline and TopMetal1 everywhere except the partition's own straps and the top's strap positions with 2 um on each side.

Top
~~~

.. list-table::
   :header-rows: 1

   * - layer
     - shapes
   * - Metal1
     - rails along the rows of the south strip and the north band
   * - TopMetal1
     - 24 um straps in the slots, over the whole height, across the partitions in the positions that their abstract leaves open
   * - TopMetal2
     - 30 um straps, VDD from y = 80 um and VSS from y = 127.56 um, each every 95.12 um; in the south strip VDD at y = 2 to 32 um and VSS at y = 37 to 67 um

TopVia2 joins TopMetal2 to the top's TopMetal1 straps and to the partitions' TopMetal1 pins at every crossing, 19 crossings on each partition strap. The grid generator stops the top's straps short of each partition; the flow joins their pieces across the partitions in TopMetal1 and proves each net connected with ``check_power_grid``.

Taps
~~~~

Supply enters at five VDD and five VSS taps on the south edge. Each is a 20 um supply pin on its TopMetal2 strap along the edge, and the same point is the voltage source of the analysis.

.. list-table::
   :header-rows: 1

   * - share of the width
     - VDD x
     - VSS x
   * - 0.1
     - 330.48 um
     - 430.48 um
   * - 0.3
     - 1091.44 um
     - 1191.44 um
   * - 0.5
     - 1852.40 um
     - 1952.40 um
   * - 0.7
     - 2613.36 um
     - 2713.36 um
   * - 0.9
     - 3374.32 um
     - 3474.32 um

VDD taps are at y = 17 um and VSS taps at y = 52 um, the centres of the edge straps.

Static drop and current density at peak
---------------------------------------

The estimate is made on the placed layout of each level at the typical corner (1.2 V, 25 C). Until the testbench's workload gives the activity, every net switches 0.5 times per clock cycle, which is random data at line rate in every register, and the crossing bus 1.0. The layer resistances are the technology LEF's. The partition is fed at the 19 points on each of its TopMetal1 straps where the top's TopMetal2 crosses it. The top is fed at the ten taps, and carries each partition's peak power as loads spread evenly over those crossings, since the analysis would otherwise take a block's whole current at one point of one strap.

First cut by hand, for the top's VDD: the vertical TopMetal1 of one net is 40 x (24 + 6) = 1200 um wide, so the 1810.6 um of partitions have 0.021 x 1810.6 / 1200 = 0.032 ohm and the way from the south strip to the band 0.033 ohm. The partitions' 393 mA, spread along their height, lose 393 mA x 0.032 / 2 = 6.2 mV, and the band's 131 mA at the far end 4.3 mV; the spreading from the taps along TopMetal2 adds about 4 mV. That is about 14.5 mV, 1.21%.

.. list-table:: Static drop at peak (activity 0.5)
   :header-rows: 1

   * - level
     - peak power
     - VDD drop
     - VSS drop
     - share of the specification's limit
   * - ``sfe_port``
     - 118.0 mW
     - 1.04 mV, 0.087%
     - 1.62 mV, 0.135%
     - 0.15%
   * - ``hekat_sfe``, partitions included
     - 629.5 mW
     - 14.59 mV, 1.216%
     - 15.20 mV, 1.267%
     - 1.45%
   * - both levels
     -
     - 1.303%
     - 1.402%
     - 1.6% (2% at 1.25 times peak)

At the top the drop grows steadily from about 4 mV at the south edge to its largest value in the north band, so vertical transport on TopMetal1 is most of it. In the partition the worst cells stand in the strip and along the SRAMs' pin edges, where the rails are fed every 95.12 um through via stacks of about 6 ohm. An earlier slot layout, with the partition's VDD strap 67 um from the strip's west end, gave 0.156% on VDD at the first synthesis.

.. list-table:: Largest current density at peak, in % of the technology LEF's DC limit (56% allowed)
   :header-rows: 1

   * - layer
     - ``sfe_port``
     - ``hekat_sfe``
   * - Metal1 rails
     - 9.2
     - 13.7
   * - Via1 to Via4
     - 2.9
     - 1.2
   * - Metal5 (SRAM straps and via-stack pads)
     - 15.5
     - 10.8
   * - TopVia1
     - 2.0
     - 0.7
   * - TopMetal1
     - 0.7
     - 8.0
   * - TopVia2
     -
     - 1.6
   * - TopMetal2
     -
     - 12.9

Via4 onto the SRAMs' Metal4 pins carries at most 2.9% of its limit at about 8 mA per SRAM and net, and the TopVia2 under the taps 1.6%. Both levels keep their grid as sized here: the drop at peak is within each level's share with 13% (top) and 10% (partition) to spare, and every layer's current density is under a third of the allowed 56%. The activity of 0.5 is the bound until the testbench's workload gives its own; the drop scales with the power.

Scan
----

Every flip-flop is swapped for its scan twin (``sg13g2_dfrbp_*`` to ``sg13g2_sdfrbp_*``, ``sg13g2_dfrbpq_*`` to ``sg13g2_sdfrbpq_*``) after the pins are placed and before the grid is built. The wrapper ``sfe_clock_gate`` gives its clock gate ``scan_en`` on ``SCE``; the clock gates that synthesis added come with ``SCE`` tied low and are joined to ``scan_en`` at the swap (304 of the partition's 499).

After the first global placement the chains are stitched by location. The registers of a clock are split into stripes of equal count from west to east; each chain runs down the west half of its stripe and back up the east half, so that it begins and ends at the north edge. Falling-edge registers, of which there are none now, would lead their chain, so no chain passes from a rising to a falling edge and none needs a lockup latch. No chain ends on the first stage of ``sfe_sync`` or ``sfe_reset_sync``.

.. list-table:: Chains
   :header-rows: 1

   * - scan ports
     - level
     - clock
     - registers
   * - 0 to 15
     - ``u_port<c/4>``, its chain c mod 4
     - ``clk``
     - 1232 or 1233 each
   * - 16 to 18
     - top
     - ``clk``
     - 3864 each
   * - 19
     - top
     - ``reg_clk``
     - 87

Clocking
--------

``clk`` and ``reg_clk`` enter at the centre of the north edge. ``clk`` feeds the north band and, at their north edges, the partitions' ``clk`` pins, where each partition's own tree starts. ``reg_clk`` clocks only the register port's front end in the centre of the band. Placement times both clocks as ideal. The tree is built after placement; its plan for the SRAMs is that their clock pins are driven about 1 ns before their input registers, for the read path and for the write-data hold of about 1.0 ns. Scan shift uses the same roots at 20 MHz.

Timing at placement
-------------------

Slow corner (1.08 V, 125 C), the committed constraints, ideal clocks, scan enable and test mode free as the layout flow sets them.

.. list-table::
   :header-rows: 1

   * - level
     - WNS
     - TNS
     - paths
   * - ``sfe_port``
     - -0.746 ns
     - -9.609 ns
     - grant loop in ``u_sched`` (656 registers), -0.746 ns; SRAM read paths from -0.227 ns (first receive SRAM) to +0.454 ns (retry SRAM), before the SRAMs' early clock
   * - ``hekat_sfe``
     - -1.935 ns
     - -4.068 ns
     - ``test_mode`` through the reset bypass to the partitions' ``rst_n``; with ``scan_en`` and ``test_mode`` held low as in ``func``, -0.528 ns on the synchronized core reset into ``u_port0/rst_n``

Utilization after placement
---------------------------

.. list-table::
   :header-rows: 1

   * - level
     - standard cells
     - of the outline, blocks included
     - standard cells over their rows
   * - ``sfe_port``
     - 31,546, 576,575 um2
     - 70.7%
     - 56.7%
   * - ``hekat_sfe``
     - 38,848, 1,003,011 um2
     - 90.0% (partitions counted whole)
     - 63.4%

Flow
----

``make place-port`` and ``make place-top`` (``make place`` for both) run the stages below, each from the database of the one before, under ``build/<level>/place/``. ``make check-floorplan`` holds both placed levels to this manual's outline, utilization, keep-outs, pin edges, macro orientation, slot positions, chains and signal layers; ``make check-floorplan-bad`` spoils a placed partition (``tests/cases/floorplan_bad.tcl``) and passes only if the check names each fault.

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - writes
   * - floorplan
     - ``flow/<level>/floorplan.tcl``
     - ``1_floorplan.odb``
   * - macros
     - ``flow/<level>/macros.tcl``
     - ``2_macros.odb``
   * - pins
     - ``flow/<level>/pins.tcl``
     - ``3_pins.odb``
   * - scan swap
     - ``flow/scan_swap.tcl``
     - ``4_scan.odb``
   * - power grid
     - ``flow/<level>/grid.tcl``
     - ``5_grid.odb``
   * - global placement
     - ``flow/global_place.tcl``
     - ``6_global.odb``
   * - scan stitching
     - ``flow/scan_stitch.tcl``
     - ``7_stitch.odb``, ``scan_chains.txt``
   * - repair and detailed placement
     - ``flow/repair.tcl``
     - ``8_placed.odb``, ``<level>.def``
   * - reports
     - ``flow/reports.tcl``, ``flow/image.tcl``
     - ``reports/``, ``<level>.png``
   * - partition views
     - ``flow/abstract.tcl``, ``flow/timing_model.tcl``
     - ``views/sfe_port.lef``, ``views/sfe_port_<corner>.lib``
   * - drop and current density
     - ``flow/ir.tcl``
     - ``reports/ir.rpt``
