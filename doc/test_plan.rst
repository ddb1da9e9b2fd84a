Hekat-SFE test plan
===================

The top-level testbench ``hekat_sfe_tb`` checks ``hekat_sfe`` from its ports alone, against the Hekat-SFE specification and the Hekat-SFE interface manual. It places the design once as ``dut`` and drives every port: four lanes, both AXI4-Stream directions, the mass-memory bus and the register port. It never looks inside the design, overrides no parameter and writes no file. It runs in the simulator with ``--binary --timing`` and takes ``+period_ns`` for ``clk``. ``reg_clk`` runs at 50 ns and starts to toggle 7.3 ns after time 0, plus ``+reg_phase_ns`` (0 if absent). At 8 ns the rising edges of ``reg_clk`` fall at four places in the ``clk`` cycle, 2 ns apart, so offsets from 0 to 2 ns reach every phase between the clocks; at other periods the two clocks drift through the phases. Every run prints one line per check and ends with ``BENCH PASS`` only if no check failed.

Structure
---------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - part
     - job
   * - far end (one per lane)
     - A behavioural SpaceFibre endpoint written from the specification, section Link protocol: link restart with INIT, READY and ACTIVE; data and broadcast frames with CRC-16 and sequence numbers, preemption of its own data frames by broadcasts; ACK, NACK and FCT with cumulative counts; retry store in line order, replay after a NACK or its own timeout, resumption of a cut frame; receive slots freed after a set delay, and a broadcast store of a set size whose entries free after a set delay, with the refusal rule of a receiver. It injects errors on request (below), checks every word that the lane output carries, and keeps its own count of the frames that it made the DUT discard (section ERR_COUNT).
   * - reference model
     - The frames that each lane must carry for what s_axis took, the beats that m_axis must deliver for what the far ends sent, the register values that the bench can predict, and the receive rules by which the DUT discards frames, which give ERR_COUNT.
   * - AXI4-Stream source
     - Cuts packets into frames of 8 beats and presents the first beat of a frame only to a channel whose ``s_axis_room`` bit is 1 in that cycle. Ports, and the channels of a port, that have a waiting frame and room are served round robin. Frames of different channels interleave at frame boundaries; broadcast beats may stand between two beats of a frame.
   * - monitors
     - Per-cycle checks of the outputs, listed below.

Checks made in every run
~~~~~~~~~~~~~~~~~~~~~~~~

Outputs are judged from the first clock edge on which a reset has acted.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - output
     - check
   * - lane outputs
     - Every word is a data word or a control word with a known code, a correct CRC-8 and zero reserved bits; channels are below ``NUM_VC``. IDLE words in reset, while a port is disabled and while BIST runs. Frames are well formed, have a correct CRC-16, come in sequence order, respect the far end's credit (no frame for a channel without a free slot, no FCT count above the slots) and the retry window (at most 64 frames and 512 words unacknowledged). A frame accepted by the far end equals the next frame that s_axis took for that port and channel; a broadcast equals the next one for that port. ACKs and NACKs name frames that were sent. With strict checking, a NACK or a replay without a cause, and a missing ACK after the far end's timeout, fail.
   * - NACK to replay
     - For a NACK sent while no replay is under way, the first start word from the third cycle after the NACK on must be the first word of the earliest frame that the far end has not accepted, at most 7 cycles after the NACK word was at the lane input. A replay must keep sequence order to its end.
   * - m_axis
     - ``m_axis_tvalid`` is 0 in reset; a beat held without ``m_axis_tready`` does not change or fall. Data beats of one port and channel come in order with the expected data, TKEEP and TLAST, bytes outside TKEEP are 0, and the beats of one frame are contiguous. Broadcast beats carry TDEST {1, port, 0}, TKEEP 16'h00FF, TLAST and upper bits 0, in the order of the far end's broadcasts.
   * - s_axis
     - ``s_axis_tready`` is 0 in reset and while BIST runs. ``s_axis_room`` is 0 for a channel from the cycle after the first beat of a frame filled its last slot until the far end has seen that frame's data words (one cycle of margin for the slot release).
   * - mass-memory bus
     - ``mm_bus_out`` equals ``mm_bus_in`` of two cycles before, and 0 while the core is in reset (a bench model of the two-stage reset release).
   * - register port
     - ``reg_rdata`` is 0 while ``reg_ack`` is 0 and on write acknowledges, and does not change while ``reg_ack`` stays 1 (checked on every ``reg_clk`` edge); ``reg_ack`` rises only after a request, falls only after the request falls, and falls at once when ``reg_rst_n`` asserts. Every third access keeps ``reg_req`` up for two more register cycles after the acknowledge, and ``reg_ack`` must stay 1 meanwhile (not in the workload run, whose window this would move). Reads of fixed, reset and written values equal the reference model.
   * - FCT words
     - A count that a channel has already sent is sent again only after a cause: a NACK of the DUT or a replay timeout since the channel's last FCT, or the FCT_IDLE timer. A timeout is seen as ACKs withheld by the far end, or as a frame replayed with no NACK of the far end in the 2,000 cycles before. The timer's interval starts only once every count of its last round has gone out, so its resends of one channel lie at least a whole interval apart, however long the round robin delayed each. Two repeats without a NACK or timeout that lie closer than the lowest FCT_IDLE since the earlier one fail ``dut_fct_repeat_has_cause``, at every FCT_IDLE from 1 up. The run prints how many repeats had no NACK or timeout before them and how many of those the timer cannot explain.
   * - replay order
     - After a timed NACK that names a frame already sent, from the first replayed word until the replayed end word of the highest number sent before the replay, no end word with a higher number may leave (``replay_hold_line_order``).
   * - at the end
     - Every frame and broadcast sent in either direction has been delivered exactly once; STATUS shows the ports linked and idle, PORT_STATUS shows ACTIVE without a replay, VC_STATUS shows full credit and empty slots.
   * - ERR_COUNT
     - At the end of the run each port's ERR_COUNT equals the far end's count (``err_count_quiet``). The DUT's ACK and NACK words must fit the far end's view of its receiver, and no view may be dropped for want of room (``err_count_answers_fit``). The run prints each far end's count by case.

Error injection
~~~~~~~~~~~~~~~

Toward the DUT a far end can flip a bit of one frame word, drop a word (data, SDF, EDF, SBF or EBF), give a word a wrong K-flag pattern, put a control word with a bad CRC-8 inside a frame or between frames, lose its own FCTs, withhold or delay ACKs, send a NACK outside the unacknowledged frames, send an FCT count above the slots, restart its link, and go deaf for a while (frame words toward it lost) before a NACK of everything since. It can also send an SDF whose length names one word more or fewer than the frame carries, with both CRCs good over the words sent, place its broadcasts at a chosen word of its data frames, send only IDLE or only INIT words, and NACK the next number in the second word of a new link. On its own receive side it can damage one received data word, NACK at a chosen word of a data or broadcast frame, lose the DUT's ACKs or FCTs, hold receive slots and refuse broadcasts for want of room. It can also place NACK words at chosen cycles, turn its replay timeout off, send its READY word with ``lane<p>_rx_valid`` = 0, and start a new link with a chosen channel's count or with a broadcast.

ERR_COUNT
~~~~~~~~~

Each far end passes every word that it puts on the lane, in the cycle in which the DUT samples it, through the receive rules of the reference model (specification, section Sequence numbers). It does so from the cycle in which it enters ACTIVE until the link is cleared or the DUT is reset or disabled. The model holds the DUT's data frame and broadcast, each open or being dropped after an error, the expected number, and whether a NACK has been sent since the last accepted frame. The far end counts the discarded frames as follows.

.. list-table::
   :header-rows: 1
   :widths: 62 38

   * - words from the far end
     - count
   * - a K-flag misuse, a control word with a bad CRC-8 or a third message word inside a frame; an EDF inside an open broadcast; an EBF while only a data frame is open
     - one for each open frame, so two for a broadcast inside a data frame
   * - a bad CRC-16, or a word count other than the start word's, at an end word
     - one, and two at the EBF of a broadcast inside a data frame
   * - a sequence error at an end word, as for the frames still in flight after a NACK
     - one; at an EBF the data frame around the broadcast stays open
   * - with no NACK sent since the last accepted frame, an SDF inside an open data frame or broadcast, or an SBF inside an open broadcast
     - one for each open frame; for the SBF the broadcast alone, and a data frame around it stays open
   * - an SDF for a channel without a free receive slot
     - one
   * - a data word, end word or K-flag misuse while no frame is open; any word of a frame that is being dropped; a bad CRC-8 outside a frame; a duplicate; a refused broadcast; after a NACK, an SDF inside an open frame or an SBF inside an open broadcast (the cut copy)
     - none

Two outcomes depend on the top and cannot be seen on the lane: whether a receive slot is free at an SDF, and whether a broadcast finds room at its EBF. A slot is taken as free while the DUT's latest FCT count for the channel exceeds the frames committed on the channel since the link came up, since the count only rises. Otherwise, and at every EBF that would be accepted, the far end keeps both outcomes as separate views. A view in which a frame was refused for want of room after a NACK owes a NACK of the expected number with no time limit, since the lane does not show when the room returns, until a frame is accepted or that NACK arrives. A view is dropped when an ACK or NACK of the DUT is not one that it owes, or when it still owes an answer for a word 20 cycles before an IDLE word of the DUT (control words go out ahead of IDLE) or 800 cycles before the present one. A read is judged only when every view left gives the same bounds, and the bench waits up to 900 cycles for that. Views that still differ then owe no answer that could tell them apart, and they differ only in ERR_COUNT. The read is then judged against the views whose bounds hold its value, and the others are dropped, so that later reads keep to the same outcomes. A value that no view holds fails. This happens where an SDF meets the read of the channel's last frame out of its slot: the specification gives no time from that read to the next FCT or to m_axis, so either outcome is allowed (``+test=bcast`` seed 9 at 8 ns and 1 ns, port 3 channel 13 at cycle 10343, once in the 292 runs of the last sweep of four tests).

A port register read samples at the sixth ``clk`` edge after E0, or the seventh where the crossing takes one more edge, and E0 lies between the first register edge of the access and the third before its acknowledge (interface manual, section Register port). A discard is taken to reach ERR_COUNT one to eight cycles after the DUT samples the word that decides it. A read must therefore lie between the far end's count of the discards that are surely counted at the earliest sample edge and the count of those that may be counted at the latest. A clearing write has a window of its own, found in the same way, and keeps the discards that may fall in or after it. At quiet points the two bounds are equal. The run prints how many reads allowed one value and the widest range allowed.

The check of each case below reads ERR_COUNT before and after the case and compares its rise with the rise of the far end's count, so that a case is judged alone whatever came before it on the port. ``err_count_counts``, ``err_count_clears``, the reads among discards and the checks at the end of each run compare the whole count.

.. list-table::
   :header-rows: 1
   :widths: 36 10 54

   * - check
     - run
     - case, with traffic on the port
   * - ``err_count_crc_data_word``, ``err_count_crc_broadcast_message``, ``err_count_crc_edf``
     - ``errors``
     - A bit flip in a data word, a message word or an EDF's CRC-16.
   * - ``err_count_lost_sdf``, ``err_count_lost_edf``, ``err_count_lost_data_word``, ``err_count_lost_sbf``, ``err_count_lost_ebf``
     - ``errors``
     - The word lost on the lane. The data and end words that follow a lost start word count nothing.
   * - ``err_count_kflag_data_word``, ``err_count_kflag_message_word``, ``err_count_kflag_sdf``
     - ``errors``
     - A K-flag misuse inside a frame, and one on an SDF, which arrives between frames and counts nothing, as do the words after it.
   * - ``err_count_crc8_in_frame``, ``err_count_crc8_between``, ``err_count_crc8_between_seen``
     - ``errors``
     - A control word with a bad CRC-8 inside a frame, and one between two frames of a running far end, which causes no NACK and no count.
   * - ``err_count_sdf_one_word_fewer``, ``err_count_sdf_one_word_more``, ``err_count_lost_message_word``
     - ``errors``
     - A word count that differs from the start word's.
   * - ``err_count_nested_lost_ebf_before_data``, ``err_count_nested_lost_ebf_before_edf``, ``err_count_nested_crc_message_word``, ``err_count_nested_lost_message_word``, ``err_count_two_at_once``
     - ``errors``
     - A broadcast placed inside a data frame loses its EBF, so that a data word or the EDF meets it open, or has a bit flip or a lost message word. Each discards two frames at once. The last two use data frames of 24 to 32 words, so that the replay would cut a data frame left open.
   * - ``err_count_nested_lost_sbf``
     - ``errors``
     - The SBF of a broadcast inside a data frame is lost, so that its EBF meets the open data frame, which is discarded.
   * - ``err_count_lost_ebf_before_sbf``, ``err_count_nested_lost_ebf_before_sbf``
     - ``errors``
     - A broadcast loses its EBF and the next SBF meets it open, alone and inside a data frame. The broadcast alone is discarded.
   * - ``err_count_lost_sdf_one_word_frame``
     - ``errors``
     - The EDF of a one-word frame arrives outside a frame and counts nothing.
   * - ``err_count_frames_in_flight``, ``err_count_in_flight_seen``
     - ``errors``
     - A bit flip in a one-word frame among one-word frames. The frames that end before the replay count as sequence errors.
   * - ``err_count_counts``, ``err_count_clears``
     - ``errors``
     - Port 0 after its first cases, and after a clearing write.
   * - ``err_count_read_while_counting``, ``err_count_clear_while_counting``, ``err_count_clear_met_discards``
     - ``errors``
     - The far end sends an SDF and a word with a wrong K-flag pattern in turn, so that a frame is discarded every second cycle, while ERR_COUNT is cleared and read six times, a cycle apart in phase. Discards must fall within the windows of the writes and of the reads. On a scratch copy of the RTL in which a discard in the clearing write's cycle kept the write from clearing, three of the six reads failed.
   * - ``frame_without_slot_counted``
     - ``errors``
     - One frame without credit on port 3 channel 1 while m_axis is held. The frame and its replay after the NACK are both refused.
   * - ``err_count_duplicates``, ``error_counted_once``
     - ``errors``
     - Section Directed cases for coverage and mutants.
   * - ``err_count_refused_broadcast``
     - ``bcast``
     - m_axis held while the far ends send broadcasts and short frames. Refused broadcasts and duplicates count nothing, and the frames that follow a refusal count as sequence errors.
   * - ``err_count_seen_`` and a case
     - ``errors``, ``bcast``
     - Each case of the first table was met on some port: in ``errors`` all but the refused broadcast, in ``bcast`` the refused broadcast, the sequence error and the duplicate.

Runs
----

Each run is named by its plusargs. The bench's own generator is seeded from ``+seed`` (1 if absent) and the test name, so runs repeat exactly.

A run repeats its test ``+runs`` times (1 if absent). Repetition *k* takes the seed ``+seed`` + *k* - 1 and the ``reg_clk`` offset ``+reg_phase_ns`` + 0.667 (*k* - 1) ns. Between two repetitions both resets are held low while ``reg_clk`` moves to the next offset through half periods lengthened by at most 0.2 ns, so that no ``reg_clk`` period leaves 1% of 50 ns and ``clk`` keeps its period. The next repetition starts on a falling ``clk`` edge with new far ends, source, reference model and monitors and a reseeded generator, as a run starts at time 0. Repetition *k* therefore equals a run with ``+seed`` and ``+reg_phase_ns`` set to its own values: with ``+runs=3`` at 8 ns, every check count of each of the twelve runs equals the sum over the three single runs, apart from the reset checks made while the resets are held. The exception is ``+test=resets``, whose later repetitions start from the state in which the hold leaves the device rather than from a random one.

The checks count over every repetition, and a failure in any repetition fails the run; each repetition prints its own count of failed checks. A watchdog stops the whole run and names the repetitions left out. ``FIGURE`` lines come from the first repetition alone, which is the run of the same plusargs without ``+runs``; later repetitions print their figures as ``repetition`` *k* ``figure``. The figures keep the times of the run, and the first repetition starts at time 0, so the workload and peak windows are those of a single run and later repetitions follow their end.

Sign-off's list holds the twelve runs below, each with ``+runs=3``: seeds 1 to 3 and offsets 0, 0.667 and 1.334 ns at the period that sign-off adds. Sign-off's bench check gave 64 to 72 s of simulation for the twelve runs in run ``topcases-1``, as the machine's load varied, and 22.6 s with one repetition each in an earlier run. The cases of the stream input and the FCT interval add at most 250 us of simulated time, about 2.5 s at the speed of those runs. It notes that a total over 40 s slows its gate-level and mutant checks, which repeat the runs.

.. list-table::
   :header-rows: 1
   :widths: 14 34 34 18

   * - run
     - drives
     - checks
     - covers
   * - ``+test=workload``
     - All four ports at line rate both ways (packets of 128 to 1,024 bytes on every channel), s_axis valid whenever the room rule allows, m_axis always ready, ``mm_bus_in`` toggling about every bit in every cycle. Each far end NACKs about every 500 cycles, half the time after a deaf stretch of 60 to 200 cycles, so about a quarter of the words sent in the window are replays. The source keeps to the two rules under which the line rate is stated (Hekat-SFE integration notes, section Line rate and the payload source). It takes the ports in strict rotation, frame by frame. It queues a packet only while its channel then holds at most 8 frames there, a third of the port's 24, so that every port has frames for three channels or more, since a channel with one transmit slot carries about a third of its line. ``+src_order=random`` and ``+src_vc_depth=0`` lift these rules for the rate runs (section Workload variants), and sign-off runs the defaults. A warm-up of 1,200 cycles, then a window of 3,000 cycles (24 us).
     - Prints the window's start and end and the figures ``tx_line_mbps`` (non-IDLE words on the four lane outputs), ``rx_line_mbps`` (non-IDLE words with ``lane<p>_rx_valid``) and ``nack_to_replay_cycles`` (most over the run), with their limits: 15,800, 15,800 and 7. The two line-rate limits are those of the 8 ns clock. A lane carries one word per cycle, so the checks ``workload_tx_line_rate`` and ``workload_rx_line_rate`` scale them with the period run (15,800 x 8 / period in ns), and the figure lines stay as they are. TX_FRAMES, RX_FRAMES and REPLAYS rise exactly by the far ends' counts.
     - Throughput figures; R1 figure
   * - ``+test=peak``
     - The peak load defined below. Far ends send packets of 128 to 1,024 bytes on every channel, 5% of them broadcasts, at line rate. s_axis carries single 128-byte frames on random channels, up to 64 waiting per port, and broadcasts in every cycle where the room rule holds back every data frame; m_axis is always ready; ``mm_bus_in`` is inverted in every cycle. Each far end loses the new frames of a stretch of 150 to 300 cycles, NACKs at its end, and starts the next stretch as soon as the replay has ended. A warm-up of 1,500 cycles, then a window of 3,000 cycles (24 us).
     - In the window: ``s_axis_tvalid`` and ``m_axis_tready`` are 1 in every cycle; every bit of ``mm_bus_out`` changes in every cycle; each lane output carries non-IDLE words in at least 96% of the window's cycles and each lane input in at least 99%, shares that hold at any clock period; on each port at least 30% of the words sent are replays, after at least 5 NACKs. All checks of every run stay on, and the drain at the end and the frame counters are checked as in the workload run. Prints, per port, the words sent, replayed and received, the NACKs, the bit changes on the lane outputs and inputs and the s_axis and m_axis beats, and the figures ``peak_start_ns``, ``peak_end_ns``, ``peak_tx_line_mbps``, ``peak_rx_line_mbps`` and ``peak_replayed_percent``.
     - Peak load for power
   * - ``+test=errors``
     - Traffic both ways with broadcasts; one at a time: a bit flip in a data word, a broadcast message and an EDF's CRC; lost SDF, EDF, SBF, EBF and data word; K-flag misuse on a data word and an SDF; a bad CRC-8 inside a frame and between frames; one damaged word of the DUT's own frames on every port. ACKs withheld for 1,600 cycles with TIMEOUT = 600; ACKs delayed by 400 cycles. More than 256 frames each way on one port. ACKs withheld with TIMEOUT = 0 until 63 or 64 frames, then 511 or 512 words, are outstanding. A far end freeing no slot. A NACK outside the window, and an FCT count above the slots.
     - Each frame error is answered by a NACK within 300 cycles and sets its PORT_STATUS flag (CRC, delimiter, K-flag); flags clear on writing 1. A lost EDF sets the delimiter flag when the next start word is an SDF. When it is an SBF, the broadcast is a legal preemption of the data frame still open at the DUT, its EBF carries a number ahead of the expected one, and the loss sets the sequence flag instead. The next SDF then meets the open frame after the NACK has been decided, though before it is on the lane, and is taken as a cut copy, which counts nothing (specification, section Sequence numbers). The bench reads a NACK as sent from the cycle in which the receiver decides it, as its reference model does. The run prints which start word followed the lost EDF. After every case ERR_COUNT equals the far end's count, and it clears on a write, also among discards (section ERR_COUNT). The timeout replays and sets its flag; delayed ACKs cause no replay; TIMEOUT = 0 causes none. Sequence numbers wrap with every frame delivered once. The window stops the sender at its limits. No frame without credit. A bad CRC-8 between frames sets only the CRC flag. The outside NACK is ignored. The count sets the credit-overflow flag.
     - Error cases of the plan; R3 counts
   * - ``+test=bcast``
     - 48 broadcasts to single ports, all four and mixed masks among long data frames, some between two beats of an s_axis frame. On port 1, 24 back-to-back broadcasts with ACKs withheld. On port 2, a deaf far end lets the retry SRAM fill to within 40 words, then 4 broadcasts, then a NACK of everything. On port 3, a deaf stretch, a NACK and 6 broadcasts offered during the replay. Then m_axis held low for 1,000 cycles while the far ends send broadcasts and short frames. Finally the two refusal cases on port 0 (section Directed cases for refusals, link start and ignored NACKs).
     - Broadcasts preempt data frames on the lanes (several inside one frame); every port gets exactly its messages in order; the replays stay in order and deliver every frame and broadcast once; no deadlock; with m_axis held, broadcasts are refused (PORT_STATUS[15]) and every one reaches m_axis afterwards, with the held beat unchanged; ERR_COUNT then equals the far end's count.
     - R2, R7, S1 (case 1), S3 (case 3), S4 (case 4)
   * - ``+test=nack``
     - NACK at every word of an 8-word frame (SDF, each data word, EDF) on port 0 and of a 32-word frame on port 1; at each of the four words of a broadcast on port 2; on port 3 a NACK sent right after the far end's own EDF, so that an ACK and FCTs are pending in the DUT; then NACKs on every port at random words with traffic both ways; finally NACKs ignored just after a replay start on port 0.
     - The NACK-to-replay bound of 7 cycles for each timed NACK (at least 60), the replay start, replay order, delivery once.
     - R1
   * - ``+test=credit``
     - Port 0 channel 3 with held slots: one lost FCT between two slot releases, then two lost FCTs in a row (far end FCT_IDLE of 400 cycles). Port 1: m_axis held, then every FCT of the DUT lost for 350 cycles with FCT_IDLE = 500. Port 2 channel 5 without credit while every other channel of every port runs at line rate. The source's depth of 24 frames per port counts only the other channels' frames there, since the held channel's frames would otherwise fill it.
     - One lost FCT is made good by the next count at once; after two, the channel waits and recovers through the resend. The DUT's own resend brings the far end's count up to the DUT's latest on every channel. Port 2 stays at least 90% busy, s_axis never stalls more than 8 cycles. The first repetition then runs the FCT_IDLE cases (section Directed cases of the stream input, the FCT interval and the register reset).
     - R3, R5
   * - ``+test=lengths``
     - Packets of every length from 1 to 300 bytes through s_axis and from the far ends, spread over ports and channels, with gaps on ``lane<p>_rx_valid`` and s_axis, m_axis ready 70% of cycles, and random TKEEP on beats without TLAST.
     - SDF length, byte count and end of packet on the lanes; TKEEP and TLAST on m_axis; TX_FRAMES, RX_FRAMES and REPLAYS.
     - R6
   * - ``+test=resets +verilator+rand+reset+2 +verilator+seed+7``
     - From a random start state: ``rst_n`` alone for 200 ns in mid-traffic with a read made during it and a broadcast for a disabled port offered at release; ``reg_rst_n`` alone for 200 ns in the middle of a read; ``reg_rst_n`` in each of 12 register cycles of a read and of a write; both resets together for 200 ns; both in each of 12 register cycles of a read. Each reset is followed by a request that is up when it ends.
     - The read waits for the core and returns ID; s_axis takes a beat on the third edge after release and drops the broadcast; abandoned accesses leave whole values; the access after each reset completes; traffic is undisturbed by ``reg_rst_n`` and restarts after ``rst_n``.
     - Reset requirements
   * - ``+test=regreset``
     - The register map: ID, CONFIG, CTRL, STATUS, BIST_CTRL, BIST_RESULT, unlisted addresses, every port's TIMEOUT, FCT_IDLE and VC_CFG (reset values, writes with all bits set); then ``rst_n`` asserted in each of 56 ``clk`` cycles after a read request and after a write request; requests raised within two register edges of a core reset and 200 ns into it; the map again with traffic.
     - Reset values, read-only and unlisted addresses, field widths. A read answers its value or 0, never a mixture; a write is never done on the reset core; early requests complete with 0 and no write; later ones wait past the reset and are carried out.
     - R9
   * - ``+test=bist``
     - A start during traffic; after draining and disabling every port, a run, a second start and a CTRL write during it; traffic again; a start during that traffic.
     - Refusals set STATUS[10] and change nothing (BIST_RESULT, CTRL, traffic, the last result); the run takes 4,500 to 7,000 cycles, keeps s_axis stalled and the lanes idle, passes with BIST_RESULT 0, ignores the CTRL write and leaves every buffer empty; the links restart and carry traffic.
     - R8
   * - ``+test=restart``
     - Traffic until sequence numbers have advanced, then a 200 ns ``rst_n`` pulse while the far ends keep their state; then far ends 1 and 3 restart in mid-traffic; then port 2 disabled and enabled again; finally two restarts of far end 2 whose first word in ACTIVE moves the port out of READY.
     - Each far end restarts exactly once through the handshake, every frame offered after a restart is delivered once, PORT_STATUS[8] marks the ports whose far end restarted, a disabled port is in INIT and out of STATUS's link mask. The run ends with the cases of a first beat that waits while its port is disabled (section Directed cases of the stream input, the FCT interval and the register reset).
     - S2 (case 2)
   * - ``+test=room_sched``
     - Two parts, each after its own reset. First the room rule: full-length frames to every channel of every port at full rate, with port 0 channel 5 without credit; then a source that breaks the rule on that channel. Before the rule is broken, frames are offered to that channel under the rule until the far end holds both of its receive slots and a third frame waits in the transmit slot (``s_axis_rule_breaker_slot_held``), since the random traffic alone may leave the slot free. Then the scheduler: port 0 with its retry window full and a frame waiting on each of 8 channels (4 at ``NUM_VC`` = 4), released by one ACK, with priorities 3 and 2 on two channels, with the whole line reserved for one channel and none for the others, and with equal settings. Then the same over every channel in two bursts, with the even and then the odd channels reserved for 32/256 of the line and the others at 0, after every channel has sent a frame.
     - The room bits as above; no s_axis stall over 8 cycles; a frame to a port idle for 40 cycles streams all 8 beats; the rule breaker stalls s_axis for every port until the slot frees, and its frame is then delivered. Grant order: priority first; then the channel whose bandwidth account is not negative (judged only where the round robin would have chosen another); otherwise round robin from the channel after the last one granted. In the bursts over every channel, each reserved channel is granted once before any other channel (``reserved_channels_first``).
     - R5, S5 (case 5), scheduler rules
   * - ``+test=saturation`` (bench sweep only)
     - Every far end sends an SDF and a word with a wrong K-flag pattern in turn, with an SBF between them where a word is to discard two frames, up to a set count of discards. First 65,000 discards on every port, two at a time, then each port to its last step: port 0 to 0xFFFE by single discards, port 1 to 0xFFFE by pairs, port 2 to 0xFFFD and port 3 to 0xFFFF. Then one discard on port 0 and a pair on the others, 12,000 more on every port, a clearing write, and 3 to 6 discards.
     - ERR_COUNT within the far end's bounds while it rises, and exactly 65,000, the values before the last step and 0xFFFF after it, where 0xFFFE plus two and 0xFFFF plus two must give 0xFFFF. It stays at 0xFFFF in every read while the far ends count past 65,536 (``err_count_holds_at_saturation``), clears to 0 and counts again exactly. On a scratch copy of the RTL whose count dropped the carry of 0xFFFE plus two, port 1 read 0 after the last step and up to 12,000 afterwards; on one whose count wrapped, ports 1 and 3 failed at the last step and all 16 reads of the four ports failed afterwards.
     - ERR_COUNT saturation

Peak load
~~~~~~~~~

The peak load is every lane at line rate in both directions while every port replays continuously, both AXI4-Stream directions saturated and every bit of the mass-memory bus toggling in every cycle. From the decode of a NACK until the last replayed word has left, a port starts no new frame, so a line that only replayed would carry nothing new, and its retry SRAM would hold the same frames until the far end accepted them. Continuous replays are therefore taken as the most replay traffic that keeps frames moving and the line full: each port alternates between new frames, which the far end loses, and the replay of those frames after its NACK, so about half the words on each lane output are replays. Each replay leaves about four idle words on the line (section Figures), one replay every 300 to 600 cycles, so a lane output carries about 99% non-IDLE words. Because new frames take only half of each line, the ports accept about 0.5 s_axis beats per cycle; s_axis is saturated in that ``s_axis_tvalid`` is 1 in every cycle, with a data beat wherever the room rule allows one and a broadcast beat otherwise. m_axis is ready in every cycle and carries every word that the four lane inputs deliver.

The power window is the run's window, from ``FIGURE peak_start_ns`` to ``FIGURE peak_end_ns``. The throughput figures ``tx_line_mbps`` and ``rx_line_mbps`` stay with the error-free workload run, and the peak run prints its line rates under their own names.

Directed cases from the protocol models
---------------------------------------

Each counterexample of the protocol models (Hekat-SFE protocol models, section Directed tests) is driven from the ports inside one of the twelve runs and judged by a check of the same name.

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - model case
     - run
     - check and how it is driven
   * - ``link-no-replay-hold``
     - ``errors``
     - ``link_no_replay_hold``: port 3 quiet, TIMEOUT = 300, ACKs withheld, one 32-word frame. When the timeout replay's start word is seen, two broadcasts are offered. From the replayed start word on, no SBF may leave before the replayed EDF, which carries the frame's number; the first EBF carries the next number.
   * - ``txpipe-no-replay-hold``
     - ``nack``
     - ``txpipe_no_replay_hold``: port 2, eight times a one-word frame with four broadcasts behind it, NACKed at its data word (the cycle after its SDF). Every replay keeps ``replay_hold_line_order``, is measured within 7 cycles, and at least one replay reaches its last numbered end word.
   * - ``link-no-restart``
     - ``restart``
     - ``link_no_restart``: after the core reset and after port 2 is disabled and enabled, the far end sees no frame, ACK, NACK or FCT word before the DUT's first INIT, and the first end word after its clear carries 0 (a broadcast is offered at once).
   * - ``txpipe-no-retry-space``
     - ``bcast``
     - ``txpipe_no_retry_space``: port 1 with ACKs withheld gets 14 full frames and 24 broadcasts, more than the 511 free words. With more than 472 words unacknowledged, no data frame may be left open at the far end: an open frame's words are reserved, so only broadcasts wait.
   * - ``link-no-broadcast-room``
     - ``bcast``
     - ``link_no_broadcast_room``: while m_axis is held the DUT refuses broadcasts; at least one NACK names a broadcast, and after the drain every broadcast has reached m_axis exactly once.
   * - ``link-no-open-broadcast``
     - ``nack``
     - ``link_no_open_broadcast``: port 3 quiet, four times a broadcast whose SBF the far end drops. The message word arrives outside a frame and the far end NACKs; the replay must start with that SBF within 7 cycles and deliver the broadcast once.
   * - ``txpipe-no-open-broadcast``
     - ``restart``
     - ``txpipe_no_open_broadcast``: port 2 quiet, a broadcast offered on s_axis and a NACK of the next number sent 0 to 39 cycles later, one cycle apart, so that the NACK meets the broadcast before, at and after its SBF. Each time the broadcast is accepted once, with at most one replayed copy and no sequence error.
   * - ``link-no-unnumbered-nack``
     - ``nack``
     - ``link_no_unnumbered_nack``: port 1 quiet, four times a 32-word frame whose SDF the far end drops, so it NACKs the next number while the frame is open. The replay must start with that SDF within 7 cycles; the frame resumes, ends with its number and is delivered once.
   * - ``txpipe-no-unnumbered-nack``
     - ``restart``
     - ``txpipe_no_unnumbered_nack``: as ``txpipe_no_open_broadcast`` with a 16-word data frame and a NACK every second cycle from 0 to 38.
   * - ``link-no-restart-flush``
     - ``restart``
     - ``link_no_restart_flush``: far end 0 sends INIT_ACK words through the core reset and for 150 cycles after the ports are enabled, as if left on the line, and the other far ends answer INIT at once. Every port must send at least 250 INIT words before its first INIT_ACK (the 256-cycle flush); the same after port 2 is enabled again.

Directed cases for coverage and mutants
---------------------------------------

These cases reach branches that the runs above left unreached, answer mutants that survived them, and check the FCT counts after a far-end restart.

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - check
     - run
     - how it is driven and what it requires
   * - ``error_injected``, ``error_flag_set``
     - ``errors``
     - Port 0, far-end traffic on: an SDF naming one word fewer than sent and one naming one more; a lost broadcast message word; a K-flag misuse on a message word; a broadcast placed after the first data word and one placed before the EDF, each losing its EBF; a broadcast placed after the first data word of a long frame with a bit flip in a message word, a lost message word, a lost SBF, or a lost EBF and a second broadcast behind it; broadcasts only, back to back, the first losing its EBF; the SDF of a one-word frame lost, so that its EDF arrives outside a frame; a bit flip in a one-word frame. Each is answered by a NACK and sets the CRC, delimiter or K-flag flag, and ERR_COUNT is checked after each (section ERR_COUNT). Before the placed broadcasts and the one-word frame the far end's queue is emptied (``far_queue_empties``), and the placed broadcasts are queued one at a time, except where the case needs a second one behind the first: a second broadcast at the same place, or a longer frame left in the queue, would close or cut the frame before the word that the case needs.
   * - ``duplicates_acknowledged``
     - ``errors``
     - Port 1 quiet, the DUT's ACKs lost at the far end, whose timeout is 150 cycles: one data frame, then one broadcast, each sent again by the far end after the DUT took it. The DUT acknowledges the duplicates with no NACK and no rise of ERR_COUNT, which equals the far end's count with at least two duplicates in it (``err_count_duplicates``).
   * - ``credit_overflow_every_channel``
     - ``errors``
     - On every channel of every port, one FCT count three above the slots; PORT_STATUS[13] must be set each time, and is cleared before the next.
   * - ``error_counted_once``
     - ``errors``
     - Every port quiet, one frame with a CRC error and then one frame whose SDF names one word more than it carries, with nothing behind either: one NACK, and ERR_COUNT at exactly 1 after the replay, as is the far end's count.
   * - ``retry_flag_walk``
     - ``nack``
     - On every port, 11 rounds of 32 one-word frames (three retry words each) sent to a deaf far end and replayed whole after its NACK. The rounds cover two turns of the 512-word store, so every address holds a start or end word in one replay; a control flag read back as 0 sends that word as a data word.
   * - ``restart_credit_within_slots``
     - ``restart``
     - Port 3, far end sending one-word frames. m_axis is held until every receive slot is full and then released, and the far end restarts 8 to 15 cycles later, once for each delay, while the reader frees a slot every second cycle. No FCT count after a restart may give more credit than the channel has free slots (``dut_fct_within_slots`` names each one). On the earlier RTL, which counted a slot freed in the cycle before the restart twice, it found 4 counts above the slots in the 8 restarts of a scratch build.
   * - ``restart_near_frame_end``
     - ``restart``
     - Port 1, eight times a 32-word frame with a second one behind it on the same channel, the far end restarting when 0 to 7 data words of the first are still to come. An EDF that the port sends before it has taken the far end's INIT ends a frame that is lost with the retry store and must not be sent again. A frame cut before its EDF must be sent again whole. The far end must see exactly one end word of the first frame, whichever way it went, and the second frame must follow, so the slot was freed once. Both outcomes must occur. The far end sees up to four more words of the old link after its own restart, so 4 of the 8 frames are lost and 4 cut, in the plain run and in the 140 runs of seeds 1 to 60 at 8.0 ns and seeds 1 to 5 at 7.5 to 9.0 ns.
   * - ``s_axis_frame_dropped_for_disabled_port``
     - ``restart``
     - A frame for port 2 offered with 97% gaps between its beats; port 2 is disabled after its third beat, and the source offers no further beat until the write has completed. The rest of the frame is taken and dropped, and a frame after the enable arrives whole.
   * - ``link_stays_in_init``, ``link_up_sends_counts``, ``link_stays_in_ready``
     - ``restart``
     - Port 1 disabled and enabled against a far end that sends only IDLE words: after the flush the port sends only INIT and PORT_STATUS shows INIT. One INIT word then moves the port to READY and the next IDLE word to ACTIVE, and the far end must have every channel's count within 200 cycles. Port 1 is disabled and enabled again against a far end that sends only INIT words: the port sends only INIT_ACK and shows READY, and comes up on the far end's first FCT.
   * - ``nack_after_restart_replays_nothing``
     - ``restart``
     - Port 2: a broadcast offered alone, and the far end restarted 0 to 15 cycles after s_axis took it, so that the restart meets the broadcast before, inside and after its words. In the second word of each new link the far end NACKs the next number. Nothing is open on the new link, so at most the cut broadcast (4 words) may follow, and the port ends idle.
   * - ``s_axis_takes_first_edge_in_test_mode``
     - ``resets``
     - ``test_mode`` at 1 and both resets pulsed: the reset pins drive the resets directly, so s_axis takes a beat on the first edge after ``rst_n`` rises and a register read right after ``reg_rst_n`` completes. The beat is offered from inside the reset, and the resets are released between two ``clk`` edges, so the check holds at any clock period and finds a beat taken while the core is in reset.

Directed cases for refusals, link start and ignored NACKs
---------------------------------------------------------

These cases are appended to three runs of sign-off's list and also run alone, each group after its own reset: ``+test=refusal`` (the two refusal cases on port 0), ``+test=ready_word`` (both READY cases on port 2) and ``+test=ignored_nack`` (both placements on port 0). The refusal cases follow the receive rule for a frame refused for want of room after a NACK: it sends no NACK of its own, and the receiver sends a NACK of the expected number once the room returns. The far end keeps that rule as a receiver, and the ERR_COUNT views allow for it (section ERR_COUNT).

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - check
     - run
     - how it is driven and what it requires
   * - ``refusal_as_receiver_recovers``, ``refusal_as_receiver_refused``, ``err_count_refusal_as_receiver``
     - ``bcast``
     - Port 0 with TIMEOUT = 0, and the far end's replay timeout off. m_axis is held for 3,500 cycles while the far end sends eight broadcasts back to back and then two data frames of 8 words. The port stores what it can, refuses the next broadcast with a NACK and the replayed copy without one, and takes the later frames as sequence errors. From the release, every broadcast and frame must be on m_axis and acknowledged within 200 cycles, which only a NACK of the port itself can start. PORT_STATUS[15] must be set, at least two NACKs must reach the far end, and ERR_COUNT must rise as the far end's count. The bound allows 16 cycles for the store and the held beats to leave, 8 for the NACK, 36 replayed words, and 40 for the ACKs and the beats on m_axis, with about twice that in hand.
   * - ``refusal_as_sender_recovers``, ``refusal_as_sender_refused``
     - ``bcast``
     - Port 0 with TIMEOUT = 0. Its far end stores one received broadcast and frees it 3,000 cycles after accepting it. Three broadcasts and then two data frames of 8 words are offered for the port on s_axis. The far end accepts the first broadcast, refuses the second with a NACK and its replayed copy without one, and sends a NACK when its store frees; the third broadcast goes the same way. Within 6,400 cycles of the offer (two holds, and 400 cycles for the NACKs, replays and ACKs) everything must be delivered and STATUS must show the port idle, with at least two refusals and one NACK on returned room.
   * - ``ready_word_fct_counted``
     - ``restart``
     - Port 2 quiet. The far end restarts its link, so the port goes to READY. The far end sends its one READY word (INIT_ACK) with ``lane2_rx_valid`` = 0 and then, as its first word in ACTIVE, the FCT of channel 1 with the channel's full count (2, or 8 at ``NUM_VC`` = 4). That word moves the port to ACTIVE and must be counted: VC_STATUS 1 must show the full credit 20 cycles after the link is up. The far end does not send the count again (FCT_IDLE of a million cycles).
   * - ``ready_word_broadcast_accepted``
     - ``restart``
     - As above, with a broadcast as the far end's first words in ACTIVE (SBF, two message words, EBF with number 0). The broadcast must be accepted with ACK 0, with no NACK and no delimiter error (PORT_STATUS[10]), and reach m_axis.
   * - ``ignored_nack_replay_latency``
     - ``nack``
     - Port 0 quiet, ACKs withheld at the far end while three full frames numbered *s* - 1 to *s* + 1 are sent. The far end NACKs *s* at cycle *t*, and *s* - 1, which that NACK acknowledged, at *t* + 3, *t* + 4 and *t* + 5; then again with one NACK of *s* - 1 at *t* + 3. The later NACKs are ignored and must change nothing: the first replayed word, the SDF of *s*, must leave exactly 6 cycles after *t*, as the interface manual gives (the requirement allows 7).

Directed cases of the stream input, the FCT interval and the register reset
---------------------------------------------------------------------------

The stream-input cases end every repetition of ``+test=restart``, and the FCT_IDLE cases end the first repetition of ``+test=credit``. Each group also runs alone, every repetition, as ``+test=waiting_beat`` and ``+test=fct_interval``, which sign-off's list does not hold.

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - check
     - run
     - how it is driven and what it requires
   * - ``s_axis_first_beat_waits_in_skid``, ``s_axis_room_held_by_waiting_beat``, ``s_axis_waiting_frame_dropped``, ``s_axis_room_back_after_drop``
     - ``restart``
     - Ports 0 and 1 enabled, port 1 held in INIT by a far end that sends only IDLE words. Three broadcasts with mask 0010: two fill port 1's broadcast queue and the third waits in the input register. Then an 8-beat frame for port 0 channel 3, whose first beat is taken into the skid register, after which ``s_axis_tready`` stays 0. CTRL is written 0x2, then 0x3, and once port 0's link is up its channel 3 must still show no room while channel 2 does. CTRL is then written 0x1, which drops the broadcast. The frame must be taken to its end and never appear on lane 0, and the room bit of port 0 channel 3 must rise within 16 cycles of the first IDLE word on lane 1 (1 cycle in the runs of the RTL as written). A frame for that channel afterwards arrives whole.
   * - ``s_axis_first_beat_waits_in_input_register``, ``s_axis_waiting_frame_dropped``
     - ``restart``
     - Port 0 channel 3 without a transmit slot (the far end holds its receive slots and frames fill the transmit slots), then a frame for it from a source that breaks the room rule: its first beat waits in the input register, and the source offers no further beat. Port 0 is disabled and enabled again, and the rest of the frame follows only after the enable. It must be taken to its end and never appear on lane 0.
   * - ``fct_idle_frames_flow``
     - ``credit``
     - Four rounds, each with every port disabled, FCT_IDLE written to 4 *r* + *p* + 1 on port *p* in round *r* (1 to 16 over the rounds), and the ports enabled. Then 1,500 cycles with frames of 64 to 512 bytes on s_axis for every port, two broadcasts for each port alone, and frames from every far end. Each port must send at least 3 data frames and both of its broadcasts in the window. The run prints the frames, broadcasts and FCT words of each port.
   * - ``fct_idle_zero_sends_no_round``, ``fct_idle_loaded_at_once``
     - ``credit``
     - Port 0 quiet, FCT_IDLE written 0 before the enable: no FCT word in 1,000 cycles after the counts of the link-up. FCT_IDLE is then written 300. The first FCT word must leave between 300 cycles after the earliest edge at which the write can take effect and 308 cycles after the latest (304 and 291 in the runs of the RTL as written).

The FCT repeat check (section Checks made in every run) runs through these rounds at every value.

Each check above was seen to fail (run record topcases-1). On the RTL of release 1.4 the frame with its first beat in the skid register reached lane 0 and its room bit came back 77 cycles late, ``fct_idle_frames_flow`` failed at every value with ``NUM_VC`` = 16 and at 1 and 2 with ``NUM_VC`` = 4, and the FCT repeat check failed in ten of the twelve runs. On scratch copies of the RTL: with ``!skid_start`` left out of the room logic of ``sfe_axis_in``, ``s_axis_room_held_by_waiting_beat`` failed; with ``s_axis_tready`` no longer held low by a full skid register, both ``s_axis_first_beat_waits_`` checks failed; with the timer of ``sfe_credit`` starting a round whenever it is at 0 or 1, ``fct_idle_zero_sends_no_round`` failed (841 FCT words in 1,000 quiet cycles); and with the timer reloaded only at 1, so that a value written while it is 0 waits for the count to wrap, ``fct_idle_loaded_at_once`` failed.

``make regreset-skew`` simulates the register block ``sfe_regs`` alone in four states, event by event, since the rule that an abandoned write is done whole or not at all under ``reg_rst_n`` alone depends on when the reset reaches each access field. Two copies take the same inputs, and one of them takes ``reg_rst_n`` 0.2 ns earlier. Chosen access fields of the other copy's core are driven from the early copy's front end, which stands for a reset tree that reaches those flip-flops first. Each trial resets both domains, writes CTRL to 0xF, and writes 0x00000400 to port 1's TIMEOUT (0x201) with ``reg_rst_n`` asserted at one of 331 times, 0.1 ns apart, from three ``clk`` cycles before the edge that starts the core's DECODE to 1 ns after the edge that ends it. The fields reached early are none, ``access_addr[9]``, ``access_addr[0]``, ``access_we``, ``access_wdata``, and ``access_addr`` with ``access_wdata``. After each trial CTRL is read back through the port. A trial fails when CTRL or ``port_enable`` is not 0xF, when a write other than 0x400 to port 1 offset 0x01 reaches the partitions, when more than one does, or when BIST is started. ``make regreset-skew-bad`` runs a copy of the front end whose access fields are reset by ``reg_rst_n`` again and must fail with the write seen as a CTRL write. ``make ci`` runs both.

Answers to surviving mutants
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - survivor
     - run
     - check
   * - ``sfe_credit`` pending flag not cleared when its FCT is taken (port 0)
     - every run
     - ``dut_fct_repeat_has_cause``
   * - ``sfe_retry`` control flag of address 146 written as 0 (port 2, row 18)
     - ``nack``
     - ``retry_flag_walk`` replays a start or end word from every address of every port's store; the word comes back with K-flags 0000 and fails ``dut_frames_wellformed``
   * - ``sfe_regs_front`` acknowledge dropped while ``reg_req`` is still 1
     - every run but ``workload``
     - ``reg_ack_held_with_req``, ``reg_rdata_held_with_ack``
   * - ``sfe_port_regs`` clock gate of VC_CFG 8 always open (port 2)
     - ``regreset``
     - every VC_CFG of every port written with its own value, then TIMEOUT, FCT_IDLE and PORT_STATUS written, then all read back (``register_read_value``)
   * - ``sfe_retry`` ``bc_open`` not cleared by a link restart (port 2)
     - ``restart``
     - ``nack_after_restart_replays_nothing``: a restart inside the broadcast leaves ``bc_open`` set, and the NACK of the next number then replays old words from the stale broadcast start, which fail ``dut_frames_wellformed``
   * - ``sfe_rx`` no error for an SDF without a free receive slot (port 3)
     - ``errors``
     - ``frame_without_slot_nacked``, ``frame_without_slot_flagged`` (PORT_STATUS[13]), ``frame_without_slot_counted``: m_axis held until the far end's credit on port 3 channel 1 is used up, then one frame sent without credit
   * - ``sfe_retry`` frame-start table entry 56 written for every other number (port 0)
     - ``nack``
     - ``retry_table_every_entry``: each far end rejects one frame for each of the 64 residues of its number (stepping by 5), so the replay starts from every table entry; ``replay_starts_at_oldest_frame`` judges the start
   * - ``sfe_rx`` CRC and delimiter errors not counted (port 2)
     - ``errors``
     - ``error_counted_once``: without the error no NACK is sent and ERR_COUNT stays 0
   * - ``sfe_sched`` credit-overflow compare stuck at 0 (one channel)
     - ``errors``
     - ``credit_overflow_every_channel``
   * - ``sfe_sched`` bit 5 of one channel's bandwidth account stuck at 0, and the upper clamp's compare inverted
     - ``room_sched``
     - ``reserved_channels_first``: with a reservation of 32 the account steps by 32, so bit 5 stuck at 0 holds it negative after the channel's first frame; with the compare inverted an unreserved channel's account stays at the upper limit. Either puts an unreserved channel among the first grants or leaves a reserved one out. The two were caught by chance in ``+test=restart`` until the FCT change moved that run's timing.
   * - ``sfe_rx`` READY-to-ACTIVE condition ``d_good & ~d_init`` inverted for ``link_up_event``, and ``d_init_ack`` stuck at 1
     - ``restart``
     - ``link_up_sends_counts`` (no link-up event, so the counts wait for the FCT_IDLE timer), ``link_stays_in_init``, ``link_stays_in_ready``
   * - ``sfe_rx`` READY-to-ACTIVE condition ``d_init_ack | (d_good & ~d_init)`` stuck at 1 (release 1.1)
     - ``restart``
     - ``ready_ignores_init``: after ``link_stays_in_ready``, port 1 stays in READY for 300 more cycles against a far end that sends only INIT words, sends INIT_ACK in every one of them, and PORT_STATUS shows READY with bit 8 clear (cleared before the enable). The mutant goes to ACTIVE one cycle after READY and back to READY on the next INIT, so every second word is IDLE and the restart flag is set. ``link_stays_in_ready`` leaves out IDLE words, and its one PORT_STATUS read fell in a READY cycle.

Coverage
--------

Sign-off's coverage check merges the twelve runs and counts each module once, however many instances it has. It requires 90% of the lines and 90% of the branches at each level. The figures below are from sign-off's coverage and mutant checks of both levels in run ``release-4`` (Hekat-SFE run records), with every run of three repetitions.

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
   * - ``hekat_sfe``
     - 100% (1,986 of 1,986)
     - 99.6% (666 of 669)
   * - ``sfe_port``
     - 100% (1,413 of 1,413)
     - 99.3% (428 of 431)

Each level's sign-off configuration excludes three branches that no input reaches.

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - module
     - branch
     - reason
   * - ``sfe_bist_collar``
     - fail flag set on a read mismatch
     - A mismatch needs a faulty SRAM. The kit's SRAM model has no faults, and none can be injected from the ports.
   * - ``sfe_tx``
     - idle output while ``link_clear`` is 1 in ACTIVE
     - ``link_clear`` rises on the edge that moves the link state to INIT or READY, so it never meets ACTIVE.
   * - ``sfe_txbuf``
     - a frame refused at its first word or cut at 32 words
     - The top offers a frame's first word only to an enabled port's channel with a free slot, and cuts frames at 32 words.

The saturation of ERR_COUNT (``sfe_port_regs``, a sum that passes 0xFFFF) is reached only by ``+test=saturation`` in the bench sweep, which sign-off's list does not hold, so sign-off counts that branch as not covered. Two branches of ``sfe_rx`` can be reached but are not: an EDF while no data frame is open and an open broadcast is being dropped, and an EBF while no broadcast is open and the open data frame is being dropped. Each needs two or three faults in one frame (for example a K-flag misuse in a data word and the loss of the SBF of a broadcast placed after it), and the far end injects one fault at a time.

Mutant results
--------------

From the same checks as the coverage above.

.. list-table::
   :header-rows: 1

   * - level
     - draw of 30
     - control draw of 20
     - survivors
   * - ``hekat_sfe``
     - 30 caught, 1 more proved equivalent
     - 19 caught
     - 107 (control)
   * - ``sfe_port``
     - 28 caught
     - 20 caught, 1 more proved equivalent
     - 15, 23

The top's control mutant 107 (``~link_clear`` stuck at 1 in ``lookup_valid`` of port 2's retry unit) survives sign-off's mutant check at the top, in run ``coverage-1`` and in the mutant runs of releases 1.1 and 1.2, whose proof of it did not finish. It changes no output: the partition's ``link_active``, which the same expression takes, already contains ``~link_clear``. ``make prove-mutants`` proves this with the open synthesis tool, by equivalence of the partition with the mutant in place against the partition as written, register for register (every compared signal equal, 36 s). A spoiled edit that drops ``link_active`` from the expression fails the same proof (``make prove-mutants-bad``). No test can catch it or the partition's survivors, because none changes an output:

- ``sfe_port`` 15, the bandwidth accounts without their reset. ``link_clear`` is 1 in every cycle in which a port is disabled, as every reset leaves it, and clears the accounts before the port can grant.
- ``sfe_port`` 23, a transmit descriptor without its reset. A descriptor is written when its frame closes, two cycles before the frame is offered to the scheduler, and until then its value reaches no output.

In release 1.5 the top's control mutant 108 (``frames_next >= 7'd2`` stuck at 1 in ``frames_ok`` of port 1's scheduler, ``sfe_sched.sv`` line 257) also survives, at both grades (run release-6). With it the scheduler may grant a frame when fewer than two entries of the retry unit's frame table are free. The bench fills that table only on port 2 (``retry_window_frames_filled`` in ``errors``), so no check meets the mutant on port 1; a case that withholds ACKs on every port until the frame table is full is still to be written, and until then the mutant is a listed miss.

Figures
-------

The first repetition of the workload run prints ``FIGURE tx_line_mbps``, ``FIGURE rx_line_mbps`` and ``FIGURE nack_to_replay_cycles`` for the specification's limits, and ``FIGURE window_start_ns`` and ``FIGURE window_end_ns``, which bound its measurement window. The peak run prints ``FIGURE peak_start_ns`` and ``FIGURE peak_end_ns``, which bound the power window, and its own line rates and replay share (section Peak load). Each NACK costs about four idle words at the DUT's lane output (three while the replay is on its way, about one at the resumption), so the transmit figure depends on the NACK rate chosen here: one NACK about every 500 cycles per port.

Workload variants
-----------------

``make workload-rates`` runs the workload run with the rules of its source lifted, on two scratch copies built by sign-off's bench check under ``build/rates/workload/``, one as committed and one with ``NUM_VC`` = 4. Both copies add lines that print the settings and count the s_axis beats and each lane's words in the window. ``+src_order=random`` draws each frame's port at random among the ports with a frame whose channel has room, leaving out the port of the frame before while another port has one, ``+src_vc_depth=0`` removes the channel limit, and ``+far_nacks=0`` stops the far ends' NACKs and deaf stretches, a link without faults on which no word is replayed. Each of the eight combinations runs at 8.0 and 7.5 ns with seeds 1 to 4 at both ``NUM_VC`` values, 128 runs of one repetition. ``tests/rates/workload_rates.py`` writes ``workload_rates.txt`` (tx and rx Mb/s by case and by run) and ``workload_rates.tsv``.

A line rate under its limit is a result of the table and fails no run. A run fails the target when a figure or a count line is missing or cannot be parsed, when the settings that the log prints are not those asked for, when the log has no verdict, or when any check other than ``workload_tx_line_rate`` and ``workload_rx_line_rate`` fails, apart from ``workload_replays_measured`` in a run without NACKs. A run without NACKs that replayed a word, or one with NACKs that replayed none, fails too. ``--from-logs`` judges the logs of the last run again without running the bench. The builds take 8 to 15 minutes, so CI does not run the target. Run records rates-2 and rates-3 give its results and the target failing on spoiled logs.

Bench sweep
-----------

``make bench-sweep`` runs the bench over seeds, ``clk`` periods and ``reg_clk`` offsets, one repetition a run, from the binary that sign-off's bench check builds in ``build/sweep/bench``. The simulator's command line that sign-off records does not rebuild that binary alone, because sign-off also splits the largest generated function before compiling it. ``scripts/bench_sweep.py`` lists the runs and runs ``SWEEP_JOBS`` of them at once (4 unless set), and ``SWEEP_TESTS`` narrows a set to some of the tests. ``+test=resets`` keeps the random start of sign-off's list, with the simulator's seed at the bench seed plus 6, so that seed 1 is sign-off's run.

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - ``SWEEP``
     - runs
     - content
   * - ``full`` (default)
     - 1,383
     - Every test at each grade's period, 8 ns and 7.5 ns, with seeds 1 to 25 at offset 0, seeds 1 to 12 at offset 1 ns, and seed 1 at offsets 0.25 to 1.75 ns in steps of 0.25 ns; at 7.5, 7.6, 7.7, 7.8, 7.9, 7.95, 7.97, 7.98, 7.99, 8.01, 8.03, 8.1, 8.2, 8.5 and 9 ns with seed 1 at offset 0 and seed 2 at 0.667 ns; and ``+test=saturation`` with seed 1 at 8 ns, seed 2 at 7.5 ns and seed 3 at 9 ns.
   * - ``ci``
     - 60
     - Every test five times: seed 2 at 8 ns and 0.667 ns, seed 3 at 7.97 ns and 0, seed 4 at 8.03 ns and 1.333 ns, seed 5 at 7.5 ns and 0.25 ns, seed 6 at 9 ns and 1 ns.

Each sweep writes ``summary.tsv`` (a line a run: test, seed, period, offset, result, seconds, first failing check with its message, and the command that repeats it) and ``summary.rst`` (runs and failures per test, and a table of the failed runs) in ``build/sweep/<set>``, beside every run's log. A run passes only when its last ``BENCH`` line is ``BENCH PASS``; ``BENCH FAIL``, a simulator error, an exit without a verdict and the time limit of 900 s all fail it. Its first failing check is its first ``MISS`` line. The target fails when any run fails.

Rules of the bench on spoiled copies
------------------------------------

A rule of the bench is shown to fail on a copy of the design or bench that breaks it, made under ``build/`` by ``scripts/scratch_bench.py`` from sed scripts and built by sign-off's bench check. ``tb/`` and ``rtl/`` stay as they are.

``make cutcopy-check`` covers the far end's rule for an SDF inside an open data frame (section Limits of the bench, on frames cut for a replay). The copies are the design as written, a transmit side that starts a cut frame again at its SDF after the replay instead of resuming it, and the far end with the rule as it was before its cut-copy excuse. The target passes only when the design as written passes workload seed 1 (8.0 and 7.5 ns) and peak seed 6 (8.0 ns), the spoiled transmit side fails workload seed 1 at both periods with ``dut_frames_wellformed`` (SDF inside an open data frame) as its first miss, and the older rule fails peak seed 6 the same way on port 2.

``make cutcopy-replayed-broadcast`` runs a directed case on copies of the bench, in which the replay starts at a data frame's SDF and accepts inside it the broadcast that the NACK named. It fails, because the rule excuses the spoiled transmit side there, and it is listed in section Limits of the bench. Run record cutcopy-1 gives both targets' results.

``make refusal-old-rule`` runs ``+test=refusal`` on a copy of the bench whose far end never sends the NACK on returned room (``tests/refusal/no_room_nack.sed``). With the port's replay timeout off, the refused broadcast then never comes back, so the target passes only when ``refusal_as_sender_recovers`` fails there, the receiver's case still passes and the run ends with ``BENCH FAIL``. The sender's case passes on release 1.4's RTL too, because the NACK that ends that stall comes from the far end, so this copy is where that check is seen to fail.

Failing cases of release 1.2 at other seeds and phases
------------------------------------------------------

Release 1.2's bench passed with the one seed and the one phase between the clocks that each test ran. Runs with only ``+seed`` or ``+period_ns`` changed failed on the RTL of release 1.2, and the bench sweep found more. Every cause but one lay in the bench: the source, the far ends or a check's window. Workload seed 22 drove traffic outside the conditions under which the line rate is stated. The RTL is that of release 1.2. Each fix was shown on the cases below and then on the full bench sweep.

.. list-table::
   :header-rows: 1
   :widths: 18 22 40 20

   * - failing case
     - first miss
     - cause
     - fix
   * - ``restart``, seeds 2, 7, 9, 15, 17, 20 and 25 at 8 ns; seed 1 at 7.5, 7.9, 7.97, 7.99 and 8.01 ns
     - ``s_axis_room_exact`` (room with 1 frame held), then ``lane_frame_payload``, ``traffic_drains`` or the watchdog
     - Far end. A port sends up to four more words before it takes the INIT of a far end that restarted. An EDF among them ends a frame that was sent whole, so the port frees its slot and the frame is lost with the link (specification, section Link restart). The far end charged that frame to a channel that only an SDF seen while it was down set, 0 in every failing run, and did not count the EDF, so the room model held the slot. Seed 20 at 8 ns, port 3: the EDF left at cycle 8389, ``s_axis_room`` rose at 8392 as specified, and the bench missed from 8391. A failing run had a data EDF of port 1 or 3 in the restart window; no passing run had one.
     - Far end charges the frame to the channel of the last SDF on the line; new directed case ``restart_near_frame_end`` (section Directed cases for coverage and mutants), which fails with the old far end
   * - ``restart``, seed 2 at 7.7 and 7.8 ns
     - ``s_axis_frame_dropped_for_disabled_port``
     - Stimulus. The frame's last beats went through during the 60-cycle CTRL write, so the frame had ended before the disable reached the port.
     - The source offers no beat of that frame while the write crosses; check unchanged
   * - ``room_sched``, seed 2 at 8 ns (also seeds 16 and 23, and seeds 1 to 3 at periods near 8 ns)
     - ``s_axis_stalls_for_rule_breaker``, ``s_axis_stall_holds_every_port``
     - Stimulus. The random traffic had sent too few frames to port 0 channel 5 to fill its far end's slots, so at the forced frame the transmit slot was free, the room bit was 1 and the frame was taken under the rule.
     - Frames go to the channel under the rule until both receive slots and the transmit slot are held; new check ``s_axis_rule_breaker_slot_held``
   * - ``peak``, seed 6 at 8 ns; seed 2 at 7.99 and 8.2 ns
     - ``peak_tx_line_full`` (port 3 sent 2,807 words in 3,000 cycles)
     - Source. It looked for a frame once to decide whether a broadcast should fill the cycle and once more to take one, and each look advanced the round robin, so a port could be passed over: port 3 sent 170 IDLE words from cycle 2984 with room on every channel. The same fault kept every broadcast out of the peak run, whose definition fills with broadcasts the cycles that the room rule leaves empty (section Peak load).
     - The look-ahead leaves the round robin as it is. Once every port was served, the far end's view of a frame cut by a NACK ended at an accepted replayed broadcast (the transmit rules allow that order); it now stays a cut copy until the next SDF
   * - ``errors``, seed 1 at 7.99 and 8.5 ns
     - ``error_flag_set`` (lost EDF on port 3, PORT_STATUS 0x1002)
     - Check. After the dropped EDF the far end sent a broadcast, whose EBF carried the next number: a sequence error and a NACK, so the following SDF was a cut copy and no delimiter error follows (specification, section Sequence numbers).
     - The check expects the delimiter flag after an SDF and the sequence flag after an SBF
   * - ``resets`` at 7.5 ns, and at 7.8 to 8.5 ns
     - ``s_axis_takes_first_edge_in_test_mode`` (beat taken on edge 2)
     - Stimulus. The release fell 1.5 ns before a rising edge, and the bench offers a beat only at a falling edge, so the beat came after the first edge.
     - The beat waits on s_axis during the reset, and the resets rise between two edges; the check also finds a beat taken in reset
   * - ``workload``, seed 1 at 8.03 ns; 8.1 to 9 ns
     - ``workload_tx_line_rate`` (15,771 Mb/s)
     - Check window. The limits are the specification's at 8 ns; a lane carries one word a cycle, so a full line at 8.03 ns carries 15,940 Mb/s.
     - The limits scale as 15,800 x 8 / period; figures unchanged at 8 ns
   * - ``workload``, seed 22 at 8 ns
     - ``workload_tx_line_rate`` (15,648 Mb/s)
     - Traffic outside the stated conditions, not a fault of the source. Port 1's waiting frames were all for channels 3 and 14. A channel has one transmit slot, so each carried a frame about every 100 cycles and the port left 178 of its 3,000 words idle. From two channels a port sends at most about 86.5% of its line (run rates-1), so the design misses the limit for such traffic.
     - Check kept, stimulus narrowed to the stated conditions: the source queues a packet only while its channel holds at most 8 frames there, so every port has frames for three channels or more (section Runs). ``make workload-rates`` measures the workload without this rule (section Workload variants)
   * - ``bcast``, seed 9 at 8 ns and offset 1 ns
     - ``err_count_refused_broadcast`` (read undecided)
     - Model. An SDF met the read of its channel's last frame out of its slot, and both outcomes gave the same ACK and NACK words (section ERR_COUNT).
     - The read is judged against the far end's views whose bounds hold it; a value that no view holds fails
   * - ``credit``, seed 17 at 8 ns
     - ``blocked_channel_spares_others`` (port 2 busy 1,618 of 2,000 cycles)
     - Source. The port's depth of 24 frames counted the blocked channel's frames, which never leave: 23 of them waited at the end of the window.
     - The depth counts only the other channels while the channel is held

The full sweep of the 1.4 RTL (equal to that of releases 1.2 and 1.3) failed one run of 1,383: ``+test=bcast`` seed 13 at 7.5 ns and offset 0 ends with ``MISS err_count_seen_duplicate at cycle 11084: no port met the case``. Every check on the DUT's words and ERR_COUNT reads passed in that run. The check asks that some port meet a duplicate frame, which the far ends' random faults did not bring about at that seed and phase, so the miss lies in the stimulus of the locked bench and stays in the sweep as a listed miss.

Limits of the bench
-------------------

- The line-rate checks hold the design to its limits only under the workload's traffic, with the ports in strict rotation, frames for three channels or more of every port and the workload's NACKs, whose replays carry about a fifth of the words sent. With the ports in random order the transmit direction misses the limit in every run of ``make workload-rates``, with 69.3 to 77.7% of the line on a link without faults, a miss of the requirement for such traffic; at ``NUM_VC`` = 4 the workload's source without the NACKs misses it in strict rotation too (Hekat-SFE integration notes, section Line rate and the payload source).
- SRAM faults cannot be injected from the ports, so only a passing BIST run is checked; a fault that BIST would miss, or a fail flag stuck at 0, is not found.
- Words between a NACK and the first replayed word are not checked against the rule that no control word starts there; the 7-cycle bound is measured instead.
- The room bit is checked only where it must be 0; a bit that rises late is found through stalls and the drain at the end.
- The scan ports are not driven (held at 0) and ``scan_out`` is not checked.
- ERR_COUNT is checked against the far end's count after every injected case with traffic on the port, after the refusals of ``+test=bcast`` and at the end of every run. Almost every read falls where no discard is near its sample edge and allows one value. The six reads among discards allow ranges of about 20 counts, so they find a lost clear but not a count that is off by a few.
- The saturation at 0xFFFF is checked by ``+test=saturation`` alone, which sign-off's list does not hold: about 122,000 cycles, 8 s. It runs in the bench sweep.
- A discard in the cycle of a clearing write is not told apart from one a cycle before or after, because the write's edge is known only to a window of several cycles. The clear among discards checks that the value lies in that window, which finds a write that is lost or a count that ignores the write.
- The latency from a word on the lane to ERR_COUNT is not specified. The bench allows one to eight cycles.
- A frame whose EDF the port sends after the far end has restarted, but before the port has taken the far end's INIT, is taken as sent whole and unacknowledged at the port's restart, so it is lost with the retry store and its transmit slot is free (specification, section Link restart; interface manual, section Requests that meet). The far end counts such a frame on the channel of the last SDF on the line, which may have come before its own restart, and counts a replayed copy only once.
- The specification is read in three places where it is not explicit. An SBF inside an open broadcast discards the broadcast alone, as its own sentence says, and not a data frame around it. An SDF inside an open broadcast after a NACK is a cut copy, as it is inside a data frame. A broadcast with a third message word is discarded at that word.
- The NACK that follows returned room is owed in the ERR_COUNT views with no time limit, so a receiver that never sends it is found only by the refusal cases, through their delivery bounds.
- Where the DUT's FCT words leave a receive slot in doubt, and at every broadcast that would be accepted, the outcome is taken from the DUT's ACK and NACK words, and where these leave it open, from the ERR_COUNT read itself. A refusal there that the top did not call for is not found by the ERR_COUNT checks.
- The far end injects one fault at a time, so cases that need two faults in one frame, such as a K-flag misuse inside a broadcast whose data frame is already being dropped, are not driven.
- A frame sent without credit is expected to set PORT_STATUS[13]. The specification names no flag for it; the credit-overflow flag is the one that describes a far end sending beyond its credit.
- The FCT check cannot tell a repeat caused by the FCT_IDLE timer from one caused by a replay timeout that falls within an interval of it, and would then fail the DUT wrongly. Timeouts arise only where the far end withholds or loses ACKs, and the check is off for 4,000 cycles after ACKs were withheld. An extra repeat that falls at least an interval after the last one is not found, and neither is an interval that starts later than the last count of its round.
- A first beat taken in the very cycle in which its port is disabled (the cycle before its room bits fall) is not driven. It waits in the skid register through the rest of the disable, so the outcome is the same as for a beat taken before the disable.
- The register reset cases use a copy of ``sfe_regs`` to stand for a reset tree that reaches some fields first. They cover each field reached 0.2 ns early, not a field sampled while it is changing, and they do not run on a netlist.
- In ``+test=credit``, the DUT's resend after lost FCTs is judged by the far end's counts catching up with the DUT's latest count on every channel, not by every channel having credit at once: the far end keeps sending, so some channel is at zero credit in most cycles.
- In ``+test=peak`` a broadcast keeps s_axis valid only in a cycle where no channel with a waiting frame has room. With 64 frames waiting per port that is rare: the window of the plain build had none, and other seeds gave up to 53. s_axis carries what the ports accept, about 0.5 beats per cycle, and not a beat in every cycle.
- A data frame that the DUT cuts for a replay stays open at the far end. When the replay starts with a broadcast, the far end accepts it, so its own NACK no longer excuses the SDF that follows, and it sends a NACK as the receive rules give (Hekat-SFE protocol models, section Weaknesses left as they are). That SDF is not held against the DUT's frames (``dut_frames_wellformed``), because the open frame began after the far end's NACK. The extra replay costs line time but loses no frame.
- That excuse also covers the copy of the replay's own first frame, which begins while the far end's NACK is outstanding too. When the NACK names a broadcast that ended inside a data frame, the replay starts at that frame's SDF and the broadcast is accepted inside its copy, and an SDF that then meets the copy is excused although only a faulty transmit side sends it. ``make cutcopy-replayed-broadcast`` shows a transmit side that starts a cut frame again at its SDF passing there, and fails for that reason. The same fault fails the workload run. Excusing only a frame begun after the NACK and before the first replayed word should close this gap, which was not tried.
- The frame-start table is exercised by a replay from each of its 64 entries, and every retry address replays a start or end word. A third of the addresses never replay a data word, so a control flag stuck at 1 there is not found.
- A run repeats exactly within one build of the bench (``+test=bcast`` gave the same course with three values of ``+verilator+seed``), but the instrumented builds of the coverage and mutant checks can take it on another course: ``+test=bcast`` put 72 broadcasts inside data frames in the plain build and 69 in the coverage build. The coverage build of ``+test=restart`` was the first to show a slot freed in the cycle before a restart counted twice.
- ``+test=resets`` starts from a random state; the other runs start from the state that the simulator gives (zero, unless a plusarg says otherwise). Later repetitions start from the state that the reset between repetitions leaves, which differs from a single run only in the SRAMs and the register port's read-data register.
