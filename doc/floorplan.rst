Hekat-SFE floorplan manual
==========================

Hekat-SFE is placed as two levels. The port partition ``sfe_port`` is laid out once, and its abstract is placed four times (``u_port0`` to ``u_port3``) in the top level ``hekat_sfe``. This manual gives the outline of both levels, the placement of the SRAMs and pins, the power grid, the scan chains and the clock plan, with their main sizes derived. The figures of the outline, grid and placement tables come from the placement run of the second synthesis (``make place``, ``NUM_VC`` = 16), and are estimates at placement: ideal clocks, parasitics estimated from the placement, and SRAM figures from the SRAM's Liberty and LEF views. The figures after routing come from the fifth synthesis and are extracted, as their section states.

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
     - 431,176 um2 (23,290 cells, 4,946 flip-flops)
   * - four SRAMs (685.49 x 219.77 um each)
     - 602,601 um2
   * - outline at 62%
     - 1,033,777 / 0.62 = 1,667,382 um2
   * - height at 921.2 um width
     - 1810.0 um, rounded up to 479 rows of 3.78 um: 1810.62 um
   * - outline
     - 921.2 x 1810.62 um, 1.668 mm2

The core is one row in from the north and south edges, where the pins stand, and one site in from the west and east edges, so that no rail reaches the outline.

SRAM column and bands
~~~~~~~~~~~~~~~~~~~~~

The four SRAMs stand in a column against the west edge of the core (x = 0.48 um). Every SRAM pin lies on the bottom edge of the macro on Metal2, so the orientation sets which band a pin edge faces. The column is split into two back-to-back pairs, and the logic bands between them take the space that the column leaves (1810.62 - 4 x 219.77 = 931.54 um) in the shares 50, 20 and 30%. The two SRAMs of a pair stand one row (3.78 um) apart. Abutted, their Metal2 comes within 0.06 um across the joint and the kit's deck flagged 2,070 spacing errors along the two joints; a gap narrower than the n-well spacing would break that rule instead, and the pin halos cut the row in the gap.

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
     - 688.49 um
     - middle band
   * - middle band (receive buffer control), 187.94 um
     -
     - 908.26 um
     -
   * - second receive (``u_sram_rx_odd``)
     - N
     - 1096.20 um
     - middle band
   * - transmit (``u_sram_tx``)
     - FS
     - 1319.75 um
     - north band
   * - north band (top interface, transmit buffer write side), 271.10 um
     -
     - 1539.52 um
     -

Each SRAM has a 10 um halo along its pin edge and along its east side, as a hard placement blockage and as cut rows, so that the 379 Metal2 pins of each edge keep room for their wires. The strip east of the column is 921.2 - 685.97 - 10 = 225.2 um wide and carries the north-south wiring on Metal2 and Metal4. It holds cells at the placer's density, except under its three pairs of TopMetal1 straps, whose via stacks to the rails take the Metal2 to Metal4 tracks: the rows under each strap hold at most 45% cells. A partial blockage over the whole strip (at most 40% cells) was tried, and the detailed placer emptied the strip instead, moving cells by up to 723 um.

Pins
~~~~

The ``lane_*`` pins stand on the south edge, and all others (``txq_*``, ``rxq_*``, ``bc_*``, ``cfg_*``, ``bist_*``, ``scan_*``, ``clk``, ``rst_n``) on the north edge, on Metal4. The pins ``scan_in[k]`` and ``scan_out[k]`` are placed above the west and east quarters of the stripe that chain k covers; the rest are placed by the pin placer for wire length.

Since release 1.2 every signal pin of both levels is placed from a list, ``flow/<level>/pin_places.txt``, taken by ``scripts/pin_places.py`` from the final DEF of release 1.1, so that the partition's abstract and the top's ports stay pin-compatible with that release. The rules in this section and the next are those by which the pins of release 1.1 were placed (scripts of commit 4b97cdf); a new pin needs a row in the list, and the pin stage stops on a port without one.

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
     - 743,804 um2 (26,904 cells, 12,257 flip-flops)
   * - north band at 62% of the top's cells
     - 85 rows, 321.30 um
   * - north band for a die of 1.6 to 1
     - 3804.8 / 1.6 - 71.82 - 1810.62 = 495.56 um, 132 rows, 498.96 um
   * - die
     - 3804.8 x 2381.40 um, 9.061 mm2, aspect ratio 1.60
   * - starting utilization of the north band
     - 39.2%
   * - starting utilization of the die, all standard cells and SRAMs
     - 4 x (431,176 + 602,601) + 743,804 = 4,878,912 um2, 53.8%

The band takes the larger of the two heights. The pitch fixes the width, and the partitions are sized at 62% of their own outline (1810.62 um tall), so the band is the only free term. A die at 62% over all standard cells and SRAMs would be 7.87 mm2, 2068 um tall at this width (1.84 to 1), outside the accepted 1.5 to 1.7, and its band would be about as full as the first top was. The band is therefore sized for a die of 1.6 to 1, which leaves the top 53.8% overall and 39.2% in its band. The top needs the room: its placement repairs add about 40% to its area (long wires across the band), and scan, the clock tree and the hold repairs add more. In the first routed top, whose band started at 51.9% (aspect ratio 1.70), the band's rows were 77.7% full after routing, global routing took 725 s, and setup missed by 1.04 ns after detailed routing.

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
   * - ``s_axis_*``
     - north, from 520 um to 80 um west of the centre
     - Metal2, Metal4
   * - ``m_axis_*``
     - north, from 80 um to 520 um east of the centre
     - Metal2, Metal4
   * - ``reg_*``, ``scan_en``, ``test_mode``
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
     - 25 um straps in pairs every 95.12 um, VDD from y = 80 um and VSS 5 um above it, from y = 110 um; in the south strip VDD at y = 2 to 32 um and VSS at y = 37 to 67 um

TopVia2 joins TopMetal2 to the top's TopMetal1 straps and to the partitions' TopMetal1 pins at every crossing, 19 crossings on each partition strap. The TopMetal2 straps stand in pairs so that each net's lowest crossing over the partitions lies within one crossing pitch of the south strip. With VSS half a pitch above VDD, sign-off's drop analysis fed the VSS straps over the partitions from the north only, and the top's VSS drop was three times its VDD drop (run records grid-1 and grid-2). The grid generator stops the top's straps short of each partition; the flow joins their pieces across the partitions in TopMetal1 and proves each net connected with ``check_power_grid``.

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

Placement
---------

Both levels are placed timing-driven, the top at a target density of 0.65 and the partition at 0.57. The partition's placer places the synthesized cells alone, about half of its rows, and the repairs add about a quarter to them later, so at 0.65 the strip beside the SRAM column was full before any buffer was added. The partition is also placed routability-driven, with the routing layer adjustments of its global route, and its scheduler's cells (``u_sched/*``) keep a site of room on each side until detailed routing. At the top, the two stages of the crossing bus (``u_mm_pipe/u_mm_west`` and ``u_mm_pipe/u_mm_east``, 144 registers each) are held in regions 60 um wide at the west and east ends of the north band, so that each port path is short and the hop of the whole die width runs from register to register. Left to the placer, both stages stood at the centre, 1.9 mm from their ports, and the output paths missed by up to 1.3 ns.

Each port's slice of the router stands over its partition: the receive collector (``u_axis_out/gen_port[p]``), the transmit feed (``u_axis_in/gen_port[p]``), the broadcast queues (``u_bcast/gen_tx[p]``, ``u_bcast/gen_rx[p]``) and the partition's reset stage (``u_port<p>_reset``), 2,717 cells a slice. Global placement holds each slice in a region over its partition's width, up to 100 um below the die's north edge, with the regions of the two inner slices ending 180 um short of the centre. The placer keeps every other cell out of a region, so the band's top strip and its centre remain for the stream units, the registers and the buffers. The regions are then removed, and a second, incremental global placement spreads the cells that crowd against the regions' edges while keeping their order, with the south strip still blocked. Without the regions, the collectors of all four ports went to the band's west half and the feeds to its east half, following the stream ports, so that their data crossed the band twice. With them, global routing of the top took 15 s, against 725 s before.

Global placement keeps none of its own timing repairs (``-keep_resize_below_overflow 0``) at either level. At the top it had strung 11,000 buffers into chains on side paths. In the partition its repeaters were patched by every later stage, and the trees of slew, load and fanout are now built once, on the legal placement, by the repair that follows.

Synthesis keeps the units' ports, so the constant outputs of one unit reach the next through logic that is never folded away. Before the placement repairs, the loads of every constant net move to a tie cell of their own and the logic left without loads is removed (504 nets and 714 cells in the partition at the fourth synthesis). Sign-off holds such nets to the slew limit although they never switch. In the partition the repairs then buffer every wire over 500 um whatever its estimated slew, since wires routed through the crowded strip come out longer than estimated. The top's long wires are left to the slew limit, since a buffer every 500 um put 6,200 buffers into its band.

The estimates of every stage use the platform's wire values with the technology LEF's cut resistances (20 ohm a cut from Via1 to Via4, Via3 included, 4 ohm on TopVia1 and 2.2 ohm on TopVia2). Routed wires are extracted as sign-off extracts them: each stage that times them writes a DEF of its database, which OpenROAD extracts with the kit's rules in a session of its own. The router's own extraction gave 2.7% more wire capacitance, most of it at the vias, and the flow's final setup then read up to 0.14 ns worse than sign-off's; with the new extraction both levels agree with sign-off within 2 ps (run record correlation-2). The platform's own values are a tenth of these; with them, the resistance of long routed nets came out at a third of sign-off's, and the flow saw slews of 0.24 ns where sign-off saw 0.52 ns.

Clock trees
-----------

``clk`` and ``reg_clk`` enter at the centre of the north edge. ``clk`` feeds the north band and, at their north edges, the partitions' ``clk`` pins, where each partition's own tree starts. ``reg_clk`` clocks only the register port's front end in the centre of the band. Placement times both clocks as ideal. The trees are built after placement, ``flow/<level>/clock.tcl``, from a trunk of ``sg13g2_buf_16`` placed by the script and leaves that the tree builder adds under the trunk's taps, at most 8 sinks a driver (the slow Liberty's fanout limit). Scan shift uses the same roots at 20 MHz.

Clock gates are handled in two passes. The nets behind every clock gate are built first, so that the tree builder buffers a gate's output where its registers' slew needs it, and the trees under the taps are built second, so that they see each gate's delay and balance the ungated registers against it. Built in one pass, the gated registers came out 0.35 ns after the ungated ones.

The tree builder takes ``sg13g2_buf_16`` for most of its buffers, so that a leaf drives five to seven pins with about 40 ps of slew at the slow corner. After each of the two passes every buffer of the tree builder is set to the smallest of ``sg13g2_buf_2``, ``sg13g2_buf_4``, ``sg13g2_buf_8`` and ``sg13g2_buf_16`` that keeps the slew at the pins it drives within 0.1 ns at the slow corner on the estimated wires (``flow/clock_sizing.tcl``). The deepest buffers are sized first, so that each buffer sees the input pins of its loads as they end, and a buffer whose loads then see more than the limit goes up a size. The limit is about 65 ps at the typical corner, where a clock pin may have 150 ps, and leaves room for the routed wires. Sizing the gates' buffers before the trees under the taps are built lets those trees balance against the gates' final delay and load. The smaller buffers differ more in delay from branch to branch, so the registers of each level spread over about 0.29 ns instead of 0.12 to 0.20 ns (run record clock-1). The clock stage ends by removing every buffer of the clock network that is left without a load.

Partition
~~~~~~~~~

The registers are split into the three logic bands (lane, middle and north), each register to the band nearest by height, so that the cells of the strip beside the SRAMs join the band above or below them. Each band has one tap at the centre of its registers. The trunk runs from the ``clk`` pin along the north edge to the strip east of the SRAM column, down the strip to a spine point midway between the lane and north taps, and from there in three branches to the taps, a buffer every 500 um at most. The lane and north branches are equal in length; the middle branch, which is short, gets as many stages. Once the leaves are built, a buffer is put ahead of each tap whose registers are more than 50 ps early on the latest band.

Each SRAM's four clock pins (``A_CLK``, ``B_CLK``, ``A_BIST_CLK``, ``B_BIST_CLK``) have a buffer of their own on the SRAM's pin edge, which is fed from a trunk buffer on the way to the SRAM's band through repeaters along the way. The script tries each trunk buffer of the spine and the branch and keeps the one that gives the smallest lead of at least 0.95 ns over the registers at the SRAM's inputs, which satisfies the write-data hold of about 1.0 ns at the slow corner (at least 0.9 ns of lead) and gives the read path its time. The trunk, the taps and the SRAMs' buffers are kept as built by the later repairs.

Top
~~~

The band's sinks are split from west to east into eight stripes that hold equal numbers of registers, a clock gate counting the registers behind it. Each stripe has a tap at the centre of its sinks, and the taps hang from a tree of equal branches along the band (pairs of taps, pairs of pairs, the band's root at the centre). The four partitions' ``clk`` pins are driven each from a buffer just above the pin, in pairs under a root midway between the pairs, so that all four branches are equal. Both trees hang from one root at the clock port.

A partition's registers are clocked the insertion delay of its tree (the slow view's ``max_clock_tree_path``) after its ``clk`` pin, so the band's registers must wait as long. Delay cells (``sg13g2_dlygate4sd3_1``, then ``sg13g2_dlygate4sd1_1``) and then buffers are put ahead of the band's root until the band's mean register latency is within 50 ps of the partitions' pins plus the insertion delay. The delay cells scale with the corner within 5% of the buffers of the partition's tree, so the balance holds at the fast corner too. The stripes are levelled first in the same way as the partition's bands. ``reg_clk`` gets a tree of its own from its port.

Routing
-------

At the top, four groups of nets that cross the band, and in the partition its reset and ``scan_en``, are buffered by script before the slew repair of the placement (``flow/signal_trunk.tcl``, ``flow/<level>/trunks.tcl``). The core reset and ``scan_en`` are trunks along the middle of the band, with a tap for every 125 um of sinks and under each tap a tree built by place, eight loads at most on every net. The crossing bus has a ``sg13g2_buf_4`` midway between the band's first two VSS straps (x = 155 um), since the rails west of the first one are fed from one side only, and four more evenly to the east register, and its wires are routed with a free track beside each, since their switching is most of its power at peak load. Each beat field of ``u_axis_in`` is a trunk without taps along the mean height of its own sinks. Its ``sg13g2_buf_8``, at most 500 um apart on each side of the field's register, drive the queue entries and broadcast queue pins of their stretch directly, eight loads at most. Each partition's reset stage is placed beside its ``rst_n`` pin. In the partition, ``rst_n`` is a trunk down the middle of the strip east of the SRAM column, with a tap for every 125 um of sinks and under each tap a tree built by place. It is built once the placement is legal and the two inverters that synthesis puts behind the port are taken out. ``scan_en`` follows the same spine, built of the smaller cells of the top's scan enable trunk, after the buffers and inverter pairs that synthesis put in front of the clock gates' ``SCE`` pins are taken out. These cells and the nets between them are held by every later repair. The buffers that synthesis left in the top's logic (2,354 ``sg13g2_buf_1`` and larger) are then removed, and the slew repair of the placement buffers again only the nets that need it.

After the tree, the constraints are read again with ``clock_tree_built`` set, so that the port budgets count from the mean clock arrival behind the tree, and the flow repairs slew and load, setup (0.1 ns in hand) and hold, then legalizes. At the top the setup repair changes only the cells of failing paths and removes no buffer, and hold is padded with delay cells alone. The hold margin is 0.1 ns in the partition, which the SRAMs' write-data hold needs at sign-off, and 0.05 ns at the top, which has no SRAM of its own. Both repairs are timed at the slow and the fast corner together.

The partition routes signals on Metal2 to Metal5 and the top on Metal2 to TopMetal1. The tracks of Metal1 to Metal5 have pitches of 0.48 um in x and 0.42 um in y, on the placement grid. At the top, global routing holds back 65% of Metal2, 30% of Metal3 and 15% of Metal4 and above for pin access; the band carries the crossing bus and the slices' traffic to the centre, over 1,100 nets beside each outer partition, so Metal3 gives up less. The partition holds back 30% of Metal2, 35% of Metal3, none of Metal4 and 5% of Metal5, which is about what the detailed router filled without a violation in the fullest 1% of the strip's 36 um squares (run record route-5). The partition's global route ends with one to three tracks of overflow at single gcells beside the SRAM column, which a second full route does not clear, so it accepts overflow and the detailed route and the router's checker judge it. At the top, accepted overflow came back as detours that cost 1.5 ns of setup, so the top's global route stops on it. In the partition the repairs on the global routes keep a tenth of the slew and load limits and 0.1 ns of setup in hand, and then take out the buffers of nets whose eight loads or fewer stand within 100 um of the driver, where the driver's paths have 1 ns of slack. The detailed routes came out up to 0.36 ns slower in setup, which the repair rounds on the extracted wires close; they end at 0.13 ns of setup, since sign-off read the worst paths up to 0.03 ns below the flow. At the top, whose band was once overfilled by setup repairs here, only slew, load and hold are repaired after global routing, the slew aimed at 0.45 ns without a margin, which the repair would apply to the fanout limit too.

Antenna violations of the global routes are repaired with ``sg13g2_antennanp`` at a margin of 10%, and the detailed router cures those left. The partition's abstract gives the gate area behind each input that its logic reads and the diffusion behind each output, so the router's antenna repair sees the wires that cross a partition's edge. Since release 1.2 the top puts a diode before it routes only beside a partition input whose abstract gives no gate area (68 pins); release 1.1 put one beside every partition input and every top gate that a partition drives (2,010 diodes). The antenna check of the merged top GDS judges the result (checks manual, section Antennas across the partition edge). Detailed routing runs on eight threads. In the partition the extracted layout is then repaired and routed again, the rest of the wiring kept, until it meets the limits and its slack, at most three times; the new wires detour in the strip too, up to four times their length, so this repair keeps 40% of the slew limit in hand. The top's rounds only route again, and the ECO stage follows at both levels (section Results after routing). The rows are filled with ``sg13g2_fill_*`` only, since decap cells break the kit's rule M1.b.

The final database, DEF, netlist and parasitics of each level are written to ``build/<level>/final/``. The GDS is streamed with KLayout from the DEF, the kit's cell and SRAM layouts and, at the top, the partition's own GDS, whose via cells get the partition's name in front. The pins stand on both the drawing and the pin datatype of their layer through the kit's layer map, so no copy is needed. The partition's views for the top come from its routed layout: the abstract obstructs Metal1 to Metal5 and TopMetal1 over the outline except the partition's straps and the top's slot positions, and each corner's timing model is written in a session of its own, on the extracted wires, through the tree, and without the driving cells of the constraints.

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

Results after routing
---------------------

The figures below come from run ``route-2`` (``make route``, commit a85981f) and, where marked, from the sign-off run ``signoff-1`` on the same layouts. The flow's own timing uses its extraction with nominal rules; sign-off's uses the slow corner's maximum RC and the fast corner's minimum RC. The run records give the history.

.. list-table::
   :header-rows: 1

   * - figure
     - ``sfe_port``
     - ``hekat_sfe``
   * - standard cells
     - 35,243, 649,840 um2, 64.2% of their rows
     - 52,935, 1,241,875 um2, 58.8% of the rows
   * - setup, slow corner (flow; sign-off)
     - +0.078 ns; +0.136 ns
     - +0.120 ns; -0.106 ns on 3 endpoints (open)
   * - hold, fast corner (flow; sign-off)
     - +0.103 ns; +0.112 ns
     - +0.058 ns; +0.086 ns
   * - global routing
     - 15 s, overflow accepted in the strip
     - 15 s, no overflow
   * - detailed routing
     - 88 s, no marker
     - 18 s, no marker
   * - antenna violations, pins over a limit (flow)
     - 0, 0
     - 0, 0
   * - register clock latency, slow corner (sign-off)
     - 2.509 ns mean, skew 0.409 ns
     - 3.968 ns mean, skew 0.338 ns
   * - boundary skew, band against the partitions' registers (``make check-clocks``)
     -
     - 0.118 ns slow, -0.029 ns typical, -0.101 ns fast

.. list-table:: SRAM clock lead over the registers at their inputs (``make check-clocks``, route-2)
   :header-rows: 1

   * - SRAM
     - slow
     - typical
     - fast
   * - ``u_retry/u_sram_retry``
     - 1.008 ns
     - 0.648 ns
     - 0.446 ns
   * - ``u_rxbuf/u_sram_rx_even``
     - 1.130 ns
     - 0.734 ns
     - 0.507 ns
   * - ``u_rxbuf/u_sram_rx_odd``
     - 0.833 ns
     - 0.542 ns
     - 0.380 ns
   * - ``u_txbuf/u_sram_tx``
     - 0.982 ns
     - 0.624 ns
     - 0.423 ns

The second receive SRAM's lead is 0.833 ns at the slow corner, under the 0.9 ns that the script aims at; sign-off's hold check of its inputs passes, and the miss is listed as open. The partition's routability depends on where the placer puts the scheduler (``u_sched``, about 9,800 cells at ``NUM_VC`` = 16), which it spreads over the strip beside the SRAMs. A region that held the scheduler north of the first receive SRAM, and a density limit of 35% on the strip, each made global routing worse, and both were taken out. With the layer adjustments above, the padding of its cells, the lower density and the rows under the straps brought the first global route from 15,601 tracks of overflow to 3 (run record route-5), and the detailed router then routes the partition in seconds without a violation.

At the top, repair rounds over the whole routed layout put buffers into the clock trunk and strung the reset net through fifty buffers, so the top's rounds after detailed routing only route again for router markers and antenna violations. The ECO stage (``flow/eco.tcl``) then repairs, on the routed database, only the nets over the slew limit, aimed at 0.44 ns in the partition and 0.47 ns at the top for sign-off's maximum RC, and the nets on paths within 0.1 ns of setup or 0.05 ns of hold, with every other net held and every old cell locked; the clock trees are never touched. A held net over the limit, such as a segment of a trunk, is released with its driver for the round. In the partition it repairs only the nets over the limit. During the setup repair after the clock tree, the top's reset trees are held as repair_design built them, since rebuffering had strung a branch of the core reset through 20 buffers to the ``s_axis_tready`` gate.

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
     - ``flow/pins.tcl``, with ``flow/<level>/pin_places.txt``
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
     - ``reports/ir.rpt``, ``rails_<net>.csv``

``make route-port`` and ``make route-top`` (``make route`` for both, ``make gds`` for the layouts alone) continue under ``build/<level>/route/``, each stage a database of its own and a log in ``route/logs/``, so that a run goes on from the stage whose script or input changed. Setup and hold of each stage are in ``route/reports/slack_<stage>.txt``. The views and the final layouts go where the sign-off configurations read them.

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - writes
   * - clock tree
     - ``flow/<level>/clock.tcl``, ``flow/clock_trunk.tcl``, ``flow/clock_sizing.tcl``
     - ``1_clock.odb``
   * - repair behind the tree
     - ``flow/clock_repair.tcl``
     - ``2_repair.odb``
   * - global route, repair, antennas
     - ``flow/global_route.tcl``
     - ``3_global.odb``
   * - detailed route
     - ``flow/detail_route.tcl``
     - ``4_detail.odb``
   * - repair on the extracted wires
     - ``flow/route_repair.tcl``
     - ``5_repaired.odb``
   * - fill and final layout
     - ``flow/finish.tcl``
     - ``final/<level>.odb``, ``.def``, ``.v``
   * - reports and parasitics
     - ``flow/route_reports.tcl``, ``flow/image.tcl``
     - ``route/reports/summary.rpt``, ``final/<level>.spef``, ``final/<level>.png``
   * - GDS
     - ``flow/gds.py``
     - ``final/<level>.gds``
   * - partition views
     - ``flow/abstract.tcl``, ``flow/timing_model.tcl``
     - ``build/sfe_port/views/sfe_port.lef``, ``sfe_port_<corner>.lib``
   * - drop and current density
     - ``flow/ir.tcl``, ``flow/current_density.tcl``
     - ``route/reports/ir.rpt``, ``em_<net>.csv``, ``rails_<net>.csv``

The drop analysis joins each cell to its nearest via stack, so its Metal1 figure is only the current between stacks. The line ``Metal1 rails`` of ``ir.rpt`` and ``ir_peak.rpt`` takes each rail as a wire between ideal stacks, loaded by each cell's power, and ``rails_<net>.csv`` lists the current at each end of every stretch. A stretch beyond a rail's last stack is fed from one side and carries its cells' whole current, as at the band's west end, where the first slot has no VSS strap.

Checks of the routed levels
---------------------------

Three checks cover what sign-off does not measure across the hierarchy. ``make check-route`` runs them all; each has a target that runs it once on a spoiled input from ``tests/cases/`` and passes only if the check fails there.

.. list-table::
   :header-rows: 1

   * - target
     - script
     - holds
     - spoiled input
   * - ``check-current-density``
     - ``scripts/check_current_density.tcl``
     - every supply wire and via of each level at most 56% of the technology LEF's DC limit at peak (70% at 1.25 times peak), from sign-off's segment currents where a sign-off run has them, else from the flow's own drop analysis of the routed layout. A via's piece goes to the nearest via of its two layers within 10 um, since the analysis puts its ends on the layers' grids beside the via; the pieces that run inside standard cells' supply pins are no wire of the grid, and their number and largest current are printed apart
     - ``current_density_bad.tcl``: the partition's Metal4-to-Metal5 currents 100 times higher
   * - ``check-clocks``
     - ``scripts/check_clocks.tcl``
     - at each corner, the SRAMs' lead over their input registers (at least 0.9 ns at the slow corner) and the top's registers against the partitions' pins plus the view's insertion delay (within 0.3 ns); it reports each level's register latency, spread and utilization
     - ``clocks_bad.tcl``: the transmit SRAM clocked from a register leaf; ``clocks_bad_view.tcl``: a view whose tree is 1 ns slower
   * - ``check-clock-slew``
     - ``scripts/check_clock_slew.tcl``
     - where a mode's constraints limit the slew on clock paths, every pin of the clock network at each corner and mode; the constraints set no such limit now, and each run says so
     - ``clock_slew_bad.sdc``: the partition's constraints with a limit of 0.02 ns
