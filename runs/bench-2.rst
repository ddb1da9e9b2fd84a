Bench across seeds and clock phases
===================================

Run ``bench-2``: the testbench of release 1.2 (7f03301) at other seeds, core clock periods and register clock offsets, the causes of its failures, and the bench of release 1.3 over the same sweep. The RTL is release 1.2's throughout.

Release 1.2's bench ran each test at one seed and one phase between ``clk`` and ``reg_clk``. The register clock is asynchronous to the core, so every phase occurs in use, and a far end may restart at any word. Run with only ``+seed`` or ``+period_ns`` changed, the bench of 7f03301 failed on the RTL of 7f03301:

.. list-table::
   :header-rows: 1

   * - run
     - result on 7f03301
   * - ``+test=restart``, seeds 2 to 25 at 8.0 ns
     - 7 of 24 fail (seeds 2, 7, 9, 15, 17, 20, 25), first ``s_axis_room_exact``
   * - ``+test=restart``, seed 1 at 7.5, 7.9, 7.97, 7.99, 8.01 ns
     - fail the same way; 11 other periods from 7.6 to 9.0 ns pass
   * - ``+test=room_sched +seed=2``
     - ``s_axis_stalls_for_rule_breaker``, ``s_axis_stall_holds_every_port``
   * - ``+test=peak +seed=6``
     - ``peak_tx_line_full``: port 3 sent 2,807 words in 3,000 cycles
   * - ``+test=errors`` at 7.99 ns
     - ``error_flag_set``: lost EDF on port 3, PORT_STATUS 0x1002
   * - ``+test=resets`` at 7.5 ns
     - ``s_axis_takes_first_edge_in_test_mode``: beat taken on edge 2
   * - ``+test=workload`` at 8.03 ns
     - ``workload_tx_line_rate``: 15,771 Mb/s against a limit held at 15,800 at every period

Of 140 restart runs (seeds 1 to 60 at 8.0 ns, seeds 1 to 5 at 16 periods from 7.5 to 9.0 ns), 34 failed on 7f03301. The bench and RTL of release 1.0 (8a802cf) fail ``+test=restart +seed=20`` at 8.0 ns the same way.

Repetitions and the sweep
-------------------------

The bench now repeats a test ``+runs`` times in one run, each repetition with the next seed and a register clock offset 0.667 ns later, with both resets held between them and every agent and model made anew (test plan, section Runs). Sign-off's twelve runs all take ``+runs=3``. ``make bench-sweep`` runs the bench over seeds, periods and offsets (test plan, section Bench sweep). On the bench of 376ad44, which adds the repetitions, the saturation run and the sweep to release 1.2's checks, the full sweep failed 54 of 879 runs, all test-bench causes below. Besides every case of the table above it found:

- ``workload`` seed 22 at 8 ns, 15,648 Mb/s;
- ``bcast`` seed 9 at 8 ns and offset 1 ns, an ERR_COUNT read left undecided;
- ``credit`` seed 17 at 8 ns, port 2 busy 1,618 of 2,000 cycles;
- ``restart`` seed 2 at 7.8 ns and offset 0.667 ns, ``s_axis_frame_dropped_for_disabled_port``;
- the table's checks at more seeds and periods (``room_sched`` seeds 16 and 23, ``peak`` seed 2 at 7.99 and 8.2 ns, ``errors`` at 8.5 ns, ``resets`` at 7.8 to 8.5 ns, ``workload`` at 8.1 to 9 ns).

Causes
------

Each failure was traced from a waveform of the failing run and read against the specification. All lay in the bench: four in the stream source's stimulus, two in the far end's model, one in the ERR_COUNT model and two in checks that did not follow the clock period or the receive rules. None needed an RTL change, so release 1.3 keeps release 1.2's RTL and layouts. The test plan, section Failing cases of release 1.2 at other seeds and phases, gives each case with its first miss, cause and fix.

The restart fault was the most frequent of the table above. A port keeps sending for up to four words after its far end restarts, until it has taken the INIT. An EDF among them ends a frame that the port sent whole, so the port frees the frame's transmit slot and the frame is lost with the link (specification, section Link restart). The far end charged that frame to a channel that only an SDF seen while it was down set, 0 in every failing run, and did not count its EDF, so the bench's room model held the slot. Seed 20 at 8.0 ns, port 3, cycles of the bench's log:

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - 8384
     - far end 3 restarts with a channel-0 frame open (28 of 32 data words received)
   * - 8386
     - the port takes the INIT
   * - 8389
     - EDF ``0x00236d7c`` (number 0x23) leaves as the last word before the link clears; ``link_clear`` and ``free_valid`` (channel 0) are 1
   * - 8390
     - ``used[0]`` and ``full[0]`` fall, ``txq_room[0]`` rises
   * - 8392
     - ``s_axis_room`` bit 48 rises, the third cycle after the EDF as specified; the bench's model missed from 8391

Every failing restart run had a data EDF of port 1 or 3 inside the restart window, and no passing run had one. The new directed case ``restart_near_frame_end`` restarts port 1's far end 0 to 7 words before a frame's end eight times, so that both outcomes (the frame lost, or cut and sent again whole) occur in every run; on scratch builds it fails with the old far end and with a transmit buffer altered to send a lost frame again.

Release 1.3's bench
-------------------

The full sweep on the bench of c16d7cb, which release 1.3 (afa8650) holds unchanged: 879 runs, none failed, 1,488 s of simulation, 252 s with 6 at once. The three ``+test=saturation`` runs (seed 1 at 8 ns, seed 2 at 7.5 ns, seed 3 at 9 ns) drive ERR_COUNT of every port to 0xFFFF and past it; it held there and cleared (longest run 8.3 s). Scratch copies of the RTL whose count dropped the carry of 0xFFFE plus two, or wrapped, failed that run.

.. list-table::
   :header-rows: 1

   * - test
     - runs
     - failed, bench of 376ad44
     - failed, bench of c16d7cb
   * - ``workload``
     - 73
     - 11
     - 0
   * - ``errors``
     - 73
     - 2
     - 0
   * - ``bcast``
     - 73
     - 1
     - 0
   * - ``nack``
     - 73
     - 0
     - 0
   * - ``credit``
     - 73
     - 1
     - 0
   * - ``lengths``
     - 73
     - 0
     - 0
   * - ``resets``
     - 73
     - 10
     - 0
   * - ``regreset``
     - 73
     - 0
     - 0
   * - ``bist``
     - 73
     - 0
     - 0
   * - ``restart``
     - 73
     - 17
     - 0
   * - ``room_sched``
     - 73
     - 8
     - 0
   * - ``peak``
     - 73
     - 4
     - 0
   * - ``saturation``
     - 3
     - 0
     - 0

Sign-off's bench check on the twelve runs with ``+runs=3`` passed at both levels, 60 to 64 s of simulation against 23 s before. Its note that more than 40 s slows the gate-level and mutant checks stands; a trial with the design's ``seconds`` set to 3 failed no check, since the mutant check times each run by its own measured time.

The sweep ran on the RTL only. The final netlists ran sign-off's twelve runs, each of three repetitions, from three random starts and from all ones in sign-off's ``gatesim`` check of the release (run record release-4).

Peak load
---------

The source's fault that passed over a port (``peak`` seed 6) also kept every broadcast out of the peak run, whose definition fills with broadcasts the cycles that the room rule leaves empty (test plan, section Peak load). In release 1.2's window the peak run offered 0 broadcast beats and 395 data beats to port 0; in release 1.3's it offers 194 broadcast beats in all and 336 data beats to port 0, with the transmit line at 15,894 Mb/s against 15,840. The partition's power at peak fell from 36.141 to 35.209 mW and the top's from 198.41 to 193.03 mW (sign-off power checks with ``--record --only bench,power``, on release 1.2's layouts). By instance, 0.760 of the partition's 0.932 mW lies in the transmit buffer's SRAM (2.676 to 1.916 mW), which writes fewer data beats. Release 1.2's figures were taken on the load with fewer broadcast beats and stay in its record.

Not done
--------

- The sweep does not run on the final netlists.
- The 40 s that sign-off asks of the bench list is exceeded (60 to 64 s).
