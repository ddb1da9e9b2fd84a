Interface manual read as a new user
===================================

Run ``interface-1`` is a reading of the Hekat-SFE interface manual at commit e30562b, made as a new user who must write testbench checks and a scoreboard from it alone. Every port and register was taken in turn and asked for its reset value, its sampling and drive cycles, its handshake, its error and overflow behaviour, and the outcome wherever two requests can meet. The RTL (``rtl/*.sv``), the specification and the test plan were then read to find the true behaviour behind each gap. Every cycle count below comes from tracing the RTL by hand. Only the register port was also simulated: ``sfe_regs`` alone in Verilator 5.046, with a stub that returns port read data two cycles after ``cfg_req``, ``clk`` at 8 ns and ``reg_clk`` at 50 ns offset by 7.3 ns. That bench was throwaway and is not part of the project. Only the manual was changed, and it still states behaviour at the ports and registers.

Most gaps were places where a check could not be written because a cycle relation or a definition was missing: when a read samples a counter, when ``s_axis_room`` rises again, how long BIST runs, what a port's idle bit means, and what m_axis carries after a port is disabled. Four were disagreements between the manual and the RTL. In each the manual now states what the RTL does. The port registers' acknowledge was given as E4, but the RTL raises ``reg_ack`` at E3 when the seventh ``clk`` edge after E0 comes before E1. With ``reg_clk`` at 50 ns and ``clk`` at 8 ns, the phase of the first ``clk`` edge after a ``reg_clk`` edge takes four values 2 ns apart, and E3 occurs at the one below 2 ns. The simulation showed it for port accesses of varied spacing. CTRL took its written value at the fourth ``clk`` edge after E0 in every case.

::

  addr 105 ack at E4 phase 7.70 ns rdata a0000000
  addr 105 ack at E4 phase 3.70 ns rdata a0000000
  addr 105 ack at E4 phase 5.70 ns rdata a0000000
  addr 105 ack at E3 phase 1.70 ns rdata a0000000
  addr 001 ack at E3 phase 1.70 ns rdata 00000000
  addr 001 ack at E3 phase 7.70 ns rdata 00000000

Here the phase is the time from E0 to the next ``clk`` edge.

ERR_COUNT was described as counting discarded frames. The RTL counts one per received word that is a frame error, including stray data or end words and K-flag misuse that discard no frame. The K-flag misuse flag is also set by a control word with an unknown code. Disabling a port was said to empty its broadcast queues in both directions, but up to three received broadcasts that have already left the port's store still reach m_axis.

.. list-table::
   :header-rows: 1
   :widths: 22 36 42

   * - place in the manual
     - missing or ambiguous
     - now says
   * - Top-level ports, intro and ``lane<p>_tx_data``
     - "until its first transfer" read as if ``s_axis_tready`` stayed 0; reset value given only as "IDLE word"
     - the column applies in reset, and data outputs keep it until their first transfer; IDLE is 0x100000BC
   * - Lanes
     - a control word with an unknown code, and a control word with a bad CRC-8, had no stated outcome
     - an unknown code is a K-flag misuse; a bad CRC-8 word is not acted on, and inside a frame it is a frame error; IDLE, INIT and INIT_ACK values given
   * - Lanes, replay latency
     - the NACK-to-replay latency at the lane pins, a requirement, was not in the manual
     - first replayed word on ``lane<p>_tx_data`` 6 cycles after the NACK on ``lane<p>_rx_data``, requirement 7; a broadcast in progress does not delay it
   * - AXI4-Stream input, ``s_axis_room``
     - no cycle at which the bit rises again
     - it rises in the third cycle after the frame's EDF is on ``lane<p>_tx_data``
   * - AXI4-Stream input, broadcast
     - outcome of ``s_axis_tlast`` = 0 and of a zero mask not given; time at which the mask meets the enables not given
     - ``s_axis_tlast`` is not read, so each broadcast beat is one message; a mask with no enabled port, zero included, is taken and dropped; the mask is compared when the broadcast leaves the input register
   * - AXI4-Stream output
     - order only promised per channel; outputs while ``m_axis_tvalid`` is 0 not given
     - data frames of one port leave in the order in which the port accepted them; the outputs hold the last beat and carry no meaning
   * - Mass-memory bus
     - first valid output after a core reset not given
     - 0 from the assertion of ``rst_n``; input taken on the third ``clk`` edge after release, output from the fourth
   * - Register port
     - request fields only "stable" when raised; acknowledge of port registers stated as E4 (RTL disagrees); no cycle at which a read samples its register
     - fields held until ``reg_ack`` rises; E4, or E3 when the seventh ``clk`` edge after E0 comes before E1; a new table row gives the sampling cycle (fourth or sixth ``clk`` edge after E0)
   * - STATUS
     - "port idle" undefined; "a few cycles after reset" not checkable
     - idle defined; bits 7:4 read 1111 in every access that returns data after a core reset
   * - BIST_RESULT and BIST
     - contents during a run; run length "about 5,150 cycles"
     - shows the failures so far; STATUS[8] set at the fifth ``clk`` edge after E0 and held for exactly 5,144 cycles; results final once STATUS[9] is 1
   * - ERR_COUNT (RTL disagrees)
     - "frames discarded for errors"
     - one per received word that is a frame error, with what counts and what does not
   * - VC_STATUS
     - credit and slot counts not defined
     - credit as FCT count minus frames granted, modulo 256; when each slot count rises and falls
   * - PORT_STATUS flags 10 and 11
     - "a start word inside an open frame" also covered a normal broadcast preemption; unknown code missing from misuse (RTL disagrees)
     - SDF and SBF cases listed; an SBF inside a data frame is normal; unknown codes set the misuse flag
   * - Port enable
     - cycles given relative to an internal write; lane and room timing missing; unchanged bits; broadcasts after a disable (RTL disagrees)
     - cycles counted from E0 for the top, the partition, the lane and ``s_axis_room``; an unchanged bit has no effect; up to three received broadcasts still appear
   * - Requests that meet
     - counter reads and VC_CFG writes timed from internal events; no row for a far-end restart during traffic, a disable during a restart, an s_axis beat in the cycle of a BIST start, or ``reg_rst_n`` during BIST
     - reads and writes timed from E0; the four rows added
   * - Partition ports
     - when ``txq_vc``, ``txq_bytes`` and ``txq_eop`` are read; ``txq_room`` while disabled and when it rises; ``rxq`` hold rule and order; ``cfg_rdata`` after a write; ``cfg_idle`` missed open received frames; drop rules of txq
     - all stated

Found but not fixed:

- The specification, section Sequence numbers, still says that ERR_COUNT counts each discarded frame once. It disagrees with the RTL and the manual in the same way as the old manual, and it should be brought into line separately.
- The integration notes, section Memory BIST, still give the run as about 5,150 cycles. The figure agrees with the exact 5,144 cycles and was left alone.
- The manual still does not give the exact cycle in which ``s_axis_tready`` falls when the input register is blocked. It is registered and depends on the queue fill, and a source that follows AXI4-Stream needs no prediction of it.
- A write abandoned by ``reg_rst_n`` is still described as done or not done. In the RTL an asynchronous reset of the front end clears the address and write flag together, so no other register is written. The manual makes no claim for silicon, where a reset at the core's sampling edge is a metastability case.
- The 6-cycle replay latency is taken from the specification and traced through the receive decode, the retry lookup and the transmit output. The case of a NACK that lands while new frame words wait at the head of the transmit stream was not traced to the end.
- The run table in ``runs/index.rst`` was not updated for this record.
