Hekat-SFE timing constraints
============================

Both levels are constrained in two modes, ``func`` and ``shift``. Each mode has one SDC file that sources the parts shared by the two modes, so that a tool is given a single file per mode. The files live in ``constraints/``.

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - file
     - sources
   * - ``hekat_sfe``
     - ``func``, 125 MHz
     - ``hekat_sfe.sdc``
     - ``hekat_sfe_func.sdc``, which sources ``hekat_sfe_io.sdc`` and that ``hekat_sfe_drive.sdc``
   * - ``hekat_sfe``
     - ``func``, 133 MHz
     - ``hekat_sfe_g133.sdc``
     - the same
   * - ``hekat_sfe``
     - ``shift``
     - ``hekat_sfe_shift.sdc``
     - the same
   * - ``sfe_port``
     - ``func``, 125 MHz
     - ``sfe_port.sdc``
     - ``sfe_port_func.sdc``, which sources ``sfe_port_io.sdc`` and that ``sfe_port_drive.sdc``
   * - ``sfe_port``
     - ``func``, 133 MHz
     - ``sfe_port_g133.sdc``
     - the same
   * - ``sfe_port``
     - ``shift``
     - ``sfe_port_shift.sdc``
     - the same

The block is sold in two speed grades from one set of layouts, ``clk`` at 8.0 ns (125 MHz) and at 7.5 ns (133 MHz). A grade's ``func`` file sets ``clk_period`` and sources the functional constraints that both grades share. There the interface budgets are shares of the core period (lanes 40%, AXI4-Stream 50%, mass-memory bus 55%) and the reset and crossing bounds are one core period, so that no number of a grade is written twice. The ``shift`` mode runs both clocks at 50 ns in either grade and has one file for both, which keeps the 125 MHz grade's interface budgets. The layout flow, synthesis and the project's own timing checks read the 133 MHz files. Sign-off reads each grade's files through its own configuration, and the hand-off carries a standalone ``func`` SDC of each grade.

The mode file creates the clocks, sets their uncertainty and the case analysis of the test pins, and names the scan ports' budget. The shared file sets the design rules, derates, drivers, loads, port budgets by interface and, at the top, the exceptions. The shared files are found beside the mode file, so a tool must read the mode file where it stands, not a copy of it. Synthesis reads the ``func`` files.

Two Tcl variables change what the files apply. Both are unset in sign-off.

.. list-table::
   :header-rows: 1

   * - variable
     - effect
     - used by
   * - ``scan_free`` = 1
     - the ``func`` files leave ``scan_en`` free instead of holding it at 0, so that shift paths are timed at the core period and get hold repair with the rest; ``test_mode`` stays at 0, since it only selects the reset bypass, which the ``shift`` files bound. At both levels, the setup paths from ``scan_en`` are bounded in this variant as the ``shift`` mode times them, by the ``shift`` input delay and a ``set_max_delay`` of the 50 ns shift cycle. At the core period the top's repairs chased the partitions' scan-enable pins with chains of buffers, and the partition's sized and buffered the tree to its 5,000 scan pins. Unlike a false path, the bound keeps the pin's setup arcs in the partition's timing views
     - the layout flow
   * - ``port_drivers`` = 0
     - the drive file is not sourced, so no port has a driving cell
     - the writing of the partition's timing views, which would otherwise count the clock port's driving cell into every arc

Port budgets are counted from the mean clock arrival at the registers. Each shared file sources sign-off's helper and takes ``-clock`` (and, once the clock tree is built, ``-reference_pin``) from ``at_mean_arrival``.

Clocks and margins
------------------

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
     - setup uncertainty
     - hold uncertainty
   * - ``clk``
     - 8.0 ns (125 MHz), 7.5 ns (133 MHz)
     - 50.0 ns
     - 0.24 ns
     - 0.05 ns
   * - ``reg_clk`` (top only)
     - 50.0 ns
     - 50.0 ns
     - 0.24 ns
     - 0.05 ns

On-chip variation is applied as derates of 0.95 early and 1.05 late, on both cell and net delays, at every level and mode. No instance has only a typical view, so no larger derate is needed.

Every level limits fanout to 8, the slow Liberty's default, which also binds the clock tree. The largest transition is 0.5 ns on every net. That figure is below the 0.595 ns limit of the SRAM's data, address and enable pins in its slow Liberty, so one limit covers the SRAM pins and the standard cells, and flip-flop setup times stay in the accurate part of their tables. No limit is set on clock paths alone; sign-off holds clock pins to its own slew limit.

Top level
---------

The budgets of the top's ports are the specification's. Every ``-min`` delay is 0.0 ns, so hold is checked against an outside path of no delay. The drivers and loads stand for the neighbours on the die, with a drive strength of 8 at most.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - edge
     - clock
     - input and output delay
     - driver
     - load
   * - lanes
     - ``lane<p>_rx_*``, ``lane<p>_tx_*``
     - south
     - ``clk``
     - 3.2 ns (3.0 ns at 133 MHz)
     - ``sg13g2_buf_4``
     - 10 fF
   * - AXI4-Stream
     - ``s_axis_*``, ``m_axis_*``
     - north
     - ``clk``
     - 4.0 ns (3.75 ns at 133 MHz)
     - ``sg13g2_buf_4``
     - 10 fF
   * - mass-memory bus
     - ``mm_bus_in``, ``mm_bus_out``
     - west, east
     - ``clk``
     - 4.4 ns (4.125 ns at 133 MHz)
     - ``sg13g2_buf_8``
     - 20 fF
   * - register port
     - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``
     - north
     - ``reg_clk``
     - 20.0 ns
     - ``sg13g2_buf_4``
     - 10 fF
   * - test pins
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - north
     - ``clk``; chain 19 on ``reg_clk``
     - 2.0 ns (``func``), 20.0 ns (``shift``)
     - ``sg13g2_buf_4``
     - 10 fF
   * - clocks
     - ``clk``, ``reg_clk``
     - north
     -
     -
     - ``sg13g2_buf_8``
     -
   * - resets
     - ``rst_n``, ``reg_rst_n``
     - north
     - none
     - bounded by one core period
     - ``sg13g2_buf_4``
     -

The mass-memory bus comes from the payload processor's long run along the die, so it is driven by a stronger buffer and loaded more heavily than the other interfaces. The test pins have no budget in the specification. In ``func`` their case analysis makes the figure matter only in the layout flow's variant, and 2.0 ns leaves the scan chains most of the period there. In ``shift`` the tester is given 20 ns, the same share of its 50 ns period as the register port has. ``scan_en`` is timed only in ``shift``, where it is free of case analysis. The tester changes it 20 ns after a shift edge to switch between shift and capture, and it must reach every ``SE`` and ``SCE`` pin, the partitions' included, before the next edge.

The scan chains are assigned to the scan ports as follows: partition *p* uses ``scan_in[4p+3:4p]`` and ``scan_out[4p+3:4p]``, the top's three ``clk`` chains use bits 16 to 18, and the ``reg_clk`` chain uses bit 19. ``scan_en`` and ``test_mode`` are timed on ``clk``. The paths of ``scan_en`` into the ``reg_clk`` domain have the same 50 ns cycle instead of the bound between the clocks (see Exceptions).

Port partition
--------------

The partition's budgets are derived from the top's. Every ``-min`` delay is 0.0 ns, which is conservative for hold since the top adds at least a buffer or a register's clock-to-output on every path.

.. list-table::
   :header-rows: 1

   * - pin group
     - pins
     - edge
     - input and output delay
     - driver
     - load
   * - lane
     - ``lane_rx_*``, ``lane_tx_*``
     - south
     - 3.8 ns (3.6 ns at 133 MHz)
     - ``sg13g2_buf_4``
     - 20 fF
   * - router slice
     - ``txq_*``, ``rxq_*``, ``bc_*``
     - north
     - 2.0 ns
     - ``sg13g2_buf_4``
     - 20 fF
   * - reset
     - ``rst_n``
     - north
     - 1.2 ns
     - ``sg13g2_buf_4``
     - 20 fF
   * - centre of the band
     - ``cfg_*``, ``bist_*``
     - north
     - 3.0 ns
     - ``sg13g2_buf_4``
     - 20 fF
   * - scan
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - north
     - 3.5 ns (``func``), 21.5 ns (``shift``)
     - ``sg13g2_buf_4``
     - 20 fF
   * - clock
     - ``clk``
     - north
     -
     - ``sg13g2_buf_8``
     -

The derivation uses the following delays from the slow Liberty (1.08 V, 125 C), timed in OpenSTA with lumped loads, and the signal-wire figures of OpenROAD's IHP platform (0.17 fF and 2.1 ohm per um). Synthesis, the layout flow and the project's timing checks read the standard-cell Liberty of the flow platform (revision 0.1.3), which sign-off reads. The kit's own copy (revision 0.1.4) is slower, by about 0.25 ns on the partition's worst paths (run record ``signoff-2``).

.. list-table::
   :header-rows: 1

   * - element
     - delay
   * - ``sg13g2_dfrbpq_1`` clock to output, 20 fF
     - 0.34 ns
   * - ``sg13g2_buf_4`` driving 20 fF
     - 0.14 ns
   * - ``sg13g2_buf_4`` driving 300 um of wire (52 fF) and one input
     - 0.19 ns, and 0.02 ns for the wire itself
   * - ``sg13g2_dfrbpq_1`` setup time
     - 0.21 to 0.26 ns
   * - buffered wire, one ``sg13g2_buf_4`` every 300 um
     - 0.7 ns per mm

Each derivation adds the top's path, the late derate of 5% on it, and 0.3 ns for the difference between the mean clock arrival at the top's registers and at the partition's. The 0.3 ns is the spread that sign-off allows at port registers, which the top's clock tree must also hold between its own registers and the partition's clock pin.

Lane pins. The top's lane ports sit directly under the partition, in the south strip. An input passes the top's port buffer and 100 to 150 um of wire (about 25 fF, 0.15 ns), which is 0.16 ns after derate and 0.46 ns with the clock term, so the partition may see the word 3.66 ns after its clock. An output passes the same kind of buffer on its way to the port. Both are rounded to 3.8 ns. The partition's own lane paths are a register at each end, so the rounding costs nothing. At 133 MHz the top's budget is 3.0 ns and the partition's 3.6 ns, the same 0.6 ns above it.

Router-slice pins. The router slice stands in the top band directly above the partition. An input comes from a slice register through one repeater and up to 300 um of wire: 0.34 ns, 0.21 ns and 0.02 ns, that is 0.60 ns after derate and 0.90 ns with the clock term. An output crosses the same distance into a slice register, 0.47 ns with its setup time, 0.79 ns in all. The budget of 2.0 ns keeps about 1.1 ns in reserve for the top and leaves the partition 5.76 ns after uncertainty (5.26 ns at 133 MHz). The partition's north budgets do not scale with the grade, since the top's paths to its pins are of fixed length.

Reset pin. Each partition's reset comes from its own reset stage in the top, placed beside the partition's ``rst_n`` pin, so that the reset's recovery path never crosses the die. The stage's register (0.34 ns), one repeater and up to 300 um of wire give 0.60 ns after derate and 0.90 ns with the clock term. The budget is 1.2 ns, which leaves the partition 6.56 ns after uncertainty for its reset tree of about 5,000 flip-flops. A placement with the reset timed from the centre of the band at 3.0 ns missed recovery by 0.29 ns inside the partition.

Centre pins. The configuration bus and the BIST commands come from the registers at the centre of the band. The farthest partition lies about 1.75 mm away along the route (1.43 mm across the band and 0.3 mm down). The register's 0.34 ns and 1.23 ns of buffered wire give 1.65 ns after derate and 1.95 ns with the clock term. The budget is 3.0 ns, which keeps about 1.0 ns in reserve. The BIST collar registers every ``bist_*`` input at the partition's edge.

Scan pins. The top's scan ports are on the north edge, and a chain runs from them through up to 1.75 mm of buffered wire to the partition. The partition's budget is the top's (2.0 ns in ``func``, 20.0 ns in ``shift``) with 1.5 ns added for that route.

Clock. The partition's clock pin is driven by a leaf buffer of the top's tree, modelled as ``sg13g2_buf_8``.

The top's own timing of these paths uses the partition's Liberty view, which is written from the partition's layout with the same budgets and without drivers. Whether the two levels' budgets close is checked by timing both levels flat on the routed databases, since sign-off times each level alone.

Exceptions
----------

Only the top has exceptions beyond case analysis. Each line carries its reason in the SDC; the table repeats them.

.. list-table::
   :header-rows: 1

   * - exception
     - modes
     - reason
   * - ``set_case_analysis 0`` on ``scan_en`` and ``test_mode``
     - ``func``
     - In functional operation both pins are held low; the reset synchronizers are not bypassed and no flip-flop shifts.
   * - ``set_case_analysis 1`` on ``test_mode``
     - ``shift``
     - The tester holds test mode high for the whole load and unload. ``scan_en`` is left free, so that it is timed.
   * - ``set_max_delay 50.0 -ignore_clock_latency -from`` ``scan_en`` ``-to`` ``reg_clk``
     - ``shift``
     - The tester drives both clocks in shift and changes ``scan_en`` 20 ns after their edge, so its paths to the ``reg_clk`` flip-flops have the rest of the 50 ns cycle, as its paths to the ``clk`` flip-flops do, instead of the 8.0 ns bound between the clocks. Their hold side stays false with the crossing's.
   * - ``set_max_delay`` of one core period ``-ignore_clock_latency -from`` ``rst_n``, ``reg_rst_n`` (``func``), 40.0 (``shift``)
     - both
     - The resets assert asynchronously and are released through the synchronizer of their own domain, so no clock launches them. In ``func`` the pins reach only the synchronizers, and one core period bounds them. In ``shift`` the test-mode bypass lets the pins drive every flip-flop across the die (about 2.5 ns to the farthest partition pin plus the partition's own reset tree); the tester changes them only between shift cycles, so 40 ns of the 50 ns period is allowed.
   * - ``set_false_path -hold -from`` ``rst_n``, ``reg_rst_n``
     - both
     - Nothing clocks the reset pins, so there is no hold check to make.
   * - ``set_max_delay`` of one core period ``-ignore_clock_latency`` from ``reg_clk`` to ``clk`` (8.0 ns in ``shift``)
     - both
     - The register port passes its request into the core domain through a two-stage synchronizer while address and write data stay still. One core period is less than the two core edges that the synchronized request takes, so the data are settled when the core acts on them.
   * - ``set_max_delay`` of one core period ``-ignore_clock_latency`` from ``clk`` to ``reg_clk`` (8.0 ns in ``shift``)
     - both
     - The acknowledge, the read data and the core-in-reset flag return to the register clock in the same way, under the same bound, which is far less than the two ``reg_clk`` edges of their synchronizers.
   * - ``set_false_path -hold`` between ``clk`` and ``reg_clk``, both ways
     - both
     - The two clocks are asynchronous, so a hold check between them has no meaning. The bounds above keep the setup side, and the synchronizers' first stages take the metastability.

No clock groups and no full false paths are used, so every path between the clocks keeps a bound. The partition has no exceptions: its only clock is ``clk``, its reset arrives already synchronized and is timed like any other input, and its paths are single-cycle.

SRAM timing
-----------

The SRAMs need nothing in the SDC beyond the clock. The layout flow drives their clock pins about 1 ns before the clock of the registers around them, and the timer sees that skew in the propagated clock.

Read. The clock-to-output of ``B_DOUT`` is 6.56 ns at the slow corner, and read data go straight into flip-flops at the macro's pins. With the SRAM clock 1.0 ns early, the capture has 8.0 + 1.0 - 6.56 x 1.05 - 0.26 - 0.24, about 1.6 ns, to spare at the slow corner, against about 0.6 ns with no skew. At the fast corner the data appear 2.39 ns after the early SRAM clock, so 1.4 ns after the capture clock, well beyond the flip-flop's hold time.

Hold into the SRAM. The write data and byte-mask hold time of port A is 0.95 to 1.20 ns at the slow corner, depending on the slews, and 0.34 to 0.41 ns at the fast corner. The registers that drive the SRAM's inputs are clocked at least 0.9 ns after the SRAM, and add their clock-to-output of 0.30 ns (slow) or 0.12 ns (fast). At the slow corner the data therefore change about 1.2 ns after the SRAM's edge, against a hold time of 1.03 ns at sharp edges and 0.05 ns of uncertainty. At the fast corner they change 1.0 ns after it, against 0.41 ns. The margin at the slow corner is small, so the layout flow keeps a hold margin and repairs the remaining paths with delay cells. The same skew costs the setup of the address, data and enable paths about 1 ns, and these paths start at registers with several nanoseconds to spare.
