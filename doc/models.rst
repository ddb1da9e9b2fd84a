Protocol models
===============

The ordering, replay and restart rules of the link protocol are checked by two
Murphi models before the RTL of ``sfe_tx``, ``sfe_retry``, ``sfe_sched`` and
``sfe_credit`` is written. ``model/link.m`` models the words exchanged between
two ports over a faulty line. ``model/txpipe.m`` models the transmit pipeline
of one port clock by clock, from the grant to the output register. Both are
checked with rumur (Debian package ``rumur``, version 2025.02.02), which turns a
model into a C program that is compiled with ``cc -O2 -mcx16`` and run. The
target ``make model`` (``model/model.mk``) runs every configuration listed under
`Runs`_ with a limit of 300 s each and fails if any result differs from the
one expected. It installs nothing and runs outside CI.

Each model carries one constant per protocol rule under test (``FIX_...``). The
passing runs set all of them. Every other run clears one rule and must fail
with a named message, so each check is seen to fail once. Further constants
set the sizes, the faults and whether the sender's time-out and the FCT
interval are on, and ``model/model.mk`` changes them per run with ``sed``.

Link model
----------

End 0 sends data frames and broadcasts. End 1 receives them, returns ACK,
NACK and FCT words and passes frames to its top. Both ends run the
INIT, READY and ACTIVE states, send INIT and INIT_ACK, and clear their state on
a restart. Each direction is a line that holds up to two words in order. A
word can be lost, or corrupted, which the CRC turns into an error word at the
receiver. Any interleaving of sending, receiving, faults, resets, time-outs and
the top's reads is explored.

The transmitter keeps every frame word in a retry store in line order, with
the frame-start table, the retry space counter, the grant and broadcast rules,
release on ACK and NACK, replay after NACK or time-out, and credit from
cumulative FCT counts. The receiver keeps the expected number, the open data
frame and the open broadcast, the NACK-once rule, the receive slots and the
FCT counts. A word that the receiving state does not expect stops the run
with an error.

The top's broadcast store is shared with the other ports, so it can fill and
free at any time. The model therefore chooses its room afresh at every word that
reaches end 1. A broadcast refused for want of room sends a NACK unless one has
been sent since the last accepted frame. Otherwise end 1 remembers the refusal,
and the room can return at any later step, which sends a NACK of the expected
number. The design also refuses a data frame at its SDF while every receive
slot of its channel holds a frame, and the model does not. With the credit rule
only a replayed copy of a frame that was already accepted can meet a full
channel there, and the model checks this at every SDF.

The sender's time-out and the idle interval of the FCT words are on in most
runs and off in the ``link-timeout-off`` runs (TIMEOUT = 0 and FCT_IDLE = 0).
Without them nothing is sent again unless a NACK or a read of a receive slot
asks for it, so these runs show that the link does not stall without a fault.
They have no line fault, because the specification accepts that a single fault
can stall a link whose time-out is off, and they have two broadcasts, so that a
refused broadcast can be followed by another.

Two start states are explored: both ports at power-up in INIT with sequence
numbers at 0, and a running link with all numbers at 6, so that the numbers
wrap. With faults and the time-out on, each start state is checked in a run of
its own (``link`` and ``link-running``) to keep each run within the time limit.

.. list-table:: Link model sizes
   :header-rows: 1

   * - item
     - model
     - design
   * - data channels, frames
     - 1 channel, 2 frames (2 and 1 data words)
     - 4 to 16 channels, 1 to 32 words
   * - broadcasts
     - 1 (SBF, one message word, EBF), 2 in the ``link-timeout-off`` runs
     - SBF, two message words, EBF
   * - sequence number
     - 3 bits
     - 8 bits
   * - frame-start table
     - 4 entries (2 in ``link-table-two``)
     - 64 entries
   * - retry store
     - 10 words
     - 512 words
   * - receive slots, FCT count
     - 1 slot, count modulo 4
     - 32 slots per port, count modulo 256
   * - line
     - 2 words in flight each way
     - lane latency
   * - faults and resets
     - at most one lost or corrupt word and one reset of either port per run,
       no fault in the ``link-timeout-off`` runs
     - any
   * - replay time-out, FCT interval
     - both on, or both off (``link-timeout-off``)
     - any value, 0 included

The model leaves out the following, and its results say nothing about them:

- frames sent by end 1, and FCT words sent by end 0 (both are symmetric to the
  modelled direction);
- priorities, bandwidth accounts and the grant queue (the pipeline model has
  the queue);
- two resets in one run, two faults in one run, and a reset of both ports
  together after power-up;
- the second message word of a broadcast;
- a data frame refused at its SDF for want of a receive slot, and so the NACK
  that is sent when a slot of its channel frees after such a refusal;
- a line fault while the time-out is off (section `Weaknesses left as they
  are`_);
- a hardware reset that empties the receive buffer (the reset modelled is a
  restart that keeps the frames waiting for the top, as a port disable does).

Three behaviours are restricted to keep the state count down. End 0 sends an
idle word only while end 1 is in READY, and an FCT is resent after the idle
interval only while its count differs from the transmitter's last value; the
words left out would change nothing at the receiver. A time-out fires only
while nothing is on the line back and no replay runs, which assumes a time-out
interval longer than a round trip and a whole replay of the 512-word SRAM.

The restart flush is modelled by marking every word that was on the line
toward a port when it entered INIT, and every word that the far end sent
before it received the first INIT of that restart (or saw that INIT lost). A
port in INIT drops marked words. This stands for a flush time of at least the
line's round trip.

Transmit pipeline model
-----------------------

One firing of the rule ``clock`` is one clock edge. The inputs of a cycle are
the word at the receive input (none, ACK or NACK with any number that a
receiver could send), a time-out, the top offering a broadcast, a control word
taking the output, and the channel that the scheduler picks. The far end is
abstract: it may accept any frame whose end word has left the output, and its
ACK and NACK numbers never go back.

The model holds the input and decode registers, the grant loop (grant queue
of two entries, credit, retry space counter, registered release), frame
assembly with broadcast preemption at word boundaries, the output register,
the retry SRAM with its write register (a word is written one edge after it
leaves), the frame-start table, and the replay path: decode, lookup register
driving the SRAM read address, SRAM, read capture and output. The only stalls
are those that the protocol states. A broadcast that has started completes
ahead of replayed words, and a control word may take the output between
replayed words once the first replayed word has left, which holds the capture
register and the SRAM read for that cycle. No bypass is modelled: the lookup
reads the frame-start table and the start addresses of the open frames as they
were registered in the cycle before.

.. list-table:: Pipeline model sizes
   :header-rows: 1

   * - item
     - model
   * - channels, frames
     - 2 channels, one frame each (2 and 1 data words)
   * - broadcasts
     - 2, of 4 words each
   * - sequence number
     - 3 bits, starting at 6
   * - frame-start table
     - 4 entries
   * - retry SRAM
     - 10 words
   * - grant queue
     - 2 entries

The pipeline model leaves out credit returns (each channel has one frame and
one credit), transmit buffer reads (data words are always ready), the
scheduler's priorities (any eligible channel may be picked), and control words
outside a replay. With 10 SRAM words no more than two frames can be
outstanding, so the frame-start table limit is exercised only in the link
model.

Properties
----------

.. list-table::
   :header-rows: 1

   * - property
     - how it is checked
     - model
   * - ownership
     - a word is written only to a released SRAM location; a release covers
       only words of acknowledged frames (a broadcast inside an open data frame
       belongs to that frame); the frame-start table never overwrites the entry
       of an unacknowledged frame; the retry space never promises more words
       than are free
     - both
   * - data
     - a replay starts inside the unacknowledged words and reads only words
       that are still stored; no SRAM word is read in the edge that writes it;
       the receiver accepts a frame only with the word identities that the CRC
       stands for
     - both
   * - order
     - end words leave in sequence order (a replay may restart the order, and a
       broadcast that started before the replay ends first); a frame is accepted
       under the number it was sent with; per channel, data frames are delivered
       exactly once and in order; broadcasts are delivered once and in sequence
       order; a frame is acknowledged only after it was delivered
     - link (delivery), both (line order)
   * - credit
     - no frame is accepted into a full receive slot, and no frame that is
       still to be accepted reaches its SDF while every slot of its channel is
       full
     - link
   * - restart
     - when end 0 starts a frame and end 1 is ACTIVE, the expected number of
       end 1 lies within end 0's window; no marked word reaches a port that has
       left INIT
     - link
   * - NACK to replay
     - the first word of the replay that a NACK starts leaves the output at
       most 7 cycles after the NACK was at the receive input
     - pipeline
   * - deadlock
     - liveness: from every reachable state, a state is reachable in which
       every frame has been acknowledged (or, in the link model, was lost at a
       restart); in the ``link-timeout-off`` runs this holds with neither the
       time-out nor the FCT interval, so the link does not stall without a
       fault
     - both

Runs
----

All figures are from one ``make model`` run on this machine, shared with other
work (4 threads for the passing runs and for the runs that end in a liveness
failure, 1 thread for the others); the whole target took 19 min 16 s. The
``link`` run needs 0.94 GB.

.. list-table::
   :header-rows: 1

   * - run
     - rule cleared
     - result
     - states
     - time
   * - ``link``
     - none, power-up start
     - no error
     - 10,243,783
     - 197 s
   * - ``link-running``
     - none, running start
     - no error
     - 10,227,833
     - 202 s
   * - ``link-table-two``
     - none, table of 2, power-up start
     - no error
     - 9,121,217
     - 181 s
   * - ``link-table-two-running``
     - none, table of 2, running start
     - no error
     - 9,105,267
     - 178 s
   * - ``link-timeout-off``
     - none, TIMEOUT = 0, FCT_IDLE = 0
     - no error
     - 869,117
     - 14 s
   * - ``link-timeout-off-no-room-nack``
     - NACK when the room of a refused broadcast returns
     - liveness violated (the link stalls)
     - 662,119
     - 10 s
   * - ``link-timeout-off-no-moving-word``
     - word that moves READY to ACTIVE handled as in ACTIVE
     - liveness violated (the link stalls)
     - 871,347
     - 13 s
   * - ``link-no-replay-hold``
     - hold until the last replayed word
     - end words leave out of sequence order
     - 24,437
     - 0 s
   * - ``link-no-restart``
     - INIT, READY, ACTIVE handshake
     - ends disagree on the sequence number
     - 21
     - 0 s
   * - ``link-no-broadcast-room``
     - broadcast accepted only with room
     - frame acknowledged before it was delivered
     - 2,697
     - 0 s
   * - ``link-no-open-broadcast``
     - release stops at an open broadcast
     - release of an unacknowledged word
     - 1,140
     - 0 s
   * - ``link-no-unnumbered-nack``
     - replay start of an unnumbered frame
     - replay start is not defined
     - 1,070
     - 0 s
   * - ``link-no-restart-flush``
     - restart flush
     - ACK outside the window
     - 34,103
     - 1 s
   * - ``link-no-free-count``
     - FCT count restarts at the free slots
     - receive slot over-full
     - 70,352
     - 0 s
   * - ``link-no-window``
     - frame-start table limit, table of 2
     - frame-start table overwrites an unacknowledged frame
     - 116,659
     - 1 s
   * - ``txpipe``
     - none
     - no error
     - 361,743
     - 56 s
   * - ``txpipe-no-replay-hold``
     - hold until the last replayed word
     - end words leave out of sequence order
     - 35,150
     - 3 s
   * - ``txpipe-no-retry-space``
     - retry space promised at the grant
     - liveness violated (deadlock)
     - 681,687
     - 147 s
   * - ``txpipe-no-open-broadcast``
     - release stops at an open broadcast
     - release of an unacknowledged word
     - 118
     - 0 s
   * - ``txpipe-no-unnumbered-nack``
     - replay start of an unnumbered frame
     - replay start is not defined
     - 115
     - 0 s

In a cover run of the same model without the liveness check, the first
replayed word left exactly 6 cycles after its NACK in every reachable state,
so the bound of 7 holds with one cycle to spare. A broadcast that started
before the decode is sometimes still running while replayed words wait in the
SRAM output or capture register, and it always ends in time.

The protocol rules
------------------

The runs above check these rules. The first four were decided before the
models were written. The models found that the others were missing or wrong,
and they are part of the protocol from now on.

#. No new broadcast or data frame starts from the decode of a NACK or
   time-out until the last replayed word has left. Replayed words keep their
   original numbers.
#. A port restarts through INIT, READY and ACTIVE, and sends no frame, ACK,
   NACK or FCT outside ACTIVE.
#. A data grant needs retry space of at least length + 6 and subtracts
   length + 2; a broadcast starts only with space of at least 4 and subtracts 4.
#. A broadcast that ends good and in order is accepted only when the top has
   room. Otherwise it is discarded, the expected number stays, and a NACK is
   sent unless one has been sent since the last accepted frame. A broadcast
   refused after such a NACK is remembered, and a NACK of the expected number
   is sent once the room returns, so that the link carries it at any TIMEOUT.
   The memory is cleared by an accepted frame, by that NACK and by a restart.
   A data frame refused at its SDF for want of a receive slot is handled in
   the same way.
#. When nothing numbered is outstanding, a release stops at the first word of
   the oldest open frame: the open data frame's SDF, else the open broadcast's
   SBF, else the write pointer. Before, the open broadcast was missed and its
   words were freed while it was still being sent.
#. A NACK or time-out that names the next number (a frame that has not
   ended) replays from the first word of the oldest open frame, found as in
   rule 5; with no open frame the replay is empty and the hold ends at the
   lookup. Before, the table entry of that number was used, which is empty
   or belongs to the frame 64 numbers earlier.
#. A port that enters INIT discards every received word for a flush time of
   at least the line's round trip, while it sends INIT. Without the flush, an
   INIT or INIT_ACK that the far end sent before the restart moves the port on
   while the far end has not cleared. A port state machine alone cannot tell
   these words from new ones, because a hardware reset clears every register.
#. On a restart the FCT count of a channel starts at the number of its slots
   that are free, not at its slot count, so frames still waiting for the top
   keep their slots.
#. A data grant or broadcast start needs fewer than 64 frames outstanding,
   counting frames that have ended without acknowledgement, frames in the
   grant queue and open frames. The retry space alone allows up to 128
   broadcasts outstanding (512 words of 4), so without this limit the table of
   64 frame starts is overwritten.

The flow control of ``s_axis`` through ``s_axis_room`` belongs to the top and
is not part of either model.

Decisions made while modelling
------------------------------

The protocol left the following cases open. Each was reached by a model and
is decided as stated.

- INIT_ACK received in ACTIVE is ignored. The far end sends INIT_ACK every
  cycle until it is ACTIVE itself, so several arrive after the port has moved
  on.
- INIT received in READY is ignored. In READY, the word that moves the port
  to ACTIVE is handled as in ACTIVE. Where that word is a port's first FCT and
  FCT_IDLE is 0, dropping it leaves the channel without credit for good.
- An EDF inside an open broadcast is a lost delimiter, and so is an SDF unless
  a NACK has been sent since the last accepted frame: the open frames are
  discarded, the error is counted and NACK is sent once. An SDF or SBF that
  shows a lost delimiter then opens its own frame.
- An ACK during a replay releases space as usual, and the replay still sends
  the released words. They stay intact because nothing is written before the
  replay ends.
- A NACK or time-out during a replay reloads the SRAM read address; the words
  already read (at most two) still leave. Control words then wait for the first
  word of the new replay. In the pipeline model, the first replayed word of the
  older replay had let control words in and delayed the new replay's first word
  to 8 cycles.

Weaknesses left as they are
---------------------------

A version of the link model that also required each NACK to have a cause of
its own (a line fault, a time-out, a reset or a refused broadcast) showed that
one fault can cause two NACKs, and so an extra replay. This happens when the SDF of a data
frame is lost and a broadcast inside that frame is accepted before the rest of
the frame arrives, when a frame is accepted while a NACK is still waiting to be
sent, and when a NACK restarts a replay in the middle of a replayed broadcast.
No frame is lost or delivered twice in these cases, so the protocol is kept
and the property is not part of the runs.

The time-out is part of the recovery from a single fault, not only from a lost
NACK. In a separate run of the link model with the time-out off and faults only
on the line toward end 1 (345,119 states, one thread), the liveness check
failed. A broadcast inside a data frame is refused for want of room, which
sends a NACK. In the replay a message word of that broadcast is corrupt and
finds a NACK already sent since the last accepted frame, so no NACK follows.
The refusal memory does not help here, because the word is an error and not a
refusal, and nothing is sent again. A time-out of 0 therefore leaves such a
link stalled.

With the hold of rule 1 removed and the line-order checks left out, the link
model from both start states (16,293,984 states, 325 s, outside ``make
model``) finds no lost, duplicated or reordered delivery: the receiver discards the broadcast that arrives ahead of the
replayed frames, or accepts it where it is next in sequence, and the replay
brings it again. The hold is kept because the line order depends on it, and
without it every such broadcast costs a discard and a second copy.

Directed tests
--------------

Each counterexample is restated below as a test with the design's sizes. The
figures in parentheses are those of the model trace. ``n`` is any sequence
number.

.. list-table::
   :header-rows: 1
   :widths: 18 27 30 25

   * - run
     - initial state
     - words
     - expected outcome
   * - ``link-no-replay-hold``
     - Link ACTIVE, next number ``n`` (6), nothing outstanding.
     - Send a 2-word data frame ``n``; the far end accepts it and its ACK is
       held. Let the time-out replay it. After the replayed SDF has left,
       offer a broadcast.
     - The broadcast's SBF leaves only after the replayed EDF(``n``); end words
       on the line are ``n``, ``n`` + 1. (Old rule: EBF(``n`` + 1) left before
       the replayed EDF(``n``).)
   * - ``txpipe-no-replay-hold``
     - Next number ``n`` (6), empty SRAM.
     - Grant a 1-word frame; put NACK(``n``) at the receive input in the cycle
       after its SDF leaves, so that its EDF(``n``) still leaves. Offer a
       broadcast in every cycle of the replay.
     - No SBF leaves before the replayed EDF(``n``); the first replayed word
       leaves 6 cycles after the NACK.
   * - ``link-no-restart``
     - Link running, receiver expects ``n`` with ``n`` not 0 (6).
     - Reset the transmitting port alone, then offer a broadcast.
     - INIT, INIT_ACK and a clear of the far end come before any frame word;
       the broadcast carries 0 and is delivered once. (Without the handshake
       the receiver, still expecting ``n``, takes the frame as a duplicate or
       as ahead of sequence and it is lost.)
   * - ``txpipe-no-retry-space``
     - Retry SRAM with exactly 38 free words (10 words in the model), no
       frame open.
     - Grant a 32-word frame (2 words); offer a broadcast after its SDF and a
       second broadcast right after the first. Acknowledge both broadcasts.
     - The second broadcast waits until the data frame has ended; the data
       frame leaves without a stall. The ACKs release nothing before the data
       frame's SDF. (Old rule: the second broadcast starts and the data frame
       stops with 4 (1) words missing, for good.)
   * - ``link-timeout-off-no-room-nack``
     - Link running, far end expecting ``n`` (0), TIMEOUT = 0 at the sender,
       ``bc_rx_room`` low at the far end.
     - Send broadcast ``n``, then a data frame with broadcast ``n`` + 1 inside
       it (``n`` + 2). The far end refuses ``n`` with NACK(``n``) and takes the
       others as sequence errors. Keep ``bc_rx_room`` low while the replay
       brings ``n`` again, then raise it.
     - The far end refuses the replayed ``n`` without a NACK, then sends
       NACK(``n``) once the room is back, and the next replay delivers ``n``,
       ``n`` + 1 and ``n`` + 2 once each. (Old rule: nothing more was sent, and
       the three frames stayed unacknowledged.)
   * - ``link-timeout-off-no-moving-word``
     - Link running, TIMEOUT = 0 at the sender, FCT_IDLE = 0 at the far end, a
       frame waiting for channel ``c``.
     - Restart the sending port. The far end goes READY on its first INIT,
       sends one INIT_ACK, goes ACTIVE on the port's INIT_ACK and sends
       FCT(``c``) as its next word, which the port receives in READY.
     - The port goes ACTIVE on the FCT with credit for ``c``, and the frame is
       sent. (Old rule: the FCT was dropped, the credit stayed 0 and the frame
       never left.)
   * - ``link-no-broadcast-room``
     - Link running, far end expecting ``n`` (6), ``bc_rx_room`` low at the far
       end.
     - Send a broadcast numbered ``n``.
     - The far end discards it, keeps ``n`` and sends NACK(``n``); once room
       returns, the replay delivers it once. No ACK(``n``) arrives before the
       delivery.
   * - ``link-no-open-broadcast``
     - Link running, next number ``n`` (6), nothing outstanding.
     - Start a broadcast and lose its SBF on the line; the message word
       arrives outside a frame and the far end sends NACK(``n``) while the
       broadcast is still being sent.
     - The broadcast's words stay in the retry SRAM and the replay starts at
       its SBF. (Old rule: the release ran to the write pointer and freed the
       SBF and message word.)
   * - ``txpipe-no-open-broadcast``
     - Next number ``n`` (6), empty SRAM.
     - Put NACK(``n``) at the receive input; in the next cycle start a
       broadcast.
     - The release at the lookup frees nothing; the replay starts at the SBF.
   * - ``link-no-unnumbered-nack``
     - Link running, next number ``n`` (6), nothing outstanding.
     - Start a 2-word data frame and lose its SDF; the first data word arrives
       outside a frame and the far end sends NACK(``n``) while the frame is
       still open.
     - The replay starts at the open frame's SDF, which is replayed; the frame
       then resumes and ends with EDF(``n``). (Old rule: table entry ``n`` mod
       64 was read.)
   * - ``txpipe-no-unnumbered-nack``
     - Next number ``n`` (6), empty SRAM, one frame granted.
     - Put NACK(``n``) at the receive input one cycle before the granted frame's
       SDF leaves.
     - The replay starts at that SDF.
   * - ``link-no-restart-flush``
     - Both ports in INIT at power-up.
     - Complete the handshake so that one INIT_ACK from the far end is still on
       the line; send broadcast 0 and let the far end accept it; reset the
       transmitting port before the far end's ACK(0) leaves.
     - The reset port drops the old INIT_ACK and the ACK(0) during its flush;
       the far end clears on the new INIT; the handshake completes afresh.
       (Without the flush the port went READY on the old INIT_ACK and ACTIVE on
       ACK(0), a number outside its cleared window, and the far end never
       cleared.)
   * - ``link-no-free-count``
     - Link running, one slot per channel in the model (all slots of a channel
       in the design), every slot of channel ``c`` holding a frame that the top
       has not read.
     - Reset (or disable and enable) the transmitting port; after the
       handshake offer another frame on ``c``.
     - The far end's FCT for ``c`` gives no credit; the frame waits until the
       top reads a slot. (Old rule: the count restarted at the slot count and
       the frame overran a full slot.)
   * - ``link-no-window``
     - Link running, table of 64 entries (2 in the model), ACKs held.
     - Send 64 frames or broadcasts (two data frames in the model), then offer
       a broadcast.
     - Nothing starts until an ACK arrives. (Without the limit the 65th end word
       overwrites the table entry of the first, unacknowledged frame.)
