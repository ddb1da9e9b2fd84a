Flow against sign-off: the extraction
=====================================

Run ``correlation-2`` finds why the flow's setup timing was more pessimistic than sign-off's (record ``correlation-1``), removes the cause, and measures how each stage's estimate relates to the final sign-off slack. The layouts are a baseline build of commit c284213 (both levels through ``final/``) and the rebuild of both levels at commit 9a73c38 (``make route``, 4 threads), whose final DEFs commit ec56394 rebuilt byte for byte with the stage lists described below. Sign-off ran ``--only timing,electrical,clocks`` on each (``build/so-base-port``, ``build/so-base-top``, ``build/so-fix-port``, ``build/so-fix-top``), and every check of those groups passed. The tables come from ``scripts/correlation.py``, for example::

  python3 scripts/correlation.py --level sfe_port --reports build/sfe_port/route/reports --signoff build/so-fix-port

Cause
-----

The flow and sign-off read the same layout. What differs is the extractor: the router extracts with an engine of its own, and sign-off runs OpenROAD's extraction on a database that it builds from the DEF and the kit's LEFs. The two databases cannot be exchanged, since each tool refuses the other's ``.odb`` (schema 0.139 against 0.129), so the check of record ``correlation-1``, sign-off's extraction script on the flow's database, can only have run in the router and measured the router's extraction again. The experiment below used the ECO'd partition of run ``release-2`` and the rules file that both use.

.. list-table::
   :header-rows: 1

   * - extraction of the release-2 partition
     - wire capacitance (pF)
   * - router, on the flow's database
     - 472.34
   * - router, on the kit's LEFs and the flow's final DEF, in a new session
     - 472.34, equal net by net
   * - router, on the DEF that sign-off writes from its own database
     - 472.34
   * - router, with each older engine that it offers (``set_extraction_version``)
     - 467.91
   * - OpenROAD, on the kit's LEFs and the flow's final DEF, in a new session
     - 460.19
   * - sign-off (its SPEF of the slow corner, divided by 1.12)
     - 460.19

A fit of each net's difference to its shapes in the DEF (36,328 nets) puts 10.4 pF of the 12.1 pF at the vias, 0.026 to 0.051 fF a via by cut layer, and 2.0 pF at the router's patches. Per micron of wire the two agree within 2% on every layer, and total resistance within 0.5%. The router's timer, given OpenROAD's SPEF of the same DEF, met sign-off's slack within 1 ps at all 20 endpoints of the ``correlation-1`` comparison, so the timers agree and only the wires differed.

Fix
---

Every stage that times extracted wires (the repair on the extracted wires, the ECO stage, the final reports, the functional ECO and the hand-off parasitics) now writes a DEF of its database and has OpenROAD extract it in a session of its own with the same rules (``extract_routed_wires`` in ``flow/setup.tcl``, ``flow/extract.tcl``). The flow's final SPEF files are then equal to sign-off's net by net at both levels. The extraction adds about 13 s a call in the partition and 23 s at the top, about 3 minutes over the route stages of both levels, of which the partition's third repair round is a part. The functional ECO stage was not run, since release 1.2 has no ECO tree.

Before and after
----------------

Flow minus sign-off over sign-off's ten worst endpoints (func mode).

.. list-table::
   :header-rows: 1

   * - level, check
     - before: sign-off (ns)
     - before: flow - sign-off (ns)
     - after: sign-off (ns)
     - after: flow - sign-off (ns)
   * - ``sfe_port``, setup, slow
     - +0.274
     - -0.086 to -0.062
     - +0.271
     - -0.002 to 0.000
   * - ``sfe_port``, hold, fast
     - +0.102
     - -0.002 to +0.002
     - +0.102
     - 0.000
   * - ``hekat_sfe``, setup, slow
     - +0.365
     - -0.070 to -0.037
     - +0.620
     - -0.001 to 0.000
   * - ``hekat_sfe``, hold, fast
     - +0.055
     - -0.002 to +0.006
     - +0.057
     - 0.000
   * - ``sfe_port`` wire capacitance, flow's and sign-off's (pF)
     - 
     - 449.54 and 437.50
     - 
     - 437.59 and 437.59

The rebuilt partition differs from the baseline only from the repair on the extracted wires on: it now took three rounds (a pin over the slew limit after the second), and it has 36,279 cells and 657,747 um2 against 36,247 and 657,504. The top was rebuilt from its floorplan because the partition's views changed, and it is a different layout: 50,772 cells and 1,216,878 um2 against 49,451 and 1,204,408, with +0.620 ns of setup against +0.365 ns. That difference comes from the new placement, not from the extraction, and it was not studied further.

The tables after the fix follow.

sfe_port, setup at the slow corner (func mode)

.. list-table::
   :header-rows: 1

   * - endpoint
     - sign-off (ns)
     - flow (ns)
     - flow - sign-off (ns)
   * - ``u_sched/space_ok[10]$_DFF_PN0_/D``
     - 0.271
     - 0.271
     - -0.000
   * - ``u_sched/bc_space_ok$_DFF_PN0_/D``
     - 0.349
     - 0.349
     - +0.000
   * - ``u_sched/space_ok[9]$_DFF_PN0_/D``
     - 0.356
     - 0.356
     - -0.000
   * - ``u_sched/space_ok[13]$_DFF_PN0_/D``
     - 0.358
     - 0.357
     - -0.000
   * - ``u_sched/space_ok[15]$_DFF_PN0_/D``
     - 0.369
     - 0.368
     - -0.001
   * - ``u_sched/space_ok[2]$_DFF_PN0_/D``
     - 0.396
     - 0.396
     - -0.000
   * - ``u_sched/space_ok[14]$_DFF_PN0_/D``
     - 0.417
     - 0.416
     - -0.000
   * - ``u_sched/space_ok[8]$_DFF_PN0_/D``
     - 0.417
     - 0.415
     - -0.002
   * - ``u_sched/space_ok[5]$_DFF_PN0_/D``
     - 0.417
     - 0.417
     - -0.000
   * - ``u_sched/space_ok[4]$_DFF_PN0_/D``
     - 0.433
     - 0.433
     - -0.000

sfe_port, hold at the fast corner (func mode)

.. list-table::
   :header-rows: 1

   * - endpoint
     - sign-off (ns)
     - flow (ns)
     - flow - sign-off (ns)
   * - ``u_rxbuf/order[49]$_DFFE_PN0P_/SCD``
     - 0.102
     - 0.102
     - -0.000
   * - ``u_tx/fifo[231]$_DFFE_PN0P_/SCD``
     - 0.105
     - 0.105
     - -0.000
   * - ``u_rxbuf/order[12]$_DFFE_PN0P_/SCD``
     - 0.107
     - 0.107
     - +0.000
   * - ``u_rxbuf/order[86]$_DFFE_PN0P_/SCD``
     - 0.108
     - 0.108
     - +0.000
   * - ``u_retry/read_addr[8]$_DFFE_PN0P_/SCD``
     - 0.109
     - 0.109
     - +0.000
   * - ``u_rxbuf/order[10]$_DFFE_PN0P_/SCD``
     - 0.109
     - 0.109
     - -0.000
   * - ``u_rxbuf/order[89]$_DFFE_PN0P_/SCD``
     - 0.109
     - 0.110
     - +0.000
   * - ``u_rxbuf/order[21]$_DFFE_PN0P_/SCD``
     - 0.111
     - 0.111
     - +0.000
   * - ``u_rxbuf/order[140]$_DFFE_PN0P_/SCD``
     - 0.111
     - 0.111
     - -0.000
   * - ``u_retry/g_flag[53].row[5]$_DFFE_PN0P_/SCD``
     - 0.113
     - 0.113
     - -0.000

Largest difference: 0.002 ns, against 0.020 ns.

hekat_sfe, setup at the slow corner (func mode)

.. list-table::
   :header-rows: 1

   * - endpoint
     - sign-off (ns)
     - flow (ns)
     - flow - sign-off (ns)
   * - ``u_axis_in/s_axis_room[12]$_DFF_PN0_/D``
     - 0.620
     - 0.620
     - -0.000
   * - ``u_axis_in/s_axis_room[0]$_DFF_PN0_/D``
     - 0.622
     - 0.622
     - -0.000
   * - ``u_axis_in/s_axis_room[5]$_DFF_PN0_/D``
     - 0.631
     - 0.631
     - -0.000
   * - ``u_axis_in/s_axis_room[1]$_DFF_PN0_/D``
     - 0.673
     - 0.673
     - -0.001
   * - ``u_axis_in/s_axis_room[4]$_DFF_PN0_/D``
     - 0.686
     - 0.686
     - -0.001
   * - ``u_axis_in/s_axis_room[9]$_DFF_PN0_/D``
     - 0.703
     - 0.703
     - -0.001
   * - ``u_axis_in/s_axis_room[38]$_DFF_PN0_/D``
     - 0.722
     - 0.722
     - -0.001
   * - ``u_bcast/u_out_queue.head[62]$_DFF_PN0_/D``
     - 0.735
     - 0.734
     - -0.001
   * - ``u_axis_in/s_axis_room[18]$_DFF_PN0_/D``
     - 0.743
     - 0.743
     - -0.001
   * - ``u_axis_in/s_axis_room[42]$_DFF_PN0_/D``
     - 0.743
     - 0.743
     - -0.001

hekat_sfe, hold at the fast corner (func mode)

.. list-table::
   :header-rows: 1

   * - endpoint
     - sign-off (ns)
     - flow (ns)
     - flow - sign-off (ns)
   * - ``u_axis_out/gen_port[0].u_collect.gen_entry[1].high_value[24]$_DFF_PN0_/SCD``
     - 0.057
     - 0.056
     - -0.000
   * - ``u_axis_out/gen_port[3].u_collect.gen_entry[4].high_value[69]$_DFF_PN0_/SCD``
     - 0.068
     - 0.068
     - +0.000
   * - ``u_axis_in/beat_fields[72]$_DFF_PN0_/D``
     - 0.069
     - 0.069
     - -0.000
   * - ``u_axis_out/gen_port[0].u_collect.gen_entry[0].low_value[19]$_DFF_PN0_/SCD``
     - 0.069
     - 0.069
     - +0.000
   * - ``u_axis_in/skid_fields[0]$_DFF_PN0_/D``
     - 0.071
     - 0.071
     - +0.000
   * - ``u_axis_out/gen_port[0].u_collect.gen_entry[4].low_value[43]$_DFF_PN0_/SCD``
     - 0.071
     - 0.071
     - -0.000
   * - ``u_axis_out/gen_port[0].u_collect.gen_entry[0].high_value[7]$_DFF_PN0_/SCD``
     - 0.072
     - 0.071
     - -0.000
   * - ``u_axis_out/gen_port[0].u_collect.gen_entry[4].low_value[2]$_DFF_PN0_/SCD``
     - 0.072
     - 0.072
     - -0.000
   * - ``u_axis_out/gen_port[0].u_collect.gen_entry[1].high_value[38]$_DFF_PN0_/SCD``
     - 0.072
     - 0.072
     - +0.000
   * - ``u_axis_out/gen_port[0].u_collect.gen_entry[0].high_value[20]$_DFF_PN0_/SCD``
     - 0.073
     - 0.073
     - -0.000

Largest difference: 0.001 ns, against 0.020 ns.

Estimates at each stage
-----------------------

Each stage that reports its slack now also lists its worst endpoints (``build/<level>/{place,route}/reports/endpoints_<stage>_{slow,fast}.tsv``), and ``correlation.py --stages`` compares them with sign-off. The first table gives flow minus sign-off over sign-off's 20 worst endpoints of the rebuilt layouts, least, median and most, in ns; a positive figure is an optimistic estimate. Placement (``placed``) has ideal clocks and is timed at the slow corner only. ``tree`` and ``repaired`` are the start and end of the repair behind the tree (placement estimates), ``routed`` and ``global`` the start and end of the global-route stage, ``detailed_1`` the first extraction of the detailed route::

  python3 scripts/correlation.py --level sfe_port --reports build/sfe_port/route/reports --signoff build/so-fix-port \
    --stages tree,repaired,routed,global,detailed_1,final --count 20

.. list-table::
   :header-rows: 1

   * - stage
     - ``sfe_port`` setup
     - ``sfe_port`` hold
     - ``hekat_sfe`` setup
     - ``hekat_sfe`` hold
   * - ``placed``
     - -1.077, -0.926, -0.246
     - 
     - +0.441, +0.841, +1.784
     - 
   * - ``tree``
     - -1.222, -1.068, -0.310
     - -0.005, 0.000, +0.011
     - +0.081, +0.488, +1.510
     - -0.114, +0.048, +0.058
   * - ``repaired``
     - -0.163, +0.034, +0.941
     - -0.005, 0.000, +0.011
     - +0.243, +0.419, +1.038
     - -0.001, +0.049, +0.058
   * - ``routed``
     - -0.858, -0.623, +0.252
     - -0.001, +0.006, +0.019
     - +0.031, +0.201, +0.578
     - +0.013, +0.044, +0.062
   * - ``global``
     - -0.048, +0.050, +0.533
     - -0.001, +0.006, +0.019
     - -0.095, -0.025, +0.442
     - +0.013, +0.044, +0.054
   * - ``detailed_1``
     - -0.326, -0.210, +0.232
     - 0.000, 0.000, 0.000
     - -0.001, -0.001, +0.001
     - 0.000, 0.000, 0.000
   * - ``final``
     - -0.002, 0.000, 0.000
     - 0.000, 0.000, 0.000
     - -0.001, -0.001, +0.001
     - 0.000, 0.000, 0.000

Against the final sign-off these figures also hold the later repairs, which mend the paths that a stage saw late. The error of each estimate alone is read between two lists of the same cells (at the top, the antenna diodes of the global-route stage aside), over the endpoints whose earlier slack lies near that stage's margin.

.. list-table::
   :header-rows: 1

   * - estimate against the next
     - level, check
     - endpoints (earlier slack, ns)
     - median (ns)
     - 90th percentile (ns)
     - most (ns)
   * - placement against global route (``repaired`` - ``routed``)
     - ``sfe_port`` setup
     - the 20 worst of ``routed``
     - +0.695
     - 
     - +1.083
   * - 
     - ``sfe_port`` hold
     - 534 (0.10 to 0.15)
     - -0.004
     - +0.006
     - +0.050 (98th: +0.035)
   * - 
     - ``hekat_sfe`` setup
     - 40 (0.8 to 1.2)
     - +0.099
     - +0.172
     - +0.261
   * - 
     - ``hekat_sfe`` hold
     - 1,363 (0.05 to 0.10)
     - -0.019
     - +0.009
     - +0.054 (98th: +0.022)
   * - global route against extraction (``global`` - ``detailed_1``)
     - ``sfe_port`` setup
     - 14 (0.30 to 0.50)
     - +0.245
     - +0.325
     - +0.369
   * - 
     - ``sfe_port`` hold
     - 354 (0.10 to 0.15)
     - +0.001
     - +0.039
     - +0.061 (98th: +0.054)
   * - 
     - ``hekat_sfe`` setup
     - 37 (0.6 to 1.0)
     - -0.023
     - +0.018
     - +0.107
   * - 
     - ``hekat_sfe`` hold
     - 90 (0.05 to 0.10)
     - -0.012
     - 0.000
     - +0.014 (98th: +0.013)
   * - extraction against sign-off
     - both, setup and hold
     - sign-off's 20 worst
     - 0.000
     - 
     - 0.002

No partition path sat near the placement stage's setup margin, since the placement estimate misses the strip's detours, so its row uses the 20 worst endpoints of the global route: every one of them was 0.61 to 1.08 ns better by the placement estimate. Over the 20 worst endpoints of the detailed route, the partition's global-route estimate was 0.04 to 0.64 ns optimistic (median 0.26), close to the 0.26 ns that set the margin of 0.3 ns.

Proposed margins
----------------

The margins below aim at release 1.2's goals at sign-off, +0.100 ns of setup at the slow corner and +0.050 ns of hold at the fast one. On extracted wires the flow now equals sign-off, so a margin there is the goal plus a small allowance for the nets that a round routes again. Before routing, a margin is the goal plus the error of the stage's estimate from the second table. None of them was applied or run here.

.. list-table::
   :header-rows: 1

   * - repair
     - now (ns)
     - proposed (ns)
     - reason
   * - behind the tree, setup, ``sfe_port``
     - 0.1
     - 0.1
     - The placement estimate is optimistic by about 0.7 ns on the paths that cross the strip, and a margin of that size would resize the whole block on an estimate that is right elsewhere. The global-route stage repairs those paths.
   * - behind the tree, setup, ``hekat_sfe``
     - 0.1
     - 0.3
     - Goal plus 0.17 (90th percentile to the global route) and 0.02 (to the extraction); the top repairs no setup again before its ECO. No top path was near the margin in this run, so the change should cost little.
   * - behind the tree, hold, ``sfe_port``
     - 0.1
     - 0.1
     - Goal plus the 98th percentiles of the two estimates (0.035 and 0.054 ns), which also covers the SRAMs' write-data hold.
   * - behind the tree, hold, ``hekat_sfe``
     - 0.05
     - 0.05
     - Near the margin the estimates are pessimistic (median -0.019 and -0.012 ns), and the global-route stage and the ECO repair the tail of up to 0.035 ns.
   * - global route, setup, ``sfe_port``
     - 0.3
     - 0.35
     - Goal plus the median error of 0.245 ns. The tail (90th percentile 0.325 ns) is left to the repair on the extracted wires, which no longer repairs paths that meet.
   * - global route, hold, ``sfe_port`` and ``hekat_sfe``
     - 0.1 and 0.05
     - 0.1 and 0.06
     - Goal plus the 98th percentile (0.054 and 0.013 ns).
   * - extracted wires (route repair), ``sfe_port``
     - setup 0.05, hold 0.05
     - setup 0.11, hold 0.055
     - Goal plus 0.01 and 0.005 ns for the nets routed again. The rounds stop at 0 ns of slack, which should become the goals too.
   * - ECO, ``hekat_sfe``
     - setup 0.1, hold 0.05
     - setup 0.11, hold 0.055
     - As for the route repair. The last round is not timed again before the fill, and in this run the final slack equalled the last round's.
   * - ECO, ``sfe_port``
     - 0 and 0
     - 0 and 0
     - The partition's ECO repairs only nets over a limit, since its route repair meets the slack. The margin should rise to 0.11 and 0.055 ns if that changes.

Not checked
-----------

The slew and capacitance margins of the repairs were not measured against sign-off. Re-timing a stage's saved database in a new session, which was tried first, did not reproduce the global-route stage's own hold (partition fast hold 0.042 against 0.081 ns in the stage; setup equal), so the figures above come from the stages' own sessions only. ``make check-route-gate`` and ``make check-flat-timing`` passed on the rebuilt layouts with the new parasitics, and the partition's hand-off SPEF was rebuilt and equals the final one. The other hand-off views, BIST, the power and drop checks, DRC, LVS and a full sign-off were not run on these layouts.
