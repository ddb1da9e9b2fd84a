Reset, scan and equivalence checks
==================================

The project runs three checks of its own on the last netlists of the flow, beside the sign-off command, which makes none of them. A four-state simulation shows that no control output is unknown once reset has acted. A scan shift simulation passes a pattern through every chain of both levels and checks that it arrives after exactly the chain's length. An equivalence proof compares each level's netlist with its RTL in functional mode. Each simulation check also runs once on a netlist spoiled on purpose and passes only if it fails there.

Netlists
--------

The checks read what the flow has left and never start it. For each level they take the final netlist (``build/<level>/final/<level>.v``) when the flow has finished that level. Otherwise they write a netlist, with OpenROAD's ``write_verilog``, from the newest database among the level's stage databases, and the check's output names that database and its time. ``CHECK_DB_<level>`` or ``CHECK_NETLIST_<level>`` on the make command line selects another database or netlist.

The top-level netlist holds the partition as a block, so the simulations of the top read the partition's netlist as well, in its four places. The simulations use the kit's cell models with timing checks and path delays off, and the kit's behavioural model of the SRAM.

Four-state reset check
----------------------

The testbench (``tests/xcheck``) starts the top from an unknown state with both clocks running, ``clk`` at 125 MHz and ``reg_clk`` at 20 MHz. It asserts ``rst_n`` and ``reg_rst_n`` together for 250 ns and holds every input at a known value, with ``scan_en`` and ``test_mode`` at 0. It then reads the ID register, enables the four ports with each lane looped back to itself, polls STATUS until the links are up and sends one data frame of two beats to channel 0 of port 0, which its lane returns to m_axis. The run lasts 1,200 ``clk`` cycles.

From 200 ns after the reset assertion, the minimum reset length of the interface manual, until the end of the run, the outputs below are sampled in the middle of every ``clk`` cycle. An unknown or floating bit in any of them fails the run, and the first cycles that show one are printed with the names of the outputs.

.. list-table::
   :header-rows: 1

   * - level
     - control outputs checked
   * - ``hekat_sfe``
     - ``s_axis_tready``, ``s_axis_room``, ``m_axis_tvalid``, ``m_axis_tkeep``, ``m_axis_tlast``, ``m_axis_tdest``, ``reg_ack``, ``lane<p>_tx_k``
   * - each ``sfe_port``
     - ``lane_tx_k``, ``txq_room``, ``rxq_valid``, ``rxq_vc``, ``rxq_keep``, ``rxq_last``, ``rxq_eop``, ``bc_tx_ready``, ``bc_rx_valid``, ``cfg_link_up``, ``cfg_idle``, ``bist_fail``

The partitions' outputs are watched by a checker bound into every instance of ``sfe_port``, so the same testbench serves the RTL and the netlists. The check runs once on the RTL and once on the netlists. For its failing run, ``m_axis_tvalid`` is left undriven in a copy of the top's netlist.

Data outputs (``lane<p>_tx_data``, ``m_axis_tdata``, ``mm_bus_out``, ``reg_rdata``) and ``scan_out`` are not checked. The check shows one sequence of known inputs, so an unknown that only another input sequence reaches, such as a BIST run, a register reset alone or a read of an SRAM word never written, is not covered. The simulation has no delays, so it says nothing about the reset's timing.

Scan shift check
----------------

The testbench (``tests/scan``) holds ``scan_en`` and ``test_mode`` at 1 and every other input at 0, and runs both clocks from one 20 MHz source. It clears the registers through the reset pins, which drive the resets directly in test mode. It then fills every chain with zeros for the longest chain's length plus 8 cycles, because registers without a reset start unknown. Then it shifts into every chain at once a single one, fifteen zeros and alternating bits, for twice the longest chain's length plus 32 cycles. The phase of the alternating bits differs between neighbouring chains.

``scan_out`` is sampled before each shift edge and must show the zeros of the fill until exactly the chain's length has passed, then the pattern bit for bit. A chain one register short or long, a break, an inversion or an unknown bit fails it. Each chain's line gives the cycle at which the leading one arrived.

The chain lengths come from the flow's scan report of each level. A partition's chain on the top's ports 0 to 15 takes its length from the partition's report. Before the run, the registers of each report's chains are added up and compared with the scan registers in the level's netlist, so a register left out of every chain fails the check.

.. list-table::
   :header-rows: 1

   * - run
     - design
     - chains
   * - ``scan-sim-sfe_port``
     - partition alone
     - 4, on ``clk``
   * - ``scan-sim-hekat_sfe``
     - top with the four partitions
     - 20: 16 through the partitions and 3 of the top on ``clk``, 1 on ``reg_clk``

For its failing run, chain 1 of the partition is traced back from ``scan_out[1]`` in a copy of the partition's netlist, and the scan data input of the register halfway along it is left open. The run must fail on chain 1 and pass the other three.

The check does not test capture (``scan_en`` at 0 in test mode), the order of registers along a chain or fault coverage. The simulation has no delays, so the timing of shift is left to static timing in the shift mode. Both clocks come from one source, so a shift between the two clock domains would not be seen as one.

Equivalence
-----------

Each level's netlist is proved equal to its RTL by the equivalence checker, with ``scan_en`` and ``test_mode`` held at 0. Scan is inserted after synthesis, so ``scan_out`` is taken off the reference and off a copy of the netlist. Every clock of the level is listed (``clk``, and ``reg_clk`` at the top). With two clocks at the top, the checker's guard against glitches and crossings is off, so neither is judged there. The partition is a block at the top and is compared at its pins. The SRAMs are compared at their pins. The reference writes unknowns where no case item matches and for reads past the end of an array, and these may take any value. Registers need not pair one to one, and clock gates may stand for the enables of their registers. The stages of the level's synthesis guide the search. Each proof has a budget of 3,600 s on 4 threads. Only a proof passes, and a run that ends without an answer fails.

Test mode and shift are not compared, so a fault that only acts with ``test_mode`` at 1 passes this check. The scan shift check covers shift.

Surviving mutants
~~~~~~~~~~~~~~~~~

A mutant that sign-off's mutant check leaves as a survivor, and that the test plan answers as changing no output, is proved so by ``make prove-mutants``. The partition's RTL with the mutant's edit (a sed script in ``tests/mutants/``) is compared with the partition as written by the open synthesis tool's equivalence proof, after both are flattened and their asynchronous resets made synchronous. Every register keeps its name, so each is paired with its own copy and the proof is combinational. The SRAMs are cells read from Liberty, compared at their pins. An edit that matches nothing in the file fails. ``make prove-mutants-bad`` runs the same proof on an edit that changes the function and passes only if the proof fails there. The one mutant so proved is the top's control mutant in ``sfe_retry`` (``~link_clear`` stuck at 1 in ``lookup_valid``), which the partition's ``link_active`` already covers.

Running
-------

``tools/checks.mk`` holds the targets. All outputs go to ``build/checks/``. Each simulation uses 4 threads.

.. list-table::
   :header-rows: 1

   * - target
     - runs
     - output
   * - ``make xcheck``
     - four-state reset check on the RTL and on the netlists
     - ``xcheck/rtl.log``, ``xcheck/netlist.log``
   * - ``make xcheck-bad``
     - the same on the top with ``m_axis_tvalid`` undriven; passes if that run fails
     - ``xcheck/bad.log``
   * - ``make scan-sim``
     - scan shift of the partition and of the top
     - ``scan/sfe_port.log``, ``scan/hekat_sfe.log``
   * - ``make scan-sim-bad``
     - the same on the partition with chain 1 opened; passes if chain 1 alone fails
     - ``scan/bad.log``
   * - ``make equiv``
     - equivalence of each level
     - ``equiv/<level>/run.log``
   * - ``make checks``
     - all of the above
     -

Results
-------

The runs below were made on 24 December 2026 at 07:34 UTC, at commit 35fb827, on the final netlists of run ``route-2`` (``make checks``, 4 threads).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state reset, RTL
     - pass, 1,174 cycles checked
   * - four-state reset, netlists
     - pass, 1,174 cycles checked
   * - four-state reset, ``m_axis_tvalid`` undriven
     - fails as it must, in all 1,174 cycles checked
   * - scan shift, ``sfe_port``
     - pass, chains of 1,236, 1,237, 1,236 and 1,237 registers
   * - scan shift, ``hekat_sfe``
     - pass, all 20 chains (16 through the partitions, 4,056, 4,057 and 4,057 registers on ``clk`` and 87 on ``reg_clk`` at the top)
   * - scan shift, partition chain 1 opened
     - fails as it must, chain 1 alone
   * - equivalence, ``sfe_port``
     - EQUIVALENT
   * - equivalence, ``hekat_sfe``
     - EQUIVALENT

An earlier run, at 00:25 UTC on the layouts of that time, failed every chain of the top. The cause and fix follow.

Scan shift of the top
~~~~~~~~~~~~~~~~~~~~~

Every chain of the top fails, and no leading one arrives. Chain 19 shows 0 at cycle 87, where the leading one was due, and the chains through the partitions show 0 at cycle 1,236 or 1,237, where theirs was due. No chain shows a 1 while the pattern shifts. The same testbench passes all 20 chains on a netlist written from the top's ``7_stitch.odb`` (``make scan-sim-hekat_sfe CHECK_DB_hekat_sfe=build/hekat_sfe/place/7_stitch.odb``, 3.7 s), so the chains are stitched correctly and are broken later.

In ``2_repair.odb``, ``test_mode`` reaches only ``u_port3``. The ``test_mode`` pins of ``u_port0`` to ``u_port2`` are driven by tie-low cells (``u_port0_15909`` on ``net15909``, ``u_port1_15908``, ``u_port2_15907``). The select pins of the six reset bypass multiplexers (``_1538_`` in ``u_core_reset``, ``_1552_`` in ``u_reg_reset``, and ``_1544_``, ``_1547_``, ``_1541_``, ``_1550_`` in the four partition reset stages) are tied low as well. In shift, the resets therefore come from the synchronizers' second stages, which are scan registers. Once the fill has shifted zeros into them they hold every register of the top and the partitions in reset, so the chains stay at 0. The simulation shows ``u_port0.rst_n`` at 0 in every one of the 12,211 shift cycles.

The ties first appear in ``8_placed.odb``. The placement's repair step ties every net whose simulated logic value is constant, and that value includes the layout constraints' case analysis, which holds ``test_mode`` at 0. The buffered copies of ``test_mode`` are therefore taken for constants, while the port's own net, which no cell drives, is left. The equivalence proof, which holds ``test_mode`` at 0, cannot see the fault. The repair step now lifts the case analysis on ``test_mode`` while it looks for constants and sets it again afterwards (``flow/repair.tcl``), and the top's chains shift end to end.

Equivalence of an older partition netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An earlier run at 00:17 UTC took the partition's final netlist of 23:42, which was synthesized before commit c1c3755 changed ``sfe_rx`` (received words are flushed for 256 cycles after INIT). Against the RTL of commit 6a2691e the proof found a difference at ``lane_tx_data[1]``, with ``u_rx/link_state[0]`` among the suspects, in 35 s. Against the RTL of commit 45a9ade, taken from the repository into a scratch folder, the same netlist was proved equal in 5.3 s. That failure was the layout being older than the RTL, and it is the run in which this check was seen to fail with a difference found.

Known limits
~~~~~~~~~~~~

A mutant of the partition's final netlist of 23:42 with one NAND gate in ``u_sched`` replaced by a NOR gate, run by hand with a budget of 600 s, ended without an answer after 412 s, which the target counts as a failure.

Gate after detailed routing
---------------------------

CI runs the layout flow of both levels through detailed routing and then ``make check-route-gate`` (``flow/check_route.mk``). The gate fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro, an unconnected supply, an unrouted net, a router DRC marker or negative slack, unless ``tb/pending`` lists the item. It reads what the flow has left and never starts the flow, so a missing database or report fails it. ``GATE_FINAL_<level>`` and ``GATE_REPORTS_<level>`` on the make command line select another final folder or report folder, and ``GATE_LEVELS`` selects the levels.

Each level is checked in five sessions of the router, each on 2 threads. One session reads the final database (``build/<level>/final/<level>.odb``) and the router's report (``build/<level>/route/reports/route_drc.rpt``) and checks the layout. Each of the other four times one mode (``func``, ``shift``) at one corner (slow, fast), as sign-off does, with only that corner's cell and SRAM libraries and, at the top, the partition's timing view of that corner from ``build/sfe_port/views``. A timing session reads the final database, its parasitics (``build/<level>/final/<level>.spef``) and the mode's constraints file in place, with ``clock_tree_built`` set and the clocks propagated. ``scan_free`` is left unset, so the functional mode holds scan enable at 0 as in sign-off. The parasitics must not be older than the database.

.. list-table::
   :header-rows: 1

   * - key
     - session
     - fails when
   * - ``route-<level>-macros``
     - layout
     - a macro is not placed (PLACED, FIRM or LOCKED), reaches outside the core, has an edge off the manufacturing grid, overlaps another macro, or has a standard cell over it
   * - ``route-<level>-supply-pins``
     - layout
     - a power or ground pin of any instance is on no net, or on a net of the other kind
   * - ``route-<level>-grid-<net>``
     - layout
     - the grid check finds a shape of the supply net cut off from the rest
   * - ``route-<level>-unrouted``
     - layout
     - a signal net with two or more pins has no wire
   * - ``route-<level>-drc``
     - layout
     - the router's report holds a marker, or a fresh DRC check of the router on the final database finds one
   * - ``route-<level>-unmatched-<mode>``
     - each corner
     - a query written in the constraints (``get_ports``, ``get_pins``, ``get_cells``, ``get_nets``, ``get_clocks``, ``get_lib_cells``) returns nothing, or the timer warns of an object not found while it reads them
   * - ``route-<level>-unconstrained-<mode>``
     - each corner
     - the timer's check of the constraints counts an unconstrained endpoint, other than the two kinds below
   * - ``route-<level>-setup-<corner>-<mode>``
     - that mode and corner
     - the worst setup slack is below zero; the line gives WNS, TNS and the number of failing endpoints, and the log lists up to ten failing endpoints of each path group
   * - ``route-<level>-hold-<corner>-<mode>``
     - that mode and corner
     - the same for hold

The timer's check lists two kinds of endpoint that are not unconstrained, and the gate and the flat check print them with their reason and do not count them (``scripts/unconstrained.tcl``): an input port that drives nothing, which the timer takes as an endpoint of itself (``s_axis_tkeep[0]``, which the design never reads), and a pin that only a ``set_max_delay`` from an unclocked input bounds, which ``report_checks`` times against that bound (the reset crossing into ``u_core_ready_sync`` and, in ``shift``, the partitions' ``rst_n`` pins).

Each item prints one line that starts with PASS, FAIL or PENDING, and each session ends with a count. A row of ``tb/pending`` (the one list of open items that sign-off reads beside the locked bench) is a key, spaces and a reason, and a row whose key is exactly an item's turns that item's failure into a PENDING line. Rows with other keys, such as the sign-off command's, which contain a colon, are left alone, and a missing file has no rows. A row without a reason lists nothing. A row whose item passes, or that names no item of the gate, is printed as STALE, so that it can be removed, and does not fail the gate. An item that cannot be checked (a missing file, a report that cannot be read, constraints that stop with an error) fails whatever the list says. A session exits with 0 when every item passed or is pending, 1 when an item failed, and 2 when an item could not be checked. Logs and exit status go to ``build/<level>/check/route_gate_<session>.{log,status}``, and the fresh DRC report and the grid check's markers to ``build/<level>/check/route_gate/``.

``make check-route-gate-bad`` spoils a copy of the partition's final database with ``tests/cases/route_bad.tcl``. The second SRAM by name is moved one database unit off the origin of the first, the third is unplaced, one standard cell's power pin is taken off its net, a floating 2 um square of VDD is added on TopMetal2, and the wires of one signal net are removed. The script also writes constraints that source the partition's functional constraints and add a false path to a missing pin, remove the output delay of ``lane_tx_data[0]``, and set an output delay of 9.0 ns on ``lane_tx_data[1]`` and an early input delay of -3.0 ns on ``lane_rx_data[0]``. A pending list of its own lists the unrouted net, the VSS grid, which is not spoiled, and a key that names no item. The target passes only if the layout session exits with 1 and fails the macros, supply pins, VDD grid and DRC items, shows the unrouted net as pending and the two stale rows, and the functional slow session exits with 1 and fails the unmatched, unconstrained, setup and hold items.

The gate does not find a net whose wire misses one of its pins, since only a net with no wire at all counts as unrouted, and a query written with ``-quiet`` is not judged, because the timer resolves plain names with such queries itself. The router's report is taken as it stands, so it must come from the route that made the database. Timing uses the flow's final parasitics, which are extracted from the final DEF as sign-off extracts them, and the typical corner is not timed.

Results of the gate
~~~~~~~~~~~~~~~~~~~

On the final layouts of run ``route-4`` (commit c7b7c52) every item of both levels passes, and ``signoff/pending`` is empty. The top's check lists 2 endpoints in ``func`` and 6 in ``shift`` of the two kinds above. On the same layouts ``make check-route-gate-bad`` fails every item that it must. The runs below are an earlier snapshot.

The gate was run on 24 December 2026 at about 04:05 UTC, at commit 305e373 with the layout scripts of the work tree, on copies of both levels' final folders and of the partition views, taken at 03:54. The top's final folder had been written at 03:33. The partition's own router report was being rewritten by a new route during these runs, so the gate read an empty report in its place, as the route of 03:57 had left one. The fresh DRC check of the partition's database found no marker either. ``signoff/pending`` did not exist, so no item was pending.

.. list-table::
   :header-rows: 1

   * - level
     - layout
     - func slow
     - func fast
     - shift slow
     - shift fast
   * - ``sfe_port``
     - 6 pass
     - setup 0.062 ns, hold 0.303 ns
     - setup 3.287 ns, hold 0.105 ns
     - setup 26.806 ns, hold 0.303 ns
     - setup 27.639 ns, hold 0.105 ns
   * - ``hekat_sfe``
     - 6 pass
     - **setup -1.038 ns**, TNS -46.716 ns, 112 endpoints; hold 0.032 ns
     - setup 1.860 ns, **hold -0.059 ns**, TNS -5.601 ns, 211 endpoints
     - setup 2.168 ns, hold 0.032 ns
     - setup 5.582 ns, **hold -0.059 ns**, TNS -5.602 ns, 211 endpoints

No constraint of either level matched nothing. The top fails the unconstrained item in both modes with two endpoints, ``s_axis_tkeep[0]``, an input port that drives nothing in this netlist, and the D pin of ``u_regs/u_front.u_core_ready_sync.stage1``. That pin is reached from ``rst_n`` through one buffer, and a report of its path shows the reset bound of 8.0 ns met with 7.26 ns to spare; why the timer still counts it as unconstrained was not examined. The partition passes every item.

The sessions took the times below (wall clock, one session at a time, on a machine shared with other builds). The whole target took 16 s.

.. list-table::
   :header-rows: 1

   * - level
     - layout session
     - four timing sessions
     - peak memory
   * - ``sfe_port``
     - 1.3 s
     - 3.3 s
     - 0.23 GB
   * - ``hekat_sfe``
     - 3.8 s
     - 7.6 s
     - 0.46 GB

``make check-route-gate-bad`` passed on the copy of the partition in 2 s. The layout session reported three macro faults (the moved SRAM off the grid and over the first, the third unplaced), one supply pin on no net, one part of VDD cut off and 905 markers in the fresh DRC check. The functional slow session reported one query that matches nothing, one unconstrained endpoint, setup -4.553 ns and hold -4.463 ns.

Flat timing across the hierarchy
--------------------------------

From release 1.4 the route gate, flat timing, clock figures, clock slew and current density run at the faster grade: they read the 133 MHz functional constraints (``constraints/<level>_g133.sdc``, the make variable ``FLOW_GRADE``) and the segment currents of the 133 MHz sign-off runs, whose peak load is the higher. The 125 MHz grade is judged by its own sign-off runs on the same layouts.

Sign-off times each level alone, and the top sees each partition only through its timing view. The flat timing check times the whole design at once, so that the paths between the levels are timed from real registers at both ends and the partitions' own paths are timed with the clock that the top delivers. ``scripts/flat_timing.tcl`` reads both levels' final netlists (``build/<level>/final/<level>.v``), links the top with the partition's netlist in each of its four instances, and reads the top's SPEF and, once for each instance by its path, the partition's SPEF. A session times one mode at one corner, with the cell and SRAM libraries of that corner only (``slow_1p08V_125C``, or ``fast_1p32V_m40C`` with the SRAM's ``fast_1p32V_m55C``). The mode's constraints file is read where it stands, with ``clock_tree_built`` set and the clocks propagated, and with ``scan_free`` and ``port_drivers`` unset, as in sign-off. On-chip variation is the constraints' own 5% derate on cell and net delays, early and late, which the check reads back from the timer.

The check prints the worst path of each figure in full, with the clock paths expanded, and ends with a verdict line for each figure.

.. list-table::
   :header-rows: 1

   * - item
     - fails when
   * - ``parasitics``
     - a driver that has a load lacks parasitics in whole or in part, or reading a SPEF file gives a warning
   * - ``derates``
     - the derates in force are not 0.95 early and 1.05 late on both cell and net delays
   * - ``setup``, ``hold``
     - the worst slack of the whole design is below zero; the line gives WNS, TNS and the failing endpoints out of all
   * - ``u_port<p> in setup``, ``in hold``
     - a path through an input pin of the instance, from the top's logic or from a port, has negative slack
   * - ``u_port<p> out setup``, ``out hold``
     - the same for a path through an output pin
   * - ``u_port<p> inside setup``, ``inside hold``
     - the same for a path that starts and ends on cells of the instance
   * - ``unconstrained``
     - the timer counts an unconstrained endpoint, other than the two kinds that the gate leaves out
   * - ``run``
     - the check cannot run, for a missing file, a design that does not link, a report line that it cannot parse or a figure without a path

Setup figures include recovery and clock-gating setup checks, and hold figures include removal and clock-gating hold. The script exits with 1 when any item fails.

On the final layouts of run ``route-4`` (commit c7b7c52) every item passes in both modes at both corners. The worst flat setup is +0.044 ns at the slow corner, inside each partition from ``u_rxbuf/order_read[1]`` to ``u_rxbuf/read_last_keep[1]``, on the flow's extraction, and the worst hold +0.051 ns at the fast corner in the top's own logic. The partitions' boundary paths have at least 0.13 ns of hold. On the layouts of run ``route-2`` the flat runs had failed hold by 0.020 ns from ``s_axis_tvalid`` into a clock gate of ``u_axis_in`` at the fast corner, which the top's own port reference described below settled.

Differences from the levels' own timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three differences are expected, and the snapshot below shows each of them.

The port budgets count from the mean clock arrival at the registers that the timer sees. Flat, these are the partitions' registers as well as the top's, so the top's ports are timed against another reference than in the top's own timing. At the slow corner the partitions' registers are clocked 0.39 ns earlier on average than the top's, and the reference moves 0.24 ns earlier. Input hold and output setup at the top's ports are then 0.24 ns worse flat, and input setup and output hold 0.24 ns better. At the fast corner the shift is about 0.06 ns.

The timing view has one endpoint for each partition pin. Flat, every register behind the pin is an endpoint of its own, so a failing pin becomes many failing endpoints.

A partition's own paths are not in its view, so the top's timing never sees them. Flat, they are timed with the clock that arrives through the top's tree. Reconvergence pessimism removal takes the derate off the common part of the tree, so only the slew at the partition's clock pin differs from the partition's own timing. Where that slew changes the partition's own tree, hold inside a partition can be worse flat than alone, and only this check sees it.

Running
~~~~~~~

``flow/flat_timing.mk`` holds the targets. Each run uses 4 threads and is stopped after 1,800 s. ``FLAT_TOP_DIR`` and ``FLAT_PORT_DIR`` on the make command line select other final folders than ``build/hekat_sfe/final`` and ``build/sfe_port/final``.

.. list-table::
   :header-rows: 1

   * - target
     - runs
     - output in ``build/hekat_sfe/check/``
   * - ``make check-flat-timing``
     - both modes at the slow and fast corners; fails if any run fails
     - ``flat_timing_<mode>_<corner>.log`` and ``.status``
   * - ``make check-flat-timing-bad``
     - ``func`` at the slow corner with a spoiled partition SPEF; passes only if that run fails inside the partition at the spoiled net
     - ``flat_timing_bad.log`` and ``.status``, ``flat_timing_bad.spef``

A status file holds the script's exit status, or 2 where the log has no closing count. The spoiled SPEF is written by ``tests/cases/flat_timing_bad.tcl``. It times the partition alone on its own clock, takes the endpoint of its worst register-to-register path and multiplies every resistance of the net into that endpoint by 10,000. The bad run must exit with 1, pass no ``inside setup`` item and fail one at that endpoint.

Results on the snapshot
~~~~~~~~~~~~~~~~~~~~~~~

The runs below were made on 24 December 2026 at about 04:10 UTC with ``make check-flat-timing`` and ``make check-flat-timing-bad``, with ``FLAT_TOP_DIR`` and ``FLAT_PORT_DIR`` set to copies of both levels' final folders taken at 03:54, the same copies as in the results of the gate after detailed routing. The figures are the snapshot's, not those of a finished build. Each run timed 103,107 endpoints.

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup WNS, TNS, failing endpoints
     - hold WNS, TNS, failing endpoints
     - items failed
   * - ``func`` slow
     - **-1.038 ns**, -56.188 ns, 204
     - **-0.190 ns**, -0.190 ns, 1
     - 4 of 29
   * - ``func`` fast
     - 1.749 ns
     - **-0.075 ns**, -5.056 ns, 214
     - 2 of 29
   * - ``shift`` slow
     - 2.168 ns
     - **-0.190 ns**, -0.190 ns, 1
     - 2 of 29
   * - ``shift`` fast
     - 5.582 ns
     - **-0.075 ns**, -5.058 ns, 214
     - 2 of 29

Every run passed the parasitics and derate items. The linked design held 528 drivers without parasitics, all in the partitions and none with a load. They are the unused ``A_DOUT`` pins of the 16 SRAMs and one dangling clock buffer beside each SRAM. Every run failed the unconstrained item on the same two endpoints as the top's own timing, ``s_axis_tkeep[0]`` and the D pin of ``u_regs/u_front.u_core_ready_sync.stage1``.

The worst slack across and inside each partition in ``func``, in ns:

.. list-table::
   :header-rows: 1

   * - instance and corner
     - in setup
     - in hold
     - out setup
     - out hold
     - inside setup
     - inside hold
   * - ``u_port0`` slow
     - **-0.425**
     - 0.667
     - 2.434
     - 0.213
     - 0.062
     - 0.303
   * - ``u_port1`` slow
     - 0.402
     - 0.703
     - 2.423
     - 0.364
     - 0.062
     - 0.303
   * - ``u_port2`` slow
     - 0.345
     - 0.604
     - 2.454
     - 0.339
     - 0.062
     - 0.303
   * - ``u_port3`` slow
     - 0.073
     - 0.597
     - 1.938
     - 0.711
     - 0.062
     - 0.303
   * - ``u_port0`` fast
     - 3.673
     - 0.163
     - 3.599
     - 0.027
     - 4.238
     - 0.105
   * - ``u_port1`` fast
     - 3.644
     - 0.209
     - 3.612
     - 0.108
     - 4.238
     - 0.105
   * - ``u_port2`` fast
     - 3.706
     - 0.134
     - 3.602
     - 0.179
     - 4.238
     - 0.105
   * - ``u_port3`` fast
     - 3.711
     - 0.131
     - 3.753
     - 0.366
     - 4.238
     - 0.105

The one failure across a boundary is the recovery of ``u_port0``'s reset tree from the reset stage beside it, ``u_port0_reset.stages[1]`` to 116 ``RESET_B`` pins in ``u_sched``, ``u_retry``, ``u_rx``, ``u_credit``, ``u_tx`` and ``u_txbuf``. In ``shift`` every boundary and inside figure passes, and the hold figures are within 1 ps of those of ``func``.

The table below sets the flat figures beside the top's and the partition's own timing of the same snapshot, from the results of the gate after detailed routing and from sessions of the router with the same settings, in ``func``.

.. list-table::
   :header-rows: 1

   * - figure
     - flat
     - top with the partition's view
     - partition alone
     - cause of the difference
   * - slow setup
     - -1.038 ns, TNS -56.188 ns, 204 endpoints
     - -1.038 ns, TNS -46.716 ns, 112 endpoints
     - 0.062 ns
     - the failing ``rst_n`` and ``txq_vc[3]`` pins of ``u_port0`` are 118 endpoints flat, the registers of its reset tree and two clock gates; 24 ``s_axis_room`` endpoints, up to 0.22 ns short alone, pass flat by the moved reference
   * - slow hold
     - -0.190 ns
     - 0.032 ns
     - 0.303 ns
     - ``scan_in[17]`` into ``u_bcast``, 0.046 ns alone, loses 0.24 ns to the moved reference
   * - fast hold
     - -0.075 ns, TNS -5.056 ns, 214 endpoints
     - -0.059 ns, TNS -5.601 ns, 211 endpoints
     - 0.105 ns
     - 208 top-level endpoints fail in both; the moved reference adds six ``mm_bus_in`` paths flat and clears three output paths
   * - ``u_port0`` recovery from its reset stage, slow
     - -0.425 ns
     - -0.425 ns
     -
     - none
   * - ``u_port0`` out hold
     - 0.213 ns slow, 0.027 ns fast
     - 0.211 ns slow, 0.026 ns fast
     -
     - none beyond 2 ps
   * - ``lane0`` input hold, slow
     - 0.667 ns
     - 0.903 ns
     -
     - the moved reference
   * - inside a partition
     - setup 0.062 ns and hold 0.303 ns slow, 4.238 ns and 0.105 ns fast, in every instance
     - not timed
     - the same to 1 ps
     - none

In this snapshot the partitions' own paths time the same flat as alone, and the paths across the boundaries agree with the view to 2 ps. Every difference comes from the port reference or from the count of endpoints.

The spoiled SPEF scaled the two resistors of ``u_sched/_04805_``, the net into ``u_sched/space_ok[1]``, from 41.6 and 42.2 ohm to 416 and 422 kohm. The bad run failed ``inside setup`` at that register in all four instances at -3.049 ns, against 0.062 ns on the good SPEF, and exited with 1, so ``make check-flat-timing-bad`` passed.

One run took 7 to 12 s of wall clock and at most 1.2 GB of memory (1,195,280 kB resident) with 4 threads, on a machine shared with other builds; ``func`` at the slow corner took 11.7 s and 1.19 GB in its first run. The whole ``make check-flat-timing`` took 39 s.

Known limits
~~~~~~~~~~~~

The wires are the flow's final extraction of each level, made from the DEF as sign-off makes its own and scaled for each corner as sign-off scales it. Sign-off times the top on the partition's timing views, not flat, so its figures differ from the flat ones on paths across the partition's edge. The check does not judge pulse width, slew, capacitance or fanout. The same SPEF serves all four instances, which have the same layout. OpenSTA 3.1.0 was tried on the same script and inputs and left the top's ports and many nets without parasitics, because it did not match the SPEF's names of the top's instances, whose names contain the hierarchy divider, and it then stopped with a crash, so the check runs in the router.

Antennas across the partition edge
----------------------------------

The partition is hardened once and placed four times in the top. Sign-off checks antennas on each level's own database, and at the top it sees the partition only through its abstract, which carries no antenna values, so a net that crosses the partition's edge is judged as a whole at neither level. Up to release 1.1 the flow put a diode beside each partition input and beside each top gate that a partition drives; since release 1.2 it relies on the antenna values of the abstract and puts diodes only at the inputs that have none (floorplan manual, section Routing). This check judges the result on the merged top GDS, in which the partition's layout stands in all four places, with a stricter copy of the kit's antenna deck.

Stricter deck
~~~~~~~~~~~~~

The kit's deck decides whether a net has a protection diode once every layer up to TopMetal2 is joined. The drain of a driver that only a higher metal reaches therefore protects the lower metals too, although they were etched before it was joined, and the net is then held to the limit with a diode (20,000). At the partition edge this is the usual case, since the Metal4 pin joins the wiring of a gate on one side to its driver on the other.

``scripts/antenna_deck.py`` writes the stricter copy from the deck installed with the PDK (``libs.tech/klayout/tech/drc/rule_decks/antenna.drc``) into ``build/hekat_sfe/check/antenna/antenna_strict.drc``, and make writes it again whenever that deck or the generator changes. No part of the kit's deck is kept in the repository. The generator makes the four edits below, and each must match exactly once, so that a changed kit deck stops it instead of giving the stock check.

.. list-table::
   :header-rows: 1

   * - edit
     - effect
   * - the diode flag of every net is 0
     - every net is held to the limits without a diode (Ant.b, Ant.d)
   * - the diffusion joins each layer's evaluation of the nets
     - a diffusion counts for a layer only if it is joined at or below that layer
   * - a layer's ratio is 0 where more than 0.16 um2 of diffusion is joined
     - a wire counts only if it is etched while the gate has no diode
   * - the rule values are read from the kit's deck folder
     - the copy in the build folder keeps the kit's limits, 200 on metal (Ant.b) and 20 on vias (Ant.d)

The ratios stay cumulative, as in the kit's deck. A net whose lower metal exceeds the limit before its driver is joined therefore exceeds it at every higher step too, and the report shows such a net once, with its first and last step.

What may stand
~~~~~~~~~~~~~~

A net whose cumulative metal ratio is over 200 and at most 220 may stand, and is listed as STANDING. The sign-off command's notes on closing a design (section ihp-sg13g2) allow that margin for this stricter form of the deck, which fails nets that the kit's own rule passes. A metal ratio over 220 fails, and so does every item of the other rules, for which no margin is given: poly (Ant.a), contact (Ant.c), vias (Ant.d), diode size (Ant.g) and diodes in the wrong well (Ant.h, Ant.i).

Report
~~~~~~

KLayout runs the deck in batch, in its hierarchical mode, on 4 threads, under ``/usr/bin/time``, and is stopped after 5,400 s. Its report (``hekat_sfe.lyrdb``) is kept only when KLayout exits with 0, so that a crash or a time-out leaves no report and fails the target. ``scripts/antenna_report.py`` reads it and writes ``antenna.rpt``.

The deck gives an item for every gate shape of a net at every cumulative step over the limit. The script gathers the items of a net, which share every per-layer ratio, and writes one line for each net in each place of its cell. A net that lies wholly inside the partition is found once, in the partition's cell, and gets a line for each of the four copies. A line holds the fields below.

.. list-table::
   :header-rows: 1

   * - field
     - content
   * - verdict
     - FAIL or STANDING
   * - rule
     - the first and the last step over the limit (``Ant.b_Metal2 to TopMetal2``)
   * - layer
     - the layer of the first step
   * - ratio
     - the cumulative ratio at the first step, and the highest one where it is larger, as the deck's report gives them
   * - place
     - the centre of the net's first gate shape, in um in the top's frame
   * - level
     - ``u_port0`` to ``u_port3`` where a partition's outline in the top's DEF holds the gate, otherwise ``top``
   * - net
     - the net on the gate's pin in that level's DEF
   * - edge
     - for a gate in a partition, the partition pin and the top's net where the net leaves it, and for a gate in the top, the partition pins on its net
   * - gates
     - instance and pin of each gate of the net

The gate's cell is taken from the GDS under the gate shape, its pin is traced from the cell's pin label over Metal1, contacts and poly, and the instance and net are read from the level's DEF (``build/hekat_sfe/final/hekat_sfe.def`` and ``build/sfe_port/final/sfe_port.def`` unless set otherwise). A gate inside an SRAM is named by the SRAM's instance, and its pin is not traced.

The report ends with a PASS line when no item is over 220, and with FAIL otherwise. The script exits with 0 on a pass and 1 on a failure. It exits with 2, which fails the target too, when the report cannot be read, names another top cell or lacks the deck's last rule (Ant.i), or when the script itself stops on an error.

Running
~~~~~~~

``flow/antenna.mk`` holds the targets, and ``make signoff`` runs both after the other checks of the final layouts.

.. list-table::
   :header-rows: 1

   * - target
     - runs
     - output in ``build/hekat_sfe/check/antenna/``
   * - ``make check-antenna``
     - the check on the top's final GDS
     - ``antenna.rpt``, ``antenna.status``, ``drc.log``, ``hekat_sfe.lyrdb``
   * - ``make check-antenna-bad``
     - the check on the spoiled case below; passes only if it fails there on the expected net
     - ``bad/``

``ANTENNA_GDS``, ``ANTENNA_TOP_CELL``, ``ANTENNA_DEF``, ``ANTENNA_PORT_DEF`` and ``ANTENNA_OUT`` on the make command line select another GDS, top cell, DEF files and output folder, such as those of a later release. The GDS is named by a file of its path and hash, not as a prerequisite, so that the check never starts the flow. A missing GDS fails it, and the deck runs again only when the GDS, the kit's deck or the generator has changed. The report is written again at every run.

The spoiled case
~~~~~~~~~~~~~~~~

``tests/cases/antenna_bad.py`` writes a small GDS from the kit's ``sg13g2_inv_1`` and ``sg13g2_buf_1``. A block cell holds an inverter whose input ``A`` reaches the block's edge as a short Metal2 stub, and the top places the block twice. In the lower copy the stub is joined to a Metal2 wire of the top whose driver, a buffer's output ``X``, joins it only on Metal3, so that the gate sees a ratio of 740 while Metal2 is etched. The top also holds an inverter on such a wire of ratio 210, and one on a wire of ratio 740 whose driver joins on Metal2. The target passes only if the check exits with 1, fails exactly one net, the lower copy's inverter at ``A`` on Ant.b_Metal2 at a ratio of 740, lists the net of ratio 210 as standing, and the kit's own deck finds no item in the same GDS.

Results on release 1.0
~~~~~~~~~~~~~~~~~~~~~~

``make check-antenna`` ran on 25 December 2026 from 01:32 to 02:03 UTC, with the work tree over commit 1b0d20d, on the merged top GDS of run ``release-1`` (linked into ``build/hekat_sfe/final``) and that run's DEF files. The deck found no item of any rule:

::

  run: check time 1863.89 s, peak memory 4632424 kB
  report: build/hekat_sfe/check/antenna/hekat_sfe.lyrdb, 0 items
  PASS antenna: no item over 220, 0 nets standing

The deck took 31 minutes and 4.6 GB on 4 threads, though it kept little more than one core busy. Each layer's evaluation extracts the nets again with one more layer joined, which took 42 s for Metal1 and over 2 minutes for each layer from Via4 up. An earlier run of the same deck on the same GDS, at 00:03 UTC, took 1,939 s and found nothing either. The time limit of 5,400 s is 2.9 times the run.

To see how close the layout comes to the limit, a copy of the stricter deck with the metal limit lowered to 100 was run once by hand on the same GDS (2,183 s, 4.6 GB), and its report was read by the same script. It found 1,435 nets between 100 and 200, counting a partition net once in each copy, and none over 200.

.. list-table::
   :header-rows: 1

   * - nets
     - count
     - highest ratio
     - at
   * - of the top alone
     - 437
     - 198.8 (Metal4)
     - ``s_axis_tdata[94]`` into ``input195878/A``
   * - inside the partition
     - 768, 192 in each copy
     - 186.3 (Metal4)
     - ``net15107`` into ``u_sched/change_granted[108]`` (D)
   * - of the partition into an SRAM's gate
     - 172, 43 in each copy
     - 176.0 (Metal4)
     - ``u_retry/u_sram_retry.u_macro``
   * - with the gate in a partition, leaving it
     - 39
     - 170.7 (Metal3)
     - ``txq_data[12]`` into ``input13072/A``, in all four copies
   * - with the gate in the top, joining a partition
     - 3
     - 152.0 (Metal5)
     - ``net210913`` into ``rebuffer210913/A``, joining ``u_port2/cfg_wdata[18]``
   * - inside an SRAM
     - 16
     - 133.8 (Metal2)
     - one net in each SRAM

The nets across the edge come no closer than 170.7. That ratio is the same in all four copies and stops growing after Metal3, so it is the partition's own wiring from the pin to its input buffer, counted until the top's side of the net joins at the Metal4 pin. The highest ratio of all, 198.8, is on a net of the top alone, from a port, which counts as no diode, to its input buffer.

``make check-antenna-bad`` passed, its deck run taking 2.2 s and 0.39 GB. The check failed the inverter of the lower block copy at ``A`` on Ant.b_Metal2 to TopMetal2 at a ratio of 740.3, listed the net of ratio 210.4 as standing, found nothing on the upper copy or on the net joined on Metal2, and exited with 1. The kit's deck found no item in the same GDS.

Known limits
~~~~~~~~~~~~

The limits with a diode (Ant.e at 20,000 and Ant.f at 500) can no longer fire in the stricter copy, because every net is judged without a diode and a layer's ratio is 0 once a diode is joined. The kit's own deck is not run on the top by this check. Any diffusion of more than 0.16 um2 on the net counts as a diode, a driver's drain as well as a diode cell, as in the kit's deck. The margin of 220 is applied to the metal ratio only, and a via ratio over 20 fails. Items are gathered into nets by equal ratios and then split by level and net, so two nets of one cell with the same ratios and no name in the DEF can share a line, which then lists the gates of both. The names come from the DEF files given, which must belong to the GDS, while the verdict rests on the deck's report alone. The partition's GDS is not checked alone, but its layout is part of the top's, and its own nets are judged there.
