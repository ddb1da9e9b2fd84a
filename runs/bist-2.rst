Memory BIST on the route-4 netlists
===================================

Run ``bist-2``: ``make bist-sim`` on the final netlists and SPEF files of run ``route-4`` (commit c7b7c52), with the bench, the SDF script and the method of record ``bist-1``. The SDF files are now written with the standard-cell Liberty that sign-off reads (revision 0.1.3). The bench starts the test from the register port as the chip's software would, over all 16 SRAMs through their BIST ports, and reads the result from STATUS and BIST_RESULT.

::

  [sdf] build/bist/hekat_sfe_slow.sdf (Max, scope hekat_sfe_bist_tb.dut): cells 191525/191525 matched (0 not found,
        0 CELLTYPE mismatch); IOPATH 600761 (600761 applied); INTERCONNECT/PORT 464928 (464369 applied, 0 unresolved);
        TIMINGCHECK 586935 (586935 applied); ... parse errors 0; ... 16 infeasible
  STATUS 0x00000af0 after 137 polls, done seen 5175 clk cycles after the start
  PASS memory BIST: STATUS 0x00000af0, BIST_RESULT 0x00000000, all 16 SRAMs
  FATAL: tests/bist/hekat_sfe_bist_tb.sv:237: FAIL memory BIST: STATUS 0x000002f0 (passed 0), BIST_RESULT 0x00008421

.. list-table::
   :header-rows: 1

   * - run
     - corner delays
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
     - 29.7 s
   * - ``good_fast``
     - fast, minimum
     - nothing
     - 0x00000af0
     - 0x00000000
     - 0
     - PASS
     - 25.0 s
   * - ``stuck_slow``
     - slow, maximum
     - one read-data bit in u_port0 retry, u_port1 receive even, u_port2 receive odd, u_port3 transmit
     - 0x000002f0
     - 0x00008421
     - 0
     - FAIL, as required
     - 25.7 s

BIST_RESULT 0x00008421 sets bit 0 (port 0, SRAM 0), bit 5 (port 1, SRAM 1), bit 10 (port 2, SRAM 2) and bit 15 (port 3, SRAM 3), exactly the four SRAMs with the forced bit. The test ends 5,175 ``clk`` cycles after the start at both corners. The SDF files took 13.7 s (slow) and 15.4 s (fast) to write. As in ``bist-1``, the simulator could not fit 16 pairs of negative timing checks together at the slow corner, which were not examined.
