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
