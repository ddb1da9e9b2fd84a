Runs
====

One row per run that reached a stage. Timing is at the slow corner as the layout flow times it (scan enable free, test mode low), with ideal clocks before the clock tree, except for the sign-off rows, whose figures are sign-off's own. Hold is at the fast corner once the clock tree is built. Area is standard-cell area without the SRAMs or partitions.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - synth-16
     - f37ad26
     - both
     - synthesis
     -
     -
     -
     -
     -
     - 430,825 / 742,786
     - `First synthesis <synth-numvc.rst>`_
   * - synth-4
     - f37ad26 with ``NUM_VC`` = 4
     - both
     - synthesis
     -
     -
     -
     -
     -
     - 315,355 / 730,246
     - `First synthesis <synth-numvc.rst>`_
   * - place-1
     - 4c6907b
     - ``sfe_port``
     - placement
     - -0.304
     - -3.057
     -
     -
     -
     - 577,756
     - `First placement <place-1.rst>`_
   * - place-1
     - 4c6907b
     - ``hekat_sfe``
     - placement
     - +0.228
     - 0
     -
     -
     -
     - 1,049,487
     - `First placement <place-1.rst>`_
   * - ci-1
     - 40d50f3
     - ``sfe_port``
     - placement
     - -0.327
     - -3.200
     -
     -
     -
     - 586,004
     - `Second placement <place-2.rst>`_
   * - ci-1
     - 40d50f3
     - ``hekat_sfe``
     - placement
     - +0.382
     - 0
     -
     -
     -
     - 1,053,745
     - `Second placement <place-2.rst>`_
   * - place-2
     - 8404a9e
     - ``sfe_port``
     - placement
     - -0.203
     - -2.416
     -
     -
     -
     - 570,197
     - `Second placement <place-2.rst>`_
   * - place-2
     - 8404a9e
     - ``hekat_sfe``
     - placement
     - +0.304
     - 0
     -
     -
     -
     - 1,052,693
     - `Second placement <place-2.rst>`_
   * - route-1
     - d156078 (work tree)
     - ``hekat_sfe``
     - detailed route
     - -1.038
     - -49.796
     - -0.060
     - 0
     - 0
     - 1,217,524
     - `First routed layouts <route-1.rst>`_
   * - route-2
     - a85981f
     - ``sfe_port``
     - GDS
     - +0.078
     - 0
     - +0.103
     - 0
     - 0
     - 649,840
     - `First routed layouts <route-1.rst>`_
   * - route-2
     - a85981f
     - ``hekat_sfe``
     - GDS
     - +0.120
     - 0
     - +0.058
     - 0
     - 0
     - 1,241,875
     - `First routed layouts <route-1.rst>`_
   * - signoff-1
     - a85981f
     - ``sfe_port``
     - sign-off, OPEN
     - +0.136
     - 0
     - +0.112
     - 
     - 0
     - 649,840
     - `First sign-off <signoff-1.rst>`_
   * - signoff-1
     - a85981f
     - ``hekat_sfe``
     - sign-off, OPEN
     - -0.106
     - 0
     - +0.086
     - 
     - 0
     - 1,241,875
     - `First sign-off <signoff-1.rst>`_
   * - route-3
     - de3fe12
     - ``sfe_port``
     - GDS
     - -0.037
     - -0.141
     - +0.104
     -
     - 0
     - 657,856
     - `Closure layouts <route-3.rst>`_
   * - route-3
     - de3fe12
     - ``hekat_sfe``
     - GDS
     - +0.253
     - 0
     - +0.052
     -
     - 0
     - 1,219,669
     - `Closure layouts <route-3.rst>`_
   * - signoff-2
     - de3fe12
     - ``sfe_port``
     - sign-off, FAIL on record
     - +0.284
     - 0
     - +0.123
     -
     - 0
     - 657,856
     - `Sign-off of route-3 <signoff-2.rst>`_
   * - signoff-2
     - de3fe12
     - ``hekat_sfe``
     - sign-off, PARTIAL
     - +0.361
     - 0
     - +0.070
     -
     -
     - 1,219,669
     - `Sign-off of route-3 <signoff-2.rst>`_
   * - route-4
     - c7b7c52
     - ``sfe_port``
     - GDS
     - +0.043
     - 0
     - +0.098
     -
     - 0
     - 657,914
     - `Layouts on sign-off's Liberty <route-4.rst>`_
   * - route-4
     - c7b7c52
     - ``hekat_sfe``
     - GDS
     - +0.108
     - 0
     - +0.050
     -
     - 0
     - 1,226,790
     - `Layouts on sign-off's Liberty <route-4.rst>`_
   * - signoff-3
     - c7b7c52
     - ``sfe_port``
     - sign-off, PASS
     - +0.114
     - 0
     - +0.098
     -
     - 0
     - 657,914
     - `Sign-off of route-4 <signoff-3.rst>`_
   * - signoff-3
     - c7b7c52
     - ``hekat_sfe``
     - sign-off, PASS
     - +0.180
     - 0
     - +0.053
     -
     - 0
     - 1,226,790
     - `Sign-off of route-4 <signoff-3.rst>`_
   * - eco-1
     - a60e4bf
     - ``sfe_port``
     - functional ECO, sign-off PASS
     - +0.116
     - 0
     - +0.098
     -
     - 0
     - 659,084
     - `ERR_COUNT ECO <eco-1.rst>`_
   * - eco-1
     - a60e4bf
     - ``hekat_sfe``
     - top of the ECO'd partitions, sign-off (frozen run again)
     - +0.180
     - 0
     - +0.053
     -
     - 0
     - 1,226,790
     - `ERR_COUNT ECO <eco-1.rst>`_
   * - release-2
     - 4b97cdf
     - both
     - release 1.1, sign-off
     - see record
     -
     -
     -
     -
     -
     - `Release 1.1 <release-2.rst>`_
   * - correlation-2
     - 9a73c38
     - ``sfe_port``
     - GDS, sign-off timing, electrical and clocks PASS
     - +0.271
     - 0
     - +0.102
     -
     - 0
     - 657,747
     - `Flow against sign-off: the extraction <correlation-2.rst>`_
   * - correlation-2
     - 9a73c38
     - ``hekat_sfe``
     - GDS, sign-off timing, electrical and clocks PASS
     - +0.620
     - 0
     - +0.057
     -
     - 0
     - 1,216,878
     - `Flow against sign-off: the extraction <correlation-2.rst>`_
   * - clock-1
     - 086dc85
     - ``sfe_port``
     - final layout, sign-off of clocks, timing, electrical and power
     - +0.181
     - 0
     - +0.097
     - 3,844
     - 0
     - 625,518
     - `Clock trees sized for their loads <clock-1.rst>`_
   * - clock-1
     - 086dc85
     - ``hekat_sfe``
     - final layout, sign-off of clocks, timing and electrical
     - +0.443
     - 0
     - +0.055
     -
     - 0
     - 1,148,457
     - `Clock trees sized for their loads <clock-1.rst>`_
   * - route-5
     - 4bb8d36
     - ``sfe_port``
     - GDS
     - +0.176
     - 0
     - +0.101
     - 3 tracks, 1 after the repairs
     - 0
     - 627,320
     - `Partition buffering built once <route-5.rst>`_
   * - route-5
     - 4bb8d36
     - ``sfe_port``
     - sign-off, PARTIAL (timing, electrical, clocks, routing, antenna, power)
     - +0.161
     - 0
     - +0.101
     -
     - 0
     - 627,320
     - `Partition buffering built once <route-5.rst>`_
   * - cells-3
     - 0122a5e
     - ``hekat_sfe``
     - final layout, sign-off timing, electrical, clocks and routing
     - +0.159 (sign-off +0.259)
     - 0
     - +0.053 (sign-off +0.058)
     - 0
     - 0
     - 1,226,427
     - `Placed trunks at the top <cells-3.rst>`_
   * - release-3-record
     - 1757a1c / 4579e50
     - ``sfe_port``
     - sign-off, SIGNOFF PASS, recorded
     - +0.212
     - 0
     - +0.098
     - 2 tracks, accepted
     - 0
     - 607,091
     - `Release 1.2 <release-3.rst>`_
   * - release-3-record
     - 4579e50
     - ``hekat_sfe``
     - sign-off, SIGNOFF PASS, recorded
     - +0.151
     - 0
     - +0.051
     - 
     - 0
     - 1,149,221
     - `Release 1.2 <release-3.rst>`_
   * - release-4
     - afa8650
     - ``sfe_port``
     - sign-off with ``--release``, SIGNOFF PASS
     - +0.212
     - 0
     - +0.098
     - 2 tracks, accepted
     - 0
     - 607,091
     - `Release 1.3 <release-4.rst>`_
   * - release-4
     - afa8650
     - ``hekat_sfe``
     - sign-off with ``--release``, SIGNOFF PASS
     - +0.151
     - 0
     - +0.051
     - 
     - 0
     - 1,149,221
     - `Release 1.3 <release-4.rst>`_
   * - route-6
     - 4a939bc
     - ``sfe_port``
     - GDS
     - +0.162
     - 0
     - +0.096
     - 0 (9 at the first route)
     - 0
     - 623,702
     - `Global-route overflow at 7.5 ns <route-6.rst>`_
   * - route-6
     - 4a939bc
     - ``hekat_sfe``
     - GDS
     - +0.148
     - 0
     - +0.051
     - 3,392 tracks (3,067 at the first route)
     - 0
     - 1,147,205
     - `Global-route overflow at 7.5 ns <route-6.rst>`_
   * - grid-3 ``fix-a``
     - f688b01
     - ``hekat_sfe``
     - final layout, sign-off power and drop
     - +0.115
     - 0
     - +0.050
     - 0
     - 0
     - 1,163,753
     - `The top's densest supply rail <grid-3.rst>`_
   * - grid-3 ``fix-b``
     - f688b01 with the first repeaters 0.48 um further east
     - ``hekat_sfe``
     - final layout, sign-off power and drop
     - +0.113
     - 0
     - +0.050
     - 0
     - 0
     - 1,153,224
     - `The top's densest supply rail <grid-3.rst>`_
   * - grid-3 ``control``
     - afa8650 with the first repeaters 50.48 um from their registers
     - ``hekat_sfe``
     - final layout
     - +0.157
     - 0
     - +0.050
     - 0
     - 0
     - 1,143,836
     - `The top's densest supply rail <grid-3.rst>`_
   * - trunks-1
     - 43f9ca4
     - ``sfe_port``
     - GDS, at 7.5 ns
     - +0.179
     - 0
     - +0.101
     - 5 tracks, accepted
     - 0
     - 608,838
     - `Partition reset and beat field trunks <trunks-1.rst>`_
   * - trunks-1
     - 43f9ca4
     - ``hekat_sfe``
     - GDS, at 7.5 ns
     - +0.157
     - 0
     - +0.051
     -
     - 0
     - 1,136,669
     - `Partition reset and beat field trunks <trunks-1.rst>`_
   * - release-5
     - ce7a239
     - ``sfe_port``
     - sign-off with ``--release`` at both grades, SIGNOFF PASS
     - +0.702 (8 ns), +0.202 (7.5 ns)
     - 0
     - +0.093
     - 0
     - 0
     - 607,080
     - `Release 1.4 <release-5.rst>`_
   * - release-5
     - ce7a239
     - ``hekat_sfe``
     - sign-off with ``--release`` at both grades, SIGNOFF PASS
     - +0.716 (8 ns), +0.249 (7.5 ns)
     - 0
     - +0.054
     - 35 tracks, no edge short
     - 0
     - 1,119,231
     - `Release 1.4 <release-5.rst>`_
   * - scanen-1
     - d646601 on main's layouts
     - ``sfe_port``
     - sign-off slack at both grades, PASS
     - +0.702 (8 ns), +0.202 (7.5 ns)
     - 0
     - +0.093
     -
     -
     -
     - `Scan enable timed in the shift mode <scanen-1.rst>`_
   * - scanen-1
     - d646601 on main's layouts
     - ``hekat_sfe``
     - sign-off slack at both grades, PASS
     - +0.362 (8 ns), +0.112 (7.5 ns)
     - 0
     - +0.051
     -
     -
     -
     - `Scan enable timed in the shift mode <scanen-1.rst>`_
   * - release-6
     - 6a0a061 (layouts of 86e2195)
     - ``sfe_port``
     - sign-off with ``--release`` at both grades, SIGNOFF PASS
     - +0.701 (8 ns), +0.201 (7.5 ns)
     - 0
     - +0.098
     - 2 tracks, no edge short
     - 0
     - 612,128
     - `Release 1.5 <release-6.rst>`_
   * - release-6
     - 6a0a061 (layouts of 86e2195)
     - ``hekat_sfe``
     - sign-off with ``--record`` at both grades, SIGNOFF PASS
     - +0.505 (8 ns), +0.210 (7.5 ns)
     - 0
     - +0.054
     - 10 tracks, no edge short
     - 0
     - 1,133,060
     - `Release 1.5 <release-6.rst>`_

Other records
-------------

.. list-table::
   :header-rows: 1

   * - record
     - content
   * - `bench-1 <bench-1.rst>`_, `coverage-1 <coverage-1.rst>`_
     - the testbench's first runs and coverage
   * - `cells-1 <cells-1.rst>`_, `cells-2 <cells-2.rst>`_
     - cell growth by kind from synthesis to the final layouts of ``route-2`` and ``route-4``
   * - `cells-3 <cells-3.rst>`_
     - the top's placed trunks for the core reset, scan enable, crossing bus and beat fields, and its narrower repairs
   * - `grid-1 <grid-1.rst>`_, `grid-2 <grid-2.rst>`_
     - the cause of the top's VSS drop, and the drop before and after the paired TopMetal2 straps
   * - `grid-3 <grid-3.rst>`_
     - the cause of the top's densest supply rail (the crossing bus's first repeaters on rails fed from one side), the rail figure of the flow's drop reports, and the repeaters moved
   * - `correlation-1 <correlation-1.rst>`_
     - the flow's timing against sign-off's on the ``route-4`` layouts
   * - `correlation-2 <correlation-2.rst>`_
     - the cause of that difference (the router's own extraction), the flow extracting as sign-off does, each stage's estimate against sign-off, and proposed repair margins
   * - `bist-1 <bist-1.rst>`_, `bist-2 <bist-2.rst>`_
     - memory BIST on the final netlists of ``route-2`` and ``route-4``, with the corner delays
   * - `views-1 <views-1.rst>`_, `views-2 <views-2.rst>`_
     - hand-off views of ``route-2`` and ``route-4`` and their read-back
   * - `interface-1 <interface-1.rst>`_
     - the interface manual read as a new user who must verify the block from it, and the gaps closed
   * - `release-1 <release-1.rst>`_
     - Release 1.0: ``make signoff``, ``signoff run --release``, the views and BIST from a clean checkout of 8a802cf
   * - `antenna-1 <antenna-1.rst>`_
     - antennas of the release 1.0 top GDS across the partition edge, with the stricter deck
   * - `make-1 <make-1.rst>`_
     - builds that repeat: the stage rerun after ``make signoff`` found and removed, the ECO stage's names made deterministic
   * - `eco-1 <eco-1.rst>`_
     - the ERR_COUNT ECO on the release 1.0 layout: cone, cells, nets, sign-off before and after
   * - `release-2 <release-2.rst>`_
     - Release 1.1: ``make signoff``, ``signoff run --release``, views and BIST from a clean checkout of 4b97cdf
   * - `release-3 <release-3.rst>`_
     - Release 1.2: the joined work streams, the last trials at the routed top, before and after against 1.1, the grid against 1.1, ``make signoff``, ``signoff run --release`` and the extra DRC rules from a clean checkout of 2e9b207
   * - `bench-2 <bench-2.rst>`_
     - the bench of release 1.2 at other seeds, periods and register clock offsets: the failing cases, their causes in the bench, and the sweep before and after
   * - `release-4 <release-4.rst>`_
     - Release 1.3: the recorded figures renewed for the bench's peak run, ``make signoff`` with ``--release`` from a clean checkout of afa8650 on release 1.2's layouts, views and CI
   * - `rates-1 <rates-1.rst>`_
     - one port's transmit rate against the number of channels with frames waiting, long and short frames, at 8.0 and 7.5 ns, and why one or two channels leave the line idle
   * - `cutcopy-1 <cutcopy-1.rst>`_
     - the far end's rule for an SDF inside an open data frame on a spoiled transmit side, the rule before f1f9033 on peak seed 6, and the directed case that the rule misses
   * - `trunks-1 <trunks-1.rst>`_
     - the partition's reset as a placed trunk and the top's beat fields as trunks without taps, at 7.5 ns, before and after
   * - `grade-1 <grade-1.rst>`_
     - release 1.3's layouts timed at 7.5 ns, the worst paths by class at each level and what closes each, and the first layouts that the flow closed at 7.5 ns
   * - `grade-2 <grade-2.rst>`_
     - the layouts of release 1.4: the changes from the first layouts at 7.5 ns, the flow's figures, and the trials on the top's global-route overflow
   * - `release-5 <release-5.rst>`_
     - Release 1.4: the recorded figures of the four configurations, ``make signoff`` with ``--release`` at both grades from a clean checkout of ce7a239, the own checks at 7.5 ns, views, grid and the extra DRC rules
   * - `topfix-1 <topfix-1.rst>`_
     - an s_axis frame dropped when its port is disabled and enabled again before its first beat is routed, the register port's command fields kept through a register reset, and the bench and the top's synthesis before and after
   * - `scanen-1 <scanen-1.rst>`_
     - ``scan_en`` timed in the shift mode against the tester's budget at both levels and grades, the partition's views with its setup arc, its trunk in the partition, and a spoiled budget
   * - `rates-2 <rates-2.rst>`_
     - the workload's transmit and receive line rates with the ports in strict rotation and in random order, with and without the channel limit, at both grades and both ``NUM_VC`` values, and why a random order loses the line
   * - `model-1 <model-1.rst>`_
     - the link model on the mended refusal rule: why it missed the stall of a twice-refused broadcast, the runs with the time-out off under the old and the mended rule, and the link runs split by start state
   * - `protocol-1 <protocol-1.rst>`_
     - bench cases for a refusal after a NACK with the replay timeouts off, the word that moves READY to ACTIVE and NACKs ignored after a replay start, on release 1.4's receive, retry and port units and on the current RTL at both channel counts
   * - `topcases-1 <topcases-1.rst>`_
     - bench cases for a first beat that waits while its port is disabled, FCT_IDLE from 1 to 16 and the FCT repeat check at a whole interval, and the register reset swept across the access fields, on the RTL of release 1.4 and of a94b413 at both ``NUM_VC`` values
   * - `release-6 <release-6.rst>`_
     - Release 1.5: the layouts built from a clean checkout, the partition signed off with ``--release`` and the top with ``--record`` at both grades, the recorded figures, the own checks at 7.5 ns, views, grid and the CI dry run
   * - `rates-3 <rates-3.rst>`_
     - the workload's transmit line rate on a link without faults beside that with its NACKs, in strict rotation and in random order, with and without the channel limit, at both grades and both ``NUM_VC`` values, and why the channel limit costs line at ``NUM_VC`` = 4
