Transmit rate against the channels loaded
=========================================

Run ``rates-1``: ``make tx-rates`` at commit ecc4c1a, on the RTL of release 1.3 (the scratch build about 160 s, the 20 runs 3 s). A scratch copy of the bench under ``build/rates/bench`` adds one test, ``+test=rates`` (``tests/rates/rates_test.svh``), to the bench as it stands in ``tb/``. The test enables port 1 alone and keeps four frames waiting at the source for each of channels 0 to *N* - 1 of that port. Nothing is sent toward the port, no NACK is injected, and the far end frees a receive slot as soon as it accepts the frame. After a warm-up of 1,000 cycles the words on the port's lane output are counted for 4,000 cycles, as the bench's ``tx_line_mbps`` counts them, though for one lane. Long frames are packets of 128 bytes, one frame of 32 data words (34 words on the line). Short frames are packets of 16 bytes, 4 data words (6 on the line). Each run then drains and reads the port's registers with the bench's own checks, and all 20 runs passed.

One lane carries 4,000 Mb/s at 8.0 ns and 4,267 Mb/s at 7.5 ns. The bench's figure adds the four lanes, 16,000 and 17,067 Mb/s. The core counts in ``clk`` cycles, so every row sent the same words at both periods.

.. list-table:: One port's transmit rate, run ``rates-1`` (``build/rates/tx_rates.txt``)
   :header-rows: 1

   * - frames
     - channels loaded
     - words in 4,000 cycles
     - Mb/s at 8.0 ns
     - Mb/s at 7.5 ns
     - share of the line
     - EDF to next SDF of the channel (cycles)
   * - long
     - 1
     - 1,758
     - 1,758
     - 1,875
     - 44.0%
     - 46.1
   * - long
     - 2
     - 3,460
     - 3,460
     - 3,690
     - 86.5%
     - 46.3
   * - long
     - 3
     - 4,000
     - 4,000
     - 4,266
     - 100%
     - 69.3
   * - long
     - 4
     - 4,000
     - 4,000
     - 4,266
     - 100%
     - 103.8
   * - long
     - 16
     - 4,000
     - 4,000
     - 4,266
     - 100%
     - 511.7
   * - short
     - 1
     - 1,076
     - 1,076
     - 1,147
     - 26.9%
     - 18.0
   * - short
     - 2
     - 2,112
     - 2,112
     - 2,252
     - 52.8%
     - 18.1
   * - short
     - 3
     - 3,140
     - 3,140
     - 3,349
     - 78.5%
     - 18.1
   * - short
     - 4
     - 4,000
     - 4,000
     - 4,266
     - 100%
     - 19.1
   * - short
     - 16
     - 4,000
     - 4,000
     - 4,266
     - 100%
     - 91.7

Every window holds 32 FCT words of the port's idle timer (two rounds of 16 channels). The data words alone are 93.4% of the line with long frames and 66.2% with short ones.

Cause
-----

A channel has one transmit slot, and the slot is freed only when the frame's EDF leaves. The room bit rises in the third cycle after that EDF (Hekat-SFE interface manual, section AXI4-Stream input). The source then sends the next frame's beats, the top writes its words into the transmit SRAM at one word per cycle, and only a whole frame is offered to the scheduler, whose grant then passes the transmit pipeline. The run measured 46 cycles from a channel's EDF to its next SDF with long frames and 18 with short ones, that is about *n* + 14 cycles for *n* data words. One channel therefore sends one frame of *n* + 2 words every 2 *n* + 16 cycles: 34 words in 80 cycles with long frames (42.5%, 44.0% measured with the FCT words) and 6 in 24 with short ones (25%, 26.9% measured). Two channels alternate, so the line carries two frames in the same time (85% and 50%, measured 86.5% and 52.8%). *k* channels fill the line once *k* (*n* + 2) is at least 2 *n* + 16: three channels with long frames, four with 4-word frames. From the same turnaround, three channels suffice for frames of 12 data words or more, and a frame of one word would need six. Only the two measured lengths were run.

The credit round trip does not limit any row. The far end has two receive slots per channel, so one channel can have two frames outstanding. In this bench the far end frees the slot when it accepts the frame, and its FCT reached the port's lane input 2 cycles after the EDF in every run, far inside the slot's turnaround. By the same count, a single channel with its two frames in flight would be held by credit only if the far end returned a slot more than about 3 *n* + 25 cycles after the EDF (about 120 cycles with long frames and 40 with 4-word frames). That is an estimate from the turnaround above, and it was not run.

The workload run at seed 22 before the source kept at most 8 frames per channel (Hekat-SFE test plan, section Failing cases of release 1.2 at other seeds and phases) gave 15,648 Mb/s for four lanes, with port 1 idle for 178 of 3,000 cycles while it held frames for two channels. It is not comparable with the two-channel rows, because its window also carries replays and the port's own ACK and FCT words for the far end's traffic.

Not measured
------------

- Other ports loaded at the same time. At full line the four ports together need every s_axis beat, so a slot's refill also waits for the other ports' beats and the turnaround grows.
- Traffic toward the port, NACKs and replays, and a far end that frees its slots later than it accepts the frames.
- Frame lengths other than 32 and 4 data words. The table uses port 1 and seed 1. By hand, seeds 2 and 3 on the rows of one and two channels with long frames, and port 2 with three channels and short frames, gave the same counts word for word.
- The netlist. The runs are on the RTL.
