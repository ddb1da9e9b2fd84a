Line rate on a link without faults
==================================

Run ``rates-3``: ``make workload-rates THREADS=8`` at commit aaefb59, whose RTL and bench are those of release 1.5 (6a0a061). The two scratch builds took 14 minutes 41 s one after the other on an otherwise idle machine, and the 128 runs 11 s. A second ``make workload-rates`` at aaefb59 found both builds current, ran the 128 runs again in 10.7 s and wrote the same table byte for byte. The scratch copy at ``NUM_VC`` = 16 passed the bench list of sign-off's bench check, 16 of 16 items, in its build.

The target now also varies the far ends' NACKs, since the sign-off workload's far ends NACK about every 500 cycles a port, half the time after a deaf stretch, and the replays that follow take no s_axis beat:

- ``+far_nacks=1``, sign-off's, keeps that NACK schedule. These 64 runs are those of run rates-2 and gave the same figures in every run.
- ``+far_nacks=0`` sets the bench's NACK period to 0, so no far end NACKs or goes deaf: a link without faults, on which every word sent crosses s_axis. In these runs ``workload_replays_measured`` fails, as it must with no NACK, and the target accepts that failure only there.

The other two variants are those of rates-2: ``+src_order`` (``rotation``, sign-off's, or ``random``, never the port of the frame before while another port has one) and ``+src_vc_depth`` (8, sign-off's, or 0 for no channel limit). Seeds 1 to 4 at 8.0 and 7.5 ns, at ``NUM_VC`` = 16 and 4.

.. list-table:: Transmit line rate of the four lanes on a link without faults, seeds 1 to 4 (``build/rates/workload/workload_rates.txt``)
   :header-rows: 1

   * - ``NUM_VC``
     - port order
     - channel limit
     - Mb/s at 8.0 ns (limit 15,800)
     - Mb/s at 7.5 ns (limit 16,853)
     - share of the line
     - s_axis beats a cycle
     - runs under the limit
   * - 16
     - rotation
     - 8
     - 16,000
     - 17,052 to 17,066
     - 99.9 to 100%
     - 0.89 to 0.92
     - 0 of 8
   * - 16
     - rotation
     - none
     - 15,990 to 16,000
     - 16,991 to 17,066
     - 99.6 to 100%
     - 0.87 to 0.89
     - 0 of 8
   * - 16
     - random
     - 8
     - 11,870 to 12,213
     - 12,871 to 13,257
     - 74.2 to 77.7%
     - 0.63 to 0.67
     - 8 of 8
   * - 16
     - random
     - none
     - 11,604 to 12,276
     - 12,498 to 13,057
     - 72.5 to 76.7%
     - 0.62 to 0.66
     - 8 of 8
   * - 4
     - rotation
     - 8
     - 15,588 to 15,800
     - 16,593 to 17,066
     - 97.2 to 100%
     - 0.85 to 0.90
     - 6 of 8
   * - 4
     - rotation
     - none
     - 16,000
     - 17,066
     - 100%
     - 0.91 to 0.93
     - 0 of 8
   * - 4
     - random
     - 8
     - 11,602 to 11,976
     - 11,835 to 12,802
     - 69.3 to 75.0%
     - 0.59 to 0.65
     - 8 of 8
   * - 4
     - random
     - none
     - 11,793 to 12,074
     - 12,306 to 13,225
     - 72.1 to 77.5%
     - 0.62 to 0.67
     - 8 of 8

Every run received 16,000 Mb/s at 8.0 ns and 17,066 Mb/s at 7.5 ns, and no word was replayed in any run without NACKs. With the NACKs, 17.7 to 26.5% of the words sent were replays.

Order of the ports
------------------

In random order the four lanes carried 11,602 to 12,276 Mb/s at 8.0 ns and 11,835 to 13,257 Mb/s at 7.5 ns on a link without faults, 69.3 to 77.7% of the line, in all 32 runs, against 13,241 to 15,001 and 14,219 to 16,014 Mb/s (82.8 to 93.8%) with the NACKs. s_axis took 0.59 to 0.67 beats a cycle in random order with or without the NACKs, and stalled in 0.33 to 0.41 of the cycles. The replays filled part of the line that s_axis left empty, so the runs with the NACKs gave the higher figures. In strict rotation, s_axis took 0.88 to 0.93 beats a cycle in the runs that carried the full line without faults, so the lanes need about 0.9 beats a cycle there, against about 0.75 with the workload's replays. The cause in random order is that of run rates-2: a port's next frame comes before its 8-beat queue has emptied, and s_axis waits for every port.

Channel limit at ``NUM_VC`` = 4
-------------------------------

In strict rotation with the channel limit of 8, 6 of the 8 runs at ``NUM_VC`` = 4 fell under the limit on a link without faults (15,633, 15,800, 15,673 and 15,588 Mb/s at 8.0 ns, seeds 1 to 4; 17,066, 16,719, 16,593 and 16,769 Mb/s at 7.5 ns). The same source carried the full line without the limit, and at ``NUM_VC`` = 16 with it. With the NACKs it met the limits (15,874 to 15,880 and 16,930 to 16,944 Mb/s).

A scratch copy with the counts of ``tests/rates/source_counts.sed`` added after those of the target, built by hand at both ``NUM_VC`` values and not part of the target, ran the runs in strict rotation without faults (both channel limits, both periods, seeds 1 to 4; its logs were not kept). For ``NUM_VC`` = 4:

.. code-block:: sh

   python3 scripts/scratch_bench.py --dir <folder> --jobs 7 --edit tb/hekat_sfe_tb.sv=tests/rates/workload_window.sed \
     --edit tb/hekat_sfe_tb.sv=tests/rates/source_counts.sed --edit rtl/sfe_pkg.sv=tests/rates/num_vc_4.sed
   cd <folder>/src && ../bench/bench/obj/bench +verilator+seed+1 +test=workload +seed=1 +period_ns=8 \
     +src_order=rotation +src_vc_depth=8 +far_nacks=0

Each run's line rate was that of the target's run with the same settings. What the counts gave:

- With the limit at ``NUM_VC`` = 4, no port was ever without a frame waiting, without a frame to offer under the room rule, or with frames for fewer than three channels in the window; each port held 24.1 to 24.6 frames on average. The source was therefore never short of frames.
- At 8.0 ns, s_axis took the last beat of 144 to 155 packets in the window with the limit at ``NUM_VC`` = 4, against 63 to 95 in the other six cases of strict rotation without faults, for about the same number of beats. Its packets were therefore about half as long. The source queues a packet only while its channel then holds at most 8 frames, and a port's 24 frames fill its four channels to about 6 each, so a packet of more than two or three frames is seldom taken. At ``NUM_VC`` = 16 the 24 frames spread over 16 channels, and the packet counts with and without the limit were close (77 to 95 and 63 to 84).
- At 8.0 ns s_axis stalled in 0.13 to 0.15 of the cycles with the limit at ``NUM_VC`` = 4, against 0.08 to 0.12 in the other cases.

With shorter packets more frames end part-full, the frames for the other three ports between two frames of one port take fewer cycles than the 32 that its queue needs for a full frame, and the port's queue more often still holds beats when its next frame comes (Hekat-SFE integration notes, section Order of the ports). That this is what costs the line is inferred from these counts; the queues themselves were not counted in this run. The NACKs' replays fill the cycles lost, which is why sign-off's workload meets the limits at ``NUM_VC`` = 4. ``NUM_VC`` = 4 is not laid out; the miss is listed in ``tb/pending``.

The table's script
------------------

``tests/rates/workload_rates.py --from-logs`` judged a copy of this run's logs under ``build/rates/workload-bad/``, with three logs spoiled: a run with the NACKs copied over a run without them and its settings line changed to ``far_nacks 0``; a ``MISS workload_replays_measured`` line and ``BENCH FAIL`` put in a run with the NACKs; and the ``far_nacks`` field taken out of a run's settings line. It exited with 1:

.. code-block:: text

   FAIL vc4-rotation-depth0-nacks-7.5ns-seed2: failed checks: workload_replays_measured (...)
   FAIL vc16-rotation-depth8-clean-8ns-seed1: 2109 words replayed in a run with far_nacks 0 (...)
   FAIL vc16-random-depth8-clean-8ns-seed3: unparsed line: RATES settings num_vc 16 src_order random src_vc_depth 8; no line with the settings (...)
   125 of 128 runs measured, 3 failed

Not run
-------

- The netlist. The runs are on the RTL.
- ``NUM_VC`` = 8, seeds beyond 4, a NACK rate other than the workload's or none, frame lengths other than the workload's, and a source with gaps on s_axis.
- A count of each port's beat queue in the ``NUM_VC`` = 4 runs with the channel limit.
- A deeper input queue, or any other change of the RTL.
