Line rate against the order of the ports and the channel limit
==============================================================

Run ``rates-2``: ``make workload-rates`` at commit d208df5, on the RTL of commit a94b413 (the two scratch builds about 8 minutes, the 64 runs 18 s). Two scratch copies of the project under ``build/rates/workload/`` are built by sign-off's bench check, one as committed and one with ``NUM_VC`` = 4 in ``sfe_pkg``. Both add lines that count the s_axis beats and each lane's words in the workload window (``tests/rates/workload_window.sed``) and change nothing else. Each run is the workload run of sign-off's list (Hekat-SFE test plan, section Runs) with one repetition and two plusargs:

- ``+src_order``: ``rotation``, sign-off's, takes the ports with a frame to offer in strict rotation, frame by frame. ``random`` draws the port at random among those with a frame whose channel has room, leaving out the port of the frame before while another port has one. No run needed that exception before the end of its window.
- ``+src_vc_depth``: 8, sign-off's, queues a packet only while its channel then holds at most 8 frames at the source. 0 sets no limit.

The target was run again at commit 852ef07, whose bench and RTL are those of d208df5, and wrote the same table in 8 minutes 46 s. Every run passed every check of the bench but the two line rates, and every run received 16,000 Mb/s at 8.0 ns and 17,066 Mb/s at 7.5 ns. Between 17.7% and 26.5% of the words sent were replays.

.. list-table:: Transmit line rate of the four lanes, seeds 1 to 4 (``build/rates/workload/workload_rates.txt``)
   :header-rows: 1

   * - ``NUM_VC``
     - port order
     - channel limit
     - Mb/s at 8.0 ns (limit 15,800)
     - Mb/s at 7.5 ns (limit 16,853)
     - share of the line
     - s_axis beats a cycle
     - runs under the limit
   * - 16
     - rotation
     - 8
     - 15,877 to 15,890
     - 16,927 to 16,942
     - 99.2 to 99.3%
     - 0.71 to 0.79
     - 0 of 8
   * - 16
     - rotation
     - none
     - 15,873 to 15,890
     - 16,594 to 16,921
     - 97.2 to 99.3%
     - 0.69 to 0.76
     - 1 of 8
   * - 16
     - random
     - 8
     - 13,241 to 14,010
     - 14,421 to 16,014
     - 82.8 to 93.8%
     - 0.61 to 0.65
     - 8 of 8
   * - 16
     - random
     - none
     - 13,272 to 14,702
     - 14,977 to 15,829
     - 83.0 to 92.8%
     - 0.62 to 0.65
     - 8 of 8
   * - 4
     - rotation
     - 8
     - 15,874 to 15,880
     - 16,930 to 16,944
     - 99.2 to 99.3%
     - 0.72 to 0.82
     - 0 of 8
   * - 4
     - rotation
     - none
     - 15,869 to 15,900
     - 16,928 to 16,932
     - 99.2 to 99.4%
     - 0.72 to 0.79
     - 0 of 8
   * - 4
     - random
     - 8
     - 13,366 to 14,014
     - 14,569 to 15,401
     - 83.5 to 90.2%
     - 0.63 to 0.66
     - 8 of 8
   * - 4
     - random
     - none
     - 13,644 to 15,001
     - 14,219 to 15,298
     - 83.3 to 93.8%
     - 0.62 to 0.66
     - 8 of 8

The limits are the specification's 15,800 Mb/s at 8.0 ns, scaled by the bench to 16,853 Mb/s at 7.5 ns. The first row is sign-off's workload. Its seed-1 figure at 8.0 ns, 15,877 Mb/s, is the one that sign-off's bench check of a94b413 prints. Release 1.4 printed 15,884 on its own RTL.

Order of the ports
------------------

In random order the four lanes carried 13,241 to 15,001 Mb/s at 8.0 ns and 14,219 to 16,014 Mb/s at 7.5 ns, 82.8% to 93.8% of the line, in all 32 runs and with either channel limit. The source offered a beat whenever the room rule allowed one, as in rotation, and in the three random runs that the diagnostic copy below counted, every port had frames waiting for three channels or more in every cycle of the window. s_axis took 0.61 to 0.66 beats a cycle and stalled in 0.34 to 0.39 of the cycles, against 0.69 to 0.82 and 0.18 to 0.29 in rotation. At full line with these replays the lanes need about 0.75 beats a cycle of new data.

Each port's beat queue holds 8 beats and is emptied into the transmit SRAM at one word per cycle, a beat in four cycles. While a port's queue cannot take the beat in the input register, ``s_axis_tready`` is 0 for every port (Hekat-SFE interface manual, section AXI4-Stream input). A copy of the bench with a model of each queue (four words in for each beat taken, one out each cycle) and counts per port, built only for this diagnosis and not part of the target, gave these figures for seeds 1 and 2 at 8.0 ns with the limit of 8:

.. list-table::
   :header-rows: 1

   * - port order, seed
     - Mb/s
     - frames taken in the window
     - frames that started with more than 2 beats still in their port's queue
     - stall cycles with more than 4 beats in the waiting beat's queue
   * - rotation, 1
     - 15,877
     - 312
     - 54 (17%)
     - 663 of 663
   * - rotation, 2
     - 15,890
     - 301
     - 62 (21%)
     - 832 of 832
   * - random, 1
     - 14,010
     - 269
     - 76 (28%)
     - 1,054 of 1,054
   * - random, 2
     - 13,494
     - 253
     - 90 (36%)
     - 1,182 of 1,182

Every stall came with more than 4 beats in the waiting beat's queue, in either order, so the stalls are those of a port's queue and not of the room rule. In rotation, three frames for the other ports pass between two frames of a port, which is about the 32 cycles that its queue needs for a frame of 8 beats. A random order sends a port its next frame after a single frame for another port more often, s_axis then waits for that port's queue, and the other ports' queues empty meanwhile. The cycles lost are not made up later, since the lanes need about 0.75 beats a cycle and s_axis then carried 0.61 to 0.66. Keeping the line under any port order would need a deeper input queue per port.

Channel limit
-------------

In rotation without the limit, 15 of the 16 runs stayed over the limit. The run under it was ``NUM_VC`` = 16, seed 1 at 7.5 ns, at 16,594 Mb/s (97.2%), where port 3 sent 91.0% of its line. The diagnostic copy counted port 3 with frames waiting for fewer than three channels in 968 of the window's 3,000 cycles, and the other ports never. This is the channel rule of run rates-1: with one transmit slot a channel carries a frame about every 2 *n* + 16 cycles, so a port needs frames for three channels or more. At ``NUM_VC`` = 4 each channel has four transmit slots, and the limit made no difference in these runs.

Seed 22 at 8.0 ns, the run that first showed the channel rule, passes on this RTL and bench without the limit (15,869 Mb/s by hand on the same scratch bench, 15,866 with it). The source and the RTL have both changed since release 1.2, and why seed 22 no longer fails was not examined. Seed 1 at 7.5 ns now shows the same case.

The table's script
------------------

``tests/rates/workload_rates.py --from-logs`` judged a copy of this run's logs under ``build/rates/workload-bad/``, with the ``tx_line_mbps`` figure removed from one log, ``rx_line_mbps`` written as ``17,066`` in another, the settings line of a random run changed to rotation in a third, and a fourth log deleted. It exited with 1:

.. code-block:: text

   FAIL vc16-rotation-depth8-8ns-seed1: no FIGURE tx_line_mbps (...)
   FAIL vc16-random-depth0-8ns-seed3: bench ran num_vc 16, rotation, depth 0 (...)
   FAIL vc4-rotation-depth0-8ns-seed4: no log (...)
   FAIL vc4-random-depth0-7.5ns-seed2: unparsed or repeated line: FIGURE rx_line_mbps 17,066; no FIGURE rx_line_mbps (...)
   60 of 64 runs measured, 4 failed

The first version of the random order never sent two frames in a row to one port. At the drain the last port with frames then waited for ever, and 22 of the 32 random runs failed ``traffic_drains``. The target failed on them as a failed check other than the line rates, and the order now repeats a port only when no other port has a frame to offer.

The twelve runs of sign-off's list in the scratch copy at ``NUM_VC`` = 16 printed, apart from the added count lines and the simulator's closing lines, the same lines as a scratch copy of a94b413 without these changes. The runs ``+test=errors`` and ``+test=bcast`` failed ``err_count_answers_fit`` in both copies. That failure lies outside this run and was not examined.

Not run
-------

- The netlist. The runs are on the RTL.
- ``NUM_VC`` = 8, seeds beyond 4, the peak run's traffic in random order, a source with gaps on s_axis, and port orders other than the two.
- A NACK rate or frame lengths other than the workload's (one NACK about every 500 cycles per port, packets of 128 to 1,024 bytes).
- A deeper input queue. It would be a new feature, and no RTL was changed.
