Hekat-SFE integration notes
===========================

Hekat-SFE is placed on the payload interface chip as one hard block, the top level ``hekat_sfe``. It holds the four port partitions (``u_port0`` to ``u_port3``) and its own logic, and it is delivered with the views listed at the end of these notes. What is seen at the ports and registers is given in the Hekat-SFE interface manual, and the timing budgets of the ports in the Hekat-SFE timing constraints. These notes give what the chip must provide around the block: room, pins, supply, clocks, resets and test access.

Unless a figure names another run, it comes from sign-off run ``signoff-3`` on the layouts of run ``route-4`` (commit c7b7c52), in which both levels gave SIGNOFF PASS; the section Speed grades and the figures of release 1.4 come from run ``release-5``.

Release 1.1 differs only inside the partitions (ERR_COUNT, specification, section RTL freeze). The block's outline, pins, supply taps, straps and the top's own layout are those of release 1.0, cell for cell and wire for wire, and the partitions keep their pins, grid and clock tree (run ``eco-1``). Its views were written by ``make eco-views`` of commit 4b97cdf into ``build/eco/err_count/handoff``; the top's worst setup and hold slack are unchanged (+0.180 and +0.053 ns), and its power at peak is 209.36 mW against 209.12 mW.

Release 1.2 keeps the block's outline, pins and pin order, supply taps and straps, and the partitions' places, abstract outline, pins and obstructions, as ``make check-grid-kept`` shows against release 1.1 (run record release-3). Its cells inside the outline are laid out anew. Its power at peak is 198.41 mW, and its worst setup and hold slack are +0.151 and +0.051 ns. The views are written by ``make views`` as for release 1.0; the clock insertion and boundary figures of the tables below are those of release 1.0.

Speed grades
------------

Release 1.4 is sold in two grades from one set of layouts and views: ``clk`` at 8.0 ns (125 MHz) and at 7.5 ns (133 MHz) at the slow corner. The block was closed at 7.5 ns and signed off at both periods. The chip uses the grade's functional SDC of the hand-off, ``hekat_sfe_func_<corner>.sdc`` for 125 MHz and ``hekat_sfe_func_g133_<corner>.sdc`` for 133 MHz. The ``shift`` files serve both. The Liberty views are the same for both grades, since a timing model does not depend on the period, and the partition's views that the top was built with are those written from its layout closed at 7.5 ns.

.. list-table:: The two grades (sign-off, run release-5)
   :header-rows: 1

   * - figure
     - 125 MHz
     - 133 MHz
   * - ``clk`` in ``func``
     - 8.0 ns
     - 7.5 ns
   * - lanes, AXI4-Stream, mass-memory bus budgets
     - 3.2, 4.0, 4.4 ns
     - 3.0, 3.75, 4.125 ns
   * - setup slack (func, slow), top / partition
     - +0.716 / +0.702 ns
     - +0.249 / +0.202 ns
   * - hold slack (fast), top / partition
     - +0.054 / +0.093 ns
     - +0.054 / +0.093 ns
   * - power at peak, block / each partition
     - 190.39 / 35.245 mW
     - 203.34 / 37.843 mW
   * - static drop at peak, top (VDD, VSS)
     - 0.215%, 0.265%
     - 0.230%, 0.282%

The line carries one word a cycle, 16,000 Mb/s over the four lanes at 125 MHz and 17,067 Mb/s at 133 MHz. Peak power and supply current rise with the clock, so the chip's supply for the block follows the 133 MHz figure where both grades are used.

Outline
-------

The block is a rectangle of 3804.80 x 2381.40 um (9.061 mm2, aspect ratio 1.60), with its origin at the south-west corner. Its rows of standard cells cover 3803.52 x 2373.84 um, starting 0.48 um from the west edge and 3.78 um from the south edge. The four partitions are 921.20 x 1810.62 um each and stand in orientation N side by side, with 30 um channels between them and a 71.82 um strip south of them. The north band above the partitions, from y = 1882.44 um to the north edge, holds the top's own logic. The figures were read from the DEF of the top (``DIEAREA`` and the placement of the four partitions) and from the partition's DEF and abstract.

.. list-table:: Placement of the partitions in the block
   :header-rows: 1

   * - instance
     - lower-left corner
     - orientation
     - lane pins below it
   * - ``u_port0``
     - (15.00, 71.82) um
     - N
     - ``lane0_*``
   * - ``u_port1``
     - (966.20, 71.82) um
     - N
     - ``lane1_*``
   * - ``u_port2``
     - (1917.40, 71.82) um
     - N
     - ``lane2_*``
   * - ``u_port3``
     - (2868.60, 71.82) um
     - N
     - ``lane3_*``

Pins
----

The block has 1,077 signal pins and two supply pins (``VDD`` and ``VSS``) of five shapes each. Every signal pin is a rectangle of 0.20 x 0.72 um at the edge, with its long side pointing into the block. The table below summarizes the PINS section of the top's final DEF by group. The span is the range of pin centres along the edge, measured from the south-west corner.

.. list-table:: Signal pins by group
   :header-rows: 1
   :widths: 30 8 16 8 22

   * - group
     - edge
     - layer
     - pins
     - span along the edge
   * - ``lane0_rx_*`` (valid, data, k)
     - south
     - Metal2
     - 37
     - x = 379.20 to 469.44 um
   * - ``lane0_tx_*`` (data, k)
     - south
     - Metal2
     - 36
     - x = 360.00 to 853.44 um
   * - ``lane1_rx_*``
     - south
     - Metal4
     - 37
     - x = 1329.60 to 1419.84 um
   * - ``lane1_tx_*``
     - south
     - Metal4
     - 36
     - x = 1310.40 to 1803.84 um
   * - ``lane2_rx_*``
     - south
     - Metal4
     - 37
     - x = 2280.96 to 2371.20 um
   * - ``lane2_tx_*``
     - south
     - Metal4
     - 36
     - x = 2261.76 to 2755.20 um
   * - ``lane3_rx_*``
     - south
     - Metal4
     - 37
     - x = 3232.32 to 3322.56 um
   * - ``lane3_tx_*``
     - south
     - Metal4
     - 36
     - x = 3213.12 to 3706.56 um
   * - ``test_mode``
     - north
     - Metal2
     - 1
     - x = 63.36 um
   * - ``scan_in``
     - north
     - Metal4
     - 20
     - x = 72.48 to 3616.80 um
   * - ``scan_out``
     - north
     - Metal4
     - 20
     - x = 187.68 to 3732.00 um
   * - ``s_axis_*`` (with ``s_axis_room``)
     - north
     - Metal2 and Metal4 alternately
     - 218
     - x = 1383.36 to 1821.60 um
   * - ``scan_en``
     - north
     - Metal4
     - 1
     - x = 1746.24 um
   * - ``clk``
     - north
     - Metal2
     - 1
     - x = 1872.00 um
   * - ``reg_rst_n``
     - north
     - Metal2
     - 1
     - x = 1956.48 um
   * - ``reg_clk``
     - north
     - Metal4
     - 1
     - x = 1962.24 um
   * - ``rst_n``
     - north
     - Metal2
     - 1
     - x = 1962.24 um
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``
     - north
     - Metal2 and Metal4
     - 79
     - x = 1968.96 to 2073.60 um, between the ``m_axis_*`` pins
   * - ``m_axis_*``
     - north
     - Metal2 and Metal4 alternately
     - 154
     - x = 1983.84 to 2421.12 um
   * - ``mm_bus_in``
     - west
     - Metal3 (71), Metal5 (73)
     - 144
     - y = 1887.90 to 2332.26 um
   * - ``mm_bus_out``
     - east
     - Metal3 (72), Metal5 (72)
     - 144
     - y = 1887.90 to 2335.62 um

The lane pins of each port lie under its partition, the stream and register pins around the centre of the north edge, and the crossing bus at both ends of the north band. ``rst_n`` and ``reg_clk`` share one position on different layers. The pins of the lanes and of the north edge were placed by the layout flow within the regions of the floorplan manual (section Pins of the top level), so their exact positions can move between layouts while their edges and regions stay.

Keep-outs and routing over the block
------------------------------------

The block uses every routing layer of the kit over its whole outline, so the chip may neither route nor place anything over it. Within the block the layers are used as follows.

.. list-table::
   :header-rows: 1

   * - layer
     - signals
     - supply
   * - Metal1
     - cell pins only
     - rails along every row
   * - Metal2 to Metal4
     - partitions and top
     - the SRAMs' own supply pins on Metal4
   * - Metal5
     - partitions and top
     - straps over each SRAM in the partitions
   * - TopMetal1
     - top only (19,077 um of signal wire)
     - the top's 24 um straps (40 VDD, 39 VSS) over the whole height, and the partitions' 6 um straps
   * - TopMetal2
     - none
     - 25 um straps west to east in pairs every 95.12 um (VDD from y = 80 um, VSS from y = 110 um), and a 30 um strap of each net along the south edge

The partitions route signals on Metal2 to Metal5 and the top on Metal2 to TopMetal1, as the layout flow's settings give; sign-off's routing check passed both levels. The top's TopMetal1 straps run to the north and south edges, and its TopMetal2 straps run to the west and east edges. Chip wiring beside the block on those layers must therefore keep the kit's spacing from the outline itself. The ends of these straps are not supply entry points.

Supply taps
-----------

Supply enters the block only at five VDD and five VSS taps on the south edge, where the chip's core-pad rails land. Each tap is a 20 x 30 um pin shape on TopMetal2, on one of the two TopMetal2 straps that run along the whole south edge. The VDD strap spans y = 2 to 32 um and the VSS strap y = 37 to 67 um. Sign-off's drop analysis takes each tap shape as an ideal source, so the drop in the chip's rails up to the taps adds to the block's own figures and is not part of them.

The currents below are those of sign-off's drop analysis at the specification's peak load (Hekat-SFE power and supply grid at peak load, section Peak load), at the typical corner. Sign-off reports the segment currents of the grid but no current per source, so ``make tap-currents`` sums each tap's current from the segments that leave its shape. The sum over the five taps of each net is 174.3 mA, the total power of 209.1 mW at 1.2 V.

.. list-table:: Supply taps and their currents at peak load
   :header-rows: 1

   * - net
     - centre x
     - centre y
     - shape on TopMetal2
     - current
   * - VDD
     - 330.48 um
     - 17.00 um
     - x = 320.48 to 340.48 um, y = 2 to 32 um
     - 33.4 mA
   * - VDD
     - 1091.44 um
     - 17.00 um
     - x = 1081.44 to 1101.44 um
     - 34.3 mA
   * - VDD
     - 1852.40 um
     - 17.00 um
     - x = 1842.40 to 1862.40 um
     - 35.5 mA
   * - VDD
     - 2613.36 um
     - 17.00 um
     - x = 2603.36 to 2623.36 um
     - 35.0 mA
   * - VDD
     - 3374.32 um
     - 17.00 um
     - x = 3364.32 to 3384.32 um
     - 36.1 mA
   * - VSS
     - 430.48 um
     - 52.00 um
     - x = 420.48 to 440.48 um, y = 37 to 67 um
     - 36.6 mA
   * - VSS
     - 1191.44 um
     - 52.00 um
     - x = 1181.44 to 1201.44 um
     - 35.7 mA
   * - VSS
     - 1952.40 um
     - 52.00 um
     - x = 1942.40 to 1962.40 um
     - 31.2 mA
   * - VSS
     - 2713.36 um
     - 52.00 um
     - x = 2703.36 to 2723.36 um
     - 34.9 mA
   * - VSS
     - 3474.32 um
     - 52.00 um
     - x = 3464.32 to 3484.32 um
     - 35.9 mA

At this load the block's static drop is 0.256% on VDD and 0.292% on VSS at the top, and 0.038% on each net inside a partition, against the shares of 1.45% and 0.15%. The largest current density is 26.4% of the technology LEF's DC limit (a rail of the north band), and 14.2% on TopMetal1 and 1.4% on TopVia2. At 1.25 times peak each tap carries up to 45.8 mA.

The VDD taps lie 2 um from the south edge, so a chip rail on TopMetal2 reaches them directly from the south. The VSS taps lie behind the VDD strap on the same layer, so a VSS rail on TopMetal2 cannot reach them from the south edge without crossing VDD. Under each VSS tap TopMetal1 is free of the block's shapes from the edge to the tap's top (within 10 um of the tap's centre in x, from y = 0 to 67 um, read from the DEF), so a VSS rail can enter on TopMetal1 under the VDD strap and rise into the tap through TopVia2 within the tap's shape. That crossing has not been checked against the kit's rules.

Clocks
------

The block has two clocks, ``clk`` (125 MHz in ``func``, 20 MHz in ``shift``) and ``reg_clk`` (20 MHz in both modes), which are asynchronous to each other. The chip must not balance one against the other.

The port budgets of the timing constraints are counted from the mean clock arrival at the block's registers, not from the clock pins. The chip's registers that face the block's ports must therefore be clocked at the time the block's registers are, that is, at the block's clock pin plus the insertion delay below. Any difference at a corner is taken from, or added to, the port budgets (3.2 ns for the lanes, 4.0 ns for the AXI4-Stream ports, 4.4 ns for the crossing bus and 20 ns for the register port). The spread of the block's port registers around their mean is already inside the block's own timing.

.. list-table:: Clock insertion delay, mean over the registers, from the clock pin
   :header-rows: 1

   * - clock
     - slow (1.08 V, 125 C)
     - typical (1.2 V, 25 C)
     - fast (1.32 V, -40 C)
     - largest distance of a port register from the mean
   * - ``clk``
     - 3.579 ns
     - 2.315 ns
     - 1.595 ns
     - 0.175 ns slow, 0.105 ns typical, 0.064 ns fast
   * - ``reg_clk``
     - 0.317 ns
     - 0.200 ns
     - 0.134 ns
     - 0.011 ns slow

``clk`` reaches the partitions' clock pins first and the band's registers later, by delay cells ahead of the band's tree, so that the band's registers line up with the partitions' registers. ``make check-clocks`` on the layouts of run ``route-4`` gave the figures below, with the partition's tree taken from its timing view. They are timed on the layout flow's own extraction, which is why the top's mean differs slightly from sign-off's.

.. list-table:: Balance of ``clk`` inside the block (``make check-clocks``, layouts of run ``route-4``)
   :header-rows: 1

   * - corner
     - partition clock pins
     - partition tree (view)
     - partition registers
     - top registers
   * - slow
     - 1.183 ns
     - 2.334 ns
     - 3.517 ns
     - 3.582 ns
   * - typical
     - 0.796 ns
     - 1.565 ns
     - 2.361 ns
     - 2.313 ns
   * - fast
     - 0.571 ns
     - 1.119 ns
     - 1.689 ns
     - 1.592 ns

The insertion delay of ``clk`` is 2.24 times as long at the slow corner as at the fast one. A chip tree that scales differently across the corners leaves a difference at one corner or the other, which comes off the port budgets. In ``shift`` both clocks run at 20 MHz with the same trees. The timing constraints model the clock ports' drivers as ``sg13g2_buf_8``; sign-off found at most 52.1 ps of transition at a register's clock pin at the typical corner.

Resets
------

``rst_n`` resets the ``clk`` domain and ``reg_rst_n`` the ``reg_clk`` domain. Both are active low, asserted asynchronously and released through a two-stage synchronizer in their own domain (``sfe_reset_sync``). The logic of the top leaves reset on the second clock edge after the pin rises, and each partition, which has a reset stage of its own beside it, two ``clk`` edges later. ``rst_n`` also reaches the ``reg_clk`` domain through a two-stage synchronizer, as the core-in-reset flag of the register port.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum assertion
     - first access after release
   * - ``rst_n``
     - 200 ns (25 ``clk`` periods)
     - an s_axis beat on the third ``clk`` edge; the ports stay disabled until CTRL is written
   * - ``reg_rst_n``
     - 200 ns (4 ``reg_clk`` periods)
     - a register request on the fifth ``reg_clk`` edge

The minimum length is the specification's. It lets the core-in-reset flag pass its synchronizer in ``reg_clk`` (up to three edges, 150 ns) before the core leaves reset, and it assumes that both clocks run during the reset. Either reset may be asserted alone, and the other domain keeps running (the specification, section Clocks, resets and modes). In ``func`` the reset pins reach only the synchronizers, bounded at 8.0 ns.

In test mode (``test_mode`` = 1) the synchronizers are bypassed and the pins drive every flip-flop of the block directly, bounded at 40 ns in ``shift``. The tester must therefore change ``rst_n`` and ``reg_rst_n`` only between shift cycles, and hold both high while shifting.

Scan
----

Every flip-flop is a scan flip-flop, with an asynchronous reset but for the register port's command fields and read-data register, and every clock gate is open while ``scan_en`` is 1. There are 20 chains, each on one clock, with no chain mixing clocks, so no lockup latch is needed. Partition *p* uses ``scan_in[4p+3:4p]`` and ``scan_out[4p+3:4p]``.

.. list-table:: Chains (``make scan-sim`` on the final netlists of run ``route-4``)
   :header-rows: 1

   * - scan ports
     - chain
     - clock
     - length
   * - 0 to 15
     - chain *c* mod 4 of ``u_port<c/4>``
     - ``clk``
     - 1,236 (even *c*) or 1,237 (odd *c*)
   * - 16, 17, 18
     - the top's own
     - ``clk``
     - 4,056, 4,057, 4,057
   * - 19
     - the top's own
     - ``reg_clk``
     - 87

The chains hold all 32,041 flip-flops of the block. A load or unload takes 4,057 shift cycles, 203 us at 20 MHz.

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks
     - scan port budget
   * - ``func``
     - 0
     - 0
     - ``clk`` 8 ns, ``reg_clk`` 50 ns
     - not used
   * - ``shift``
     - 1
     - 1
     - both 50 ns
     - 20.0 ns of the 50 ns period, in and out

The scan shift check of the Hekat-SFE reset, scan and equivalence checks passed a pattern through all 20 chains with both clocks from one 20 MHz source. Capture (``scan_en`` at 0 with ``test_mode`` at 1), fault coverage and the order of registers along a chain are not checked by the project. The chains are stitched by the layout flow, so the RTL drives ``scan_out`` to 0 and only the netlists shift.

Memory BIST
-----------

The March C- test of all 16 SRAMs is run from the register port. The registers are those of the Hekat-SFE interface manual, section Registers.

.. list-table::
   :header-rows: 1

   * - step
     - access
     - check
   * - 1
     - write CTRL (0x001) = 0
     - every port is disabled; its lane sends IDLE words
   * - 2
     - read STATUS (0x002) until bits 7:4 are 1111
     - every port is idle; the payload interconnect must also take every beat that m_axis offers and send nothing on s_axis
   * - 3
     - write BIST_CTRL (0x003) = 1
     - the start request
   * - 4
     - read STATUS
     - bit 8 set: the test runs; bit 10 set: the start was refused, so go back to step 2
   * - 5
     - read STATUS until bit 9 is set
     - the test has ended, about 5,150 ``clk`` cycles (41 us) after the start
   * - 6
     - read STATUS bit 11 and BIST_RESULT (0x004)
     - bit 11 set: every SRAM passed; otherwise bit ``4p+i`` of BIST_RESULT names SRAM *i* of port *p* (0 retry, 1 receive even, 2 receive odd, 3 transmit)
   * - 7
     - write CTRL with the ports to enable
     - each enabled port restarts its link; every buffer is empty

While the test runs, ``s_axis_tready`` and every ``s_axis_room`` bit are 0, CTRL writes are ignored, and the lanes send IDLE words. The port registers and the crossing bus are not affected.

In run ``signoff-3`` sign-off's simulation of the final netlist, without delays, ran the testbench's BIST test. Run ``bist-2`` followed the procedure above on the final netlists of the ``route-4`` layouts with the delays of the slow and of the fast corner. Both runs ended with STATUS = 0x00000AF0 and BIST_RESULT = 0, and a run with one read-data bit forced in one SRAM of each partition named exactly those four SRAMs.

Mass-memory bus
---------------

The 144-bit bus from the payload processor enters on the west edge (``mm_bus_in``) and leaves on the east edge (``mm_bus_out``) with a fixed latency of two ``clk`` cycles: ``mm_bus_out`` in cycle *n* + 2 equals ``mm_bus_in`` in cycle *n*. It passes two register stages (``sfe_mm_pipe``, with one ``sfe_mm_stage`` at each end of the north band) and no logic. Its input and output budgets are 4.4 ns each, with ``sg13g2_buf_8`` drivers and 20 fF loads in the timing constraints.

Both stages are reset by the core reset, so ``mm_bus_out`` is 0 from the assertion of ``rst_n``. After release the west stage takes ``mm_bus_in`` on the third ``clk`` edge, and ``mm_bus_out`` carries it from the fourth. In ``shift`` both stages are in the scan chains, so ``mm_bus_out`` follows the shifted data. BIST, the port enables and the register port have no effect on the bus.

Line rate and the payload source
--------------------------------

The receive direction carries the full line of the four lanes (section Speed grades) whatever the traffic, as long as ``m_axis_tready`` is held at 1. Every run of ``rates-3`` received 16,000 Mb/s at 125 MHz and 17,066 Mb/s at 133 MHz. The transmit direction reaches the specification's limits (15,800 and 16,850 Mb/s) only while the payload source keeps to two rules, which the sign-off workload follows:

- Frames wait at the source for at least three channels of every port, and for more with short frames (section Channels with frames waiting).
- The source takes the ports in strict rotation, frame by frame. After a frame for port *p*, every other port with a frame to send gets one before *p* gets its next.

Traffic that breaks either rule can lose part of the transmit line, as the two sections below give. A random port order missed the limits in every run. On a link without faults, where every word sent crosses s_axis, the four lanes then carry 69.3 to 77.7% of the line, so for such traffic the block does not meet the requirement of 16 Gb/s each way with the four ports at line rate. Meeting it under any port order would need a deeper input queue per port. At ``NUM_VC`` = 4 the channel limit of the sign-off workload also cost line on a link without faults (section Channels with frames waiting).

.. list-table:: Transmit rate of the four lanes under the sign-off workload and other traffic (run ``rates-3``, RTL of release 1.5, seeds 1 to 4, both ``NUM_VC`` values unless named)
   :header-rows: 1

   * - port order
     - frames at the source
     - far end
     - 125 MHz grade
     - 133 MHz grade
   * - strict rotation
     - at most 8 of a port's 24 on one channel
     - NACKs of the sign-off workload
     - 15,874 to 15,890 Mb/s (99.2 to 99.3%)
     - 16,927 to 16,944 Mb/s (99.2 to 99.3%)
   * - strict rotation
     - at most 8 of a port's 24 on one channel
     - no faults
     - ``NUM_VC`` = 16: 16,000 Mb/s (100%); ``NUM_VC`` = 4: 15,588 to 15,800 Mb/s (97.4 to 98.8%), 3 of 4 runs missed
     - ``NUM_VC`` = 16: 17,052 to 17,066 Mb/s (99.9 to 100%); ``NUM_VC`` = 4: 16,593 to 17,066 Mb/s (97.2 to 100%), 3 of 4 runs missed
   * - strict rotation
     - no channel limit
     - NACKs of the sign-off workload
     - 15,869 to 15,900 Mb/s (99.2 to 99.4%)
     - 16,594 to 16,932 Mb/s (97.2 to 99.2%), the lowest with one port's frames on fewer than three channels
   * - strict rotation
     - no channel limit
     - no faults
     - 15,990 to 16,000 Mb/s (99.9 to 100%)
     - 16,991 to 17,066 Mb/s (99.6 to 100%)
   * - random, never the port of the frame before while another port has a frame
     - either
     - no faults
     - 11,602 to 12,276 Mb/s (72.5 to 76.7%), missed
     - 11,835 to 13,257 Mb/s (69.3 to 77.7%), missed
   * - random, as above
     - either
     - NACKs of the sign-off workload
     - 13,241 to 15,001 Mb/s (82.8 to 93.8%), missed
     - 14,219 to 16,014 Mb/s (83.3 to 93.8%), missed

The workload's traffic is described in the Hekat-SFE test plan, section Runs. Its far ends NACK about every 500 cycles a port, and 17.7 to 26.5% of the words sent in these runs were replays. A replay takes no s_axis beat, so with these NACKs the lanes carry more than s_axis delivers, and the same source carries less on a link without faults. The rates count every non-IDLE word on the lanes, and the share is that of the four lines.

Channels with frames waiting
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A port has one transmit slot per channel at ``NUM_VC`` = 16. The slot is freed when the frame's EDF leaves, and the channel's ``s_axis_room`` bit then rises in the third cycle (Hekat-SFE interface manual, section AXI4-Stream input). The next frame for that channel must then cross s_axis, be written into the transmit SRAM at one word per cycle and be granted before its SDF leaves. In run ``rates-1`` this took 46 cycles from the EDF to the channel's next SDF with frames of 32 data words and 18 cycles with frames of 4, about *n* + 14 cycles for *n* data words. One channel therefore sends one frame every 2 *n* + 16 cycles, and a port reaches its line only while frames wait for enough channels to cover that time. The far end's credit did not limit these runs, since its FCT came back 2 cycles after the EDF and each channel has two receive slots there.

.. list-table:: One port's transmit rate against the channels with frames waiting (run ``rates-1``, one lane, no traffic toward the port, ``NUM_VC`` = 16)
   :header-rows: 1

   * - channels with frames waiting
     - 32-word frames, 125 MHz grade
     - 32-word frames, 133 MHz grade
     - 4-word frames, 125 MHz grade
     - 4-word frames, 133 MHz grade
   * - 1
     - 1,758 Mb/s (44.0%)
     - 1,875 Mb/s (44.0%)
     - 1,076 Mb/s (26.9%)
     - 1,147 Mb/s (26.9%)
   * - 2
     - 3,460 Mb/s (86.5%)
     - 3,690 Mb/s (86.5%)
     - 2,112 Mb/s (52.8%)
     - 2,252 Mb/s (52.8%)
   * - 3
     - 4,000 Mb/s (100%)
     - 4,266 Mb/s (100%)
     - 3,140 Mb/s (78.5%)
     - 3,349 Mb/s (78.5%)
   * - 4
     - 4,000 Mb/s (100%)
     - 4,266 Mb/s (100%)
     - 4,000 Mb/s (100%)
     - 4,266 Mb/s (100%)
   * - 16
     - 4,000 Mb/s (100%)
     - 4,266 Mb/s (100%)
     - 4,000 Mb/s (100%)
     - 4,266 Mb/s (100%)

These rates count the non-IDLE words of one lane, SDF, EDF and the port's FCT words included, against its line of 4,000 Mb/s at 8.0 ns and 4,267 Mb/s at 7.5 ns. The core works in ``clk`` cycles, so both grades send the same words and keep the same share.

Three channels cover frames of 12 data words or more. Shorter frames need more channels, four for frames of 4 data words, and by the same turnaround about six for frames of one word (not run). A port whose traffic is on one or two channels sends at about 44% or 86% of its line with long frames, at either grade. With all four ports loaded in strict rotation, the workload's NACKs and no channel limit, one of the 8 runs at ``NUM_VC`` = 16 fell under the limit at 133 MHz, with one port's frames on fewer than three channels for a third of the window (run ``rates-2``, repeated in ``rates-3``).

At ``NUM_VC`` = 4 each channel has four transmit slots, and a port never had frames for fewer than three channels under the limit of 8. There the limit itself costs line on a link without faults: in strict rotation 6 of its 8 runs fell under the specification's limit, while the same source without the channel limit carried the full line in every run (run ``rates-3``). The limit takes a packet of *k* frames only while its channel then holds at most 8 frames, and a port's 24 frames fill its four channels to about 6 each, so long packets are seldom taken: at 8.0 ns s_axis took the last beat of 144 to 155 packets in the window against 63 to 95 in the other runs in strict rotation without faults, and stalled in 0.13 to 0.15 of the cycles against 0.08 to 0.12. With shorter packets more frames end part-full, the frames between two frames of one port take fewer cycles, and the port's queue more often still holds beats when its next frame comes (section Order of the ports). With the workload's NACKs the replays fill the cycles lost and the same source met the limits.

Order of the ports
~~~~~~~~~~~~~~~~~~

Each port has a beat queue of 8 beats, which its path into the transmit SRAM empties at one word per cycle, a beat in four cycles. While the beat in the s_axis input register is for a port whose queue cannot take it, ``s_axis_tready`` is 0 for every port (Hekat-SFE interface manual, section AXI4-Stream input). In strict rotation the frames for three other ports pass between two frames of one port, about the 32 cycles that its queue needs for a frame of 8 beats. A random order often sends a port its next frame after a single frame for another port, so s_axis waits for that port's queue while the other ports' queues empty. With the source offering a beat whenever the room rule allowed one, s_axis took 0.59 to 0.67 beats a cycle in random order and stalled in the rest, with or without faults on the link (run ``rates-3``). At full line the lanes need about 0.9 beats a cycle on a link without faults, where every word sent crosses s_axis (s_axis took 0.88 to 0.93 in the runs in rotation that carried the full line), and about 0.75 with the workload's replays (0.69 to 0.82 in rotation), so a random order loses more of the line on a link without faults.

Views
-----

``make views`` writes the hand-off views of both levels to ``build/handoff/``. The top's netlist holds each partition as a block, so the partition's views come with the top's.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - view
     - corners or modes
     - known limits
   * - GDS
     - none
     - Streamed from the final DEF with the kit's cell and SRAM layouts and the partition's own GDS. It holds no metal fill, since sign-off leaves out the kit's density rules. The top's DRC ran the kit's main rules only, and the extra rules ran on the partition alone. DRC and LVS passed at both levels in run ``signoff-3``.
   * - LEF abstract
     - none
     - The block uses every routing layer over its outline (section Keep-outs and routing over the block), and its only supply pins are the ten taps. The VSS taps can be reached only as section Supply taps describes.
   * - Liberty
     - slow (1.08 V, 125 C), typical (1.2 V, 25 C), fast (1.32 V, -40 C, with the SRAM's fast view at -55 C)
     - The top's Liberty is a timing model of the boundary paths, without power data and without the driving cells of the constraints. It is written on the SPEF of its corner with scan enable free, so one model serves both modes. The SPEF is extracted as sign-off extracts the partition, so the arcs differ from sign-off's timing only by what a timing model leaves out.
   * - netlist without supply pins
     - none
     - The layout's netlist, for simulation and timing. It contains the scan chains, so ``scan_en`` and ``test_mode`` must be held at 0 in functional simulation.
   * - netlist with supply pins
     - none
     - The same netlist with the supply connections of every instance, for LVS and simulation with supplies.
   * - SPEF
     - slow, typical, fast
     - One extraction with the kit's rules, which are nominal only, made from the final DEF as sign-off makes its own. The slow and fast files scale its capacitance by 1.12 and 0.88 and keep its resistance, as sign-off does. The partitions' wires are in the partition's SPEF.
   * - SDC
     - ``func``, ``shift``, each at the slow, typical and fast corner
     - The block's constraints as the timer resolves them on the routed layout, with the clock trees built. The port budgets count from one register at the mean clock arrival of that corner, so the files belong to this layout. The reasons for the exceptions are written only in the block's own constraint files and in the timing constraints manual.

The block's power at chip level must be taken from Hekat-SFE power and supply grid at peak load, since no Liberty view carries power.
