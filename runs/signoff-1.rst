First sign-off of both levels
=============================

Run ``signoff-1``: ``signoff run`` on the layouts of ``route-2`` (commit a85981f, with the sign-off configuration and pending list of 35fb827), the partition first with 8 threads and then the top with 8 threads, both with ``--record``. Every check ran, in both modes at the slow, typical and fast corners.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - open items
   * - ``sfe_port``
     - SIGNOFF OPEN, 28 checks passed
     - ``electrical``: one pin over the slew limit
   * - ``hekat_sfe``
     - SIGNOFF OPEN, 28 checks passed
     - ``slack``: setup at the slow corner; ``levels``: the partition is open

Partition
---------

::

  PASS  slack        42 of 42 items passed
  OPEN  electrical   17 of 19 items passed
          fail slew/func/slow_1p08V_125C: 1 pins over; worst load_slew26288/A 0.5155 ns (at most 0.5)
  PASS  drc          3 of 3 items passed
  PASS  lvs          10 of 10 items passed
  PASS  ir           2 of 2 items passed
  PASS  coverage     6 of 6 items passed
  PASS  mutants      2 of 2 items passed
  SIGNOFF OPEN sfe_port (not signed off): 28 passed; open: electrical

Setup slack +0.136 ns (func, slow), hold +0.112 ns (fast); power 28.24 mW on the workload; drop 0.041% (VDD) and 0.036% (VSS) against the partition's share of 0.15%; coverage 100% of lines and 99.5% of branches; mutants 28 of 30 and 20 of 20. The pin over the limit is the input of a buffer at the end of a two-pin net of 121 um in the strip beside the SRAM column, whose route detours; the ECO aimed it at 0.44 ns and could not bring it under. Upsizing its driver is the next ECO.

Two earlier runs of the same day found what these layouts correct: the GDS writer dropped every layer of the kit's cells that the DEF had not used (LVS found the cells empty, and the SRAMs differed from their own GDS), and the back-to-back SRAMs broke Metal2 spacing 2,070 times along their joints. The partition's reset, driven by the top's reset stage on ``clk``, is timed as a synchronous input, not listed as an asynchronous crossing.

Top
---

::

  OPEN  slack        44 of 45 items passed
          fail setup/func/slow_1p08V_125C: -0.10627 ns (at least 0), u_axis_out/select[1]$_DFFE_PN0P_/Q
               to u_axis_out/out_fields[31]$_DFF_PN0_/D; 3 of 25409 endpoints miss, by 0.1388 ns in all
  PASS  electrical   19 of 19 items passed
  PASS  crossings    6 of 6 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          10 of 10 items passed
  OPEN  levels       0 of 1 items passed
  SIGNOFF OPEN hekat_sfe (not signed off): 28 passed; open: slack, levels

Hold +0.086 ns (fast); setup +1.738 ns in shift; power 164.2 mW, of which 113.0 mW are the four partitions as loads at their pins (``power.macro_mw``); drop 0.230% (VDD) and 0.660% (VSS) against the top's share of 1.45%; worst current density 19.5% of the DC limit (``make check-current-density`` on this run's segment currents); coverage 100% of lines and 99.7% of branches; mutants 30 of 30 and 19 of 20. The top's LVS takes the partition as clean from the partition's run on the same GDS file, which the GDS writer now makes reproducible.

The setup miss is the stream output's beat multiplexer: ``select[1]`` steers port 1's collected beat into ``out_fields`` across the band. The flow's ECO, timed on the nominal extraction, saw +0.120 ns on the same layout; sign-off's slow corner scales the extracted capacitance by 1.12. A trial ECO with a setup margin of 0.3 ns ended at +0.054 ns in the flow's own timing, worse than the committed 0.1 ns, and was not taken. The next step is an ECO round timed on sign-off's slow-corner parasitics.

An exploratory run on an earlier layout of the same day showed the crossings of the register port without entries (685 crossings; now listed), 343 pins over the slew limit before the ECO existed, the test-mode net over it (case analysis hid it from the flow), and the partitions' power left out of the top's drop (0.38% without it).

Not run here: the kit's density rules (sign-off leaves them out), and the kit's extra DRC rules at the top, which the configuration leaves to the partition's run as a release does (over 10,000 cells).
