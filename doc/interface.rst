Hekat-SFE interface
===================

This manual gives what is seen at every port and register of ``hekat_sfe`` and of the port partition ``sfe_port``. Every port is sampled or driven on the rising edge of its clock. Bus bits are numbered from 0 at the least significant end, and byte *i* of a word is bits ``8*i+7:8*i``.

``NUM_VC`` is the number of virtual channels per port, a constant of the package ``sfe_pkg`` (see the specification, section Sizing). Channel fields are always 4 bits wide; channel numbers of ``NUM_VC`` and above are never used.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 24 6 8 10 52

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 125 MHz
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, active low, asserted asynchronously
   * - ``reg_clk``
     - in
     - 1
     -
     - register port clock, 20 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     -
     - register port reset, active low, asserted asynchronously
   * - ``lane<p>_rx_valid``
     - in
     - 1
     - clk
     - a word from lane *p*'s PCS in this cycle (*p* = 0 to 3)
   * - ``lane<p>_rx_data``
     - in
     - 32
     - clk
     - the received word
   * - ``lane<p>_rx_k``
     - in
     - 4
     - clk
     - K-flags of the received word, bit *i* for byte *i*
   * - ``lane<p>_tx_data``
     - out
     - 32
     - clk
     - the transmitted word; a word is sent in every cycle
   * - ``lane<p>_tx_k``
     - out
     - 4
     - clk
     - K-flags of the transmitted word
   * - ``s_axis_tvalid``
     - in
     - 1
     - clk
     - AXI4-Stream input
   * - ``s_axis_tready``
     - out
     - 1
     - clk
     -
   * - ``s_axis_tdata``
     - in
     - 128
     - clk
     - byte 0 is the first byte of the beat
   * - ``s_axis_tkeep``
     - in
     - 16
     - clk
     -
   * - ``s_axis_tlast``
     - in
     - 1
     - clk
     -
   * - ``s_axis_tdest``
     - in
     - 7
     - clk
     - broadcast flag, port, channel (see below)
   * - ``s_axis_room``
     - out
     - 4 x ``NUM_VC``
     - clk
     - bit ``p*NUM_VC + c``: channel *c* of port *p* can take a frame
   * - ``m_axis_tvalid``
     - out
     - 1
     - clk
     - AXI4-Stream output
   * - ``m_axis_tready``
     - in
     - 1
     - clk
     -
   * - ``m_axis_tdata``
     - out
     - 128
     - clk
     -
   * - ``m_axis_tkeep``
     - out
     - 16
     - clk
     -
   * - ``m_axis_tlast``
     - out
     - 1
     - clk
     -
   * - ``m_axis_tdest``
     - out
     - 7
     - clk
     -
   * - ``mm_bus_in``
     - in
     - 144
     - clk
     - mass-memory bus from the payload processor (west edge)
   * - ``mm_bus_out``
     - out
     - 144
     - clk
     - ``mm_bus_in`` delayed by exactly two ``clk`` cycles (east edge)
   * - ``reg_req``
     - in
     - 1
     - reg_clk
     - register access request
   * - ``reg_we``
     - in
     - 1
     - reg_clk
     - 1 for a write
   * - ``reg_addr``
     - in
     - 12
     - reg_clk
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - reg_clk
     - write data
   * - ``reg_ack``
     - out
     - 1
     - reg_clk
     - acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - reg_clk
     - read data, valid while ``reg_ack`` is 1 after a read
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable (0 in functional mode)
   * - ``test_mode``
     - in
     - 1
     -
     - test mode: resets come straight from the pins (0 in functional mode)
   * - ``scan_in``
     - in
     - 20
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 20
     -
     - scan chain outputs

Lanes
-----

A lane word is 32 bits with four K-flags. A data word has ``k = 0000``. A control word has ``k = 0001``, and byte 0 holds its code. Every other K-flag pattern is a K-flag misuse. The block sends a word in every ``clk`` cycle and samples a word in every cycle in which ``lane<p>_rx_valid`` is 1; there is no back-pressure toward the lane. The word formats, the link restart, the sequence numbers and the credit rules are in the specification, section Link protocol.

After ``rst_n`` and while port *p* is disabled, ``lane<p>_tx_data`` carries IDLE words. When the port is enabled it starts the link restart handshake.

AXI4-Stream input
-----------------

``s_axis_tdest[6]`` is the broadcast flag.

Data (flag 0). ``s_axis_tdest[5:4]`` is the port and ``s_axis_tdest[3:0]`` the channel. A packet is cut into frames of 8 beats (128 bytes); the last frame of a packet may be shorter. ``s_axis_tkeep`` is all ones on every beat but a packet's last, where it is contiguous from byte 0 and not zero. A frame's beats are contiguous on s_axis. Beats of different channels may interleave at frame boundaries only, so that a source can switch to another channel whenever a frame is complete. The block counts beats in one counter for all channels: a frame ends after its 8th beat or at ``s_axis_tlast``, and the next data beat starts a new frame. A broadcast beat may stand anywhere, even between two beats of a data frame, and does not count. ``s_axis_tkeep`` is read only on a beat with ``s_axis_tlast``. Each port has a queue of 8 beats.

The source must present the first beat of a frame (a packet's first beat, and its 9th, 17th and so on) only to a channel whose ``s_axis_room`` bit is 1 in that cycle. The bit for (*p*, *c*) is registered. It falls in the cycle after the first beat of a frame for (*p*, *c*) is accepted, and stays 0 until the channel's transmit slot is free again and no other frame for it is held in the block. A source that breaks the rule is not dropped: s_axis stalls until the slot frees, for every port. ``s_axis_tready`` may also fall when the beat queue of the addressed port is full, and is 0 while the core is in reset and while BIST runs.

Broadcast (flag 1). ``s_axis_tdest[3:0]`` is the mask of ports that send the message, and must not be zero. The message is ``s_axis_tdata[63:0]`` of a single beat with ``s_axis_tlast`` = 1; ``s_axis_tkeep`` and the upper data bits are ignored. Each port in the mask sends it as one broadcast frame, in the order that broadcasts were accepted.

AXI4-Stream output
------------------

Data beats carry ``m_axis_tdest`` = {0, port, channel}. A received frame leaves as contiguous beats with four words each, the last beat holding what remains; ``m_axis_tkeep`` is contiguous from byte 0. ``m_axis_tlast`` is 1 on the last beat of a packet. Frames of different ports or channels may interleave; the frames of one channel of one port stay in order, so the payload interconnect can rebuild each packet with its ``TKEEP`` and ``TLAST`` per ``TDEST``.

A received broadcast is one beat with ``m_axis_tdest`` = {1, port, 0000}, where port is the port that received it, ``m_axis_tdata[63:0]`` the message, the upper bits 0, ``m_axis_tkeep`` = 16'h00FF and ``m_axis_tlast`` = 1.

``m_axis_tvalid`` never falls without a transfer, and the beat stays unchanged while ``m_axis_tready`` is 0. Bytes outside ``m_axis_tkeep`` are 0. The order between data beats and broadcasts of different ports is free; the sources (four ports and the broadcasts) are served round robin at frame boundaries.

Register port
-------------

The register port uses a four-phase handshake in ``reg_clk``. The master raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable. The block raises ``reg_ack``, with ``reg_rdata`` valid for a read, and holds it until ``reg_req`` falls. It then lowers ``reg_ack``, and the master may raise ``reg_req`` again only after that. ``reg_rdata`` is 0 whenever ``reg_ack`` is 0. An access takes about 8 ``reg_clk`` cycles, since it crosses into the core domain and back through two-stage synchronizers.

Core reset during an access. If ``rst_n`` asserts while an access is in flight, the access completes with ``reg_rdata`` = 0 and no write. The front end learns of the core reset through a two-stage synchronizer, so a request raised up to two ``reg_clk`` edges after ``rst_n`` falls is also in flight and completes the same way. A request made later, while the core is in reset, waits unacknowledged until the core has left reset, and is then carried out.

Register reset during an access. ``reg_ack`` falls at once, and the access in flight is abandoned: a write may or may not have taken effect. The core finishes its half of the handshake and starts no other access.

Minimum reset length. ``rst_n`` and ``reg_rst_n`` must each be held low for at least 200 ns (4 ``reg_clk`` periods, 25 ``clk`` periods). Both resets are released through two-stage synchronizers. After ``rst_n``, s_axis accepts a beat on the third ``clk`` edge after release. After ``reg_rst_n``, a request is taken on the fifth ``reg_clk`` edge after release, because the front end must first learn again, through its synchronizer, that the core is out of reset. Writes return ``reg_rdata`` = 0.

Registers
~~~~~~~~~

``reg_addr`` is a word address. Unlisted addresses read 0 and ignore writes. RO registers ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 14 18 8 60

   * - address
     - name
     - type
     - content
   * - 0x000
     - ID
     - RO
     - 0x53464531
   * - 0x001
     - CTRL
     - RW
     - [3:0] port enables, reset 0
   * - 0x002
     - STATUS
     - RO
     - [3:0] link up per port, [7:4] port idle per port, [8] BIST running, [9] BIST done, [10] BIST refused, [11] BIST passed
   * - 0x003
     - BIST_CTRL
     - WO
     - writing 1 to bit 0 starts the March test; reads 0
   * - 0x004
     - BIST_RESULT
     - RO
     - bit ``4p+i``: SRAM *i* of port *p* failed (0 retry, 1 receive even, 2 receive odd, 3 transmit)
   * - 0x005
     - CONFIG
     - RO
     - [4:0] ``NUM_VC``
   * - 0x100 + 0x100 *p* + *a*
     - port *p*, register *a*
     - see below
     - the partition register *a* (*a* below 0x100) of port *p*

Port registers, at offset *a* in each port's window:

.. list-table::
   :header-rows: 1
   :widths: 14 18 8 60

   * - offset
     - name
     - type
     - content
   * - 0x00
     - PORT_STATUS
     - RO, W1C
     - [1:0] link state (0 INIT, 1 READY, 2 ACTIVE), [2] replay in progress, and sticky flags, cleared by writing 1: [8] link restart, [9] CRC error, [10] delimiter error, [11] K-flag misuse, [12] sequence error, [13] credit overflow, [14] timeout, [15] broadcast refused
   * - 0x01
     - TIMEOUT
     - RW
     - [15:0] replay timeout in ``clk`` cycles, reset 1024
   * - 0x02
     - FCT_IDLE
     - RW
     - [15:0] FCT resend interval in ``clk`` cycles, reset 2048
   * - 0x03
     - ERR_COUNT
     - RO, WC
     - [15:0] frames discarded for errors, saturating; any write clears it
   * - 0x04
     - TX_FRAMES
     - RO
     - new frames sent (replays not counted), wrapping
   * - 0x05
     - RX_FRAMES
     - RO
     - frames accepted, wrapping
   * - 0x06
     - REPLAYS
     - RO
     - replays started, wrapping
   * - 0x10 + *c*
     - VC_CFG *c*
     - RW
     - [1:0] priority (3 highest), reset 0; [15:8] bandwidth reservation in 1/256 of the line, reset 16
   * - 0x20 + *c*
     - VC_STATUS *c*
     - RO
     - [7:0] credit, [15:8] transmit slots used, [23:16] receive slots used

Writes to CTRL take effect in the cycle after the core-side write. Disabling a port clears it: the link goes to INIT, its buffers restart empty, and its lane sends IDLE words. Data held for it in the top's queues is dropped: an s_axis frame for a disabled port is taken and dropped to its end, and a frame already started on m_axis is finished first. A broadcast goes only to the enabled ports of its mask, and is taken and dropped if none is enabled.

A BIST start is refused, with STATUS[10] set, unless every port is disabled and idle and the top's s_axis and m_axis paths are empty; a start while BIST runs is refused too. A refused start leaves STATUS[9] and [11] as they were. While BIST runs, ``s_axis_tready`` is 0, CTRL writes are ignored, and every lane sends IDLE words. A run takes about 5,150 ``clk`` cycles (41 us). When it ends, STATUS[9] is set, STATUS[11] is 1 if no SRAM failed, and every buffer is empty. STATUS[9], [10] and [11] clear when a start is accepted.

Mass-memory bus
---------------

``mm_bus_out`` in cycle *n* + 2 equals ``mm_bus_in`` in cycle *n*. Both stages reset to 0.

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
     - a frame word for the transmit buffer
   * - ``txq_vc``
     - in
     - 4
     - its channel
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
     - valid bytes of the last word, minus one
   * - ``txq_eop``
     - in
     - 1
     - the frame ends a packet
   * - ``txq_room``
     - out
     - ``NUM_VC``
     - the channel has a free transmit slot; falls in the cycle after the first word of a frame is written into the channel's last free slot
   * - ``rxq_valid``, ``rxq_ready``
     - out, in
     - 1, 1
     - handshake for 64 bits of a received frame
   * - ``rxq_vc``
     - out
     - 4
     - channel
   * - ``rxq_data``
     - out
     - 64
     - two words, the earlier in bits 31:0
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
     - a broadcast message to send; taken when valid and ready are both 1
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
     - port enable; 0 clears the port
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 8, 32
     - a one-cycle register access to the port registers above
   * - ``cfg_rdata``
     - out
     - 32
     - read data, valid exactly two cycles after ``cfg_req``
   * - ``cfg_link_up``
     - out
     - 1
     - the link is ACTIVE
   * - ``cfg_idle``
     - out
     - 1
     - the transmit buffer is empty, nothing is unacknowledged, the receive buffer is empty and no broadcast is pending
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

The BIST collar registers every ``bist_*`` input at the partition edge, so an operation reaches the SRAMs one cycle after it is on the pins, and its read data is compared two cycles after that. ``bist_fail`` shows the result one cycle later still.
