Antennas of release 1.0 across the partition edge
=================================================

Run ``antenna-1``: ``make check-antenna`` and ``make check-antenna-bad`` on 25 December 2026, with the work tree over commit 1b0d20d, on the merged top GDS and the DEF files of run ``release-1``, linked into ``build/hekat_sfe/final`` and ``build/sfe_port/final``. The check and its deck are described in Reset, scan and equivalence checks, section Antennas across the partition edge.

Sign-off judges antennas on each level's database, and the top sees the partition through an abstract without antenna values, so the nets across the partition's edge had not been judged as a whole before. The flow had put a diode beside each partition input and beside each top gate that a partition drives (1,872 ``antenna_*`` cells at the top), and the question was whether any net still needed one.

The stricter deck found no item in the top's GDS, in the run from 01:32 to 02:03 UTC as in an earlier one at 00:03 (1,939 s):

::

  diode flag off: 1 match
  diode in each layer's nets: 1 match
  ratio only without a diode: 1 match
  rule values from the kit: 1 match
  check time 1863.89 s, peak memory 4632424 kB
  report: build/hekat_sfe/check/antenna/hekat_sfe.lyrdb, 0 items
  PASS antenna: no item over 220, 0 nets standing

No net needs a diode, and none stands on the margin between 200 and 220. A copy of the deck with the metal limit at 100, run once by hand (2,183 s, 4.6 GB), shows how close the nets come.

.. list-table::
   :header-rows: 1

   * - figure
     - limit 200 (the check)
     - limit 100 (by hand)
   * - items in the deck's report
     - 0
     - 6,158
   * - nets listed, a partition net once in each copy
     - 0
     - 1,435
   * - highest ratio, net of the top alone
     -
     - 198.8, ``s_axis_tdata[94]`` into ``input195878/A``
   * - highest ratio, net across the partition edge
     -
     - 170.7, ``txq_data[12]`` into ``input13072/A`` of every copy
   * - highest ratio, net inside the partition
     -
     - 186.3, ``net15107`` into ``u_sched/change_granted[108]``

``make check-antenna-bad`` passed (2.2 s for the deck): the check failed exactly one net, the spoiled case's inverter at ``A`` in the lower block copy (Ant.b_Metal2 to TopMetal2, ratio 740.3), listed the net of ratio 210.4 as standing and exited with 1, while the kit's deck found no item in the same GDS.

Not checked: the limits with a diode (Ant.e, Ant.f), which the stricter copy cannot fire, and the top with the kit's own deck. The pins of gates inside the SRAMs are not traced, so those nets are named by the SRAM's instance only. No diode needs to be added to this layout.
