Port disable before routing and register reset during decode
============================================================

Run ``topfix-1`` mends two faults of release 1.4 at the top, in ``sfe_axis_in`` and in the register port's crossing, and checks that the rest of the top still behaves and synthesizes as before. The figures below come from the RTL of 336b037, against 54b8eda. Later commits of the branch change only documents.

Frame taken before a disable
----------------------------

A data frame whose first beat waited in the skid register while its port was disabled and enabled again was sent whole. ``sfe_axis_in`` recorded a disable for a frame only once its first beat had been routed (``frame_open``), and judged a first beat that had not been routed by the enable of the cycle in which it left the input register (``beat_dropped``). Before routing, a beat can wait in two registers. A data beat in the input register is dropped in the first cycle in which its port is disabled, because its drop needs neither room nor queue space, so that register cannot carry a beat through a disable. The skid register can, for as long as the input register holds a beat that cannot move on, such as a broadcast whose port has no room in its broadcast queue. After routing, the disable flushes the port's beat queue and ``frame_discard`` drops the rest of the frame, which was already right.

Each of the two registers now has a discard mark. The skid register's mark is set when the beat is taken while its port is disabled, or in any cycle in which it waits with its port disabled. The mark follows the beat into the input register, and a marked data beat is dropped like one whose port is disabled, which sets ``frame_discard`` for the rest of its frame. While the marked first beat waits, it holds its channel's ``s_axis_room`` bit at 0 as any waiting first beat does, and the bit rises after the beat is dropped. The interface manual (section Port enable and the table of requests that meet) now states this. The marks add two flip-flops.

Register reset during the core's decode
---------------------------------------

The front end cleared ``access_we``, ``access_addr`` and ``access_wdata`` with ``reg_rst_n``, while the core samples them at the ``clk`` edge that ends DECODE. A reset that reaches some of these bits before that edge and others after it turns the abandoned access into another one. The fields now have no reset and load only when the front end starts an access. The core reads them in DECODE and, for port accesses, in PORT_READ. When ``access_req`` falls, the core samples them for the last time at most six ``clk`` edges later, and its acknowledge falls at the seventh (56 ns at 8 ns). After ``reg_rst_n`` the front end can start an access no earlier than the fifth ``reg_clk`` edge after release, so at least 400 ns after the reset asserted, and by then the core is idle with its acknowledge low. The sign-off crossing entry's reason for these fields is now true under ``reg_rst_n`` alone and is unchanged. The specification (sections Clocks, resets and modes, and Top level) and the interface manual (section Register port) state that an abandoned write is done whole or not at all.

Fields without a reset start unknown. The core reads them only after a synchronized request, which the front end raises at the same edge as it loads them, so no control output depends on them before the first access. ``make xcheck-rtl`` passed (``PASS control outputs known in all 1174 checked cycles``).

Checks
------

Two throwaway testbenches, not part of the project, ran in the simulator. The first drove ``sfe_axis_in`` alone through the fault's sequence: a broadcast for port 1 held in the input register with no broadcast room, an 8-beat frame for port 0 channel 3 with its first beat in the skid register, port 0 disabled for 10 cycles and enabled again, then port 1 disabled. The second drove ``sfe_regs`` alone with a write of 0x400 to port 1's TIMEOUT (0x201) and ``reg_rst_n`` asserted at 247 times from 0 to 320 ns after the request, each followed by a read of CTRL that was up when the reset ended. On the old front end, the skew was imitated by forcing ``access_addr[9]`` to 0 3 ns before the reset.

.. list-table::
   :header-rows: 1

   * - check
     - 54b8eda
     - this branch
   * - disable sequence, words of the dropped frame on port 0's ``txq``
     - 32 (the whole frame)
     - 0, and a later 2-beat frame gives its 8 words
   * - disable sequence, ``s_axis_room`` of port 0 channel 3 after the enable
     - 0 until the frame was routed
     - 0 until the beat was dropped, then 1
   * - reset sweep, writes of TIMEOUT done whole, other registers changed
     - 187 of 247, none
     - 204 of 247, none
   * - reset sweep with the skew imitated, other registers changed
     - CTRL from 1111 to 0000
     - not applicable, since no reset reaches the fields
   * - ``signoff run --only design``
     - not run
     - PASS, 14 of 14 items
   * - ``signoff run -j 2 --only bench`` (8.0 ns, 12 runs)
     - not run
     - PASS, 16 of 16 items; 15,884 Mbps transmit, 16,000 Mbps receive, replay 6 cycles
   * - bench binary at 7.5 ns: regreset, resets (seed 7, random reset values), restart, workload
     - not run
     - BENCH PASS each; workload 16,942 Mbps transmit, 17,066 Mbps receive, replay 6 cycles
   * - ``make xcheck-rtl``
     - not run
     - PASS, 1,174 cycles
   * - ``make synth-top`` (2 threads): cells, flip-flops, clock gates
     - 26,940, 12,257, 127
     - 27,134, 12,259, 135
   * - ``make synth-top``: area, estimated slack at 7.5 ns
     - 743,728.2 um2, +0.05 ns
     - 744,876.7 um2, +0.03 ns

The bench figures equal those recorded for release 1.4 at both grades. The 45 field flip-flops, now without reset, went behind eight clock gates of ``reg_clk`` that synthesis added. The estimated worst path is in ``sfe_axis_out`` in both runs. In the synthesis timing report the worst path into a discard mark ends at the input register's mark, from the input register's own fields, with +0.727 ns.

Not run or not covered
----------------------

The testbench has no case yet for either fault; those tests are written apart from the RTL and must be run on the merged branch. A first beat taken in the very cycle in which its port is disabled is also marked. A source that keeps to ``s_axis_room`` can meet that case only in the first cycle of a disable, and no run above reached it. The crossing check needs the final netlist and was not run. Coverage, mutants, simulation of the netlists, equivalence, the four-state check on netlists and the layout were not run. The new lines may leave mutants alive until the bench has a case for a disable while a beat waits in the skid register.
