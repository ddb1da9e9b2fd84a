Release 1.5
===========

Run ``release-6``: the layouts of release 1.5 built from a clean checkout of 6a0a061, signed off at 125 MHz and at 133 MHz, with the figures recorded for the four configurations and the project's own checks on the same build.

Build
-----

A clean clone of 6a0a061, beside a link to the specification's lock, with its build folder empty::

  make route
  make -n route

``make route`` exited with 0 in 1,331 s, with the machine shared by a CI dry run. Its final DEFs and GDS of both levels are byte for byte those of the build on which the partition's figures were first recorded (commit 86e2195, whose layout inputs are those of 6a0a061; the checkout then moved to 6a0a061 and ``make -n route`` again found nothing to do), and ``make -n route`` found nothing to do.

.. list-table:: Layouts of release 1.5 against release 1.4 (flow's own reports at 7.5 ns)
   :header-rows: 1

   * - figure
     - 1.4
     - 1.5
   * - partition cells and cell area
     - 33,591, 607,080 um2
     - 34,024, 612,128 um2
   * - top cells and cell area
     - 42,755, 1,119,231 um2
     - 43,593, 1,133,060 um2
   * - partition setup and hold after routing
     - +0.190 ns (this machine's rebuild of the 1.4 RTL), +0.073 ns
     - +0.200 ns, +0.098 ns
   * - top setup and hold after routing
     - not rebuilt on this machine
     - +0.209 ns, +0.054 ns
   * - global-route overflow before detailed routing, partition and top
     - 0 and 35 tracks
     - 2 and 10 tracks, no edge short of tracks
   * - the partition's ``scan_en``
     - slew repair, 1,674 load-slew buffers in the partition
     - a trunk of 809 cells, 704 load-slew buffers

Sign-off
--------

The partition's figures were recorded first, on the build of commit 86e2195 (``--record`` on ``sfe_port`` and ``sfe_port_g133``, SIGNOFF PASS each). Their power at peak, 36.074 mW at 125 MHz and 38.903 mW at 133 MHz, became each grade's partition load at the top (``macro_mw``). On the release build, ``sfe_port`` and ``sfe_port_g133`` then ran with ``--release``, and ``hekat_sfe`` and ``hekat_sfe_g133`` with ``--record``, each grade's top reading its grade's partition run::

  SIGNOFF PASS sfe_port: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS sfe_port_g133: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS hekat_sfe: 30 passed; not applicable: frozen, rebuilt, faults, record
  SIGNOFF PASS hekat_sfe_g133: 30 passed; not applicable: frozen, rebuilt, faults, record
  PASS  record       24 of 24 items passed (each partition, --release)
  N/A   record       23 figures were written to runs/signoff.csv, not compared (each top, --record)
  PASS  goals        7 of 7 items passed (each partition), 9 of 9 (each top)
  PASS  lock         2 of 2 items passed (each configuration)

A first try of ``make signoff SIGNOFF_FLAGS="--release --record"`` stopped at once: sign-off refuses to record in a release run. The tops were not run again with ``--release`` after their figures were committed, so their release bars and the ``record`` comparison are not part of this run.

.. list-table:: Sign-off's figures on the release build
   :header-rows: 1

   * - figure
     - ``sfe_port``
     - ``sfe_port_g133``
     - ``hekat_sfe``
     - ``hekat_sfe_g133``
   * - setup (func, slow)
     - +0.701 ns
     - +0.201 ns
     - +0.505 ns
     - +0.210 ns
   * - hold
     - +0.098 ns
     - +0.098 ns
     - +0.054 ns
     - +0.054 ns
   * - power at peak (typical)
     - 36.074 mW
     - 38.903 mW
     - 194.93 mW
     - 209.34 mW
   * - static drop at peak, VDD and VSS
     - 0.064, 0.051%
     - 0.068, 0.054%
     - 0.209, 0.366%
     - 0.223, 0.392%
   * - ``tx_line_mbps``, ``rx_line_mbps``, ``nack_to_replay_cycles``
     - 15,877, 16,000, 6
     - 16,942, 17,066, 6
     - 15,877, 16,000, 6
     - 16,942, 17,066, 6
   * - coverage, lines and branches
     - 100, 99.3%
     - 100, 99.3%
     - 100, 99.6%
     - 100, 99.6%
   * - mutants, all and control
     - 93.3, 100%
     - 93.3, 100%
     - 100, 90%
     - 100, 90%

The partition's mutant survivors are again the two registers without reset that change no output (``u_sched.account``, ``u_txbuf`` descriptor entries). At the top two control mutants survive: 107, ``~link_clear`` stuck at 1 in port 2's ``lookup_valid``, which ``make prove-mutants`` proves changes no output, and 108, ``frames_next >= 7'd2`` stuck at 1 in port 1's ``frames_ok`` (``sfe_sched.sv`` line 257), new among the sampled mutants of 1.5, which no test of the bench kills yet.

Own checks
----------

On the release build, ``make signoff`` ran the project's own checks after the failed first try of sign-off, and every one passed with each spoiled case failing: current density (worst at 1.25 times peak: top 21.7% of the DC limit on VSS Metal1, partition 20.1% on VSS Metal1), clock figures and clock slew, flat timing of both levels in both modes at both corners (worst setup +0.196 ns inside the partitions, hold +0.151 ns, ``scan_en`` into the partitions +22.2 ns and more in ``shift``), the flow's route gate at both levels, the stricter antenna deck on the merged top GDS, four-state, scan shift through all 20 chains, equivalence of both final netlists, BIST on the final netlists at the slow and fast corners with its stuck-bit case, and the proof of the top's surviving control mutant with its spoiled edit. The make command ended with status 2 only because of the refused first try of sign-off.

On the build of 86e2195, whose layouts are byte for byte those of the release build, ``make views check-views check-views-bad`` passed and ``make check-grid-kept GRID_REFERENCE=<build of 94b3a08>`` found the supply grid of both levels and the partition's abstract unchanged; that build's partition has the RTL and flow of release 1.4.

CI
--

A dry run of ``.ci/run`` on a clean clone of 86e2195 with an empty HOME, beside the build and the sign-off runs above, exited with 0 in 5,445 s. Its bench sweep set of 60 runs passed. The commits up to 6a0a061 change documents, the pending list, the top's crossing entries and the recorded figures, which no check of CI reads.

Not run
-------

The tops with ``--release``; ``make drc-extra`` on the merged top GDS of 1.5; the bench sweep beyond its first 1,035 runs (``restart``, ``room_sched``, ``peak`` and ``saturation`` were not reached), of which ``+test=bcast`` seed 2 at 7.7 ns failed (``tb/pending``); ``make model`` on the final commit (run record model-1 ran it on the model of this release).
