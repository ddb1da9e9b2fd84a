Hekat-SFE power at peak load
============================

Activity of the workload run
----------------------------

The activity for power comes from the testbench's ``+test=workload`` run at an 8 ns clock. A wrapper (``tests/power/hekat_sfe_power_tb.sv``) places the bench as it stands and writes a SAIF file of the design from the cycle in which the bench opens its measurement window to the cycle in which it closes it, then stops the run. The simulator's SAIF writer ignores ``$dumpoff``, so the end of the run marks the end of the window. ``make activity`` runs the same binary a second time in full, requires ``BENCH PASS`` there, and requires the window of the dump to equal the run's ``FIGURE window_start_ns`` and ``FIGURE window_end_ns``. The window is 3,000 cycles (24 us) after a warm-up of 1,200 cycles.

Synthesis keeps register names, so every flip-flop of the netlist takes the toggle count and the time at 1 of its RTL register bit, on its output and on its data pin. The data pin takes the register's own activity because a cycle-based run gives it exactly, whereas densities propagated through the CRC trees add up to many transitions per cycle. The SRAMs' outputs, the outputs of the RTL's clock gates and the level's input ports also take their activity from the file. Every other pin has its activity propagated through the logic by the timing tool. The partition is judged with the activity of its busiest copy, and each copy's own power is its load at the top.

.. list-table:: Mapping of the activity (run of the work tree of this estimate)
   :header-rows: 1

   * - level
     - annotated from the file
     - outputs not in the file
     - propagated pins
   * - ``sfe_port``
     - 5,607 outputs and ports (10,343 pins with the data pins)
     - 307 (304 clock gates added by synthesis, 3 others)
     - 100,944
   * - ``hekat_sfe``
     - 13,855 outputs and ports (25,596 pins)
     - 1
     - 137,135

Peak-load estimate at placement
-------------------------------

The figures below come from ``make ir-peak`` on the placed databases of both levels, with a workload run (window 18,276 to 42,276 ns) of a bench under change that failed its transmit line-rate check at 15,736 Mb/s against 15,800, so the activity is about 1% under the passing run's. ``make ir-peak`` runs ``flow/ir_workload.tcl`` on the placed database of each level at the typical corner (1.2 V, 25 C) with the kit's cell and SRAM Liberty, and writes ``build/<level>/place/reports/ir_peak.rpt``. Supply points, the partition loads at the top and the current-density check are the same as for the estimate at an activity of 0.5 in the floorplan manual, section Static drop and current density at peak.

.. list-table:: Power in the workload window
   :header-rows: 1

   * - level
     - power
   * - ``sfe_port``, busiest copy (``u_port3``)
     - 30.2 mW (copies 28.5 to 30.2 mW)
   * - ``hekat_sfe``, partitions included
     - 148.0 mW, of which 30.9 mW in the top's own logic

.. list-table:: Static drop in the workload window
   :header-rows: 1

   * - level
     - VDD
     - VSS
     - share of the specification's limit
   * - ``sfe_port``
     - 5.44 mV, 0.453%
     - 5.36 mV, 0.447%
     - 0.15%
   * - ``hekat_sfe``
     - 3.96 mV, 0.330%
     - 4.76 mV, 0.396%
     - 1.45%
   * - both levels
     - 0.783%
     - 0.843%
     - 1.6%

.. list-table:: Largest current density in the workload window, in % of the technology LEF's DC limit (56% allowed)
   :header-rows: 1

   * - layer
     - ``sfe_port``
     - ``hekat_sfe``
   * - Metal1
     - 34.3
     - 5.2
   * - Via1 to Via4
     - 11.3
     - 0.4
   * - Metal5
     - 59.6
     - 4.1
   * - TopVia1
     - 7.5
     - 0.4
   * - TopMetal1
     - 1.3
     - 1.9
   * - TopVia2
     -
     - 0.4
   * - TopMetal2
     -
     - 3.1

The top stays well inside its share. The partition does not: its drop is three times its share although its power is a quarter of the estimate at an activity of 0.5, and its worst drop and current density sit at one place in the middle band (x = 415 to 428 um, y = 986 to 990 um), at the Metal5 via-stack pads of the TopMetal1 straps. That points to a dense group of cells with a high propagated activity there rather than to the grid, so the partition's figures are not yet taken as a result.

Sign-off on the routed layouts
------------------------------

Sign-off runs the workload on each level's final netlist with its extracted parasitics, at the typical corner, and takes the static drop of each supply net at that power (run ``signoff-1``, commit a85981f). The partition's supplies are fed over its TopMetal1 straps, its pins; the top's over the five VDD and five VSS tap pins on the south edge's TopMetal2 straps, with each partition a load of its own run's power. The current density of every supply wire and via comes from the same analysis's segment currents, against the technology LEF's DC limits (``make check-current-density``).

.. list-table::
   :header-rows: 1

   * - level
     - power
     - drop VDD
     - drop VSS
     - share
     - worst current density
   * - ``sfe_port``
     - 28.24 mW
     - 0.041% (0.487 mV)
     - 0.036% (0.436 mV)
     - 0.15%
     - 10.2% of the limit (Metal1, VSS), 12.8% at 1.25 times peak
   * - ``hekat_sfe``
     - 164.2 mW (51.2 mW of its own, 113.0 mW in the partitions)
     - 0.230% (2.76 mV)
     - 0.660% (7.92 mV)
     - 1.45%
     - 19.5% of the limit (Metal1, VDD), 24.4% at 1.25 times peak; TopMetal1 11.1%, TopVia2 0.9%

The partition's drop at placement with the workload's activity (0.453%, above) does not recur: sign-off's activity comes from the simulation of the netlist itself, and its analysis of the routed grid gives a tenth of that estimate. The top's figures include the partitions' 113 mW, which flow from the taps over the top's TopMetal2 and TopMetal1 to the partitions' straps.

The figures above come from the workload run, which injects a NACK about every 500 cycles per port. Sign-off's power and drop now come from the bench's peak run (test plan, section Peak load), in which every port alternates new frames with their replays, both streams are saturated and the mass-memory bus toggles every cycle; its figures are in the run records from run signoff-2 on.

What the estimate leaves out
----------------------------

- Propagated activity is zero-delay and assumes independent inputs, so XOR trees can still be overestimated in the combinational cells. Glitches are not counted.
- Clock pins take the clock's full rate, so neither the RTL's clock gates nor those added by synthesis lower the estimate.
- The 116 registers that synthesis holds in complement take the RTL bit's time at 1 unchanged, which affects leakage and state-dependent power only.
- Wires are estimated from the placement, and the clock tree, hold buffers and fill are not yet in.
- SRAM power comes from the SRAM's typical Liberty alone.
