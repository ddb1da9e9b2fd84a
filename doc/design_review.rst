Hekat-SFE design review
=======================

The plan was reviewed against the requirements before design work began, by readers who had no part in it and worked concrete cases through it. A second reading of the plan raised five more cases (S1 to S5). Each finding below gives the failing case, its severity, the fix now in the specification, and the test or run that covers it. Bench runs are named by their plusargs (the Hekat-SFE test plan describes them).

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 33 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The NACK-to-replay path was counted as 6 cycles but had 7 edges with a registered address, and a broadcast, pending ACK and FCT words or an unfinished data frame could delay the replay far beyond 7 cycles.
     - high
     - The replay-start lookup register drives the SRAM address (6 edges). From the NACK's decode no broadcast or control word may start until the first replayed word has left; the frame in progress is cut at the next word boundary.
     - bench ``test=nack`` (NACK at every word of a frame, during a broadcast, with control words pending); ``FIGURE nack_to_replay_cycles`` in ``test=workload``
   * - R2
     - With 34 words free, a 32-word frame is granted, a broadcast preempts it and 38 words are written over the oldest unacknowledged frame. A lookup keyed on the broadcast's number also starts a replay inside the data frame.
     - high
     - Every grant keeps room for one broadcast; a broadcast needs 4 free words that are not promised. Replay starts at the earliest-started unacknowledged frame, and space is released only up to it.
     - transmit-pipeline model; bench ``test=bcast``
   * - R3
     - FCTs are not retried, so two lost FCTs leave a channel at zero credit for good.
     - high
     - FCTs carry cumulative counts and are sent again after NACKs, timeouts and an idle interval.
     - message model; bench ``test=credit``
   * - R4
     - The top's IR-drop share of 1.2% did not close with the band's load at the far north end and one TopMetal2 strap in the south strip.
     - high
     - Shares of 1.45% (top) and 0.15% (partition); a 70 um south strip with a TopMetal2 strap of each net; the grid sized by analysis with the ten tap points.
     - IR-drop estimate at placement (floorplan manual); sign-off ``ir`` at each level
   * - R5
     - With one transmit slot per channel, a frame for a channel without credit fills its port's beat queue and stops s_axis for every port.
     - medium
     - The registered ``s_axis_room`` vector; a source sends a frame only to a channel with room.
     - bench ``test=credit`` (one channel without credit while the rest run at line rate), ``test=room_sched``
   * - R6
     - 32-bit buffers keep neither the last word's byte count nor the end of packet, so TKEEP and TLAST cannot be rebuilt.
     - medium
     - Frames of at most 32 words, one slot each, with a descriptor; the SDF carries length, byte count and end of packet.
     - bench ``test=lengths`` (every length from 1 to 300 bytes)
   * - R7
     - The 2-bit port field of TDEST names one port, so a broadcast to all ports needs four messages.
     - medium
     - With the broadcast flag, TDEST[3:0] on s_axis is a port mask, and TDEST[5:4] on m_axis the receiving port.
     - bench ``test=bcast``
   * - R8
     - A BIST run started during traffic overwrites buffered frames, and the lanes send zeros with a valid CRC.
     - medium
     - A start is refused unless every port is disabled and idle; while it runs s_axis is stalled and lanes send IDLE; buffers restart empty.
     - bench ``test=bist``
   * - R9
     - A core reset during a register access can tear ``reg_rdata`` or repeat a write on the freshly reset core.
     - medium
     - The core-side read-data register has no reset; a synchronized core-in-reset flag completes the access with read data 0 and no write; requests wait during core reset.
     - bench ``test=regreset`` (a core reset in each cycle of a read and of a write)
   * - R10
     - Four partitions at least 685.49 um wide fix the die width, so 62% utilization may not give the 1.6 to 1 outline.
     - medium
     - The east strip width is the free term; the 951.2 um pitch (ten power slots); aspect ratios from 1.5 to 1.7 accepted.
     - floorplan stage at both levels (floorplan manual); ``make check-floorplan``
   * - S1
     - A broadcast started during a replay takes a number beyond the frames still to be replayed, so the receiver must refuse it, or a renumbering replay delivers a frame twice after a lost ACK.
     - high
     - No new data or broadcast frame starts from the decode of a NACK that starts a replay until the last replayed word has left; replays keep the original numbers.
     - message model; bench ``test=bcast``
   * - S2
     - A reset of one end restarts its numbering at 0, so the far end drops new frames as duplicates, or a NACK loop follows; credit counts no longer match.
     - high
     - Link restart with INIT, READY and ACTIVE; either end's restart clears both ends before any frame is sent.
     - message model; bench ``test=restart``
   * - S3
     - Back-to-back broadcasts inside an open data frame fill the retry SRAM, so the data frame can never end and nothing is released.
     - high
     - The retry space count takes a data frame's whole length at its grant, so broadcasts use only words that are not promised.
     - transmit-pipeline model; bench ``test=bcast``
   * - S4
     - Received broadcasts have no flow control, so with m_axis stalled they are acknowledged and then lost.
     - high
     - A broadcast is accepted only when the top has room to store it; otherwise it is refused without advancing the expected number, and replayed.
     - message model; bench ``test=bcast`` (m_axis held for 1,000 cycles)
   * - S5
     - The room bit still shows room in the cycle after a frame is accepted, and is checked only at a packet's start, so a source obeying it can still block s_axis.
     - medium
     - The room bit is exact from the cycle after a frame's first beat is accepted, is checked at every frame boundary, and frames of different channels may interleave at frame boundaries.
     - bench ``test=room_sched``

Faults found in release 1.4
---------------------------

Release 1.4 was checked at its ports against the specification, the interface manual and the requirements, with ``NUM_VC`` = 16 and 4. Seven faults were found and are mended in release 1.5. Each test below fails on the RTL or constraints of release 1.4 and passes on those of 1.5 (run records protocol-1, topcases-1, scanen-1 and model-1).

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 33 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - A broadcast refused twice for want of room stalls the link: the replay's copy is refused without a NACK, and only the sender's time-out restarts it, so with TIMEOUT = 0 the link stops for good without any fault.
     - high
     - A frame refused for want of room after a NACK is remembered, and a NACK of the expected number is sent one cycle after its room returns (specification, section Sequence numbers).
     - bench ``refusal_as_receiver_recovers``, ``refusal_as_sender_recovers`` (``test=bcast``, alone ``test=refusal``); ``make refusal-old-rule``; link model runs ``link-timeout-off`` and ``link-timeout-off-no-room-nack``
   * - P2
     - A data frame whose first beat waits in the stream input while its port is disabled and enabled again is sent whole.
     - medium
     - The disable is recorded with the beat in every register in which it can wait before it is routed, and the frame is dropped to its end.
     - bench ``s_axis_first_beat_waits_in_skid``, ``s_axis_first_beat_waits_in_input_register``, ``s_axis_waiting_frame_dropped``, ``s_axis_room_back_after_drop`` (``test=restart``, alone ``test=waiting_beat``)
   * - P3
     - FCT_IDLE below the number of channels stops the transmit direction: a new round of counts starts before the last has left, and control words go ahead of frames.
     - high
     - The interval starts once every count of the last round has been sent.
     - bench ``fct_idle_frames_flow``, ``fct_idle_zero_sends_no_round``, ``fct_idle_loaded_at_once`` (``test=credit``, alone ``test=fct_interval``), and the FCT repeat check at every FCT_IDLE from 1
   * - P4
     - The word that moves the link from READY to ACTIVE is dropped: a first FCT leaves its channel without credit, and a first broadcast is taken as stray words.
     - medium
     - That word is decoded, counted and acknowledged as in ACTIVE.
     - bench ``ready_word_fct_counted``, ``ready_word_broadcast_accepted`` (``test=restart``, alone ``test=ready_word``); link model run ``link-timeout-off-no-moving-word``
   * - P5
     - An ignored NACK just after one that starts a replay delays the first replayed word by a cycle each, past 7 cycles with three.
     - medium
     - Only a replay start holds new output.
     - bench ``ignored_nack_replay_latency`` (``test=nack``, alone ``test=ignored_nack``)
   * - P6
     - A register reset during the core's decode can reach the access fields at different times and turn an abandoned write into a write of another register.
     - high
     - The command fields have no reset and change only when an access starts.
     - ``make regreset-skew`` and its spoiled case
   * - P7
     - ``scan_en`` is held by case analysis in both modes, so no mode times it against the tester's 20 ns.
     - medium
     - The shift mode times ``scan_en`` from the tester's budget to every SE and SCE pin, at both levels; the layout flow bounds it in the same way.
     - sign-off ``slack`` in ``shift`` at both levels and grades; ``tests/cases/scan_enable_late.toml`` must fail

Weaknesses of the mended rules
------------------------------

These were found by working cases through the mended rules and are not changed in release 1.5.

.. list-table::
   :header-rows: 1
   :widths: 5 45 7 43

   * - id
     - case
     - severity
     - status
   * - W1
     - After a NACK, a replayed broadcast accepted inside the open cut copy of a data frame ends the NACK's exemption, so the replayed SDF of that frame that follows in the same replay is taken as a delimiter error: ERR_COUNT rises by one, PORT_STATUS[10] is set and a further NACK and replay follow. The NACK on returned room makes this more frequent than in release 1.4.
     - medium
     - The behaviour follows the specification's rule (section Sequence numbers), which the bench's far end keeps as a receiver too, and no frame is lost or delivered twice. A separate exemption for the cut copy would change the protocol and is left open.
   * - W2
     - A NACK sent when room returns can meet the copy of a time-out's replay that is already on the lane, with the same effect as W1.
     - low
     - As W1; it needs a time-out and a refusal within one round trip.
   * - W3
     - A data frame refused at its SDF for want of a receive slot after a NACK is also NACKed when a slot of its channel frees. The far end keeps credit, so only a far end that breaks the credit rule meets it.
     - low
     - The bench meets it in ``test=errors`` (``frame_without_slot_counted`` and the ERR_COUNT views) but bounds no recovery time; the link model does not refuse data frames.
   * - W4
     - A word received in the first cycle of READY after a restart, while the link is cleared, is ignored and does not move the link.
     - low
     - The far end sends INIT words for the whole of its flush after a restart, so a good word other than INIT cannot follow the INIT in that cycle from a far end that keeps the protocol. Stated in the specification, section Link restart.
