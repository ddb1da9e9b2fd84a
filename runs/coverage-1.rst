Coverage and mutant survivors
=============================

Run ``coverage-1``: sign-off's ``design``, ``bench``, ``coverage`` and ``mutants`` checks at both levels, 4 threads, from the work tree on top of a85981f, whose bench and coverage exclusions were then committed unchanged as 1944159 and 35fb827.

At 305e373 the coverage check did not finish at either level, because a run failed in its instrumented build. First ``+test=bcast`` failed::

  MISS dut_retry_words_limit at cycle 5131: port 2 516 words unacknowledged

The fault was the bench's. While deaf, the far end kept the start positions of the last frames that it had taken, so it counted the unacknowledged words from too early a word. A monitor on the retry unit's writes and releases, in a scratch build, showed at most 500 words in use. The far end now follows the frames on the line whatever it makes of them. Then ``+test=restart`` failed::

  MISS dut_fct_within_slots at cycle 8254: port 3 vc 3 count 3 after 0 frames

This fault was the RTL's: after a link restart ``sfe_credit`` added a slot freed in the cycle before to the free slots from ``sfe_rxbuf``, which already included it, and the count stayed one too high for the rest of the link. Commit 02c80df corrected it while this run was under way. The directed case ``restart_credit_within_slots`` now meets a freed slot on every second of its 8 restarts, and on the RTL of 305e373 it found 4 counts above the slots in a scratch build.

.. list-table::
   :header-rows: 1

   * - figure
     - level
     - before
     - after
   * - lines
     - ``hekat_sfe``
     - 98.4% (1,959 of 1,991)
     - 100% (1,979 of 1,979)
   * - branches
     - ``hekat_sfe``
     - 97.5% (656 of 673)
     - 99.7% (665 of 667)
   * - lines
     - ``sfe_port``
     - 97.9% (1,387 of 1,417)
     - 100% (1,405 of 1,405)
   * - branches
     - ``sfe_port``
     - 96.3% (419 of 435)
     - 99.5% (427 of 429)
   * - mutants, draw of 30 and control draw of 20
     - ``hekat_sfe``
     - 29 and 17 caught; survivors 3, 93, 103, 107
     - 30 and 19 caught; survivor 107
   * - mutants, draw of 30 and control draw of 20
     - ``sfe_port``
     - survivors 2, 15, 23, 28, 100 (run ``bench-1``)
     - 28 and 20 caught; survivors 15, 23

The "before" figures are the bench with only the two mendings above, on a copy of the RTL with the ``sfe_credit`` correction of 02c80df, since on 305e373 the check could not finish. The "after" coverage has three branches excluded at each level, with their reasons in the sign-off configurations: the BIST collar's mismatch (no SRAM fault can be made), ``sfe_tx``'s idle output for ``link_clear`` in ACTIVE (the two never meet) and ``sfe_txbuf``'s refusal of a frame (the top never offers one that it would refuse). Two branches of ``sfe_rx`` stay unreached, because each needs two or three faults in one frame and the far end injects one at a time.

The tests added are listed in the test plan, sections Directed cases for coverage and mutants and Answers to surviving mutants: frame errors at chosen words of a frame (wrong SDF lengths with good CRCs, lost message words and EBFs, broadcasts placed inside data frames), duplicates after lost ACKs, an exact ERR_COUNT for one damaged frame on each quiet port, the credit-overflow flag on every channel, a replay of a start or end word from every retry address, far-end restarts around a lone broadcast followed by a NACK of the next number, a far end that sends only IDLE, one INIT or only INIT words, a port disabled in an open s_axis frame, and resets in test mode. The answers to the retry-flag, ``bc_open`` and link-up survivors were first seen to fail on scratch builds with the mutant's change made by hand, and this run's mutant check catches every answered survivor.

The survivors left change no output: ``~link_clear`` in the retry unit's ``lookup_valid``, which the partition's ``link_active`` already contains; the bandwidth accounts' reset, which ``link_clear`` repeats in every cycle of a disabled port; and a transmit descriptor's reset, since a descriptor is written two cycles before its frame is offered.

The 12 runs took 24.9 s together in the bench check of the top's coverage run (``+test=errors`` 5.6 s, ``+test=restart`` 5.0 s), within the design file's 40 s, on a machine loaded by other runs. Not run: gate-level simulation of the new cases.
