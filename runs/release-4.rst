Release 1.3
===========

Run ``release-4``: release 1.3 from a clean checkout of afa8650 in a build folder of its own, on 15 cores. Release 1.3 holds the RTL of release 1.2 and its testbench run across seeds and clock phases, with every failure of release 1.2's bench at other seeds and phases fixed in the bench (run record bench-2). No RTL changed, so no functional ECO was made and the layouts are release 1.2's.

Before the bench's fixes were known, a functional ECO tree on release 1.2's layouts was built and tried (16be32c): ``make BASE=1`` rebuilt release 1.2's layouts in a tree of their own from a patch of the RTL, and the ECO stage put the patch onto them. With the patch empty it gave back 1.2's partition DEF and top GDS byte for byte in 42 and 50 s. It was taken out again in 2ba324e, since no fix needed it.

Recorded figures
----------------

The bench's fixes change the stimulus of the peak run, which now serves every port and carries the broadcast beats that its definition asks for. The figures of sign-off's ``bench`` and ``power`` checks were written again with ``signoff run --record --only bench,power`` at both levels, the partition first, on layouts byte for byte release 1.2's, and the partitions' power at the top (``power.macro_mw``) set to the partition's new figure of 35.209 mW. Other recorded figures are unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2
     - 1.3
   * - power, top / partition
     - 198.407 / 36.1412 mW
     - 193.031 / 35.2089 mW
   * - ``bench_tx_line_mbps``
     - 15,849
     - 15,884
   * - ``bench_peak_tx_line_mbps``
     - 15,840
     - 15,894
   * - ``bench_peak_replayed_percent``
     - 47
     - 48

Release runs
------------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``make route``
     - both levels rebuilt in 642 s; final DEFs and GDS of both levels byte for byte those of release 1.2 (``cmp`` against the release-3 build); a second ``make route`` found nothing to do (``make -n route``)
   * - ``make signoff SIGNOFF_FLAGS=--release``, partition
     - exit 0 in 4,381 s for both levels and the own checks; ``SIGNOFF PASS sfe_port: 29 passed``; goals 7 of 7, record 24 of 24
   * - ``make signoff SIGNOFF_FLAGS=--release``, top
     - ``SIGNOFF PASS hekat_sfe: 30 passed``; goals 9 of 9, record 25 of 25, levels PASS on the partition's run
   * - ``signoff run --only lock``
     - PASS at both levels; the release runs left ``lock`` not applicable, since the clean checkout's folder had no copy of the locked files beside it until afterwards
   * - bench, gate-level and mutant checks
     - twelve runs of three repetitions each; bench 16 of 16 items (top, 60 s of simulation), gate-level 24 of 24 (each run on the synthesized and final netlists from three random starts and from all ones), mutants top 30 of 30 and 19 of 20 (survivor 107 at ``sfe_retry.sv`` line 188), partition 28 of 30 and 20 of 20 (survivors 15 and 23)
   * - coverage
     - top 100% of lines and 99.6% of branches, partition 100% and 99.3%
   * - static drop at peak
     - partition 0.051% VDD and 0.046% VSS, top 0.241% and 0.301%; both levels at 1.25 times peak 0.366% and 0.433%
   * - current density on sign-off's segment currents
     - top 34.9% of the DC limit at peak and 43.6% at 1.25 times peak (VSS Metal1), partition 11.4% and 14.3% (VDD Metal1)
   * - own checks in ``make signoff``
     - exit 0 in the same run: flat timing 29 checks at each mode and corner with 0 failed, the flow's route gate 0 failed at both levels, current density, clock figures and clock slew, four-state, scan shift through every chain, ``EQUIVALENT`` at both levels, ``PASS memory BIST: STATUS 0x00000af0, BIST_RESULT 0x00000000, all 16 SRAMs`` on the final netlists with the stuck-bit run failing (``0x00008421``), ``PASS antenna: no item over 220, 0 nets standing`` on the merged top GDS, and the proof of mutant 107; every spoiled case failed (flat timing 5 of 29 on its spoiled parasitics, the clock case 1 of 4 and 1 of 1)
   * - ``make views check-views check-views-bad``
     - exit 0: both levels' views written and read back (outline, pins, supply taps, obstructions and placement of each abstract, flat timing on the written parasitics), and the spoiled views and SDC fail
   * - ``make check-grid-kept`` against release 1.2's build
     - ``PASS grid and abstract unchanged``: both levels' VDD and VSS special wiring (11,577 and 11,577 entries in the partition, 19,779 and 19,481 at the top), generated vias and supply pins, and the partition abstract's outline, obstructions, 452 pins and their order equal to release 1.2's
   * - CI
     - a dry run of ``.ci/run`` with an empty HOME passed in 2,080 s (34.7 minutes) on a clean clone of 1dcfc9a, which holds afa8650's sources apart from the recorded figures and the partitions' power at the top
   * - ``make bench-sweep``
     - 879 runs, none failed, 5 minutes with 10 at once, on the clean checkout of afa8650 (and on c16d7cb, whose bench afa8650 holds unchanged; run record bench-2)

Excerpts of sign-off's verdicts::

  SIGNOFF PASS sfe_port: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  SIGNOFF PASS hekat_sfe: 30 passed; not applicable: lock, frozen, rebuilt, faults
  power_mw: 193.03 (at most 200)
  setup_slack_ns: 0.15124 (at least 0.1)
  hold_slack_ns: 0.051164 (at least 0.05)
  drop/VDD: 0.24133 % (at most 1.45), 2.9 mV at hold228993 (5.476, 2267.68)
  drop/VSS: 0.3005 % (at most 1.45), 3.61 mV at hold229104 (5.348, 1916.24)

Not run or open
---------------

- The kit's extra DRC rules were not run on the merged top GDS of 1.3, which is byte for byte that of release 1.2; they passed on it in run release-3.
- The bench list takes 60 to 64 s of simulation, over the 40 s that sign-off asks for.
- The long sweep ran on the RTL only.
