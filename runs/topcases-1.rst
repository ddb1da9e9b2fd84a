Bench cases for the stream input, the FCT interval and the register reset
=========================================================================

Run ``topcases-1`` adds directed cases for three rules that the RTL of release 1.4 broke and the RTL of a94b413 keeps: a data frame whose first beat waits before it is routed while its port is disabled and enabled again, FCT_IDLE below a round of counts, and a register reset that reaches the access fields at different times in the core's decode. The cases were written from the specification, the interface manual and the mended rules, and run on the RTL of a94b413 and on a copy with release 1.4's RTL (``sfe_axis_in``, ``sfe_credit``, ``sfe_port``, ``sfe_regs_front``, ``sfe_retry`` and ``sfe_rx`` of ce7a239), each at ``NUM_VC`` = 16 and 4. The bench is that of a9460e8, whose later commits change only comments and one message; sign-off's bench at 288c39c (``build/so-final``) gave the same outcome as at a9460e8.

Stream input
------------

A first beat can wait before routing in the skid register or in the input register. The skid case follows the fault's input: port 1 held in INIT by a silent far end, three broadcasts with mask 0010 so that the third waits in the input register, then an 8-beat frame for port 0 channel 3 whose first beat goes to the skid register. CTRL is written 0x2, then 0x3, and after port 0's link is up, 0x1. The input register case uses a rule breaker's first beat for a channel with no transmit slot. A beat that waits there is dropped in the first cycle of the disable by both RTLs, so that case passes on both. Release 1.4 sends the skid register's frame on lane 0 once port 1 is disabled:

.. code-block:: text

   MISS lane_frame_payload at cycle 45405: port 0 got frame vc 3, 32 words, 4 bytes in last, eop 1, first 2011d21c, expected nothing
   MISS s_axis_waiting_frame_dropped at cycle 45707: skid register: frame still on s_axis 0, 1 frames of port 0 vc 3 on the lane
   MISS s_axis_room_back_after_drop at cycle 45707: port 0 vc 3 room back 77 cycles after port 1 went idle (at 45330, 45407)

The RTL of a94b413 drops the frame and raises the room bit 1 cycle after lane 1 goes idle. With ``NUM_VC`` = 4 the channel has four transmit slots, so the room bit of release 1.4 also comes back within the 16 cycles allowed, and only the frame on the lane fails there.

FCT interval
------------

FCT_IDLE is written on each port while every port is disabled, four values at a time, from 1 to 16. After the link comes up, s_axis carries frames of 64 to 512 bytes for every port and two broadcasts for each port alone, and every far end sends frames. Each port must send at least 3 data frames and both broadcasts in 1,500 cycles. Release 1.4 sends only FCT words at the low values (``FCT_IDLE 1 on port 0: 0 frames, 0 broadcasts, 1446 FCT words in 1500 cycles``).

The far end's FCT repeat check now holds timer repeats of one channel a whole interval apart, at every FCT_IDLE from 1 up, since the mended interval starts once the last round's counts have gone out. It was off below 128 and allowed half an interval. On the RTL of a94b413 it passed in every run, 15,657 bare repeats in ``+test=credit`` among them. Release 1.4 fails it in every run but ``bist`` and ``regreset``, also at the reset value, because its timer runs through the round (``port 0 vc 12 count 5 repeated 2041 cycles after its last repeat, FCT_IDLE 2048``).

A value written while FCT_IDLE is 0 is loaded at once on both RTLs. The first FCT word left 304 cycles after the earliest edge at which a write of 300 can take effect, within the bound of 300 to 308.

Register reset during the decode
--------------------------------

``make regreset-skew`` runs 1,986 trials on ``sfe_regs`` in four states: six choices of the fields that the reset reaches 0.2 ns early, each at 331 reset times around the core's DECODE cycle. On the front end of a94b413 the write of 0x400 to 0x201 was done whole in 1,506 trials and not at all in 480, and nothing else changed. On release 1.4's front end, and on the spoiled copy of ``make regreset-skew-bad``, 6 trials fail, each with ``reg_rst_n`` 8.0 or 8.1 ns after the edge that starts DECODE, so that the early fields are cleared before the sampling edge and the others after it:

.. code-block:: text

   MISS regreset_skew access_addr[9] early, reg_rst_n 8.00 ns after the edge that starts DECODE: CTRL read 00000000 (done 1), port_enable 0000, 0 writes, 0 wrong (), 0 BIST starts
   MISS regreset_skew access_addr[0] early, reg_rst_n 8.00 ns after the edge that starts DECODE: CTRL read 0000000f (done 1), port_enable 1111, 1 writes, 1 wrong (cfg_req 0010 addr 00 data 00000400), 0 BIST starts
   MISS regreset_skew access_wdata early, reg_rst_n 8.00 ns after the edge that starts DECODE: CTRL read 0000000f (done 1), port_enable 1111, 1 writes, 1 wrong (cfg_req 0010 addr 01 data 00000000), 0 BIST starts

Checks seen to fail
-------------------

The checks that release 1.4 passes were run on scratch copies of the RTL of a94b413, each with one change, built by ``scripts/scratch_bench.py``:

.. list-table::
   :header-rows: 1

   * - change
     - check that failed
   * - ``sfe_axis_in``: ``&& !skid_start[p*16 + c]`` left out of ``room_next``
     - ``s_axis_room_held_by_waiting_beat`` (``port 0 room 1111111111111111 after the enable``), and ``s_axis_room_exact``
   * - ``sfe_axis_in``: ``ready <= !hold && ...``, without ``!skid_valid_next``
     - ``s_axis_first_beat_waits_in_skid`` (frame beat 5, tready 1) and ``s_axis_first_beat_waits_in_input_register`` (beat 2, tready 1)
   * - ``sfe_credit``: ``resend_all`` at ``timer <= 16'd1`` instead of ``== 16'd1``
     - ``fct_idle_zero_sends_no_round`` (841 FCT words in 1,000 quiet cycles) and ``fct_idle_loaded_at_once``
   * - ``sfe_credit``: timer reloaded at ``timer == 16'd1`` instead of ``<= 16'd1``
     - ``fct_idle_loaded_at_once`` (no FCT word came in the 700 cycles watched)

Results
-------

Runs of sign-off's bench at 8 ns with ``+runs=3``, the twelve runs of its list and the two groups alone. The 1.4 and ``NUM_VC`` = 4 columns are scratch copies built by ``scripts/scratch_bench.py`` with the same bench.

.. list-table::
   :header-rows: 1

   * - case
     - 1.4, 16
     - 1.4, 4
     - a94b413, 16
     - a94b413, 4
   * - ``+test=restart``, skid register
     - fail (3 of 3)
     - fail (3 of 3)
     - pass
     - pass
   * - ``+test=restart``, input register
     - pass
     - pass
     - pass
     - pass
   * - ``+test=credit``, ``fct_idle_frames_flow``
     - fail (16 of 16 values)
     - fail (FCT_IDLE 1 and 2)
     - pass (5 to 22 frames)
     - pass (19 to 37 frames)
   * - ``fct_idle_loaded_at_once``, ``fct_idle_zero_sends_no_round``
     - pass
     - pass
     - pass
     - pass
   * - ``dut_fct_repeat_has_cause``
     - fail in 10 of 12 runs
     - fail in 10 of 12 runs
     - pass
     - pass
   * - ``+test=waiting_beat`` alone
     - fail
     - fail
     - pass
     - pass
   * - ``+test=fct_interval`` alone
     - fail
     - fail
     - pass
     - pass
   * - ``make regreset-skew`` (front end only)
     - fail (6 of 1,986)
     - fail (6 of 1,986)
     - pass
     - pass

``signoff run signoff/hekat_sfe.toml --only design,bench`` on a9460e8 (``build/so-tb2``): design passed, bench failed 14 of 16 items, with ``+test=errors`` and ``+test=bcast`` failing ``err_count_answers_fit``. The same two runs fail in the same way on a94b413 with the bench of release 1.4 (``build/so-base``), before any change of this run. The receiver of a94b413 sends a NACK when room returns after a refusal, and the far end's view of the DUT's receiver does not yet have that rule, so its ERR_COUNT views drop out. These two misses stay until the far end follows the receiver. Every run with the new cases passed. ``signoff run signoff/hekat_sfe_g133.toml --only design,bench`` at 7.5 ns (``build/so-tb2-g133``) gave the same outcome: ``+test=errors`` and ``+test=bcast`` fail ``err_count_answers_fit`` and the other ten runs pass, the new cases with the same figures (5 frames at FCT_IDLE 1, the first FCT word 304 cycles after the write of 300).

The bench sweep ran on the binary of ``build/so-tb2``. Its ``ci`` set failed 10 of 60 runs, all of them ``+test=errors`` and ``+test=bcast`` with ``err_count_answers_fit`` as above. Its ``full`` set for ``credit``, ``restart``, ``nack``, ``workload`` and ``peak`` passed all 575 runs (seeds, periods from 7.5 to 9 ns and register clock offsets), so the FCT repeat check at a whole interval held at every phase tried. The ``full`` set for ``lengths``, ``resets``, ``regreset``, ``bist`` and ``room_sched``, on the binary of ``build/so-final``, passed all 575 runs too.

The cases add 140 us of simulated time to ``+test=credit`` (256 us to 396 us, the FCT_IDLE cases in the first repetition only). ``+test=waiting_beat`` alone takes 111 us for three repetitions with their bring-up, which bounds what the same cases add to ``+test=restart``. Sign-off gave 72 s for the list in ``build/so-tb2`` and 64 s in ``build/so-final``, against 64 s in ``build/so-base`` before the cases, on a machine whose load varied; its advice is 40 s.

Not run
-------

Coverage, mutants and the netlist runs of sign-off were not run, so the discard marks of ``sfe_axis_in`` may still leave mutants alive. A first beat taken in the very cycle of a disable is not driven. The full sweep of ``errors``, ``bcast`` and ``saturation`` was not run, and the 1.4 copies were run at 8 ns only. The register reset cases run on RTL only.
