The far end's cut-copy rule on a spoiled transmit side
======================================================

Run ``cutcopy-1``: ``make cutcopy-check`` and ``make cutcopy-replayed-broadcast`` at commit 86346db, on the RTL and bench of release 1.3. Every copy is made under ``build/cutcopy/`` and built by sign-off's bench check there. ``tb/`` and ``rtl/`` are not changed.

The rule
--------

Commit f1f9033 changed the far end's rule for an SDF that meets an open data frame while no NACK has been sent since the last accepted frame. Such an SDF fails ``dut_frames_wellformed`` unless ACKs were withheld in the 4,000 cycles before (a timeout replay) or, since f1f9033, the open frame began while the far end's NACK was outstanding (``rd_cut``). The far end discards the open frame and sends a NACK either way, as the receive rules give (specification, section Sequence numbers).

On the transmit side the specification allows such an SDF in one place only. The data frame in progress when a NACK arrives is cut, and after the last replayed word it resumes at its first unsent word and ends with its EDF (section Transmit and replay). The far end therefore holds a cut copy, begun before the replay, when the replay's first SDF arrives. If the replay starts with a broadcast, the far end accepts it first, which ends the excuse of its NACK. That is the case of peak seed 6 for which f1f9033 was made.

Spoiled case
------------

The spoiled transmit side starts the cut frame again at its SDF after the replay instead of resuming it (``tests/cutcopy/tx_restarts_cut_frame.sed``). In ``sfe_tx`` the branch taken at ``replay_start`` with a data frame open is disabled, so the issuer returns to the frame's own grant and sends its SDF again. This was chosen because it puts an SDF into an open data frame in the situation that ``rd_cut`` covers: after the far end's NACK, inside a replay, with frames accepted since the NACK. The open frame at the far end is then the replayed copy of the cut frame and not the cut copy, so the rule must report it. A wider excuse, such as every frame begun since the far end's last NACK, would pass it.

Workload seed 1 at 8.0 ns, port 0, as the far end saw it (from a copy of the far end with a print added, not part of the check):

.. list-table::
   :header-rows: 1

   * - cycle
     - port 0 lane output
     - far end
   * - 1516 to 1526
     - SDF of a 32-word frame on channel 0 and its first 8 data words, with an FCT and an ACK between
     - lost in a deaf stretch of the workload run
   * - 1523
     -
     - NACK of 9
   * - 1527 to 1529
     - IDLE
     -
   * - 1530 to 1639
     - replayed frames 9, 10 and 11
     - accepted; frame 9 began while the NACK was outstanding
   * - 1640 to 1648
     - replayed SDF and 8 data words of the cut frame
     - opened after frames were accepted, so not a cut copy
   * - 1650
     - the cut frame's SDF again (the design as written sends its ninth data word)
     - ``MISS dut_frames_wellformed at cycle 1650: port 0: SDF inside an open data frame``, NACK of 12

.. list-table:: ``make cutcopy-check``
   :header-rows: 1

   * - copy
     - run
     - expected
     - result
   * - design as written
     - workload seed 1, 8.0 and 7.5 ns
     - pass
     - BENCH PASS at both periods
   * - spoiled transmit side
     - workload seed 1, 8.0 and 7.5 ns
     - first miss is the rule
     - ``MISS dut_frames_wellformed at cycle 1650: port 0: SDF inside an open data frame``; at 7.5 ns the same at cycle 1803
   * - design as written
     - peak seed 6, 8.0 ns
     - pass
     - BENCH PASS
   * - rule before f1f9033 (``tests/cutcopy/rule_before_f1f9033.sed``)
     - peak seed 6, 8.0 ns
     - first miss is the rule
     - ``MISS dut_frames_wellformed at cycle 1210: port 2: SDF inside an open data frame``

The target passed all six cases. It took 453 s with the three scratch builds on a machine shared with other runs, and 2 s for the six runs once the builds were made. In sign-off's own bench runs the spoiled copy also failed workload, errors and peak at the same rule, and nack and restart at other checks. The rule before f1f9033 passed sign-off's twelve runs and failed peak seed 6 as the commit's message gives: the cut copy on port 2 began at cycle 1201, three cycles after the far end's NACK of 0, the replay's broadcast 0 was accepted at 1209, and the replayed SDF that followed met the cut copy at 1210.

What the rule misses
--------------------

``rd_cut`` marks every frame begun while the NACK is outstanding, and that includes the copy of the replay's own first frame. When the broadcast that the NACK names ended inside a data frame, the replay starts at that data frame's SDF (specification, section Transmit and replay), and the broadcast is accepted inside the replayed copy. An SDF that then meets that copy is excused, although it can only come from a transmit side that breaks the rules. The directed case ``+test=replayed_broadcast`` (``tests/cutcopy/replayed_broadcast_test.svh``, joined to a copy of the bench) sends one 32-word frame on port 0 and offers a broadcast once four of its data words have left. The broadcast's SBF leaves after the frame's eleventh data word, and the far end NACKs the broadcast at that SBF. The case checks that the replay's first word is the frame's SDF and that the broadcast's EBF follows inside the copy before any EDF.

.. list-table:: ``make cutcopy-replayed-broadcast``
   :header-rows: 1

   * - copy
     - expected
     - result
   * - design as written
     - pass
     - BENCH PASS; 54 words on the lane, the replay from word 16, the broadcast accepted at word 31, one NACK of the far end
   * - spoiled transmit side
     - first miss is the rule
     - BENCH PASS, so the rule missed it: the SDF again at word 32 is excused and answered by a NACK, the replay and the next restart follow while that NACK is outstanding (SDFs at words 36 and 40), and the frame ends whole at word 73; two NACKs of the far end
   * - spoiled transmit side, rule before f1f9033
     - first miss is the rule
     - ``MISS dut_frames_wellformed at cycle 508: port 0: SDF inside an open data frame``

The target fails, and it stays in as a listed miss of the bench of release 1.3, which is locked. It took 466 s with its three scratch builds. A rule that excused only a frame begun after the NACK and before the first replayed word should pass peak seed 6 and fail this case. That rule was not tried. The bench's workload run still fails the spoiled transmit side, so this transmit fault is found, but a fault that occurs only in this configuration would not be.

Not run
-------

The spoiled copies were run on the RTL only, at the seeds and periods above. The full bench sweep was not run on them.
