Scan enable timed in the shift mode
===================================

Run ``scanen-1`` times ``scan_en`` against the tester's budget in sign-off, at both levels and both grades, on the final layouts that main's flow made from the constraints before this change (RTL of bd8793d). The constraints and the partition's views are this branch's (commits b4ed7c8 and d646601). The layouts themselves were not made again.

Cause
-----

Both shift files held ``scan_en`` at 1 by case analysis and both ``func`` files held it at 0, so no mode launched a path from it. The layout flow's variant, which leaves the pin free, false-pathed its setup paths on the grounds that the shift mode timed them at 50 ns. No mode did, so the 20 ns tester budget of the integration notes (section Modes) was checked nowhere. The false path also took the setup arc of ``scan_en`` out of the partition's timing views, which were written from that variant, so the top could not have timed the pin into the partitions either. Main's slow view of ``sfe_port`` had only a ``hold_rising`` arc on ``scan_en``.

Fix
---

The shift files hold only ``test_mode`` at 1. ``scan_en`` keeps the shift input delay it already had (20.0 ns at the top, 21.5 ns at the partition's pin) and is timed against the next 50 ns edge at every ``SE`` and ``SCE`` pin. At the top its paths to the 87 ``reg_clk`` flip-flops would otherwise fall under the 8 ns crossing bound, which counts the 20 ns input delay. They get ``set_max_delay 50.0 -ignore_clock_latency`` instead, and their hold side stays false with the crossing's. In the flow's variant the false path gave way to the same budget: the shift input delay and ``set_max_delay 50.0 -from scan_en``. Unlike the false path, this keeps the arc in the views. Written again from the new constraints with the Makefile's rule, a corner in each session, the partition's views differ from main's only by a ``setup_rising`` arc on ``scan_en`` of 4.64 to 5.61 ns (slow), 2.66 to 3.35 ns (typical) and 1.60 to 2.00 ns (fast). The top's sign-off runs below read these views.

The partition's ``scan_en`` was left to the slew repair, whose slowest path ran through 26 buffers and inverters (6.85 ns from the pin at the slow corner in the sign-off path below). The partition's trunk script now builds it like the reset, along the same spine, after joining the 32 buffers and inverters that synthesis put in front of the clock gates' ``SCE`` pins (commit 2abd843). Only the placement's repair stage was run again with it, on a copy of main's ``7_stitch.odb``:

.. list-table:: Partition placement after the repair stage, estimated wires, slow corner unless stated
   :header-rows: 1

   * - figure
     - main (slew repair)
     - trunk, this branch's constraints
   * - trunk cells, scan enable
     - 0
     - 810
   * - buffers of the slew repair
     - 5,209
     - 4,230
   * - ``scan_en`` to the farthest ``SE`` or ``SCE`` pin, shift constraints
     - 6.64 ns
     - 3.09 ns
   * - setup slack from ``scan_en``, shift constraints
     - +21.45 ns
     - +24.78 ns
   * - hold slack from ``scan_en``, shift constraints, ideal clocks
     - +0.99 ns
     - +1.19 ns
   * - the same at the fast corner
     - +0.34 ns
     - +0.45 ns
   * - the stage's own setup / hold at 7.5 ns
     - -2.290 / -0.661 ns
     - -1.883 / -0.655 ns

Sign-off
--------

Each run was ``signoff run CONFIG -j 4 --only slack --out build/DIR``. The shift mode has one file for both grades, so its figures are the same in both configurations of a level.

.. list-table:: Shift mode, setup slack from ``scan_en`` (sign-off's setup.rpt, group clk)
   :header-rows: 1

   * - level, configuration
     - slow
     - typical
     - fast
     - endpoint
   * - ``sfe_port``, ``sfe_port`` and ``sfe_port_g133``
     - +20.524 ns
     - +23.549 ns
     - +25.315 ns
     - ``u_retry/g_flag[61].u_gate.u_cell/SCE``
   * - ``hekat_sfe``, ``hekat_sfe`` and ``hekat_sfe_g133``
     - +18.568 ns
     - +22.956 ns
     - +25.503 ns
     - ``u_port2/scan_en``, against the view's setup arc

At the partition, ``scan_en`` now gives the worst setup item of the shift mode at every corner. At the top the worst shift item is still the register port's crossing (+3.238 ns slow), and ``scan_en`` leads the ``clk`` group. Its worst path into the partitions, at the slow corner::

  20.0000   23.8706 ^ input external delay
   0.2509   24.1329 ^ input206531/X (sg13g2_buf_2)
   ...      26.8370 ^ trunk_scan_leaf213016/X (sg13g2_buf_2)
   0.0033   26.8402 ^ u_port2/scan_en (sfe_port)
  -5.5017   45.4082   library setup time
            18.5680   slack (MET)

The flow reads the same budget. Its own timing of both final databases with the 7.5 ns ``func`` file as the flow sets it (scan enable free), on the slow SPEF, gave +20.53 ns from ``scan_en`` in the partition and +18.57 ns into ``u_port2/scan_en`` at the top, and the same worst setup and hold as with main's constraints and views (+0.19 and +0.24 ns in the partition, +0.11 and +0.09 ns at the top), under which it found no setup path from ``scan_en`` at either level.

Sign-off's report keeps five paths a group, and the ``reg_clk`` paths of ``scan_en`` are not among them. The router's timing of the top's final database on the flow's slow SPEF, with the shift file, gives +23.52 ns to ``u_regs/u_front.reg_rdata[27]/SCE`` under the 50 ns bound. Shift hold passes at every corner of every run, so ``scan_en``'s hold slack is at least the worst shown (+0.093 ns at the partition, +0.051 ns at the top).

.. list-table:: Before and after
   :header-rows: 1

   * - item
     - before (main's constraints)
     - after
   * - ``sfe_port`` shift setup, slow
     - +26.992 ns, ``scan_in[1]`` to ``u_rxbuf/out_queue[0]/SCD``
     - +20.524 ns, ``scan_en`` to ``u_retry/g_flag[61].u_gate.u_cell/SCE``
   * - ``sfe_port`` paths from ``scan_en``
     - none (``set_case_analysis 1`` in the effective SDC)
     - 5,487 ``SE`` and ``SCE`` endpoints at the slow corner, those that the spoiled run below fails
   * - ``sfe_port`` func setup / hold, 8.0 ns
     - +0.702 / +0.093 ns
     - +0.702 / +0.093 ns
   * - ``sfe_port_g133`` func setup / hold, 7.5 ns
     - not run
     - +0.202 / +0.093 ns
   * - ``hekat_sfe`` func setup / hold, 8.0 ns
     - not run
     - +0.362 / +0.051 ns
   * - ``hekat_sfe_g133`` func setup / hold, 7.5 ns
     - not run
     - +0.112 / +0.051 ns

Spoiled budget
--------------

``tests/cases/scan_enable_late.toml`` is the partition's configuration with the shift file replaced by ``tests/cases/scan_enable_late.sdc``, which moves the input delay of ``scan_en`` to 49.0 ns. Its slack run failed on ``scan_en`` at every corner::

  fail setup/shift/slow_1p08V_125C: -6.9765 ns (at least 0), scan_en to u_retry/g_flag[61].u_gate.u_cell/SCE; 5487 of 16348 endpoints miss
  fail setup/shift/typ_1p20V_25C: -3.9508 ns (at least 0), scan_en to u_retry/g_flag[61].u_gate.u_cell/SCE; 5487 of 16348 endpoints miss
  fail setup/shift/fast_1p32V_m40C: -2.1851 ns (at least 0), scan_en to u_retry/g_flag[61].u_gate.u_cell/SCE; 5335 of 16348 endpoints miss

Not run
-------

No layout was made from the new constraints or the partition's trunk. Its setup arc on ``scan_en`` will shrink with the trunk, and the figures above will change with the next layout. In main's layouts the flow timed no setup path from ``scan_en`` at either level, so the top's scan enable trunk was built and sized without it. Flat timing across both levels in the shift mode (``make check-flat-timing``), the hand-off views and their read-back were not run. The read-back still leaves ``scan_en`` out of its port comparison. Of sign-off's other timing checks only ``sdc``, ``constrained`` and ``exceptions`` were run, on the 125 MHz configurations, and all passed (``sfe_port`` 20, 19 and 3 items, ``hekat_sfe`` 21, 19 and 3). At the top every one of the 9 exceptions, the new ``set_max_delay`` among them, matches paths and has its reason. Hold of ``scan_en`` into the ``reg_clk`` flip-flops is not checked in any mode.
