Release 1.2
===========

Release 1.2 is the RTL and testbench of release 1.1 laid out anew, on the floorplan and supply grid of 1.1, with the buffering that records cells-1 and cells-2 found in excess taken out. Its figures come from two runs on layouts of the same sources:

- run ``release-3-record``: ``make route`` and ``signoff run --record`` of both levels from a clean checkout, the partition at commit 1757a1c and the top at 4579e50 (the commit between them changes the ECO stage only, and the partition's final DEF of 4579e50 is byte for byte that of 1757a1c). Both gave SIGNOFF PASS with the goals. Commit 2e9b207 adds the recorded figures.
- run ``release-3``: from a clean checkout of 2e9b207, ``make signoff``, ``signoff run --release`` of both levels, ``make views check-views check-views-bad`` and ``make drc-extra``, whose results are given under Sign-off below.

What changed
------------

.. list-table::
   :header-rows: 1

   * - change
     - record
   * - the RTL and bench of 1.1 in ``rtl/`` and ``tb/``, the ECO tree of 1.1 retired
     - README
   * - every signal pin of both levels placed from lists taken from 1.1's final DEFs; laid out anew, the 1.1 RTL had moved 435 of the partition's pins
     - this record
   * - routed wires extracted by OpenROAD from a DEF of the stage, as sign-off extracts them; the router's own extraction gave 2.7% more wire capacitance
     - correlation-2
   * - clock tree buffers sized for their loads after the tree builder, and no clock buffer without a load
     - clock-1
   * - the partition's placer keeps none of its own repairs, the trees are built once on the legal placement, buffers on near loads removed, repair margins from the correlation, density limits under the TopMetal1 straps and at the SRAMs' corners
     - route-5, this record
   * - the top's core reset and ``scan_en`` as placed trunks with trees by place, repeaters on the crossing bus, the beat fields as trunks to the slices, the setup repair after the tree limited to failing paths, hold padding with delay cells
     - cells-3
   * - at the top, the synthesized buffers of the logic removed before the placement's repair, diodes only at partition inputs whose abstract gives no gate area, the ECO's slew aim 6% under the limit
     - this record
   * - the ECO stage runs OpenROAD's antenna check on a DEF of the stage and puts a diode beside each pin over a limit; a held net over a limit is released for the ECO's repair
     - this record

Integration
-----------

The work streams were joined on main and built in full after each step. The last steps were judged on routed tops, since the goals of the top are figures of the final layout.

.. list-table::
   :header-rows: 1

   * - build
     - change
     - partition cells, um2
     - top cells, um2
     - result
   * - b12b-1
     - 1.1 RTL with the flow of 1.1 and the pins of 1.1
     - 35,659, 652,402
     - 52,206, 1,226,983
     - baseline; partition global-route overflow 7,118 tracks
   * - b12b-2
     - with the extraction and the clock sizing
     - 34,633, 622,668
     - 52,626, 1,169,967
     - partition 34.85 mW at sign-off
   * - b12b-3
     - with the partition's placement and repairs
     - 34,034, 606,594
     - 50,346, 1,148,014
     - partition overflow 26 tracks, under the strap pair over the SRAM column
   * - b12b-4
     - density limits under every TopMetal1 strap pair and at the SRAMs' corners
     - 33,832, 607,091
     - 
     - overflow 2 tracks; partition 36.14 mW
   * - b12b-5
     - with the top's trunks and repairs
     - 33,832, 607,091
     - 47,758, 1,168,448
     - top 199.47 mW; cells and area goals missed by 1,758 and 18,448 um2
   * - T1
     - diodes only where the abstract has no gate area; ECO slew aim 0.47 ns
     - same
     - 45,429, 1,151,578
     - 
   * - T2
     - T1 and ``sg13g2_buf_2`` taps and leaves on the beat-field trunks
     - same
     - 45,626, 1,150,380
     - flow setup fell from +0.211 to +0.138 ns; not kept
   * - T3
     - T1 and the synthesized buffers removed before the placement's repair (2,354)
     - same
     - 44,608, 1,149,167
     - kept; sign-off found one beat-trunk pin at 0.525 ns, over the slew limit, and the ECO now releases held nets over a limit
   * - release-3-record
     - T3, the held-net release and the ECO's antenna check
     - 33,832, 607,091
     - 44,614, 1,149,221
     - SIGNOFF PASS at both levels

The first record run of the top failed sign-off's antenna check on one net, ``u_port0/txq_data[29]``, at a ratio of 270.6 against 200 on Metal4, which the router's own check had passed. OpenROAD's check, which sign-off runs, now decides the ECO's diodes; it put one beside that pin, and its second pass found none.

Before and after
----------------

Cells, area and power by kind, from ``make cell-growth``: release 1.1 on its own layouts (the partition's ECO'd layout, the top of release 1.0) with the power of its sign-off runs, and release 1.2 with the power of the ``release-3-record`` runs (typical corner, peak run). Power is each cell's own, with the switching of the net that it drives.

.. list-table:: Partition (``sfe_port``)
   :header-rows: 1

   * - kind
     - 1.1 cells, um2, mW
     - 1.2 cells, um2, mW
   * - synthesized logic
     - 19,918, 408,949, 15.453
     - 21,067, 417,909, 15.471
   * - scan swap (area added)
     - 4,950, 71,850
     - 4,950, 71,850
   * - clock tree
     - 1,207, 44,796, 9.159
     - 1,282, 18,028, 7.259
   * - hold
     - 473, 3,667, 0.120
     - 519, 4,209, 0.094
   * - setup repair
     - 11,020, 98,145, 2.751
     - 5,103, 44,043, 2.271
   * - slew, load and fanout repair
     - 2,112, 21,268, 0.849
     - 4,571, 40,626, 1.595
   * - port buffers
     - 430, 4,193, 0.187
     - 432, 4,217, 0.199
   * - ties, antenna diodes
     - 860, 6,216
     - 858, 6,209
   * - all but fill
     - 36,020, 659,084, 28.520
     - 33,832, 607,091, 26.889

.. list-table:: Top (``hekat_sfe``)
   :header-rows: 1

   * - kind
     - 1.1 cells, um2, mW
     - 1.2 cells, um2, mW
   * - synthesized logic
     - 25,900, 735,933, 26.389
     - 24,288, 723,042, 25.835
   * - scan swap (area added)
     - 12,257, 177,913
     - 12,257, 177,913
   * - clock tree
     - 2,652, 112,092, 9.861
     - 2,647, 48,804, 7.187
   * - hold
     - 2,186, 17,752, 0.456
     - 2,099, 31,150, 1.013
   * - setup repair
     - 9,473, 75,553, 15.057
     - 22, 234, 0.004
   * - slew, load and fanout repair
     - 9,896, 85,830, 5.142
     - 8,038, 72,302, 3.858
   * - trunks (reset, scan enable, crossing bus, beat fields)
     - 
     - 6,352, 83,025, 14.438
   * - port buffers
     - 1,073, 11,429, 1.338
     - 1,073, 12,216, 1.508
   * - ties, antenna diodes
     - 1,886, 10,288
     - 95, 535
   * - all but fill
     - 53,066, 1,226,790, 58.243
     - 44,614, 1,149,221, 53.843

In the partition the setup repair lost more than half its cells, and the slew repair, which now builds the trees once on the legal placement, took over part of that work. The clock cells' area fell by 60%, and the clock draws 1.9 mW less. At the top the setup repair after the tree is gone, the trunks and the slew repair carry the long nets, and the clock draws 2.7 mW less. Most of the trunks' 14.4 mW is the switching of the crossing bus and beat-field wires, which the setup repair's buffers drew before.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - 1.1 (eco-1)
     - 1.2 (release-3-record)
     - goal of 1.2
   * - power at peak, top
     - 209.36 mW
     - 198.41 mW (partitions 4 x 36.141 mW)
     - at most 200.0
   * - power at peak, partition
     - 37.78 mW
     - 36.141 mW
     - at most 36.5
   * - cell area, top
     - 1,226,790 um2
     - 1,149,221 um2
     - at most 1,150,000
   * - cell area, partition
     - 659,084 um2
     - 607,091 um2
     - at most 645,000
   * - placed and routed cells, top and partition
     - 53,066 and 36,020
     - 44,614 and 33,832
     - at most 46,000 and 34,000
   * - setup, func, slow: partition, top
     - +0.116, +0.180 ns
     - +0.212, +0.151 ns
     - at least +0.100
   * - hold, fast: partition, top
     - +0.098, +0.053 ns
     - +0.098, +0.051 ns
     - at least +0.050
   * - static drop at peak, partition (VDD, VSS)
     - 0.038%, 0.038%
     - 0.052%, 0.046%
     - at most 0.15% (limit)
   * - static drop at peak, top (VDD, VSS)
     - 0.257%, 0.292%
     - 0.246%, 0.305%
     - at most 1.45% (limit)
   * - both levels at 1.25 times peak (VDD, VSS)
     - 0.368%, 0.412%
     - 0.372%, 0.439%
     - at most 2% (limit)
   * - clock-pin slew at typical, partition and top
     - 
     - 67.6 and 77.4 ps
     - at most 150 ps (limit)
   * - partition global-route overflow
     - about 15,600 tracks, accepted
     - 2 tracks on 2 gcell edges, accepted
     - 0 (missed)
   * - flow against sign-off, worst setup endpoints
     - 40 to 140 ps
     - within 13 ps (partition) and 1 ps (top)
     - within 20 ps

Both levels at 1.25 times peak is the sum of the two levels' drops, scaled by 1.25. The partition's drop rose a little, with its worst node now at a clock leaf in the middle band, and stays at a third of its share. The top's hold slack of +0.051 ns is the thinnest margin of the release. The correlation figures are those of ``scripts/correlation.py`` on the record runs' ten worst endpoints.

Floorplan and grid against 1.1
-------------------------------

``make check-grid-kept GRID_REFERENCE=<1.1 build>/eco/err_count`` on the ``release-3-record`` layouts, against the final DEFs and the partition's abstract of release 1.1 (run release-2)::

  same VDD special wiring: 11577 entries
  same VSS special wiring: 11577 entries
  same generated vias: 8 entries
  same supply pins: 2 entries
  grid: build/hekat_sfe/final/hekat_sfe.def against .../eco/err_count/hekat_sfe/final/hekat_sfe.def
  same VDD special wiring: 19779 entries
  same VSS special wiring: 19481 entries
  same generated vias: 8 entries
  same supply pins: 2 entries
  abstract: build/sfe_port/views/sfe_port.lef against .../eco/err_count/sfe_port/views/sfe_port.lef
  same size
  same obstructions
  same pins: 452 entries
  same pin order
  PASS grid and abstract unchanged

The die areas, the four partitions' places and the SRAMs' places and orientations in both DEFs equal those of 1.1 line for line. ``make check-grid-kept-bad`` fails on a copy with one strap 1 um higher and one pin a track to the east, as it must. The pins' antenna figures, which follow the routing inside, are left out of the comparison.

Global-route overflow
---------------------

The partition's goal of no overflow before detailed routing was missed. Three placement trials on the joined flow were judged at global route: density limits under the strap pairs east of the SRAM column only (26 tracks), under every strap pair (3 tracks), and also at the SRAMs' corners on the column's edge (2 tracks). The last two tracks stand at the column's edge in the middle band, beside the strap pair whose via stacks take the Metal2 to Metal4 tracks. The partition's global route still accepts overflow, and the detailed route ends with no marker. The row is listed in ``signoff/pending``.

Sign-off
--------

Run ``release-3`` on a clean checkout of 2e9b207:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``make route``
     - both levels rebuilt; final DEFs and GDS byte for byte those of ``release-3-record``; a second ``make route`` found nothing to do (``make -q route`` exit 0)
   * - ``make signoff``, partition
     - ``SIGNOFF PASS sfe_port: 30 passed``; goals 7 of 7, record 24 of 24
   * - ``make signoff``, top
     - ``SIGNOFF PASS hekat_sfe: 31 passed``; goals 9 of 9, record 25 of 25
   * - ``signoff run --release``
     - SIGNOFF PASS at both levels (the top without the kit's extra rules, as at a release over 10,000 cells)
   * - own checks in ``make signoff``
     - flat timing, route gate, current density, clock figures, clock slew, four-state, scan shift, equivalence, BIST and the antenna check passed, each spoiled case failing, except two: the spoiled cases of the clock check and of flat timing stopped in their own scripts (the clock stage now holds the SRAMs' clock nets, and OpenROAD's SPEF ends resistor lines with a space), so ``make signoff`` ended with status 1
   * - ``make signoff-checks`` at 7f03301
     - exit 0 in 213 s on the same build: flat timing 29 checks at each mode and corner with 0 failed, route gate 0 failed at both levels, current density, clock figures and clock slew, four-state, scan shift, ``EQUIVALENT`` at both levels, BIST pass with the stuck-bit run failing, the antenna check; every spoiled case failed, the clock case with ``FAIL sram lead ... u_sram_tx ... -0.090 ns`` and ``FAIL boundary skew``
   * - current density on sign-off's segment currents
     - top 34.9% of the DC limit at peak and 43.6% at 1.25 times peak (VSS Metal1), partition 11.4% and 14.3% (VDD Metal1); the top's rise from 26.4% in 1.1 was not examined
   * - antenna check of the merged top GDS
     - ``PASS antenna: no item over 220, 0 nets standing``
   * - BIST on the final netlists
     - ``PASS memory BIST: STATUS 0x00000af0, BIST_RESULT 0x00000000, all 16 SRAMs``; the stuck-bit run fails with ``BIST_RESULT 0x00008421``
   * - ``make views check-views check-views-bad``
     - written and read back on the ``release-3-record`` build, whose layouts ``release-3`` rebuilds byte for byte; the spoiled views fail
   * - ``make drc-extra``
     - ``PASS  drc  3 of 3 items passed, 4179 s`` on the merged top GDS of the ``release-3-record`` build, which ``release-3`` rebuilds byte for byte; the partitions are judged by their own runs, which include the extra rules

Excerpts of sign-off's verdicts::

  SIGNOFF PASS sfe_port: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS hekat_sfe: 31 passed; not applicable: frozen, rebuilt, faults
  figures: power_mw=198.41 setup_slack_ns=0.15124 hold_slack_ns=0.051164 (top)
  PASS  drc          3 of 3 items passed, 4179 s (hekat_sfe-extra)

Not run or open
---------------

- The top's extra DRC rules were run once on the merged top GDS of the ``release-3-record`` layouts, whose GDS ``release-3`` rebuilds; the run of release 1.1's top GDS with the same rules (4,182 s at four threads) also passed.
- The mutant that survived the top's run of 1.1 (``sfe_retry.sv`` line 188) survives again: the bench is locked, and no check can be added for it.
- The beat fields' trunk holds about three times the repeaters that its length and fanout need, and draws more power than the trees that it replaced (record cells-3).
