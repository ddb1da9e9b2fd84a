Clock trees sized for their loads
=================================

Run ``clock-1``: ``make route`` from commit 086dc85 (4 threads a stage), against the baseline ``make route`` of commit c284213, with sign-off runs ``--only clocks,timing,electrical,power`` of the partition and ``--only clocks,timing,electrical`` of the top on each. The baseline partition's figures come from its full sign-off run on the same layout.

Cause
-----

The tree builder takes ``sg13g2_buf_16`` for most of its buffers. On the baseline clock stage (slow corner, estimated wires) the partition's 648 ``sg13g2_buf_16`` leaves drive 5.2 pins each, 29 fF over 63 um, with 37 ps of slew, and its 100 inner ``sg13g2_buf_16`` drive 60 fF with 48 ps. At the top 1,593 ``sg13g2_buf_16`` leaves drive 7.1 pins, 46 fF over 113 um, with 40 ps, and 710 inner ones 85 fF with 54 ps. A ``sg13g2_buf_4`` leaf of the same trees drives the same load with 71 ps. The input capacitance of ``sg13g2_buf_16`` is 17.0 fF against 3.7 fF for ``sg13g2_buf_4``, so the tree buffers' own inputs made 15.1 of the partition's 53.3 pF of clock net capacitance. The worst clock-pin slew was 55 ps at the typical corner, against a limit of 150 ps there.

Fix
---

After each pass of the tree builder every one of its buffers takes the smallest cell of its list that keeps 0.1 ns at the pins it drives, at the slow corner on the estimated wires, the deepest first, and the buffers behind the clock gates are sized before the trees under the taps are built (``flow/clock_sizing.tcl``). The clock stage then removes every clock buffer without a load, at both levels; in the partition these are 18 buffers that the SRAM feed search leaves.

The limit was chosen on the partition's clock stage and the repair behind it (trials not kept):

.. list-table::
   :header-rows: 1

   * - slew limit (slow)
     - clock cells (um2)
     - clock nets (pF)
     - register spread (ns)
     - cells and area after the repair
   * - none (baseline)
     - 43,662
     - 53.3
     - 0.185
     - 33,432, 632,830 um2
   * - 0.08 ns
     - 20,799
     - 44.4
     - 0.293
     - 34,197, 612,150 um2
   * - 0.10 ns
     - 16,772
     - 43.0
     - 0.357
     - 33,660, 604,493 um2
   * - 0.12 ns
     - 15,148
     - 42.4
     - 0.484
     - 33,577, 603,776 um2
   * - 0.15 ns
     - 13,603
     - 41.8
     - 0.587
     - 34,388, 606,189 um2

Above 0.1 ns little area is left to save and the spread grows fast. Sized after both passes (commit 8d9d7da), the top's repair behind the tree on one placement gave 46,867 cells with 787 hold buffers, against 46,283 and 332 with the baseline tree; with the gates' buffers sized first it gave 46,289 cells with 706 hold buffers and 61,500 um2 less than the baseline tree. Three ways to keep the spread nearer the tree builder's were tried and not kept: sizing each buffer towards its delay as built plus 20 ps (spread 0.27 to 0.30 ns, but 21,000 um2 and 10 pF more clock at the top), then trimming the leaves towards their tap's mean, and sizing towards the latency of each subtree; the last two did not narrow the spread.

Results
-------

Clock figures of the final layouts at the typical corner, on the flow's extraction; cells and slack from the flow's summary and from sign-off.

.. list-table::
   :header-rows: 1

   * - figure
     - ``sfe_port`` baseline
     - ``sfe_port`` clock-1
     - ``hekat_sfe`` baseline
     - ``hekat_sfe`` clock-1
   * - clock cells, area
     - 1,267, 43,662 um2
     - 1,254, 16,845 um2
     - 2,659, 113,093 um2
     - 2,735, 48,345 um2
   * - input capacitance of the clock cells
     - 16.2 pF
     - 5.2 pF
     - 43.0 pF
     - 15.4 pF
   * - clock net capacitance, pins and wires
     - 52.4 pF
     - 41.2 pF
     - 156.3 pF
     - 127.9 pF
   * - register latency, mean and spread
     - 1.394 ns, 0.123 ns
     - 1.460 ns, 0.286 ns
     - 2.172 ns, 0.199 ns
     - 2.394 ns, 0.294 ns
   * - worst clock-pin slew (flow; sign-off)
     - 54.8 ps; 53.9 ps
     - 70.0 ps; 67.7 ps
     - 60.0 ps
     - 81.1 ps; 77.4 ps
   * - sign-off port skew, slow (limit 0.5 ns)
     - 0.126 ns
     - 0.262 ns
     -
     - 0.159 ns
   * - standard cells, area
     - 36,247, 657,504 um2
     - 36,419, 625,518 um2
     - 49,451, 1,204,408 um2
     - 50,158, 1,148,457 um2
   * - setup, slow (flow; sign-off)
     - +0.211 ns; +0.274 ns
     - +0.083 ns; +0.181 ns
     - +0.324 ns
     - +0.404 ns; +0.443 ns
   * - hold, fast (flow; sign-off)
     - +0.102 ns; +0.102 ns
     - +0.097 ns; +0.097 ns
     - +0.053 ns
     - +0.051 ns; +0.055 ns
   * - power, typical corner, peak run (sign-off)
     - 37.705 mW, clock 10.746 mW
     - 35.176 mW, clock 8.284 mW
     -
     - 206.05 mW with each partition at 37.72 mW; own logic 55.17 mW, clock 7.306 mW
   * - power of the tree builder's buffers (sign-off's table of instances)
     - 8.341 mW
     - 6.038 mW
     -
     - 4.970 mW
   * - router markers
     - 0
     - 0
     - 0
     - 0

Sign-off's ``clocks``, ``slack`` and ``electrical`` checks pass on both clock-1 layouts, and its ``power`` check on each (the top's in a run of its own, ``--only power``). The top's configuration gives each partition the 37.72 mW of release 1.1, so its 206.05 mW holds the partitions' old figure; with the clock-1 partition's 35.18 mW it comes to about 195.9 mW by sum, which no run has measured. ``make check-clocks`` passes: the SRAM leads are 1.218 to 1.465 ns at the slow corner, and the boundary skew is 0.036, 0.013 and 0.001 ns at the slow, typical and fast corners. ``make check-clock-slew`` reports at every mode and corner that the constraints set no slew limit on clock paths. Both ``-bad`` targets fail on their spoiled inputs as they must. The flow's route gate (``make check-route-gate``) passes every item at both levels, and ``make checks`` passes on the clock-1 netlists: no unknown control output, every scan chain shifts end to end, and both levels are equivalent to the RTL; each ``-bad`` case fails. The partition's global route leaves an overflow of 3,844 after its incremental pass (4,013 in the baseline), and its detailed route ends with no marker.

Not settled
-----------

The top was laid out again on the partition's new views, so its cell count mixes the clock change with a new placement and a new repair. On one placement the top's sizing adds about 370 hold buffers at the repair behind the tree; in clock-1 the top has 707 more cells than the baseline and 55,951 um2 less. The partition's 172 more cells and its flow setup of +0.083 ns come from its repairs after the tree, which differ from run to run. The registers of each level now spread over about 0.29 ns, which the port skew check allows (0.262 ns against 0.5 ns). The baseline top was not signed off, so its sign-off clock slew, port skew and power are missing and the top's power has no figure before the change. The top's own clock drew 9.86 mW on the release 1.1 layout (record cells-2), which is a different layout.
