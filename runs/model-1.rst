Refused broadcasts in the link model
====================================

Run ``model-1`` brings the link model to the receiver's refusal rule of bd8793d and checks it with the sender's time-out off. The figures come from ``make model`` at c3d2361, whose model is that of 10d8ce8 (4 threads on a shared machine), and from the separate runs named below. The RTL and the specification were not changed.

Why the model missed the stall
------------------------------

A broadcast refused twice for want of room stalled the link of release 1.4 when TIMEOUT was 0, with no fault on the line. The receiver sent no NACK for the second refusal, because a NACK had been sent since the last accepted frame, and nothing asked for the broadcast again when ``bc_rx_room`` returned.

The link model could not show this for two reasons. Its receiver sent a NACK at every refusal, so it did not follow the NACK-once rule that the RTL and the specification applied to refusals. Its time-out was always on, so every run that reached a refusal without a NACK recovered through a time-out replay and the liveness check held. The separate run without the time-out that the models document had faults on the line, and its stall was taken as the single fault that the specification allows to stall a link with TIMEOUT = 0.

Changes
-------

The receiver of end 1 now refuses a broadcast as the RTL does. A refusal sends a NACK only when none has been sent since the last accepted frame. Otherwise it is remembered, and the room can return at any later step, which sends a NACK of the expected number. The memory is cleared by an accepted frame, by that NACK and by a restart. The room of the top's broadcast store is chosen at every word, as before.

Constants switch off the time-out and the FCT interval, and a third drops the word that moves READY to ACTIVE, as the RTL of release 1.4 did. The model already handled that word as in ACTIVE, so only the run that drops it is new. The new runs ``link-timeout-off`` use TIMEOUT = 0, FCT_IDLE = 0, no line fault and two broadcasts. A check at every SDF holds the refusal of a data frame for want of a receive slot, which the model leaves out, to copies of frames that were already accepted.

A first version kept the store's room as a state bit and decided the NACK one step after the room was seen. Its link run passed 38 million states before it was stopped, and 35.4 million with the room chosen at each word. Choosing the room at each word allows every sequence of full and free that the bit does, so it was kept. The return of the room now decides the NACK in one step. The RTL decides it one cycle after it sees the room, and a frame accepted in that cycle raises the NACK's number. The model numbers a NACK when it is sent, which covers that case. The link run then had 15.3 million states, against 10.9 million before, which would take it past the 300 s limit with its liveness check. Each start state of ``link`` and of ``link-table-two`` is therefore checked in a run of its own.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - model of a94b413
     - model of 10d8ce8
   * - ``link``, time-out on, one fault, one reset
     - no error, 10,851,315 states, 196 s (both start states, run again for this record)
     - no error, 10,243,783 and 10,227,833 states, 197 s and 202 s (``link``, ``link-running``)
   * - ``link-table-two``
     - no error, 9,409,711 states, 159 s (recorded figure)
     - no error, 9,121,217 and 9,105,267 states, 181 s and 178 s
   * - time-out and FCT interval off, no fault, mended rule
     - not possible, the time-out was always on
     - no error, 869,117 states, 14 s (``link-timeout-off``)
   * - the same with the old refusal rule
     - not possible
     - liveness violated, 662,119 states, 10 s (``link-timeout-off-no-room-nack``)
   * - the same with the moving word dropped
     - not possible
     - liveness violated, 871,347 states, 13 s (``link-timeout-off-no-moving-word``)
   * - ``link-no-free-count``
     - receive slot over-full, 179,784 states (recorded figure)
     - receive slot over-full at the SDF, 70,352 states
   * - whole ``make model``
     - 10 min 44 s (recorded figure)
     - 19 min 16 s, every result as expected

The counterexample of ``link-timeout-off-no-room-nack`` is the fault of release 1.4 at the model's size. From the log:

.. list-table::
   :header-rows: 1

   * - step
     - end 0 sends
     - end 1
   * - 1
     - SBF, MSG, EBF(0)
     - ``room: false``, refused, NACK pending (``nack_sent:true``)
   * - 2
     - SDF, SBF, MSG, EBF(1), DAT, EDF(2)
     - sequence errors, no NACK
   * - 3
     - receives NACK(0), replays from the SBF
     - ``room: false`` at the replayed EBF(0), refused without a NACK
   * - 4
     - the rest of the replay
     - sequence errors, no NACK, and from here no state is reachable in which every frame is acknowledged

``link-timeout-off-no-moving-word`` ends after a restart of end 0. End 1 went ACTIVE on the INIT_ACK of end 0 after sending a single INIT_ACK, and its next word is ``FCT``, ``channel:0``, ``count:1``, which end 0 receives in READY. With that word dropped the second data frame never gets credit.

Two runs outside ``make model`` check the time-out off with one fault, on the line toward end 1 only. With the mended rule the liveness check failed after 345,119 states (one thread): a broadcast inside a data frame is refused, which sends a NACK, and in the replay a corrupt message word finds that NACK already sent. The word is an error, not a refusal, so the memory does not help. The old rule failed after 271,122 states (four threads). This stall is the single fault that the specification allows with TIMEOUT = 0. The link model with the old refusal rule and the time-out on, without the liveness check, found no error in 8,248,870 states. With the replay hold removed (the rule that starts no new frame until the last replayed word has left) and the line-order checks left out, the link model from both start states found no error in 16,293,984 states (325 s, 1.56 GB), where the model of a94b413 was recorded with 11,856,866.

Not run or not covered
----------------------

The model does not refuse data frames at their SDF, so the NACK that the receiver sends when a slot of a refused frame's channel frees is not checked. The new check at the SDF found no frame still to be accepted that met a full channel in any passing run. The transmit pipeline model was rerun unchanged. The specification, section Sequence numbers, still states the old refusal rule, and the testbench has no case yet for the two new counterexamples.
