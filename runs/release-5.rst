Release 1.4
===========

Run ``release-5``: the figures of release 1.4 recorded for the four configurations, and ``make signoff`` with ``--release`` from a clean checkout of the release commit ce7a239, on one set of layouts signed off at 125 MHz and at 133 MHz.

Recorded figures
----------------

On the build of commit 609a2a1 (``make route``, run record grade-2), sign-off ran with ``--record`` on ``sfe_port`` and ``sfe_port_g133`` side by side, 7 threads each, and gave SIGNOFF PASS on both. Their power at peak, 35.245 mW at 125 MHz and 37.843 mW at 133 MHz, became each grade's partition load at the top (``macro_mw``), and ``hekat_sfe`` and ``hekat_sfe_g133`` then ran with ``--record`` and gave SIGNOFF PASS. Commit ce7a239 holds those figures in ``runs/signoff.csv`` and the two partition loads. It changes no input of the layout flow.

Release run
-----------

A clean clone of ce7a239 with its build folder empty::

  make route
  make -n route
  make signoff SIGNOFF_FLAGS=--release

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``make route``
     - exit 0 in 498 s; final DEFs and GDS of both levels byte for byte those of the recorded build
   * - ``make -n route``
     - nothing to be done
   * - ``make signoff SIGNOFF_FLAGS=--release``
     - exit 0 in 4,424 s: SIGNOFF PASS on all four configurations, then every own check passing and every spoiled case failing

Sign-off's verdicts (``build/signoff-<configuration>.log``)::

  SIGNOFF PASS sfe_port: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS sfe_port_g133: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS hekat_sfe: 31 passed; not applicable: frozen, rebuilt, faults
  SIGNOFF PASS hekat_sfe_g133: 31 passed; not applicable: frozen, rebuilt, faults
  PASS  record       24 of 24 items passed (each partition), 25 of 25 (each top)
  PASS  goals        7 of 7 items passed (each partition), 9 of 9 (each top)
  PASS  lock         3 of 3 items passed (each configuration)

.. list-table:: Figures of the release run, equal to the recorded ones
   :header-rows: 1

   * - figure
     - ``sfe_port``
     - ``sfe_port_g133``
     - ``hekat_sfe``
     - ``hekat_sfe_g133``
   * - setup (func, slow)
     - +0.702 ns
     - +0.202 ns
     - +0.716 ns
     - +0.249 ns
   * - hold
     - +0.093 ns
     - +0.093 ns
     - +0.054 ns
     - +0.054 ns
   * - power at peak (typical)
     - 35.245 mW
     - 37.843 mW
     - 190.39 mW
     - 203.34 mW
   * - static drop at peak, VDD and VSS
     - 0.058, 0.055%
     - 0.062, 0.059%
     - 0.215, 0.265%
     - 0.230, 0.282%
   * - ``tx_line_mbps``, ``rx_line_mbps``, ``nack_to_replay_cycles``
     - 15,884, 16,000, 6
     - 16,942, 17,066, 6
     - 15,884, 16,000, 6
     - 16,942, 17,066, 6
   * - mutants, all and control
     - 93.3, 100%
     - 93.3, 100%
     - 100, 95%
     - 96.7, 95%
   * - cells, area
     - 33,591, 607,080 um2
     - the same
     - 42,755, 1,119,231 um2
     - the same

The own checks of the same ``make signoff``, at 7.5 ns (``build/make-signoff.log``)::

  hekat_sfe flat func slow: 29 checks, 0 failed     (setup WNS 0.190 ns flat, hold 0.061 ns)
  hekat_sfe flat func fast: 29 checks, 0 failed     (hold WNS 0.054 ns)
  hekat_sfe flat shift slow: 29 checks, 0 failed
  hekat_sfe flat shift fast: 29 checks, 0 failed
  PASS VSS Metal1       23.1% of the DC limit at peak, 28.9% at 1.25 times peak, worst at 3733.0150 1924.0200
  PASS boundary skew          top registers 3.764 ns, partition registers 1.145 + 2.469 = 3.614 ns, difference 0.151 ns, at most 0.3 ns
  PASS antenna: no item over 220, 0 nets standing
  PASS memory BIST: STATUS 0x00000af0, BIST_RESULT 0x00000000, all 16 SRAMs
  PASS tests/mutants/retry_lookup_valid.sed: equal
  FAIL tests/mutants/retry_lookup_valid_bad.sed: not proved equal     (the spoiled case, as it must)

At 125 MHz the current density on the segment currents of the ``hekat_sfe`` run, by the same script, is 21.7% of the DC limit at peak and 27.1% at 1.25 times peak (top, VSS Metal1), and 12.8% and 16.0% in the partition.

Outside the release run
-----------------------

On the recorded build, whose layouts the release run rebuilt byte for byte:

- ``make views check-views check-views-bad`` wrote the hand-off views of both levels, with a standalone functional SDC of each grade at each corner (``<level>_func_<corner>.sdc`` and ``<level>_func_g133_<corner>.sdc``), and read them back; every read-back passed and every spoiled view failed.
- ``make check-grid-kept GRID_REFERENCE=<release 1.3's build>`` passed: the supply grid of both levels, the supply pins and the partition's abstract (outline, 452 pins, pin order, obstructions) are those of 1.3.
- ``make check-route-gate`` passed every item of both levels, and ``make ci-early check-floorplan check-floorplan-bad check-route-gate-bad`` passed, the early sign-off runs on the 133 MHz configurations.
- ``scripts/correlation.py`` against the 133 MHz sign-off runs: the flow's final setup slack on sign-off's ten worst endpoints lies within 12 ps of sign-off's in the partition and 1 ps at the top, against a goal of 20 ps.
- ``make drc-extra`` (the kit's extra DRC rules on the merged top GDS, 2 threads) passed in 6,862 s: ``gds/wires``, ``gds/cells`` and ``deck`` pass.
- The full bench sweep (``make bench-sweep``, 1,383 runs at both grades' periods) on the RTL of 1.4, which is that of 1.3, failed one run, ``+test=bcast`` seed 13 at 7.5 ns, on a case check that the stimulus did not meet (test plan, section Bench sweep). It is listed in ``tb/pending``.

A dry run of ``.ci/run`` with an empty HOME passed in 2,234 s on a clean clone of a6d0754, which differs from ce7a239 in documents only.

Not run: the bench sweep on the final netlists, which run sign-off's twelve runs of three repetitions in its gate-level check at each grade.
