Cell growth from synthesis to the final layout
==============================================

Run ``cells-1``: ``make cell-growth`` on the layouts of ``route-2`` (commit a85981f), with the power of sign-off run ``signoff-1``. The target reads each level's synthesized netlist and every stage database from ``4_scan`` to the final layout, counts the cells and their area by kind with ``scripts/cell_growth.tcl``, and writes ``build/<level>/reports/cell_growth.txt``. On the final layout it also times the design at the slow corner in the functional mode, with the flow's own extraction and the level's constraints, and writes the buffer trees to ``build/<level>/reports/buffer_trees.txt``. Every database that the target reads was present at both levels. A count of ``1_floorplan``, ``3_pins`` and ``5_grid`` gave the same number of cells as the stage before each, and ``2_macros`` was not counted.

A later run of the flow replaced the partition's databases while this record was written. The partition's table below was made from the ``route-2`` databases before that, and its buffer trees from a copy of its final layout and parasitics. The top's figures all come from its ``route-2`` databases.

Kinds
-----

Each cell is given a kind by the name that the flow's step gave it and by its master. A cell with any other name comes from synthesis and counts as logic, so the area that sizing adds or takes from synthesized cells shows in that column. Area is the LEF size of the cell, which gives 431,176 and 743,804 um2 for the synthesized netlists where synthesis reports 431,083 and 743,588 um2 from the Liberty areas.

.. list-table::
   :header-rows: 1

   * - kind
     - cells
   * - logic
     - cells of the synthesized netlist, resized or not
   * - scan
     - flip-flops swapped for their scan twins (``sg13g2_sdfrbpq_*``); the count is of flip-flops and the area is the scan part above the plain twin, so the swap adds area and no cell
   * - clock
     - ``clkbuf_*`` of the tree builder and ``clock_*`` of the flow's own trunk
   * - hold
     - ``hold*``
   * - setup
     - ``rebuffer*``, ``split*``, ``clone*`` and ``remap*`` (gates of logic that the setup repair rebuilt)
   * - limits
     - ``load_slew*``, ``fanout*``, ``max_length*``, ``max_cap*`` and ``wire*`` of the repairs of slew, capacitance, fanout and wire length
   * - ports
     - ``input*`` and ``output*`` port buffers
   * - ties
     - ``sg13g2_tielo`` and ``sg13g2_tiehi``
   * - antenna
     - ``sg13g2_antennanp``: the flow's diodes at the partitions' pins (``antenna_*``) and the router's repairs (``ANTENNA_*``)

Fill cells are counted apart: 38,152 cells (362,514 um2) in the partition and 81,515 (871,589 um2) at the top. The kit has no tap cells, and no tap cell was found. The growth column holds every kind but fill and taps. The resized column counts the cells of the stage before that kept their name and changed master, other than the scan swap, with the area that this changed; that area is already in the kinds' columns.

At the partition's global placement the placer's own repairs of slew, load and fanout name their cells ``rebuffer`` too, so the 7,536 cells of ``6_global`` count as setup although they served the limits; 5,284 of them are still in the final layout.

Partition
---------

Cells / um2 of each kind added by each stage; synthesis and the final layout in totals. Stages that changed nothing (``7_stitch``) are left out.

.. list-table::
   :header-rows: 1

   * - stage
     - logic
     - scan
     - clock
     - hold
     - setup
     - limits
     - ports
     - ties
     - antenna
     - growth
     - resized
   * - synthesis
     - 23,278 / 431,089
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 12 / 87
     - 0 / 0
     - 23,290 / 431,176
     -
   * - 4_scan
     - 0 / 0
     - +4,946 / +71,792
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - -2 / -14
     - 0 / 0
     - -2 / +71,778
     - 0 / 0
   * - 6_global
     - -1,352 / -6,695
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - +7,536 / +66,213
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - +6,184 / +59,518
     - 1,329 / +3,772
   * - 8_placed
     - -183 / -1,882
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - -332 / -5,561
     - +1,689 / +15,457
     - +431 / +3,213
     - +835 / +6,060
     - 0 / 0
     - +2,440 / +17,288
     - 603 / -3,268
   * - 1_clock
     - 0 / 0
     - 0 / 0
     - +1,241 / +44,453
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - +1,241 / +44,453
     - 0 / 0
   * - 2_repair
     - -1,387 / -12,822
     - 0 / 0
     - 0 / -555
     - +185 / +1,655
     - +1,595 / +16,985
     - -618 / -4,928
     - 0 / +1,831
     - -1 / -7
     - 0 / 0
     - -226 / +2,157
     - 3,804 / +4,986
   * - 3_global
     - -464 / -4,238
     - 0 / 0
     - 0 / -2
     - +223 / +2,564
     - +1,676 / +16,070
     - +429 / +4,102
     - 0 / +14
     - 0 / 0
     - +14 / +76
     - +1,878 / +18,587
     - 1,811 / +816
   * - 4_detail
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - +2 / +11
     - +2 / +11
     - 0 / 0
   * - 5_repaired
     - 0 / +127
     - 0 / 0
     - 0 / 0
     - +237 / +1,724
     - 0 / +426
     - +197 / +2,571
     - 0 / +4
     - 0 / 0
     - 0 / 0
     - +434 / +4,852
     - 443 / +1,218
   * - 6_eco
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - +2 / +22
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - +2 / +22
     - 0 / 0
   * - final
     - 19,892 / 405,578
     - 4,946 / 71,792
     - 1,241 / 43,896
     - 645 / 5,942
     - 10,475 / 94,133
     - 1,699 / 17,224
     - 431 / 5,062
     - 844 / 6,125
     - 16 / 87
     - 35,243 / 649,840
     -

The partition grows from 23,290 to 35,243 cells (+51.3%) and from 431,176 to 649,840 um2 (+50.7%). Of the 218,664 um2 added, the setup column holds 94,133, the scan swap 71,792, the clock tree 43,896, the limits 17,224, the ties 6,038, hold 5,942 and the port buffers 5,062, while the synthesized logic lost 25,510. The setup repairs of ``2_repair`` and ``3_global`` rebuilt 2,999 gates of logic (``remap*``) in place of synthesized cells, and took out every one of the 992 buffers that synthesis had put in. The 835 tie cells of ``8_placed`` are one a constant pin, 198 of them at each SRAM.

Top
---

.. list-table::
   :header-rows: 1

   * - stage
     - logic
     - scan
     - clock
     - hold
     - setup
     - limits
     - ports
     - ties
     - antenna
     - growth
     - resized
   * - synthesis
     - 26,900 / 743,775
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 4 / 29
     - 0 / 0
     - 26,904 / 743,804
     -
   * - 4_scan
     - 0 / 0
     - +12,257 / +177,913
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - -1 / -7
     - 0 / 0
     - -1 / +177,906
     - 0 / 0
   * - 8_placed
     - -4 / -1,020
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - +12,066 / +106,498
     - +1,073 / +7,951
     - +8 / +58
     - 0 / 0
     - +13,143 / +113,487
     - 1,422 / -991
   * - 1_clock
     - 0 / 0
     - 0 / 0
     - +2,637 / +111,488
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - +2,637 / +111,488
     - 0 / 0
   * - 2_repair
     - -906 / -5,236
     - 0 / 0
     - 0 / 0
     - +1,151 / +13,118
     - +8,487 / +76,129
     - -3,316 / -24,015
     - 0 / +2,433
     - 0 / 0
     - 0 / 0
     - +5,416 / +62,428
     - 6,395 / +14,254
   * - 3_global
     - 0 / -140
     - 0 / 0
     - 0 / 0
     - +2,235 / +17,086
     - 0 / -132
     - +591 / +4,326
     - 0 / +31
     - 0 / 0
     - +1,868 / +10,168
     - +4,694 / +31,338
     - 655 / -444
   * - 4_detail
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - +24 / +131
     - +24 / +131
     - 0 / 0
   * - 6_eco
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - +91 / +1,080
     - +27 / +214
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - +118 / +1,294
     - 0 / 0
   * - final
     - 25,990 / 737,379
     - 12,257 / 177,913
     - 2,637 / 111,488
     - 3,386 / 30,204
     - 8,578 / 77,076
     - 9,368 / 87,022
     - 1,073 / 10,415
     - 11 / 80
     - 1,892 / 10,298
     - 52,935 / 1,241,875
     -

The top grows from 26,904 to 52,935 cells (+96.8%) and from 743,804 to 1,241,875 um2 (+67.0%). Of the 498,071 um2 added, the scan swap holds 177,913, the clock tree 111,488, the limits 87,022, the setup repairs 77,076, hold 30,204, the port buffers 10,415 and the antenna diodes 10,299, and the synthesized logic lost 6,396. Nothing changed at ``6_global``, whose repairs the top's global placement does not keep, nor at ``7_stitch`` or ``5_repaired``. Of the clock tree's 2,637 cells, 66 are the flow's trunk and 2,571 come from the tree builder.

The scan swap is required by full scan and costs the same area however it is done. The floorplan scripts (``flow/<level>/floorplan.tcl``) take the standard-cell area from the synthesized netlist, before the swap, so their starting utilization leaves out 0.178 mm2 at the top and 0.072 mm2 in each partition.

Power
-----

Power of each kind in the final layouts, from sign-off's table of instances in ``signoff-1`` (typical corner, the testbench's workload). The target adds it as the row ``mW`` of the final stage where a sign-off run has left that table. A cell's figure includes the switching power of the net that it drives, so taking a repeater out saves its internal power and pin load, not its whole figure.

.. list-table::
   :header-rows: 1

   * - kind
     - ``sfe_port`` (mW)
     - ``hekat_sfe`` (mW)
   * - logic: flip-flops
     - 11.157
     - 19.558
   * - logic: clock gates
     - 1.225
     - 0.269
   * - logic: other cells
     - 0.739
     - 1.613
   * - clock
     - 7.522
     - 8.470
   * - hold
     - 0.075
     - 1.398
   * - setup
     - 1.548
     - 13.924
   * - limits
     - 0.776
     - 5.114
   * - ports
     - 0.121
     - 0.881
   * - cells in all
     - 23.164
     - 51.226
   * - SRAMs, partitions
     - 5.072
     - 112.97
   * - level
     - 28.24
     - 164.2

The power of the synthesized netlists is not available, and ``report_power`` on a placed database with the same activity was not run, so no figure before the growth is given. Most of the top's setup cells sit on the crossing bus and the s_axis beat fields, which toggle in the workload. All repeaters of the crossing bus draw 12.04 mW and those of the beat fields 4.45 mW, of which 10.68 and 3.89 mW are switching power of the wires that they drive, which stays whatever drives them.

Buffer trees
------------

A tree starts at a net that a port or a cell other than a repeater drives and runs through repeaters to the first other pins. Repeaters are buffers and delay cells outside the clock trees, and the inverters that the flow added; hold cells and port buffers are counted apart. A tree needs at least one repeater for every 7 sinks beyond the fanout limit of 8, and one for every 500 um from its driver to its farthest sink, the spacing of the partition's wire-length repair and of the clock trunks. The repeaters above the larger of the two are the most that a tree could do without. This bound leaves slew out, so the figures above it are upper limits; on a tree with under 1 ns of setup slack some repeaters may serve its paths.

.. list-table::
   :header-rows: 1

   * - figure
     - ``sfe_port``
     - ``hekat_sfe``
   * - trees
     - 3,840
     - 6,698
   * - repeaters (um2)
     - 9,685 (85,634)
     - 19,711 (177,911)
   * - hold cells and port buffers
     - 1,058
     - 4,459
   * - needed by fanout and distance, at least
     - 3,219
     - 9,119
   * - above that (um2)
     - 6,466 (57,048)
     - 10,596 (93,174)
   * - of these on trees with 1 ns of slack or more, or none
     - 4,171 (35,036)
     - 9,299 (82,048)
   * - trees of at most 8 sinks within 100 um of the driver, repeaters (um2)
     - 1,347, 1,536 (11,549)
     - 359, 374 (2,736)

Repair cells by the worst setup slack at their output, count:

.. list-table::
   :header-rows: 1

   * - level, kind
     - under 0.5 ns
     - 0.5 to 1 ns
     - 1 to 2 ns
     - 2 ns or more
     - no path
   * - ``sfe_port`` setup
     - 1,097
     - 728
     - 1,593
     - 3,596
     - 972
   * - ``sfe_port`` limits
     - 57
     - 110
     - 321
     - 1,026
     - 185
   * - ``hekat_sfe`` setup
     - 84
     - 316
     - 1,085
     - 6,004
     - 1,089
   * - ``hekat_sfe`` limits
     - 43
     - 218
     - 771
     - 6,482
     - 1,854

The largest groups, with the trees of a bus taken together (slack in ns, slew at the sinks in ns):

.. list-table::
   :header-rows: 1

   * - level
     - root
     - trees
     - repeaters
     - depth
     - sinks
     - farthest (um)
     - needed
     - above (um2)
     - slack
     - slew
   * - ``hekat_sfe``
     - ``u_axis_in/beat_fields[*]``
     - 136
     - 2,722
     - 13
     - 4,966
     - 2,406
     - 603
     - 2,119 (20,088)
     - 0.840
     - 0.419
   * - ``hekat_sfe``
     - ``scan_en``, with ``_1439_`` behind two synthesized inverters
     - 2
     - 2,805
     - 25
     - 12,393
     - 2,512
     - 1,769
     - 1,036 (7,366)
     - none
     - 0.058
   * - ``hekat_sfe``
     - ``u_mm_pipe/u_mm_west.q[*]`` (crossing bus)
     - 144
     - 1,536
     - 15
     - 288
     - 3,753
     - 1,008
     - 528 (5,668)
     - 2.026
     - 0.367
   * - ``hekat_sfe``
     - core reset (``_1437_``, from the test-mode multiplexer)
     - 1
     - 2,257
     - 20
     - 12,137
     - 2,476
     - 1,733
     - 524 (4,549)
     - 0.578
     - 0.421
   * - ``hekat_sfe``
     - ``u_regs/u_core.cfg_wdata[*]``
     - 32
     - 325
     - 9
     - 320
     - 2,529
     - 117
     - 208 (2,378)
     - 2.493
     - 0.329
   * - ``sfe_port``
     - ``scan_en``
     - 1
     - 1,142
     - 21
     - 5,404
     - 2,361
     - 771
     - 371 (3,383)
     - none
     - 0.135
   * - ``sfe_port``
     - ``u_rx/d_data[*]``
     - 31
     - 331
     - 14
     - 273
     - 1,548
     - 66
     - 265 (2,655)
     - 0.478
     - 0.294
   * - ``sfe_port``
     - ``rst_n``
     - 1
     - 939
     - 37
     - 4,962
     - 2,156
     - 708
     - 231 (2,120)
     - 0.330
     - 0.300
   * - ``sfe_port``
     - ``u_rxbuf/even_capture[*]``
     - 31
     - 214
     - 12
     - 186
     - 972
     - 31
     - 183 (1,608)
     - 2.156
     - 0.288
   * - ``sfe_port``
     - ``bc_tx_data[*]``
     - 64
     - 303
     - 8
     - 66
     - 1,509
     - 132
     - 171 (1,696)
     - 2.926
     - 0.296

Findings
--------

**The top's reset runs through a chain.** Sign-off's recovery path from the core reset to the west stage of the crossing bus passes 21 buffers in series, 4.55 ns from the test-mode multiplexer to the register::

     1    9.6087    0.0642    0.2036    4.7897 ^ _1543_/X (sg13g2_mux2_2)
     2   71.2695    0.0748    0.1546    4.9443 ^ load_slew206958/X (sg13g2_buf_8)
     3  153.6466    0.1411    0.2133    5.1575 ^ load_slew206960/X (sg13g2_buf_8)
  ...
     5   37.4120    0.2445    0.3239    8.9751 ^ load_slew208202/X (sg13g2_buf_1)
     5   39.7281    0.2583    0.3559    9.3310 ^ load_slew208204/X (sg13g2_buf_1)
                    0.2586    0.0055    9.3365 ^ u_mm_pipe/u_mm_west.q[61]$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)
                                        2.0150   slack (MET)

The chain leaves the reset stage at the centre of the north edge (x 1,749 um), drops 240 um into the band and runs west along it to x 42 um, a buffer every 95 um, most of them ``sg13g2_buf_1`` and ``sg13g2_buf_2``. Four of them stand within 12 um of each other near x 210 um, and three within 50 um near x 65 um. Fourteen come from the slew repair at placement (``8_placed``), which runs at the top without a wire-length limit, and seven from the slew repair after the clock tree (``2_repair``). The reset reaches every register of the band, 12,137 pins across the band, so placement cannot shorten the net. The repair builds the tree upwards from clusters of loads with small cells, and across a 3.8 mm band its upper levels become chains of weak buffers, each driving the next and one cluster. The fanout limit needs at least 1,733 repeaters; the tree has 2,257 and is 20 deep.

Proposal: build the core reset, and the scan enable of both levels, as the clock trunk is built, with a trunk of ``sg13g2_buf_16`` placed by the script along the band and a tap at each stripe (the procedures of ``flow/clock_trunk.tcl`` do this), held with ``set_dont_touch``, and let the slew repair build only the trees below the taps. Estimate: about 520 repeaters and 4,500 um2 fewer on the reset, about 1,040 and 7,400 um2 on the top's scan enable, about 370 and 3,400 um2 on the partition's, and the reset roughly 3 ns earlier at the far registers.

**The top's setup repair before routing rebuilt the buffering.** At ``2_repair`` the setup repair started from two failing endpoints, the worst at -0.059 ns (``u_port3/rst_n``). The stage's log counts 4,848 buffers taken out and 8,619 put in by the setup repair, and 10,894 cells resized. The router's setup repair before routing sizes and buffers all cells together whichever endpoints fail. The stage added 5,416 cells and 62,428 um2, or 4,265 cells and 49,310 um2 without its 1,151 hold cells; 7,621 of the top's 8,578 setup cells are inverters, used in pairs. In the final layout 6,004 of the top's 8,578 setup cells sit on paths with 2 ns of slack or more and 1,089 on nets with no constrained path; 1,670 are on the beat fields, 1,270 on the crossing bus and 968 on the scan enable, whose setup the flow's constraints leave to the shift mode.

Proposal: at the top's ``2_repair``, keep the slew repair's trees (``repair_timing -setup -skip_buffer_removal``) and limit the repair to the cells of failing paths, which the router offers as an option of its own (to be set in ``tools/``). Estimate: up to about 5,000 cells and 52,000 um2 (the setup cells of that stage less the slew buffers that they replaced). The top missed setup at sign-off by 0.106 ns, so a trial must show that the narrower repair still meets it.

**Wide nets across the band are chains of small repeaters.** The crossing bus has 10.7 repeaters a bit over 3.75 mm, against 7 at 500 um, with at least 2.0 ns of slack. Each of the 136 beat-field registers of ``u_axis_in`` feeds the four ports' feed queues and broadcast queues across 2.4 mm of the band, through 20 repeaters on average and 13 deep, against 4 or 5 by the bound. Proposal: repeaters placed by script every 500 um (``sg13g2_buf_8``) on the crossing bus, held as the clock trunk is; for the beat fields, a trunk to the four slices in the same way, or a copy of the field register in each slice. Estimate: 528 cells and 5,668 um2 on the bus, up to 2,119 cells and 20,088 um2 on the beat fields, whose worst slack of 0.840 ns a trial must confirm. Buffering every long wire of the top at 500 um took 6,200 buffers into the band (``flow/repair.tcl``), which is not what is proposed here.

**The partition's trees are built at global placement and patched by each later stage.** The partition's global placement keeps the repairs of its timing-driven passes, made while cells are still moving. The deepest branch of ``rst_n`` has 37 repeaters: from its first buffer at (450, 1,580) um east to the strip, 500 um south to y 1,077 um, back north to y 1,576 um and west along y 1,600 um to x 115 um. Eighteen of them come from global placement, five from ``8_placed``, eleven from ``2_repair`` and three from ``3_global``. No stage rebuilds the tree; each adds buffers on wires that the moves before it made long. Proposal: keep none of the placer's repairs in the partition, as at the top, or take the repeaters out with ``remove_buffers`` at the start of ``flow/repair.tcl`` and build the trees once with ``repair_design`` on the legal placement. Estimate: by the bound, 231 repeaters (2,120 um2) on ``rst_n`` and 371 (3,383 um2) on ``scan_en``; the effect on the placer's 5,284 remaining cells is not known without a trial.

**Buffers on nets whose loads are close together.** The partition has 1,347 trees of at most 8 sinks, all within 100 um of the driver, that still hold 1,536 repeaters (11,549 um2); the top has 359 with 374 (2,736 um2). They count among the figures above the bound.

**Clock leaves are large.** At the top 1,584 of the tree builder's leaf buffers are ``sg13g2_buf_16`` that drive 7.1 pins on average (71,850 um2), and 675 of its inner buffers are ``sg13g2_buf_16`` that drive 3.2. In the partition 232 leaves and 551 inner buffers are ``sg13g2_buf_16``. The leaf list of ``flow/<level>/clock.tcl`` offers ``sg13g2_buf_16`` besides the smaller buffers. Proposal: leaves from ``sg13g2_buf_2`` to ``sg13g2_buf_8``, the trunk as it is. Estimate: about 34,500 um2 at the top and 5,000 um2 in the partition at ``sg13g2_buf_8``, with a part of the clock tree's 8.47 and 7.52 mW; sign-off's clock slew check must confirm it.

**Buffers without a load on the partition's clock trunk.** Fifteen ``clock_sram_feed*`` buffers and one ``max_length*`` buffer that drives only them have no load. They are left by the search for each SRAM's feed in ``flow/sfe_port/clock.tcl``, where ``remove_buffers`` leaves behind a trial chain whose load has moved, and they hang on the spine and branch nets. Proposal: remove cells without a load at the end of the clock stage, or destroy each trial chain in the search. The top has none.

Summary of the estimates, all of them upper limits until tried:

.. list-table::
   :header-rows: 1

   * - proposal
     - ``sfe_port`` cells (um2)
     - ``hekat_sfe`` cells (um2)
   * - reset and scan enable as trunks
     - about 600 (5,500)
     - about 1,560 (11,900)
   * - setup repair of failing paths only at ``2_repair``
     -
     - up to 5,000 (52,000)
   * - crossing bus and beat fields by script
     -
     - up to 2,650 (25,800)
   * - trees built once in the partition
     - not estimated
     -
   * - smaller clock leaves
     - 0 (5,000)
     - 0 (34,500)
   * - buffers without a load
     - 16 (140)
     - 0

These overlap, since the setup cells of the top's ``2_repair`` sit largely on the scan enable, the crossing bus and the beat fields. Taken together they come to no more than the repeaters above the bound with 1 ns of slack or more, 9,299 cells (82,048 um2) at the top, plus the clock leaves. At that limit the top would grow by about 62% in cells and 51% in area instead of 97% and 67%.

Not run
-------

The proposals were not tried, and no flow script was changed. The trees were timed at the slow corner on the flow's extraction, as the flow times them, while sign-off scales the capacitance by 1.12 at that corner. The functional mode holds the scan enable, so its trees have no setup path here, and the shift mode was not timed. Hold slack at the fast corner was not examined, and hold cells are kept out of every estimate. The power of the synthesized netlists was not computed.
