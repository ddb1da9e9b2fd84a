Hand-off views of both levels
=============================

Run ``views-1``: ``make views``, ``make check-views`` and ``make check-views-bad`` on the final layouts in ``build/``, two runs at a time with 2 threads each. The final databases were taken as they stood (make's ``-o`` on each final file and on the partition's views), since the checkout's scripts are newer than the layouts and make would otherwise have routed them again. The layouts changed during the run, so there are two sets of figures:

- ``views-1a``: the layouts of ``route-2`` (commit a85981f), the partition of 06:43 and the top of 06:49, with the partition's views of 06:43.
- ``views-1b``: the same top, with a partition that was routed again at 11:57 by the working tree's flow, which writes the partition's views from the corner parasitics. The partition is now 1,814.40 um tall against the 1,810.62 um that the top was placed with, so this set does not belong together. Its figures stand for the checks, not for a release.

The views of ``views-1b`` took 27.5 s (18 sessions of the router, the longest 6.9 s, at most 560 MB), the read-backs 30.6 s and the spoiled inputs 8.5 s.

Views
-----

Each level's views are in ``build/handoff/<level>/`` (``HANDOFF_DIR``). The sizes are those of ``views-1b``.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - ``sfe_port`` (bytes)
     - ``hekat_sfe`` (bytes)
     - made by
   * - GDS
     - ``<level>.gds``
     - 49,478,674
     - 132,289,914
     - copy of the final GDS; the top's holds the partitions
   * - abstract
     - ``<level>.lef``
     - 178,497
     - 533,129
     - partition: copy of its view; top: abstract with every used layer closed
   * - timing views
     - ``<level>_{slow,typ,fast}.lib``
     - 1,149,415 / 1,154,462 / 1,145,247
     - 2,764,109 / 2,817,931 / 2,826,470
     - partition: copies of its views; top: one session a corner on that corner's parasitics
   * - netlist
     - ``<level>.v``, ``<level>_supply.v``
     - 6,318,859 / 8,333,151
     - 12,484,950 / 16,029,522
     - written from the final database, without and with the supply connections
   * - parasitics
     - ``<level>_{slow,typ,fast}.spef``
     - 72,207,913 / 72,207,910 / 72,207,913
     - 132,555,777 / 132,555,774 / 132,555,777
     - the router's extraction with the kit's rules and the technology LEF's cut resistances, capacitance scaled by 1.12, 1.0 and 0.88
   * - constraints
     - ``<level>_{func,shift}_{slow,typ,fast}.sdc``
     - 186,551 to 189,256
     - 517,090 to 534,995
     - the mode's constraints read on the corner's parasitics, written with every value resolved

The GDS copies and the netlists without supply pins equal the flow's final files byte for byte.

The port budgets count from the register nearest the mean clock arrival, and that register differs by corner, so the constraints are written once for each mode and corner. Both modes chose the same registers (``views-1b``):

.. list-table::
   :header-rows: 1

   * - level
     - clock
     - slow
     - typical
     - fast
   * - ``hekat_sfe``
     - ``clk``
     - ``u_axis_out/gen_port[3].u_collect.gen_entry[6].high_value[20]``, 3.974 ns
     - ``u_axis_in/gen_port[3].u_feed.gen_entry[4].value[11]``, 2.567 ns
     - ``u_axis_out/gen_port[1].u_collect.gen_entry[3].high_value[14]``, 1.776 ns
   * - ``hekat_sfe``
     - ``reg_clk``
     - ``u_regs/u_front.access_wdata[29]``, 0.384 ns
     - ``u_regs/u_front.access_wdata[13]``, 0.245 ns
     - ``u_regs/u_front.access_wdata[31]``, 0.164 ns
   * - ``sfe_port``
     - ``clk``
     - ``u_regs/count_low[34]``, 2.808 ns
     - ``u_rxbuf/out_queue[2]``, 1.811 ns
     - ``u_rxbuf/out_queue[85]``, 1.254 ns

Each constraint file states its units (ns, pF) in its first line. The delays keep their reference pin, so a reader's timer measures the same clock arrival. The written files carry no comments, so the reasons for the exceptions stand only in the constraints of the design.

Read-back
---------

.. list-table::
   :header-rows: 1

   * - view
     - read-back
     - passes when
   * - abstract
     - read with the kit's LEF, linked to a wrapper with the level's ports, placed in a floorplan 20 um larger on each side, supplies joined by name
     - the outline equals the layout's; every port bit has a pin on the edge and no pin is extra; the top's supply pins are five VDD and five VSS taps on TopMetal2 in the south strip, each pair centred on its share of the width and 100 um apart, the partition's are TopMetal1 straps over its full height; every routing layer up to the level's top signal layer is obstructed; every pin of the placed block is on a net
   * - timing views
     - every data port timed with plain constraints (delay 0 from each clock, both clocks at 8 ns, 10 fF on outputs, 5% derates), once on the level's netlist with its corner's parasitics and once on the view in a wrapper
     - the worst setup and hold slack from each input and to each output agree within 15 ps, and no check is timed on one side only
   * - constraints
     - the netlist and the corner's parasitics timed with the mode's constraints (which read sign-off's helper), then with the standalone file in a session that reads no other file
     - the file reads no other file and names no helper, the helper is not loaded, endpoints, unconstrained endpoints and failing endpoints are equal, and the worst and total slack agree within 1 ps

Scan enable and test mode are left out of the timing comparison, since the views are written with test mode held low and the top's with no setup paths from scan enable. The top's reset pins have no hold check in its constraints and get none here.

.. list-table::
   :header-rows: 1

   * - check
     - ``views-1a``
     - ``views-1b``
   * - abstracts
     - both pass; top: 1,077 pins, VDD taps at 330.48, 1,091.44, 1,852.40, 2,613.36 and 3,374.32 um, VSS 100 um east of each
     - both pass, the same figures
   * - ``sfe_port`` timing view, slow
     - **fail**: 431 of 431 ports beyond 15 ps, largest +197.2 ps setup at ``bc_tx_ready``, mean +47.5 ps
     - pass: largest -6.4 ps setup at ``bc_tx_ready``
   * - ``sfe_port`` timing view, typical
     - pass: largest -2.0 ps setup, -1.9 ps hold
     - pass: largest -2.4 ps setup, -2.2 ps hold
   * - ``sfe_port`` timing view, fast
     - **fail**: 427 of 431 beyond 15 ps, largest -96.8 ps setup at ``bc_tx_ready``
     - pass: largest -1.9 ps setup, -1.4 ps hold
   * - ``hekat_sfe`` timing view, slow
     - pass: largest -10.4 ps setup at ``lane0_tx_data[4]``, -4.2 ps hold
     - pass: largest -10.9 ps setup at ``lane2_tx_data[29]``, -5.0 ps hold
   * - ``hekat_sfe`` timing view, typical
     - pass: largest -3.6 ps setup, -2.8 ps hold
     - pass: largest -4.0 ps setup, -3.2 ps hold
   * - ``hekat_sfe`` timing view, fast
     - pass: largest -1.9 ps setup, -1.8 ps hold
     - pass: largest -2.7 ps setup, -2.3 ps hold
   * - constraints, 12 files
     - all pass, equal figures
     - all pass, equal figures

The constraints read back as follows in ``views-1b`` (standalone and original alike):

.. list-table::
   :header-rows: 1

   * - level, mode
     - endpoints
     - unconstrained
     - setup slow (ns)
     - hold fast (ns)
   * - ``sfe_port``, func
     - 16,211
     - 0
     - +0.063
     - +0.101
   * - ``sfe_port``, shift
     - 16,211
     - 0
     - +26.810
     - +0.101
   * - ``hekat_sfe``, func
     - 40,146
     - 2
     - -0.365 (9 endpoints)
     - +0.064
   * - ``hekat_sfe``, shift
     - 40,146
     - 6
     - +1.479
     - +0.064

The unconstrained endpoints are those of the pending list (``s_axis_tkeep[0]``, the first stage of ``u_core_ready_sync``, and in shift the partitions' ``rst_n`` pins). These slacks are the router's timer on the router's extraction; sign-off's own figures are in the sign-off record.

Spoiled inputs
--------------

Each read-back ran once on a spoiled copy of a top view (``tests/cases/views_bad.tcl``) and failed as it should:

.. list-table::
   :header-rows: 1

   * - spoiled view
     - result
   * - slow timing view, the late clock-to-output arc of ``m_axis_tvalid`` times 1.1
     - ``FAIL setup 1 of 1072 ports beyond 15 ps; largest -580.5 ps at m_axis_tvalid``
   * - abstract without the pins of ``lane0_rx_data`` and without VSS
     - ``FAIL pins 1045 of 1077 port bits with a pin; missing 32``, ``FAIL supply VSS no GROUND pin VSS``
   * - func slow constraints without the output delays of ``m_axis_tvalid``
     - ``FAIL unconstrained 3 standalone, 2 with the mode's constraints``

Findings
--------

The partition's timing views of ``route-2`` were written from the extracted parasitics without the corner scaling of sign-off, so the slow view was up to 197 ps optimistic at the partition's outputs and the fast view up to 97 ps pessimistic. Written from the corner parasitics by the top's view script, as a trial in the check folder, the same partition's slow and fast views agreed within 3.0 ps. The partition's views of 11:57 are written that way and pass (``views-1b``). The top of ``route-2`` and its sign-off (``signoff-1``) were timed with the old views, so the top's slow-corner paths through the partitions' outputs may be short by up to about 0.2 ns there, and it must be timed again with the new views.

On the partition of ``route-2`` the router's extraction held 426.3 pF in all against 414.9 pF from sign-off's extraction (+2.7%). On sign-off's slow parasitics the router's timer read the partition's func setup at -0.099 ns, on its own at -0.184 ns, where sign-off read +0.136 ns. The hand-off parasitics are the router's, so a reader will see the router's figures, not sign-off's.

The top's view is written with all of the top's constraints but the exceptions with ``-to``, which the writer leaves out with a warning (the ``set_max_delay`` bounds between ``clk`` and ``reg_clk``). A port path that crossed between the clocks would be held in the view to the clocks' relation instead of the 8 ns bound. Whether any port path crosses was not checked, since the read-back sets no exceptions on either side.

The top's VSS taps lie 37 to 67 um from the south edge, north of the VDD strap on the same layer (TopMetal2, 2 to 32 um), so a chip rail can reach them on TopMetal2 only across the VDD strap. The abstract shows them as they are, with every used layer closed over them as over the edge pins.

Not checked
-----------

- The GDS copies are not read back.
- The netlist with supply connections is not read back. The netlist without them is read by the timing and constraint read-backs, which link it.
- The parasitics are read by the same read-backs, but whether every net is annotated is not judged.
- The abstracts' antenna figures are not checked, and no route to the placed block is tried.
- The timing views are compared at ideal input slew and 10 fF of load only. The 10 to 11 ps at the top's slow-corner outputs is probably the tables' interpolation (at ``lane0_tx_data[4]`` the load lies between table points of 3.6 and 23.4 fF); this was not tested further.
