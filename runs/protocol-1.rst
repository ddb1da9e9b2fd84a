Refusals, the READY word and ignored NACKs in the bench
=======================================================

Run ``protocol-1`` adds bench cases for three protocol faults of release 1.4 that the RTL at a94b413 mends, and brings the far end and the reference model to the receive rule that the mend introduces. Each case was run on the RTL of a94b413 and on a scratch copy in which ``sfe_rx``, ``sfe_retry``, ``sfe_port`` and ``sfe_credit`` are those of release 1.4 (ce7a239), both at ``NUM_VC`` = 16 and, with only the package constant changed in a copy, at 4. The other units are those of a94b413 in every copy. Every copy was built by sign-off's bench check at 8 ns.

Causes
------

Refusal after a NACK. A receiver sent no NACK for a frame refused for want of room (a broadcast while the top's store is full, or a data frame whose channel has no free slot) once a NACK had been sent since the last accepted frame, and nothing asked for the frame again when the room returned. Only the sender's replay timeout could restart the link, so with TIMEOUT = 0 at the sender the link stalled for good without any fault, and with the reset value it waited a whole TIMEOUT. ``sfe_rx`` now remembers such a refusal and sends a NACK of the expected number one cycle after the room is back. The far end, as an endpoint of the same protocol, keeps the same rule for its own broadcast store, and the ERR_COUNT views owe that NACK from such a refusal until a frame is accepted. The lane does not show when the room returns, so the NACK has no time limit there.

READY to ACTIVE. ``sfe_rx`` qualified the decoded word by ``link_state == LINK_ACTIVE``, which was still READY in the cycle in which the moving word was decoded, so an FCT, a frame's start word or an ACK or NACK that moved the link was lost. It now takes that word as in ACTIVE, and ``sfe_retry`` looks up ACKs and NACKs by the receiver's own qualification.

Ignored NACK. ``sfe_port`` held the transmit unit's new output in every cycle in which a NACK was decoded, also one that ``sfe_retry`` ignores because it names a frame outside the unacknowledged ones. Each such NACK just after a replay start put an IDLE word where the replayed word was due. The hold now follows the replay start alone.

With the old bench, the RTL of a94b413 failed ``err_count_answers_fit`` in ``+test=errors`` (port 3, the port whose far end sends a frame without a slot while m_axis is held) and in ``+test=bcast`` (all four ports, which refuse broadcasts while m_axis is held), in every repetition:

::

   MISS err_count_answers_fit at cycle 48273: port 3: the DUT's ACK and NACK words left the far end's count unsure
   MISS err_count_answers_fit at cycle 12523: port 0: the DUT's ACK and NACK words left the far end's count unsure

These were the NACKs on returned room, which no view owed. With the model's rule they fit, and the check is unchanged.

Cases
-----

The cases are listed in the test plan (section Directed cases for refusals, link start and ignored NACKs). They are appended to ``+test=bcast`` (both refusals, port 0), ``+test=restart`` (both READY cases, port 2) and ``+test=nack`` (ignored NACKs, port 0), so sign-off's list keeps its twelve entries, and ``+test=refusal``, ``+test=ready_word`` and ``+test=ignored_nack`` run them alone.

Results
-------

Each configuration ran sign-off's bench check (``signoff run signoff/hekat_sfe.toml --only design,bench`` on the clone, and the same check through ``scripts/scratch_bench.py`` on the copies), that is the twelve runs of sign-off's list with ``+runs=3`` at 8 ns, and then ``+test=refusal``, ``+test=ready_word`` and ``+test=ignored_nack`` alone with seed 1 on the same binary. The bench was that of b369266 and again that of c2ab817, whose ignored-NACK case also counts the NACKs that reached the lane; both gave the figures below, which are the same in all three repetitions unless a range is given. The simulation times are those of the first build, on a machine shared with other builds.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - check
     - 1.4, ``NUM_VC`` = 16
     - 1.4, ``NUM_VC`` = 4
     - a94b413, 16
     - a94b413, 4
   * - ``refusal_as_receiver_recovers``
     - fail: 3 frames owed and unacknowledged 20,000 cycles after the release, 1 NACK
     - fail, the same
     - pass: delivered and acknowledged 49 cycles after the release (bound 200), 2 NACKs
     - pass, 49 cycles
   * - ``refusal_as_sender_recovers``
     - pass: 6,052 to 6,055 cycles (bound 6,400)
     - pass: 6,053 to 6,055
     - pass: 6,051 to 6,056
     - pass: 6,051 to 6,055
   * - ``ready_word_fct_counted``
     - fail: VC_STATUS 1 reads credit 0, 2 expected
     - fail: credit 0, 8 expected
     - pass
     - pass
   * - ``ready_word_broadcast_accepted``
     - fail: NACK 0, PORT_STATUS 0x0502
     - fail, the same
     - pass: ACK 0, no NACK
     - pass
   * - ``ignored_nack_replay_latency``, three NACKs ignored
     - fail: 9 cycles
     - fail: 9 cycles
     - pass: 6 cycles
     - pass: 6 cycles
   * - ``ignored_nack_replay_latency``, one NACK ignored
     - fail: 7 cycles
     - fail: 7 cycles
     - pass: 6 cycles
     - pass: 6 cycles
   * - sign-off's bench check, twelve runs
     - FAIL, 13 of 16 items: ``bcast``, ``restart``, ``nack``
     - FAIL, 13 of 16 items: the same three
     - PASS, 16 of 16 items, 68 s of simulation
     - PASS, 16 of 16 items, 47 s
   * - the three cases alone
     - BENCH FAIL each (3, 2 and 2 misses)
     - BENCH FAIL each (3, 2 and 2 misses)
     - BENCH PASS each
     - BENCH PASS each

On release 1.4 the port sent one NACK for the refused broadcast and none after it, and three of the far end's frames were still unacknowledged 20,000 cycles after the release. On the RTL of a94b413 the port sends its second NACK once m_axis has taken the stored broadcasts, and the far end replays the rest at once. The READY cases on 1.4 show the first FCT ignored, and the broadcast taken as message words outside a frame (PORT_STATUS[10]) and answered with a NACK. The ignored NACKs delayed the replay by one cycle each, as the old hold predicts.

``refusal_as_sender_recovers`` passes on 1.4 as well. The port as a sender replays whenever the far end NACKs, so the stall of this input lies in a far end that never NACKs when its room returns. ``make refusal-old-rule`` runs the case with such a far end on the RTL of a94b413:

::

   refusal as sender, port 0: 2 refusals, 0 NACKs on returned room, frames still owed after 20000 cycles
   MISS refusal_as_sender_recovers at cycle 24754: port 0: still owed after 20000 cycles, 4 frames owed, STATUS 000000ef

The old bench on the RTL of a94b413 took 67 s of simulation for the twelve runs, and the new bench 68 s, on a machine shared with other builds. The two refusal cases add to each repetition of ``+test=bcast`` the 3,500 cycles of held m_axis, the 6,050 cycles of the sender's case and the drains around them.

``make ci-function CI_THREADS=4`` at c2ab817 passed in 75 minutes. At both levels sign-off's lock check had no lock folder to compare (N/A), and design, bench (15 items and 69 s of simulation in the partition, 16 items and 63 s at the top), coverage (6 of 6 items) and mutants (2 of 2 items) passed at 125 MHz, with the survivors listed before: 15 and 23 in the partition and the top's control mutant in ``sfe_retry`` line 188. At 133 MHz design and bench passed at both levels (66 s in the partition, 65 s at the top), with a replay 6 cycles after the NACK. ``make check-grade-designs`` passed, and the design descriptions were not changed.

Not run
-------

The bench sweep was not run, and the three cases alone are not in its list, since ``bcast``, ``restart`` and ``nack`` carry them. The copies of release 1.4 ran at 8 ns only; at 7.5 ns the cases ran on the current RTL alone, in ``make ci-function``. Coverage, mutants and simulation of the netlists were not run on the 1.4 copies. The protocol model of the link was not changed or run again, and the specification (section Sequence numbers) still gives the rule that a receiver sends no further NACK until it has accepted a frame, which the NACK on returned room breaks (``refusal_as_receiver_refused`` counts two NACKs with no frame accepted between them). The interface manual gives no time from the return of broadcast room to that NACK, so the bound of 200 cycles is the bench's own. The refusal of a data frame for want of a receive slot after a NACK is covered by ``frame_without_slot_counted`` in ``+test=errors`` and the ERR_COUNT views, with no case that bounds the time to its recovery.
