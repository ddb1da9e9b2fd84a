Hekat-SFE specification
=======================

Hekat-SFE is a four-port SpaceFibre virtual-channel endpoint for the payload interface chip, in IHP SG13G2 at 125 MHz. Each port exchanges one 32-bit word with four K-flags per cycle in each direction with the lane PCS beside it, that is 4 Gbps each way per port and 16 Gbps for the block. The payload interconnect reaches the ports through a 128-bit AXI4-Stream in each direction, with port and channel in TDEST. The block also carries the payload processor's 144-bit mass-memory bus from its west edge to its east edge through two pipeline stages.

The design has two levels. The port partition ``sfe_port`` is hardened once and placed four times (``u_port0`` to ``u_port3``). The top level ``hekat_sfe`` holds the four partitions and the shared logic. The ports, registers and their timing are given in the Hekat-SFE interface manual; this document gives the function behind them.

Sizing
------

The number of virtual channels per port, ``NUM_VC`` in the package ``sfe_pkg``, sets the size. It may be 4, 8 or 16, since the buffers are divided evenly among the channels and the channel index is a power of two. It is a package constant, because a hardened block is instantiated without parameter overrides. The value was 16 for the first synthesis and is chosen from its cell counts (see the run records).

.. list-table::
   :header-rows: 1

   * - buffer
     - SRAM
     - slots of 32 words
     - slots per channel at ``NUM_VC`` = 16
   * - transmit
     - one 512x32
     - 16
     - 1
   * - receive
     - two 512x32 (even and odd words)
     - 32
     - 2
   * - retry
     - one 512x32
     - none: words in line order
     -

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk``
     - 8 ns in ``func``, 50 ns in ``shift``
     - the partitions and all top logic except the register port front end
   * - ``reg_clk``
     - 50 ns in both modes
     - the register port front end, asynchronous to ``clk``

Each domain has its own active-low reset (``rst_n``, ``reg_rst_n``). A reset is asserted asynchronously and released through a two-stage synchronizer in its own domain, so the logic leaves reset on the second clock edge after the pin rises. The partitions receive the synchronized core reset. In test mode (``test_mode`` = 1) the synchronizers are bypassed and the pins drive the resets directly.

Each reset must be held low for at least 200 ns. The length is set by the register port. The core-in-reset flag that the front end samples must pass its two-stage synchronizer in ``reg_clk`` (up to three ``reg_clk`` edges, 150 ns) before the core leaves reset, so that an access in flight is answered without a write and cannot be carried out a second time. For ``reg_rst_n`` the same length lets the core side see the request fall and finish its half of the handshake before the front end can start another access. Every other pipeline and handshake is cleared by the asynchronous assertion itself.

A reset of one domain alone leaves the other running.

- ``rst_n`` alone. Every port, queue and buffer of the core domain is cleared and every link goes to INIT; ``s_axis_tready`` and ``m_axis_tvalid`` are 0 and the lanes send IDLE words. A register access in flight completes with no write, and a read returns 0 (or its register's value where ``rst_n`` fell after the ``clk`` edge at which the read sampled it), and a new request waits unacknowledged until the core leaves reset. After the reset the ports are disabled (CTRL is 0). Once enabled, each port restarts its link with the far end (see Link restart), so the far end also clears its state and no frame is taken for an old duplicate.
- ``reg_rst_n`` alone. The front end's handshake state is cleared and ``reg_ack`` falls. An access in flight is abandoned, and its write is done whole or not at all. The core's registers otherwise keep their values, and the core side finishes the handshake and does nothing more.

In the ``shift`` mode, ``scan_en`` and ``test_mode`` are 1 and both clocks run at 20 MHz. Every flip-flop is a scan flip-flop, with an asynchronous reset but for the register port's command fields and read-data register. Clock gates are ``sg13g2_slgcp_1`` behind the ``sfe_clock_gate`` wrapper, with the scan enable on ``SCE``. Each partition has four chains on ``clk``; the top has three chains on ``clk`` and one on ``reg_clk``. The 20 chains reach the top's scan ports.

Link protocol
-------------

Words
~~~~~

A control word has ``k = 0001`` and its code in byte 0. Bytes 1 and 2 are arguments. Byte 3 is a CRC-8 over bytes 0, 1 and 2 (polynomial x^8 + x^2 + x + 1, initial value 0, no reflection, no final inversion), except in the two end words, EDF and EBF, which carry a CRC-16 instead.

.. list-table::
   :header-rows: 1
   :widths: 10 10 30 50

   * - word
     - code
     - byte 1
     - byte 2 (and byte 3)
   * - ACK
     - 0x1C
     - sequence number of the last frame accepted in order
     - 0
   * - NACK
     - 0x3C
     - sequence number expected next
     - 0
   * - SDF
     - 0x5C
     - [7:6] valid bytes of the last word minus one, [3:0] channel
     - [7] end of packet, [4:0] data words minus one
   * - EDF
     - 0x7C
     - sequence number
     - CRC-16 [7:0], byte 3 CRC-16 [15:8]
   * - SBF
     - 0x9C
     - 0
     - 0
   * - IDLE
     - 0xBC
     - 0
     - 0
   * - EBF
     - 0xDC
     - sequence number
     - CRC-16 [7:0], byte 3 CRC-16 [15:8]
   * - FCT
     - 0xF7
     - [3:0] channel
     - cumulative count of the channel's freed slots, modulo 256
   * - INIT
     - 0xFB
     - 0
     - 0
   * - INIT_ACK
     - 0xFD
     - 0
     - 0

A data frame is an SDF, 1 to 32 data words and an EDF. A broadcast frame is an SBF, two message words (bits 31:0 first) and an EBF. The CRC-16 is CRC-16/CCITT-FALSE (polynomial 0x1021, initial value 0xFFFF, no reflection, no final inversion) over the frame's start word, its data or message words and bytes 0 and 1 of its end word, byte 0 first in each word.

The length, the last word's byte count and the end-of-packet flag are carried in the SDF rather than in the EDF, because the EDF has room only for the sequence number and the CRC-16. The transmit buffer offers only whole frames, so all three are known when the SDF is sent.

A broadcast frame may be sent between two words of a data frame, which then resumes. A broadcast frame is never interrupted.

Sequence numbers
~~~~~~~~~~~~~~~~

Data and broadcast frames share one 8-bit sequence number per direction. The number is given at the end word, so a broadcast that completes inside a data frame takes the lower number. At most 64 frames are unacknowledged at a time.

The receiver keeps the number that it expects next, *E*. At a frame's end word with a good CRC:

- a number equal to *E* accepts the frame (the data slot is committed, or the broadcast is passed to the top), *E* rises by one and an ACK with this number is pending;
- a number behind *E* (*E* minus the number, modulo 256, from 1 to 128) is a duplicate: the frame is discarded and an ACK of *E* - 1 is pending;
- any other number is a sequence error: the frame is discarded and a NACK is sent.

A broadcast with a good CRC and number *E* is accepted only while the top can store it (``bc_rx_room``). Otherwise it is discarded, *E* stays, and a NACK is sent, so the far end replays it. An acknowledged broadcast therefore always reaches m_axis.

These are frame errors: a bad CRC-16; a data word or end word outside a frame; an EBF with no broadcast open, also inside a data frame; a control word with a bad CRC-8 inside a frame; a K-flag misuse; an end word after fewer words than its start word gives; a word beyond the count that its start word gives (the SDF's length, or two message words), at that word; and a data frame for a channel with no free receive slot. A frame error discards the open frame or frames and sends a NACK. After a NACK the receiver sends no further NACK until it has accepted a frame, with one exception. A frame refused for want of room in that time (a broadcast that the top cannot store, or a data frame whose channel has no free receive slot) is remembered, and a NACK of *E* is raised in the cycle after its room returns, so the far end replays it without waiting for its time-out.

An EDF inside an open broadcast is a lost delimiter (a frame error), and so is an SDF unless a NACK has been sent since the last accepted frame. An SDF inside an open data frame, or an SBF inside an open broadcast, discards the open frame and starts a new one. It counts as a delimiter error and sends a NACK, unless a NACK has been sent since the last accepted frame: the open frame is then the cut copy of a frame that is being replayed, and nothing is wrong.

Pending ACKs and NACKs are held in one register each, so a later one replaces an earlier one of the same kind. A NACK of *E* also acknowledges every frame before *E*. Control words go out ahead of new frames, in the order NACK, ACK, FCT.

A frame that an error has discarded is no longer open. Its words up to its own end word count nothing and, a K-flag misuse aside, send no NACK. A start word among them opens a new frame without a delimiter error, and an SBF opens a broadcast nested in it, after which the words are dropped up to the data frame's own end word. A bad CRC-8 on a control word outside a frame only sets the CRC error flag. A sequence error on an EBF discards the broadcast but not a data frame around it.

ERR_COUNT counts each discarded frame once, sequence errors included (so frames still in flight after a NACK are counted); duplicates and refused broadcasts are not counted. In detail, while the link is ACTIVE it rises by one for each open frame that a frame error discards, so by two where a broadcast inside a data frame is open. A frame discarded at its end word (a bad CRC-16, fewer words than its start word gives, or a sequence error), a frame discarded at a word beyond that count and a data frame refused at its SDF for want of a receive slot count one. A frame that is already being dropped after an error is not counted again at its later words. A frame error while no frame is open (a data or end word outside a frame, or a K-flag misuse between frames) discards no frame and is not counted. Nor are the cut copy that a start word discards after a NACK, and a bad CRC-8 outside a frame.

Transmit and replay
~~~~~~~~~~~~~~~~~~~

Every frame word is written to the 512-word retry SRAM in line order as it is sent. Control words are not stored. The SRAM holds 32 bits, so whether each stored word is a control word (start or end word) or a data word is kept in a 512-bit register array beside it, written with the word and read with the replay. The space count starts at 511, not 512, so the write pointer never reaches the oldest stored word. A table of 64 entries, indexed by the low six bits of the sequence number, keeps the replay start of each unacknowledged frame: the address of its own first word, or, for a broadcast that completes inside a data frame, the address of that data frame's SDF.

An ACK of *s* releases space up to the replay start of frame *s* + 1. When no numbered frame is outstanding after *s*, it releases up to the SDF of the open data frame, else up to the SBF of an open broadcast, else up to the write pointer. A NACK of *s* acknowledges every frame before *s* and starts a replay at the replay start of frame *s*. A replay sends every stored word from there to the write pointer, in line order, with the original sequence numbers and CRCs. If no ACK or NACK arrives for TIMEOUT cycles while a frame whose end word has been sent is unacknowledged, a replay starts from the oldest unacknowledged frame. The timer restarts at every ACK, NACK and replay start; TIMEOUT = 0 turns it off, which leaves some single faults (a corrupted word after a refused broadcast) to stall the link. TIMEOUT must exceed a round trip plus a whole 512-word replay. A NACK of the next number to be given (a frame whose start word was lost while it is still being sent) replays from the first word of the open data frame or open broadcast; with no frame open it starts a replay that ends at once. An ACK, or a NACK of any other number, outside the unacknowledged frames is ignored and changes nothing on the lane.

From the decode of a NACK that starts a replay (or a timeout) until the last replayed word has left, no new data or broadcast frame starts. A broadcast that has already started (at most 4 words) completes first. This keeps the shared numbering in line order: a broadcast started after the replay gets the next free number after every replayed frame. ACK and FCT words may be sent between replayed words, but not before the first replayed word has left. A NACK or timeout during a replay restarts the replay: the SRAM read address is loaded again, the at most two words already read still leave, and control words wait for the first word of the new replay. An ACK during a replay releases space, but the replay still sends the released words, and nothing new is written until it ends.

The data frame in progress when a NACK arrives is cut at the next word boundary. Its words sent so far are already stored and are sent again inside the replay. After the last replayed word the frame resumes from its first unsent word and ends with its EDF, so the far end receives it whole. The cut frame keeps its credit and its reserved retry space.

NACK to replay. The first replayed word leaves the lane output 6 cycles after the NACK word is at the lane input: input register, decode, replay-start lookup (this register drives the SRAM read address), SRAM, read capture and output register. The requirement is 7 cycles at most.

Retry space. The scheduler keeps a count of retry words that are free and not promised. A data frame of *n* words may be granted only while the count is at least *n* + 2 + 4, and the grant takes *n* + 2 at once. A broadcast may start only while the count is at least 4, and takes 4. Releases add the freed words. The words that an open data frame still needs are thus always reserved, so broadcasts inside an open data frame cannot fill the retry SRAM, and every grant leaves room for one broadcast.

Credit
~~~~~~

One credit is one receive slot of the far end. The receiver keeps, per channel, a cumulative count of the slots it has made available, modulo 256. After a link restart the count starts at the channel's free slots; it rises by one each time the top has read a frame out of one of the channel's slots. Each FCT carries the current count, so a later FCT makes good a lost one. The transmitter counts the frames it has sent on each channel since the link restart; its credit is the last received count minus that, modulo 256. A replayed frame uses no new credit.

The receiver sends the count of every channel after the link becomes ACTIVE, after each NACK it sends, after each replay timeout, and FCT_IDLE cycles after every count of the last such round has been sent (one timer for all channels). It also sends a channel's count whenever it rises. Each of these causes sends a channel's count once, so a count that has been sent is not sent again until it rises or another cause arrives. Channels with a count to send are served round robin. A received count that would give more credit than the channel has slots sets the credit-overflow flag.

Link restart
~~~~~~~~~~~~

Each port has three link states.

.. list-table::
   :header-rows: 1

   * - state
     - sends
     - leaves on
   * - INIT
     - INIT words
     - a received INIT or INIT_ACK, to READY
   * - READY
     - INIT_ACK words
     - a received INIT_ACK or any good word (a data word, or a control word with one of the ten codes and a good CRC-8 where it carries one) other than INIT, to ACTIVE
   * - ACTIVE
     - frames and control words, IDLE otherwise
     - a received INIT, to READY after a clear

A port is in INIT after reset and while it is disabled. For the first 256 cycles in INIT (``LINK_FLUSH_CYCLES``) it sends INIT words and ignores every received word, since words still on the lane from before the restart (an INIT_ACK or an ACK of the old link) would otherwise move it on while the far end has not cleared. The flush must exceed the lane's round trip. INIT_ACK received in ACTIVE and INIT received in READY are ignored, and so is every word in the first cycle of READY after a restart, while the link is cleared. The word that moves READY to ACTIVE is handled as in ACTIVE. Entering INIT, or READY from ACTIVE, clears the link: sequence numbers and expected numbers, the retry SRAM's contents and table, open frames, pending ACK and NACK words, the record of a NACK sent and of a refused frame, credit and FCT counts. Frames waiting in the transmit buffer stay; a frame cut by the restart is sent again whole. Frames already committed in the receive buffer stay and are delivered. No frame, ACK, NACK or FCT is sent outside ACTIVE, and frames received outside ACTIVE are discarded. A disabled port sends IDLE words.

Since a port sends INIT only in INIT and the lane keeps word order, a far end that has reached ACTIVE receives no stale INIT. With the flush, a restart of one end restarts both ends before any frame is sent; the message model found a stale INIT_ACK moving a freshly reset end on without it. Frames that were unacknowledged at the restart are lost, and the restart is reported in PORT_STATUS.

Port partition
--------------

.. list-table::
   :header-rows: 1

   * - unit
     - job
   * - ``sfe_rx``
     - input register, word decode, CRC checks, steering of data words to the receive buffer by channel, delivery of ACK, NACK and FCT words to the other units, link state
   * - ``sfe_rxbuf``
     - two receive SRAMs, even words in one and odd words in the other, one queue of slots per channel; reads 64 bits per cycle toward the top
   * - ``sfe_credit``
     - per-channel credit counters for the far end (raised by received FCT words) and FCT generation as the top drains the receive queues
   * - ``sfe_sched``
     - frame scheduler: priority first, then bandwidth reservation, gated by credit and retry space; one grant per cycle
   * - ``sfe_txbuf``
     - transmit SRAM, one queue of slots per channel, written by the top; offers whole frames only
   * - ``sfe_tx``
     - frame assembly (SDF, data, EDF with sequence number and CRC-16), control words and broadcast frames, output register
   * - ``sfe_retry``
     - retry SRAM, replay-start table, release on ACK, replay after NACK or timeout
   * - ``sfe_bist_collar``
     - registers the top's BIST commands at the partition edge, drives the SRAMs' BIST ports and compares read data
   * - ``sfe_port_regs``
     - the port registers behind ``cfg_*``

Scheduler
~~~~~~~~~

A channel is eligible when a whole frame waits in its transmit queue, its credit is above zero, the retry space is at least the frame's length plus 6, the link is ACTIVE and no replay is in progress. Among eligible channels the scheduler takes the highest priority (VC_CFG[1:0]), then channels whose bandwidth account is not negative, then round robin from the channel after the last one granted. It grants one frame per cycle into a two-entry queue toward ``sfe_tx``. A granted channel is masked for the next cycle while its credit and head frame are updated. Besides the retry space, the loop counts the 64 entries of the frame-start table: a data grant needs two free entries (its own and one for a broadcast), a broadcast one. ``sfe_tx`` keeps a ring of the 8 latest granted frames, so that a frame cut by a replay can resume from its first unsent word, which it reads again from the transmit SRAM.

The grant loop closes in one cycle from registered state. A grant decrements the channel's credit and the retry space in the same cycle, so the next cycle's choice sees them. The per-channel comparisons and the decremented values are computed beside the arbiter. Credit returns and releases on ACK are registered before they join the loop, which can only understate what is available. Each channel's bandwidth account is a signed count that rises by the channel's reservation every cycle and falls by 256 for each new data word sent on the channel (replayed words, SDF and EDF are not counted), within -4096 to 4096. Only its registered sign bit enters the loop.

Buffers
~~~~~~~

Each buffer is divided into slots of 32 words, and a frame occupies one slot whatever its length. A slot's descriptor, in flip-flops, holds the frame's length, the valid bytes of its last word and its end-of-packet flag. The receive buffer keeps the order in which frames were committed, and the top reads them in that order, 64 bits per cycle. A transmit slot is freed when the frame's EDF has been sent; the frame's words are then held in the retry SRAM. A receive slot is freed when the top has read the frame. The transmit buffer takes frames only as contiguous words on ``txq``: a frame that starts on a channel without a free slot, or on a channel at or above ``NUM_VC``, is dropped to its last word, and a frame that reaches 32 words without ``txq_last`` is closed there and the rest dropped.

Every SRAM read is captured by flip-flops at the macro's output pins with no logic between, since the SRAM's clock-to-output is 6.56 ns at the slow corner. The SRAM clock pins are driven about 1 ns early, which the read path needs and which also meets the SRAM's write-data and byte-mask hold time of about 1.0 ns at the slow corner.

Top level
---------

.. list-table::
   :header-rows: 1

   * - unit
     - job
   * - ``sfe_axis_in``
     - s_axis input register, split of beats into words for the addressed port, a beat queue per port of at least 6 beats, and the registered ``s_axis_room`` vector
   * - ``sfe_axis_out``
     - merge of the partitions' 64-bit reads and the received broadcasts into m_axis beats
   * - ``sfe_bcast``
     - broadcast messages from s_axis to every port in the mask, and received broadcasts to m_axis with the receiving port
   * - ``sfe_regs``
     - register port front end in ``reg_clk``, the handshake into the core domain, and the configuration and status registers
   * - ``sfe_mbist``
     - one March controller for all 16 SRAMs through the partitions' BIST collars
   * - ``sfe_mm_pipe``
     - the 144-bit mass-memory bus, two register stages at the west and east edges

Room and head-of-line blocking. With 16 channels each channel has one transmit slot, so a frame for a channel without credit could hold the s_axis beat queue of its port and stop every port. ``s_axis_room`` shows, per port and channel, room for a whole frame. It is exact from the cycle after a frame's first beat is accepted, so a source that checks it at every frame boundary never stalls s_axis, and it may send to other channels meanwhile, since beats of different channels may interleave at frame boundaries.

Register crossing. The front end passes each access to the core domain with a four-phase request and acknowledge through two-stage synchronizers. The core-side read-data register has no reset and holds its value while the acknowledge is high, so a core reset cannot tear it. The command fields (write flag, address and write data) have no reset either and change only when the front end starts an access, so a register reset cannot alter an access that the core is decoding. A synchronized core-in-reset flag in ``reg_clk`` completes an access in flight with no write and, unless the read had already sampled its register, read data 0, and holds new requests until the core leaves reset.

BIST
----

The March C- test runs on all 16 SRAMs at once through their BIST ports: up (w0); up (r0, w1); up (r1, w0); down (r0, w1); down (r1, w0); up (r0). Writes use port A and reads port B. Each collar compares its four SRAMs' read data with the expected background and keeps a sticky fail flag per SRAM. The controller makes no access in the cycle before or after it changes ``bist_en``, as the SRAM requires. A start is refused unless every port is disabled and idle, so BIST can never overwrite frames in flight; afterwards every buffer restarts empty.

Floorplan, clocking and grid
----------------------------

The floorplan, clock structure and power grid, with their main sizes derived, are given in the Hekat-SFE floorplan manual. In short: the die is a rectangle of about 1.6 to 1; the four partitions stand side by side on a 951.2 um pitch above a 70 um south strip, with 30 um channels; the top band runs along the north edge. Supply enters at five VDD and five VSS taps on the south edge. The static IR-drop requirement of 2% per rail at 1.25 times peak power is 1.6% at peak, shared as 1.45% for the top and 0.15% for the partition.

RTL freeze
----------

The RTL is frozen at commit 02c80df. Its last change corrected the credit count after a link restart, which the testbench's restart run showed. Later changes to the RTL need a reason from a report, a review finding or a failing test. Two have been made since:

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - reason
   * - 3ea9e66
     - ``sfe_axis_out`` clears each port's bytes outside TKEEP ahead of the beat multiplexer
     - sign-off's setup report of run signoff-1: -0.106 ns from ``select`` to ``out_fields`` through the TKEEP decode
   * - 8542b49
     - ``sfe_credit`` leaves the channel held in its FCT register out of the round robin, so an FCT taken in the first cycle of its offer is not sent twice
     - the bench check ``dut_fct_repeat_has_cause``, which every run failed

Release 1.0 counts ERR_COUNT by word. It adds one for each received word that is a frame error, so a stray data or end word and a K-flag misuse count even where no frame is discarded, and a word that discards two frames counts once. Release 1.1 counts discarded frames, as section Sequence numbers gives. The 1.1 change was made as an ECO on the frozen layout of 1.0, from a patch applied to a copy of the sources. After release 1.1 the patch was applied to ``rtl/`` and ``tb/`` themselves, in the commit that opened release 1.2, so ``rtl/`` holds the RTL of 1.1, and ``tb/`` at release 1.2 equals the specification's locked bench. Release 1.3 changes the bench only; its changes are listed in the test plan, section Failing cases of release 1.2 at other seeds and phases. Release 1.4 adds the 133 MHz grade from the same RTL: every path class that release 1.3's layouts missed at 7.5 ns closed in the layout (Hekat-SFE run records, run grade-1), so the RTL of 1.4 is that of 1.3, and the table of RTL changes has no entry for it.

In release 1.1 the receiver registers, beside its status flags, which frames were open at the word that the flags describe (``data_was_open``, ``bc_was_open``) and whether that word was an SBF or an EBF (``was_sbf``, ``was_ebf``). The port registers derive the number of discarded frames from these and the flags of the same cycle, so ERR_COUNT takes no logic of the receiver's decode and counts in the same cycle as release 1.0 did.

The outline is fixed with it, from the synthesized netlists of that commit:

.. list-table::
   :header-rows: 1

   * - level
     - outline
     - starting utilization
   * - ``sfe_port``
     - 921.20 x 1810.62 um
     - 62.0% over its standard cells and SRAMs
   * - ``hekat_sfe``
     - 3804.80 x 2381.40 um, 1.60 to 1, 30 um channels between the partitions
     - 53.8% over all standard cells and SRAMs of the die, 39.2% in the north band

The partition keeps its 479 rows after the later RTL changes (62.0% over the netlist of commit 8542b49). Over the placed and routed netlists, with scan, clock trees and repairs, the standard cells and SRAMs of both levels fill 69.2% of the die (run route-4: 35,942 cells and 657,914 um2 in each partition, 53,066 cells and 1,226,790 um2 at the top, 16 SRAMs of 150,650 um2).

At 62% over all standard cells and SRAMs the die would be 7.87 mm2, 2068 um tall at the width that the partition pitch sets (1.84 to 1), outside the accepted 1.5 to 1.7. The partitions keep 62% of their own outline, and the north band takes the height that a die of 1.6 to 1 leaves, which the top's repairs and clock tree need (see the floorplan manual, section Outline of the top level).
