Memory BIST on the final netlists
=================================

Run ``bist-1``: ``make bist-sim`` with the bench and make include of the work tree on top of commit 8d219a4. The netlists and SPEF files are the final ones of both levels from the layout build of commit a85981f (``build/sfe_port/final/sfe_port.v`` of 2026-12-24 06:43 and ``build/hekat_sfe/final/hekat_sfe.v`` of 06:49), the layouts of sign-off run ``signoff-1``.

The top's netlist was simulated with the partition's netlist in its four places, the kit's Verilog models of the standard cells and of the SRAM (its timing form, not the functional one), and no RTL apart from the package ``sfe_pkg``, which gives the bench the register addresses. The clock gates use the kit's model of ``sg13g2_slgcp_1`` as well, since the simulator drives its delayed inputs from the timing checks. The bench drives only the register port, as the chip's software does: both resets for 400 ns, then a read of ID, CTRL and STATUS, a write of 1 to BIST_CTRL, reads of STATUS until STATUS[9] (done) is set, and a read of BIST_RESULT. The lanes and both streams are idle, ``scan_en`` and ``test_mode`` are held low, and the core and register clocks run at 125 MHz and 20 MHz with unrelated phases. The run passes when STATUS shows done, passed and not refused, BIST_RESULT is 0, and ``s_axis_tready`` stays low at least until the last poll that still found the run going.

Delays
------

The simulations use the corner delays. The router's timer wrote one SDF file for each corner from both final netlists, linked flat, and both final SPEF files, the partition's read once at each of ``u_port0`` to ``u_port3``, with the capacitance scaled by 1.12 at the slow corner and 0.88 at the fast corner as sign-off scales it, and with the functional constraints (``scan_en`` low). The slow file was annotated as the maximum delays and the fast file as the minimum delays. Each of the file's 188,581 cell entries was matched, every IOPATH and timing check row was applied, and the 559 interconnect rows that were not applied end at the top's output ports. Timing checks were on, and a violation at a flip-flop or clock gate makes its output unknown.

Three details of the files:

- The SRAM's Liberty has no arc from ``A_BIST_CLK`` or ``B_BIST_CLK`` to the read data, so the SRAM model would keep its own 1 ns there. Both clocks of a side switch together, so the simulator would take that shorter delay for every read and hide the 6.5 ns access time. The SDF script copies each functional clock's access arc to the BIST clock of the same side (1,024 rows), since both pins are on the same clock net in this design.
- The timer writes 0 for arcs that its timing leaves out: 32,041 reset-to-output arcs and 8,981 arcs held by constants. Reset is asserted only at the start, so these do not bear on the result.
- The simulator reported 16 negative timing-check pairs at the slow corner that it could not fit together, and none at the fast corner. Which instances they are was not examined. The SRAM model's own checks report but do not corrupt data, so they count only through the violation total, which was 0.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - corner
     - forced
     - STATUS
     - BIST_RESULT
     - timing violations
     - verdict
     - run time
   * - ``good_slow``
     - slow, maximum
     - nothing
     - 0x00000af0
     - 0x00000000
     - 0
     - PASS
     - 16.8 s
   * - ``good_fast``
     - fast, minimum
     - nothing
     - 0x00000af0
     - 0x00000000
     - 0
     - PASS
     - 17.1 s
   * - ``stuck_slow``
     - slow, maximum
     - four read data bits
     - 0x000002f0
     - 0x00008421
     - 0
     - FAIL, as required
     - 14.9 s

Writing the two SDF files took 12.4 s and 11.5 s, and the whole ``make bist-sim`` took 72.7 s with 2 threads, on a machine shared with other jobs (an earlier call of the same target took 58.6 s). In each run the start was seen in STATUS in the first poll, done was seen 5,175 ``clk`` cycles after the start (137 polls), and ``s_axis_tready`` rose 15 or 16 cycles after the poll that last found the run going.

The stuck-at run forces one bit of ``B_DOUT`` (the read data of the SRAM's read port) at the macro pin, a different SRAM in each partition: bit 3 of ``u_port0``'s retry SRAM to 0, bit 12 of ``u_port1``'s first receive SRAM to 1, bit 21 of ``u_port2``'s second receive SRAM to 0, and bit 30 of ``u_port3``'s transmit SRAM to 1. BIST_RESULT reads 0x00008421, which is bits 0, 5, 10 and 15 (bit 4*p* + *i*), exactly these four SRAMs, and STATUS[11] is 0. The make target requires that run to end with status 1, that exact value and the decoded list.

Log excerpts
------------

``good_slow``::

  [sdf] build/bist/hekat_sfe_slow.sdf (Max, scope hekat_sfe_bist_tb.dut): cells 188581/188581 matched
        (0 not found, 0 CELLTYPE mismatch); IOPATH 595252 (595252 applied); INTERCONNECT/PORT 462604
        (462045 applied, 0 unresolved); TIMINGCHECK 585535 (585535 applied); ... parse errors 0; ... 16 infeasible
  resets released at 400000 ps
  STATUS 0x000001f0 after the start, cycle 257
  STATUS 0x00000af0 after 137 polls, done seen 5175 clk cycles after the start
  BIST_RESULT 0x00000000
  failed SRAMs: none
  start in cycle 219, running last seen by the poll issued in cycle 5325, s_axis_tready first high in cycle 5341
  PASS memory BIST: STATUS 0x00000af0, BIST_RESULT 0x00000000, all 16 SRAMs
  [tchk] timing checks (notifier x-injection ON, unit 1ps): 0 violation(s) on 0 instance(s)
  run time 16.75 s, peak memory 754904 kB

``stuck_slow``::

  forced u_port0 retry B_DOUT[3] to 0, u_port1 receive even B_DOUT[12] to 1,
  forced u_port2 receive odd B_DOUT[21] to 0, u_port3 transmit B_DOUT[30] to 1
  resets released at 400000 ps
  STATUS 0x000001f0 after the start, cycle 257
  STATUS 0x000002f0 after 137 polls, done seen 5175 clk cycles after the start
  BIST_RESULT 0x00008421
  failed SRAMs: u_port0 retry, u_port1 receive even, u_port2 receive odd, u_port3 transmit
  FATAL: tests/bist/hekat_sfe_bist_tb.sv:237: FAIL memory BIST: STATUS 0x000002f0 (passed 0), BIST_RESULT 0x00008421
  [tchk] timing checks (notifier x-injection ON, unit 1ps): 0 violation(s) on 0 instance(s)
  run time 14.89 s, peak memory 760660 kB

Checks made while the bench was written
---------------------------------------

The same bench ran first without delays (the kit's models in their functional form, specify blocks off) and passed and failed in the same way, in 1.9 s a run. These runs are not part of the make target.

To see that the delays take effect, the good run was repeated at the slow corner with a faster core clock, set through the bench's parameter ``CLOCK_HALF_NS``. At 6 ns every SRAM failed (BIST_RESULT 0x0000ffff, 295 timing violations). At 7 ns the read capture ``u_rxbuf/odd_capture[21]`` missed setup by 6 ps in every partition, and STATUS[11] and BIST_RESULT read unknown. The BIST read path therefore has just under 1 ns of margin at 8 ns in this simulation, which has neither the 5% OCV nor the clock uncertainty of sign-off.

A copy of the bench that forced ``s_axis_tready`` high for 100 ns in the middle of the run failed with ``s_axis_tready high in cycle 2488 while the run was going``, so that check is seen to fail too.

The first version of the bench asserted the resets 10 ns after both clocks had started. Its runs had 94 (slow) and 912 (fast) setup violations in the first clock cycles, all while the resets were asserted, on data still settling from the unknown start. The clocks now start 100 ns into the resets, and the make target requires no violation at all in the good runs.

Not covered
-----------

- One March run only. A refused start, a start while running, the IDLE words on the lanes and the empty buffers after the run are not checked here. The RTL testbench checks them.
- The forces are on the read data only. Faults in addresses, write data or the BIST controls, and coupling faults between cells, were not tried.
- Only the functional mode, with scan enable and test mode low, at the slow and fast corners. The typical corner was not run.
- The known setup miss at the top (``u_axis_out``, -0.106 ns in sign-off) is on the m_axis path, which stays idle in this bench.
