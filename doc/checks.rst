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

The runs below were made on 24 December 2026 at 00:25 UTC, at commit 6a2691e, with the layout scripts as they stood, not yet committed, in the work tree that built the databases. Neither level had finished its flow, since global routing had stopped at both. The partition's netlist was written from ``build/sfe_port/route/2_repair.odb`` (00:18, 33,411 cells and SRAMs, 4,946 scan registers), synthesized from the RTL of that commit. The top's was written from ``build/hekat_sfe/route/2_repair.odb`` (23:43 the day before, 48,647 instances with the four partitions). The times are the wall-clock times of the simulator and checker runs, on a machine shared with other builds.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - time
   * - four-state reset, RTL
     - pass, 1,174 cycles checked, links up at cycle 444, frame returned
     - 0.4 s
   * - four-state reset, netlists
     - pass, 1,174 cycles checked, links up at cycle 444, frame returned
     - 1.3 s
   * - four-state reset, ``m_axis_tvalid`` undriven
     - fails as it must, from the first cycle checked (cycle 26)
     - 1.2 s
   * - scan shift, ``sfe_port``
     - pass, chains of 1,236, 1,237, 1,236 and 1,237 registers
     - 0.8 s
   * - scan shift, ``hekat_sfe``
     - **fail**, all 20 chains (see below)
     - 2.3 s
   * - scan shift, partition chain 1 opened
     - fails as it must, chain 1 alone
     - 0.9 s
   * - equivalence, ``sfe_port``
     - pass
     - 6.2 s
   * - equivalence, ``hekat_sfe``
     - pass
     - 6.8 s

Scan shift of the top
~~~~~~~~~~~~~~~~~~~~~

Every chain of the top fails, and no leading one arrives. Chain 19 shows 0 at cycle 87, where the leading one was due, and the chains through the partitions show 0 at cycle 1,236 or 1,237, where theirs was due. No chain shows a 1 while the pattern shifts. The same testbench passes all 20 chains on a netlist written from the top's ``7_stitch.odb`` (``make scan-sim-hekat_sfe CHECK_DB_hekat_sfe=build/hekat_sfe/place/7_stitch.odb``, 3.7 s), so the chains are stitched correctly and are broken later.

In ``2_repair.odb``, ``test_mode`` reaches only ``u_port3``. The ``test_mode`` pins of ``u_port0`` to ``u_port2`` are driven by tie-low cells (``u_port0_15909`` on ``net15909``, ``u_port1_15908``, ``u_port2_15907``). The select pins of the six reset bypass multiplexers (``_1538_`` in ``u_core_reset``, ``_1552_`` in ``u_reg_reset``, and ``_1544_``, ``_1547_``, ``_1541_``, ``_1550_`` in the four partition reset stages) are tied low as well. In shift, the resets therefore come from the synchronizers' second stages, which are scan registers. Once the fill has shifted zeros into them they hold every register of the top and the partitions in reset, so the chains stay at 0. The simulation shows ``u_port0.rst_n`` at 0 in every one of the 12,211 shift cycles.

The ties first appear in ``8_placed.odb``. The placement's repair step ties every net whose simulated logic value is constant, and that value includes the layout constraints' case analysis, which holds ``test_mode`` at 0. The buffered copies of ``test_mode`` are therefore taken for constants, while the port's own net, which no cell drives, is left. The equivalence proof, which holds ``test_mode`` at 0, cannot see the fault.

Equivalence of an older partition netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An earlier run at 00:17 UTC took the partition's final netlist of 23:42, which was synthesized before commit c1c3755 changed ``sfe_rx`` (received words are flushed for 256 cycles after INIT). Against the RTL of commit 6a2691e the proof found a difference at ``lane_tx_data[1]``, with ``u_rx/link_state[0]`` among the suspects, in 35 s. Against the RTL of commit 45a9ade, taken from the repository into a scratch folder, the same netlist was proved equal in 5.3 s. That failure was the layout being older than the RTL, and it is the run in which this check was seen to fail with a difference found.

Known limits
~~~~~~~~~~~~

A mutant of the partition's final netlist of 23:42 with one NAND gate in ``u_sched`` replaced by a NOR gate, run by hand with a budget of 600 s, ended without an answer after 412 s, which the target counts as a failure.
