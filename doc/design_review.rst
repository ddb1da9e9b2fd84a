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
     - No new data or broadcast frame starts from a NACK's decode until the last replayed word has left; replays keep the original numbers.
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
