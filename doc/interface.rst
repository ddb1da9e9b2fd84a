Hekat-SFE interface
===================

This manual gives what is seen at every port and register of ``hekat_sfe`` and of the port partition ``sfe_port``, and the outcome wherever two requests can meet on one register or resource. Every port is sampled or driven on the rising edge of its clock. Bus bits are numbered from 0 at the least significant end, and byte *i* of a word is bits ``8*i+7:8*i``.

``NUM_VC`` is the number of virtual channels per port, a constant of the package ``sfe_pkg`` (see the specification, section Sizing). It is 16, and CONFIG reads it. Channel fields are always 4 bits wide; channel numbers of ``NUM_VC`` and above are never used.

Top-level ports
---------------

The column in reset gives the value of an output while the domain of its clock is in reset. Data outputs keep it until their first transfer after the reset.

.. list-table::
   :header-rows: 1
   :widths: 20 5 9 8 12 46

   * - port
     - dir
     - width
     - clock
     - in reset
     - meaning
   * - ``clk``
     - in
     - 1
     -
     -
     - core clock, 125 MHz (20 MHz in the shift mode)
   * - ``rst_n``
     - in
     - 1
     -
     -
     - core reset, active low, asserted asynchronously
   * - ``reg_clk``
     - in
     - 1
     -
     -
     - register port clock, 20 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     -
     -
     - register port reset, active low, asserted asynchronously
   * - ``lane<p>_rx_valid``
     - in
     - 1
     - clk
     -
     - a word from lane *p*'s PCS in this cycle (*p* = 0 to 3)
   * - ``lane<p>_rx_data``
     - in
     - 32
     - clk
     -
     - the received word
   * - ``lane<p>_rx_k``
     - in
     - 4
     - clk
     -
     - K-flags of the received word, bit *i* for byte *i*
   * - ``lane<p>_tx_data``
     - out
     - 32
     - clk
     - 0x100000BC (IDLE)
     - the transmitted word; a word is sent in every cycle
   * - ``lane<p>_tx_k``
     - out
     - 4
     - clk
     - 0001
     - K-flags of the transmitted word
   * - ``s_axis_tvalid``
     - in
     - 1
     - clk
     -
     - AXI4-Stream input
   * - ``s_axis_tready``
     - out
     - 1
     - clk
     - 0
     - the block takes the beat; driven by a flip-flop, gated by the synchronized core reset
   * - ``s_axis_tdata``
     - in
     - 128
     - clk
     -
     - byte 0 is the first byte of the beat
   * - ``s_axis_tkeep``
     - in
     - 16
     - clk
     -
     - read only on a beat with ``s_axis_tlast``; bit 0 is never read and taken as 1
   * - ``s_axis_tlast``
     - in
     - 1
     - clk
     -
     - last beat of a packet
   * - ``s_axis_tdest``
     - in
     - 7
     - clk
     -
     - broadcast flag, port, channel (see below)
   * - ``s_axis_room``
     - out
     - 4 x ``NUM_VC``
     - clk
     - 0
     - bit ``p*NUM_VC + c``: channel *c* of port *p* can take a frame
   * - ``m_axis_tvalid``
     - out
     - 1
     - clk
     - 0
     - AXI4-Stream output
   * - ``m_axis_tready``
     - in
     - 1
     - clk
     -
     -
   * - ``m_axis_tdata``
     - out
     - 128
     - clk
     - 0
     -
   * - ``m_axis_tkeep``
     - out
     - 16
     - clk
     - 0
     -
   * - ``m_axis_tlast``
     - out
     - 1
     - clk
     - 0
     -
   * - ``m_axis_tdest``
     - out
     - 7
     - clk
     - 0
     -
   * - ``mm_bus_in``
     - in
     - 144
     - clk
     -
     - mass-memory bus from the payload processor (west edge)
   * - ``mm_bus_out``
     - out
     - 144
     - clk
     - 0
     - ``mm_bus_in`` delayed by exactly two ``clk`` cycles (east edge)
   * - ``reg_req``
     - in
     - 1
     - reg_clk
     -
     - register access request
   * - ``reg_we``
     - in
     - 1
     - reg_clk
     -
     - 1 for a write
   * - ``reg_addr``
     - in
     - 12
     - reg_clk
     -
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - reg_clk
     -
     - write data
   * - ``reg_ack``
     - out
     - 1
     - reg_clk
     - 0
     - acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - reg_clk
     - 0
     - read data, valid while ``reg_ack`` is 1 after a read, 0 otherwise
   * - ``scan_en``
     - in
     - 1
     -
     -
     - scan shift enable (0 in functional mode)
   * - ``test_mode``
     - in
     - 1
     -
     -
     - test mode: resets come straight from the pins (0 in functional mode)
   * - ``scan_in``
     - in
     - 20
     -
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 20
     -
     -
     - scan chain outputs; the chains are stitched in the layout, so the RTL drives 0

The assignment of the scan chains to the scan ports and their lengths are given in the Hekat-SFE integration notes, section Scan.

Lanes
-----

A lane word is 32 bits with four K-flags. A data word has ``k = 0000``. A control word has ``k = 0001``, and byte 0 holds its code. A word with any other K-flag pattern, and a control word whose code is none of the ten codes of the specification, is a K-flag misuse. A control word other than EDF and EBF whose CRC-8 is wrong is never acted on for its code, and inside a frame it is a frame error. The block sends a word in every ``clk`` cycle and samples a word in every cycle in which ``lane<p>_rx_valid`` is 1; a cycle with ``lane<p>_rx_valid`` = 0 carries no word. There is no back-pressure toward the lane. The word formats, the link restart, the sequence numbers and the credit rules are in the specification, section Link protocol. By its rules the IDLE word is 0x100000BC, INIT is 0x800000FB and INIT_ACK is 0xFD0000FD, each with ``k = 0001``.

After ``rst_n`` and while port *p* is disabled, ``lane<p>_tx_data`` carries IDLE words. When the port is enabled it starts the link restart handshake. For its first 256 cycles in INIT it sends INIT words and ignores every received word.

Replay latency. When a NACK that names a frame sent and not yet acknowledged is on ``lane<p>_rx_data`` with ``lane<p>_rx_valid`` = 1, while the link is ACTIVE and no replay is under way, the first replayed word is on ``lane<p>_tx_data`` 6 cycles later. The requirement is 7 cycles at most. A broadcast frame that has already started on the lane ends within that time and does not delay the replay.

AXI4-Stream input
-----------------

``s_axis_tdest[6]`` is the broadcast flag.

Data (flag 0). ``s_axis_tdest[5:4]`` is the port and ``s_axis_tdest[3:0]`` the channel. The block cuts a packet into frames of 8 beats (128 bytes); the last frame of a packet may be shorter. ``s_axis_tkeep`` is all ones on every beat but a packet's last, where it is contiguous from byte 0 and not zero. A frame's beats are contiguous on s_axis. Beats of different channels may interleave at frame boundaries only, so that a source can switch to another channel whenever a frame is complete. The block counts beats in one counter for all channels: a frame ends after its 8th beat or at ``s_axis_tlast``, and the next data beat starts a new frame, whatever its TDEST. A beat with another TDEST inside a frame is therefore taken as part of that frame, and the source must not send one. A broadcast beat may stand anywhere, even between two beats of a data frame, and does not count. Each port has a queue of 8 beats.

The source must present the first beat of a frame (a packet's first beat, and its 9th, 17th and so on) only to a channel whose ``s_axis_room`` bit is 1 in that cycle. The bit for (*p*, *c*) is registered. It falls in the cycle after the first beat of a frame for (*p*, *c*) is accepted, and stays 0 until the channel's transmit slot is free again and no other frame for it is held in the block. With one transmit slot per channel, the slot is freed by the frame's EDF, and the bit rises in the third cycle after the cycle in which that EDF is on ``lane<p>_tx_data``. Every bit of port *p* is 0 while the port is disabled, and every bit is 0 while BIST runs. A source that breaks the rule is not dropped: the beat waits in the input register and s_axis stalls, for every port, until the slot frees.

``s_axis_tready`` is 0 while the core is in reset and while BIST runs. It also falls, one beat later, when the input register holds a beat that cannot move on: a first beat whose channel has no room, a beat for a port whose beat queue cannot take it, or a broadcast that a port of its mask has no room for. Inside a frame a beat is taken only while its port's queue can hold it and the beats already taken for it with two to spare.

Broadcast (flag 1). ``s_axis_tdest[3:0]`` is the mask of ports that send the message, and must not be zero; ``s_axis_tdest[5:4]`` is ignored. The message is ``s_axis_tdata[63:0]`` of a single beat with ``s_axis_tlast`` = 1; ``s_axis_tkeep`` and the upper data bits are ignored. ``s_axis_tlast`` is not read on a broadcast beat, so every broadcast beat is a message of its own. Each enabled port in the mask sends it as one broadcast frame, in the order that broadcasts were accepted. The mask is compared with the enabled ports when the broadcast leaves the input register, and a broadcast with no enabled port in its mask, a zero mask included, is taken and dropped. A broadcast moves on only when every enabled port of its mask has room in its broadcast queue, which holds two messages. A port takes a message from its queue only while its link is ACTIVE.

AXI4-Stream output
------------------

Data beats carry ``m_axis_tdest`` = {0, port, channel}. A frame is sent on m_axis only once the top has collected all of it, and it leaves as contiguous beats with four words each, the last beat holding what remains; ``m_axis_tkeep`` is contiguous from byte 0. ``m_axis_tlast`` is 1 on the last beat of a packet. Frames of different ports or channels may interleave at frame boundaries. The data frames of one port leave in the order in which the port accepted them on its lane, whatever their channel, so the payload interconnect can rebuild each packet with its ``TKEEP`` and ``TLAST`` per ``TDEST``.

A received broadcast is one beat with ``m_axis_tdest`` = {1, port, 0000}, where port is the port that received it, ``m_axis_tdata[63:0]`` the message, the upper bits 0, ``m_axis_tkeep`` = 16'h00FF and ``m_axis_tlast`` = 1. Each port keeps up to four received broadcasts for m_axis. A broadcast that arrives while its port's store is full is refused at the lane. The port sends a NACK at once, or, where it has sent one since its last accepted frame, as soon as the store has room again, and the far end replays the broadcast (specification, section Sequence numbers).

``m_axis_tvalid`` never falls without a transfer, except at a core reset, and the beat stays unchanged while ``m_axis_tready`` is 0. Bytes outside ``m_axis_tkeep`` are 0. While ``m_axis_tvalid`` is 0 the other m_axis outputs hold the last beat sent (0 after a core reset) and carry no meaning.

Mass-memory bus
---------------

``mm_bus_out`` in cycle *n* + 2 equals ``mm_bus_in`` in cycle *n*. Both stages reset to 0 with the core reset, so ``mm_bus_out`` is 0 from the assertion of ``rst_n``. After the release the first stage takes ``mm_bus_in`` on the third ``clk`` edge, and ``mm_bus_out`` carries it from the fourth. Nothing else in the block acts on the bus.

Register port
-------------

The register port uses a four-phase handshake in ``reg_clk``. The master raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``, and holds all four stable until ``reg_ack`` rises. The block raises ``reg_ack``, with ``reg_rdata`` valid for a read, and holds it until ``reg_req`` falls. It then lowers ``reg_ack``, and the master may raise ``reg_req`` again only after that. ``reg_rdata`` is 0 whenever ``reg_ack`` is 0, and after a write. The access crosses into the core domain and back through two-stage synchronizers. One access is carried at a time, so two accesses never meet.

The table below counts ``reg_clk`` edges from the edge E0 that takes the request: the first edge that samples ``reg_req`` at 1 while the front end is idle, has seen the core drop the acknowledge of the last access, and knows the core to be out of reset. ``reg_we``, ``reg_addr`` and ``reg_wdata`` are taken at E0. The figures hold when each synchronizer resolves at its first edge; each crossing can add one edge.

.. list-table::
   :header-rows: 1

   * - event
     - top registers (page 0) and unused pages
     - port registers (pages 1 to 4)
   * - ``reg_ack`` rises, with ``reg_rdata``
     - E3
     - E4, or E3 when the seventh ``clk`` edge after E0 comes before E1
   * - ``reg_ack`` falls, with ``reg_rdata``
     - at the first edge that samples ``reg_req`` at 0
     - the same
   * - earliest edge that takes the next request
     - the third edge after ``reg_ack`` rose (E6)
     - the third edge after ``reg_ack`` rose (E7, or E6)
   * - a read returns the value that the register holds in the ``clk`` cycle that ends at
     - the fourth ``clk`` edge after E0
     - the sixth ``clk`` edge after E0
   * - a written register takes its new value
     - at the fourth ``clk`` edge after E0
     - at the sixth ``clk`` edge after E0

At 125 MHz the seventh ``clk`` edge after E0 comes before E1 only when the first ``clk`` edge after E0 comes less than 2 ns after it, so a port register is usually acknowledged at E4, and a testbench must accept both E3 and E4. A master that lowers ``reg_req`` as soon as it sees ``reg_ack`` and raises it again as soon as it sees ``reg_ack`` low thus completes an access every 6 ``reg_clk`` cycles (300 ns) to the top registers and every 7 (350 ns), or 6, to the port registers. A request withdrawn before ``reg_ack`` rises is still carried out; ``reg_ack`` then rises for one cycle.

Core reset during an access. If ``rst_n`` asserts while an access is in flight, the access completes with no write, and a read returns 0, or, where ``rst_n`` fell after the ``clk`` edge at which the read samples its register, either 0 or that value. The front end learns of the core reset through a two-stage synchronizer, so a request raised up to two ``reg_clk`` edges after ``rst_n`` falls is also in flight and completes the same way. A request made later, while the core is in reset, waits unacknowledged until the core has left reset, and is then carried out.

Register reset during an access. ``reg_ack`` falls at once, and the access in flight is abandoned. Its write takes effect whole or not at all, and no other register changes. The core finishes its half of the handshake and starts no other access. The core's registers keep their values.

Minimum reset length. ``rst_n`` and ``reg_rst_n`` must each be held low for at least 200 ns (4 ``reg_clk`` periods, 25 ``clk`` periods), with both clocks running. Both resets are released through two-stage synchronizers. After ``rst_n``, s_axis accepts a beat on the third ``clk`` edge after release, and the partitions leave reset two ``clk`` edges after the top. After ``reg_rst_n``, a request is taken on the fifth ``reg_clk`` edge after release, because the front end must first learn again, through its synchronizer, that the core is out of reset.

Registers
~~~~~~~~~

``reg_addr`` is a word address. Page 0 (0x000 to 0x0FF) holds the top registers, and pages 1 to 4 (0x100 to 0x4FF) the registers of ports 0 to 3. Unlisted addresses, and every address from 0x500 up, read 0 and ignore writes. RO registers ignore writes. No read has a side effect, and no field clears when it is read. Unused bits read 0.

.. list-table:: Top registers
   :header-rows: 1
   :widths: 9 13 8 13 57

   * - address
     - name
     - access
     - reset
     - fields and side effects
   * - 0x000
     - ID
     - RO
     - 0x53464531
     - fixed value
   * - 0x001
     - CTRL
     - RW
     - 0x00000000
     - [3:0] enable of port 0 to 3. A write is ignored while BIST runs (STATUS[8]). Clearing a bit disables and clears the port (section Port enable).
   * - 0x002
     - STATUS
     - RO
     - 0x00000000
     - [3:0] link up (ACTIVE) per port; [7:4] port idle per port; [8] BIST running; [9] BIST done; [10] BIST refused; [11] BIST passed, valid once [9] is 1. A port is idle when its transmit buffer is empty, no frame is unacknowledged, its receive buffer is empty, no received frame is open and no broadcast waits in the port. Disabled ports are idle, so after a core reset bits 7:4 read 1111 in every access that returns data. Bits 7:0 follow the partitions two ``clk`` cycles late.
   * - 0x003
     - BIST_CTRL
     - WO
     -
     - writing 1 to bit 0 requests a BIST start (section BIST); writing 0 does nothing; reads 0
   * - 0x004
     - BIST_RESULT
     - RO
     - 0x00000000
     - bit ``4p+i``: SRAM *i* of port *p* failed the last BIST run (0 retry, 1 receive even, 2 receive odd, 3 transmit); cleared when a start is accepted. During a run it shows the failures found so far.
   * - 0x005
     - CONFIG
     - RO
     - 0x00000010
     - [4:0] ``NUM_VC``
   * - 0x100 x (*p* + 1) + *a*
     - port *p*, register *a*
     - see below
     - see below
     - the port register at offset *a* (*a* below 0x100) of port *p*

Port registers, at offset *a* in each port's window. Bits 31:16 of a write are ignored. A port's registers keep their values while the port is disabled, and only the core reset sets them to their reset values.

.. list-table:: Port registers
   :header-rows: 1
   :widths: 9 13 10 13 55

   * - offset
     - name
     - access
     - reset
     - fields and side effects
   * - 0x00
     - PORT_STATUS
     - RO; W1C on [15:8]
     - 0x00000000
     - [1:0] link state (0 INIT, 1 READY, 2 ACTIVE); [2] replay in progress; [15:8] sticky flags below, each cleared by writing 1 to it
   * - 0x01
     - TIMEOUT
     - RW
     - 0x00000400
     - [15:0] replay timeout in ``clk`` cycles; 0 turns the timeout off. The timer runs while a frame whose end word has been sent is unacknowledged. A new value is loaded at the timer's next restart.
   * - 0x02
     - FCT_IDLE
     - RW
     - 0x00000800
     - [15:0] interval in ``clk`` cycles after which every channel's FCT count is sent again, counted from the cycle after the last count of the previous round has been sent. A new value is loaded when the running interval ends, while a round is being sent, at once while FCT_IDLE is 0, and in every cycle in which the link is not ACTIVE; 0 stops the resend after the running interval.
   * - 0x03
     - ERR_COUNT
     - RO; any write clears it
     - 0x00000000
     - [15:0] frames discarded while the link is ACTIVE (specification, section Sequence numbers), saturating at 0xFFFF. Each open frame that a frame error discards counts one. A frame discarded at its end word (a bad CRC-16, too few words or a sequence error) counts one, as does one discarded at a word beyond its start word's count, and so does a data frame refused at its SDF because its channel has no free receive slot. A word that discards a broadcast and the data frame that it preempted (a K-flag misuse inside the broadcast, for example) adds two, and an SDF that does so and is also refused adds three. A frame error while no frame is open (a data or end word outside every frame, or a K-flag misuse between frames) does not count, nor do the later words of a frame already being dropped, duplicates, refused broadcasts, a bad CRC-8 outside a frame and a start word that cuts a frame after a NACK. Release 1.0 counted one for each received word that was a frame error, however many frames that word discarded.
   * - 0x04
     - TX_FRAMES
     - RO
     - 0x00000000
     - new data and broadcast frames sent, each counted when its end word is sent, replays not counted; 32 bits, wrapping
   * - 0x05
     - RX_FRAMES
     - RO
     - 0x00000000
     - data and broadcast frames accepted; 32 bits, wrapping
   * - 0x06
     - REPLAYS
     - RO
     - 0x00000000
     - replays started, each counted at the decode of its NACK or at the timeout, a restarted replay counted again; 32 bits, wrapping
   * - 0x10 + *c*
     - VC_CFG *c*
     - RW
     - 0x00001000
     - [1:0] priority (3 highest); [15:8] bandwidth reservation in 1/256 of the line
   * - 0x20 + *c*
     - VC_STATUS *c*
     - RO
     - 0x00000000
     - [7:0] credit, the last count received in an FCT for the channel minus the frames granted on it since the link restart, modulo 256 (0 until the first FCT after a restart; a frame is granted shortly before its SDF leaves); [15:8] transmit slots used, each from the first word of a frame taken from s_axis until its EDF has left; [23:16] receive slots used, each from the acceptance of a frame at its EDF until the frame has been read out of the receive buffer toward the top

.. list-table:: Sticky flags of PORT_STATUS
   :header-rows: 1
   :widths: 8 20 72

   * - bit
     - flag
     - set when, while the link is ACTIVE
   * - 8
     - link restart
     - an INIT word arrives, so the far end has restarted the link; disabling the port does not set it
   * - 9
     - CRC error
     - a frame's CRC-16 is wrong, or a control word's CRC-8 is wrong
   * - 10
     - delimiter error
     - a word out of place: a data or end word outside a frame, a frame whose word count differs from its start word's, an EBF with no broadcast open, also inside a data frame, a word beyond the count that its start word gives, an EDF inside an open broadcast, an SDF inside an open data frame or broadcast, or an SBF inside an open broadcast; the last two do not count while a NACK has been sent since the last accepted frame. An SBF inside an open data frame is a normal preemption.
   * - 11
     - K-flag misuse
     - a word arrives with a K-flag pattern other than 0000 or 0001, or a control word arrives with a code that is none of the ten codes
   * - 12
     - sequence error
     - an end word carries a number that is neither the expected one nor a duplicate
   * - 13
     - credit overflow
     - a received FCT count gives a channel more credit than it has slots, or a data frame arrives for a channel with no free receive slot
   * - 14
     - timeout
     - a replay starts because no ACK or NACK came for TIMEOUT cycles
   * - 15
     - broadcast refused
     - a received broadcast is discarded because the top could not store it

Port enable. CTRL takes a written value at the fourth ``clk`` edge after E0 (section Register port). The top acts on it at the fifth edge and the partition at the sixth, so the lane changes to INIT words (enable) or IDLE words (disable) at the seventh. After a disable the port's ``s_axis_room`` bits fall at the sixth edge, and after an enable they rise at the ninth. A write that leaves a port's bit unchanged does not affect that port.

Disabling a port clears it: the link goes to INIT, its buffers restart empty, and its lane sends IDLE words, even in the middle of a frame. Data held for it in the top's queues is dropped, and the frames that the top has already started toward m_axis, two where the first is one beat long, are finished first. An s_axis frame whose port is disabled in any cycle from the one in which its first beat is accepted is taken and dropped to its end. This holds even if that beat is still waiting at the input, behind a beat that cannot move on, and the port is enabled again before the frame's end. The channel's ``s_axis_room`` bit then stays 0 until the beat has been dropped. Since the m_axis output holds up to two beats, the first beat of such a frame may not yet be on m_axis when the disable reaches the top. The port's broadcast queues in both directions are emptied, except that up to three received broadcasts of the port that had already left its store of four, but were not yet on m_axis, still appear there. Nothing else that the port received appears after the disable. A broadcast goes only to the enabled ports of its mask, and is taken and dropped if none is enabled.

BIST
~~~~

A BIST start is refused, with STATUS[10] set, unless every port is disabled (CTRL[3:0] = 0) and idle (STATUS[7:4] = 1111), and the top's s_axis and m_axis paths are empty, which includes no beat waiting on m_axis. A start while BIST runs is refused too, and the run goes on. A refused start changes nothing else: STATUS[9] and [11] and BIST_RESULT keep their values. While BIST runs, ``s_axis_tready`` and ``s_axis_room`` are 0, CTRL writes are ignored, and every lane sends IDLE words. An accepted start sets STATUS[8] at the fifth ``clk`` edge after E0 of the BIST_CTRL write, and the run lasts exactly 5,144 ``clk`` cycles (41.2 us) from there. When it ends, STATUS[8] falls, STATUS[9] is set and every buffer is empty, and STATUS[11] is 1 if no SRAM failed, though it may rise a few cycles before the end; the ports stay disabled until CTRL is written. STATUS[11] and BIST_RESULT are final once STATUS[9] is 1. STATUS[9], [10] and [11] and BIST_RESULT clear when a start is accepted. A core reset stops a run and clears its results. The procedure is given in the Hekat-SFE integration notes, section Memory BIST.

Requests that meet
------------------

The table gives the outcome wherever two requests can meet on one register or resource. Where it says that the order is free, a testbench must accept any order.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - requests
     - outcome
   * - a write of 1 to a PORT_STATUS flag and the event that sets it, in one cycle
     - the flag stays set
   * - a write to ERR_COUNT and discarded frames, in one cycle
     - ERR_COUNT becomes the number of frames discarded in that cycle (1 to 3)
   * - a read of TX_FRAMES, RX_FRAMES, REPLAYS or ERR_COUNT while it counts
     - the value that the counter holds in the ``clk`` cycle that ends at the sixth ``clk`` edge after E0, with every event before that cycle counted; the two halves of a 32-bit counter always agree
   * - a write to TIMEOUT while the replay timer runs
     - the running count is kept, and the new value is loaded at the next ACK, NACK or replay start, and in every cycle in which nothing is unacknowledged or the link is not ACTIVE
   * - a write to FCT_IDLE while its interval runs
     - the running interval ends as it started, and the new value is used from then on
   * - a write to VC_CFG during traffic
     - the new reservation is added to the channel's bandwidth account from the cycle in which VC_CFG takes its new value (the sixth ``clk`` edge after E0), and the new priority enters the grant one cycle later; the account keeps its value, and frames already granted are sent as granted
   * - a CTRL write and a running BIST
     - the write is ignored and CTRL keeps its value
   * - a BIST start and traffic, or a BIST start and a running BIST
     - the start is refused (section BIST)
   * - a register access and a running BIST
     - carried out; only CTRL writes and BIST starts are refused
   * - an s_axis beat taken in the cycle in which a BIST start is accepted
     - the beat is dropped, since every port is disabled, and so is the rest of its frame
   * - two s_axis data frames for different channels of one port
     - they enter the port's transmit buffer in the order of s_axis; their order on the lane is set by the scheduler (priority, then bandwidth reservation, then round robin) and by credit, so it is free
   * - two s_axis data frames for one channel
     - sent on the lane in the order of s_axis; the second may start on s_axis only once ``s_axis_room`` shows the slot free again
   * - an s_axis data frame and a broadcast for one port
     - the order on the lane is free: a broadcast preempts a data frame at the next word boundary and may leave ahead of data accepted before it; broadcasts to one port keep their order of acceptance
   * - a broadcast for a port whose link is not ACTIVE
     - it waits in the port's broadcast queue; a third broadcast for that port holds s_axis for every port until the link is ACTIVE or the port is disabled
   * - transmitted frames and the control words of the receive direction, on one lane
     - control words go out ahead of new frames, in the order NACK, ACK, FCT; from the decode of a NACK that starts a replay until the first replayed word has left, no broadcast or control word starts, and a NACK that starts none changes nothing on the lane (specification, section Transmit and replay)
   * - received data frames and received broadcasts of one port
     - the order on m_axis between them is free; the data frames of one port keep the order in which the port accepted them, and so do its broadcasts
   * - frames of several ports and received broadcasts, for m_axis
     - served round robin at frame boundaries among the four ports and the broadcasts; a frame's beats are never split
   * - a port disabled in the middle of an s_axis frame for it, its first beat accepted
     - the frame is taken and dropped to its end, also when its first beat still waits at the input and the port is enabled again before the end (section Port enable)
   * - a port disabled while one of its frames is on m_axis
     - that frame is finished, and the next one too where the first is one beat long, since both are in the two-beat output; then the port's collected data is dropped, and the port delivers nothing new before that; up to three received broadcasts of the port may still follow (section Port enable)
   * - a received INIT while the link is ACTIVE (a restart by the far end), during traffic
     - the link goes to READY and PORT_STATUS[8] is set; frames and broadcasts that were unacknowledged are lost and not sent again; frames waiting in the transmit buffer stay and are sent once the link is ACTIVE, and a data frame or broadcast cut by the restart is sent again whole; frames already accepted are delivered on m_axis, and frames being received are discarded; ``s_axis_room`` does not change
   * - a CTRL write that disables a port during its link restart (INIT or READY)
     - the disable wins: the port goes to INIT and sends IDLE words, and PORT_STATUS[8] is not set; a later enable starts a new restart with a new flush of 256 cycles
   * - ``rst_n`` during traffic
     - every transfer of the core domain ends at once: ``s_axis_tready`` and ``m_axis_tvalid`` fall, the latter without a transfer, every link goes to INIT, every lane sends IDLE words and ``mm_bus_out`` is 0
   * - ``reg_rst_n`` during traffic or a BIST run
     - traffic and the run go on; the register port is as described under Register port
   * - a register access and ``rst_n`` or ``reg_rst_n``
     - section Register port

Partition ports
---------------

The partition ``sfe_port`` is placed four times as ``u_port0`` to ``u_port3``. Its pins named ``lane_*`` are on its south edge, all others on its north edge. Every output is driven by a flip-flop.

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 68

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock and the synchronized core reset
   * - ``lane_rx_valid``, ``lane_rx_data``, ``lane_rx_k``
     - in
     - 1, 32, 4
     - the lane's received word
   * - ``lane_tx_data``, ``lane_tx_k``
     - out
     - 32, 4
     - the transmitted word
   * - ``txq_valid``
     - in
     - 1
     - a frame word for the transmit buffer; the words of a frame are contiguous on txq
   * - ``txq_vc``
     - in
     - 4
     - its channel, read with the first word of a frame only
   * - ``txq_data``
     - in
     - 32
     - the word
   * - ``txq_last``
     - in
     - 1
     - last word of the frame (a frame has 1 to 32 words)
   * - ``txq_bytes``
     - in
     - 2
     - valid bytes of the last word, minus one; read with ``txq_last`` only
   * - ``txq_eop``
     - in
     - 1
     - the frame ends a packet; read with ``txq_last`` only
   * - ``txq_room``
     - out
     - ``NUM_VC``
     - the channel has a free transmit slot; falls in the cycle after the first word of a frame is written into the channel's last free slot, and rises in the cycle after the EDF that frees a slot is on ``lane_tx_data``; 0 while the port is disabled
   * - ``rxq_valid``, ``rxq_ready``
     - out, in
     - 1, 1
     - handshake for 64 bits of a received frame; ``rxq_valid`` stays 1 with the transfer unchanged until it is taken, and falls without a transfer only when the port is disabled. Frames leave in the order in which they were accepted, each as contiguous transfers.
   * - ``rxq_vc``
     - out
     - 4
     - channel
   * - ``rxq_data``
     - out
     - 64
     - two words, the earlier in bits 31:0; bytes outside ``rxq_keep`` carry any value
   * - ``rxq_keep``
     - out
     - 8
     - valid bytes, contiguous from byte 0
   * - ``rxq_last``
     - out
     - 1
     - last transfer of the frame
   * - ``rxq_eop``
     - out
     - 1
     - the frame ends a packet (with ``rxq_last``)
   * - ``bc_tx_valid``, ``bc_tx_data``, ``bc_tx_ready``
     - in, in, out
     - 1, 64, 1
     - a broadcast message to send; taken when valid and ready are both 1. Ready is 1 only while the link is ACTIVE and the port holds no other message
   * - ``bc_rx_valid``, ``bc_rx_data``
     - out
     - 1, 64
     - a one-cycle pulse with a received broadcast, accepted in order
   * - ``bc_rx_room``
     - in
     - 1
     - the top can store at least two more received broadcasts; a broadcast is accepted only while it is 1
   * - ``cfg_enable``
     - in
     - 1
     - port enable, registered at the partition's edge; 0 clears the port from the next cycle
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 8, 32
     - a one-cycle register access to the port registers above; ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` are read in the cycle of ``cfg_req``, which may be 1 in consecutive cycles
   * - ``cfg_rdata``
     - out
     - 32
     - read data, valid exactly two cycles after ``cfg_req`` of a read and held until the next read; a write leaves it unchanged
   * - ``cfg_link_up``
     - out
     - 1
     - the link is ACTIVE, one cycle late
   * - ``cfg_idle``
     - out
     - 1
     - the port is idle as STATUS defines it: the transmit buffer is empty, nothing is unacknowledged, the receive buffer is empty, no received frame is open and no broadcast is pending
   * - ``bist_en``
     - in
     - 1
     - the SRAMs are in BIST mode
   * - ``bist_wr_en``, ``bist_rd_en``
     - in
     - 1, 1
     - write or read all four SRAMs at ``bist_addr``
   * - ``bist_addr``
     - in
     - 9
     - address
   * - ``bist_data``
     - in
     - 1
     - data background: the written and expected word is 32 copies of this bit
   * - ``bist_compare``
     - in
     - 1
     - compare the data of the read issued with this command
   * - ``bist_clear``
     - in
     - 1
     - clear the fail flags
   * - ``bist_fail``
     - out
     - 4
     - sticky: SRAM *i* returned a wrong word
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 4, 4
     - scan controls and the partition's four chains

A frame whose first word comes on txq for a channel without a free slot is dropped to its last word, and a frame that reaches 32 words without ``txq_last`` is closed there and its remaining words are dropped.

The BIST collar registers every ``bist_*`` input at the partition edge, so an operation reaches the SRAMs one cycle after it is on the pins, and its read data is compared two cycles after that. ``bist_fail`` shows the result one cycle later still.
