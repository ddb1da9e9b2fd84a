ERR_COUNT ECO on the release 1.0 layout
=======================================

Run ``eco-1``: in a clean clone of commit a60e4bf with an empty build folder, ``make eco-route`` rebuilt release 1.0 and applied the ECO of ``eco/err_count.patch`` (manual: Hekat-SFE functional ECO), and ``signoff run --record`` signed off both ECO configurations on the result. The ECO stage's scripts are those of commit 96f2442, on which the same build had first run.

Testbench
---------

The patched bench checks ERR_COUNT exactly against its far end's own count of the frames that it made the port discard, case by case and under traffic (test plan). It was run by sign-off's bench check on the release 1.0 RTL with the patched testbench, and failed the ``errors`` run only:

::

  FAIL  bench        14 of 15 items passed
  MISS err_count_lost_sdf at cycle 1610: rise 6, far end 0 to 0; port 1 ERR_COUNT 6, far end 0 to 0; stray_data 6
  MISS err_count_lost_ebf at cycle 5373: rise 1, far end 2 to 2; ...
  MISS err_count_kflag_sdf at cycle 6623: rise 4, far end 0 to 0; ...
  MISS err_count_nested_lost_ebf_before_data at cycle 36198: rise 1, far end 2 to 2; ...
  (nine checks in all)

On the patched RTL all 12 runs passed (``PASS bench 15 of 15 items passed``, also in both sign-off runs of this record). The check ``ready_ignores_init`` was added afterwards for a control mutant of the link state machine (``sfe_rx.sv``, the condition that moves READY to ACTIVE, stuck at 1) that survived the partition's mutant run below; with the mutant applied by hand the ``restart`` run fails it (``MISS ready_ignores_init at cycle 16604: port 1: 150 words other than INIT_ACK in 300 cycles, PORT_STATUS 00000101``), and on the real RTL the bench passes.

Cone
----

The patched partition synthesized to 23,266 cells against 23,228, and synthesis changed gates in every unit. Compared by function with the release's final netlist (``route/functional_eco_patch.txt``), only these inputs changed:

.. list-table::
   :header-rows: 1

   * - inputs
     - change
   * - ``u_regs/error_count[0..15]`` D
     - the count adds 0 to 3 discarded frames and saturates
   * - ``u_regs/clockgate$_16..19`` GATE
     - the four clock gates of ERR_COUNT open on a discard or a write
   * - new registers ``u_rx/data_was_open``, ``bc_was_open``, ``was_sbf``, ``was_ebf``
     - the frames open at the flagged word, and whether it was an SBF or an EBF

The new cones took 71 cells from the patched netlist and read 30 nets of the layout. The four registers joined the clock leaves of ``u_regs/count_low[0]``, ``[11]`` and ``[14]`` (at most 8 loads on each leaf, reset and scan-enable net) and scan chain 1, which grew from 1,237 to 1,241 registers.

An earlier formulation of the RTL change derived the discard count from the receiver's combinational decode. Synthesis had merged that decode differently, so the ECO needed 108 to 123 new cells, including the CRC-16 comparison, spread over the receiver, and routing did not converge in the channel beside the SRAM column (1,127 router markers after seven passes). The change was rewritten so that every new term is a function of registers, and the ECO became the one above.

Layout
------

The stage's record (``route/reports/functional_eco.txt``) and sign-off's ``frozen`` check:

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - bound
   * - cells added (patch 71, registers 4, repair buffers and sizes 47)
     - 122
     - 150
   * - cells removed (the old ERR_COUNT cone)
     - 44
     - 60
   * - start cells resized or moved
     - 0
     - 0
   * - fill cells taken out
     - 214
     -
   * - nets routed again by the stage
     - 171
     -
   * - nets with other wires, sign-off's count (the router re-wires neighbours)
     - 791
     - 1,000

The repair on the estimated wires left six nets over the stage's slew aim of 0.44 ns once routed (cells that the legalizer had moved up to 60 um from their balance). The first round on the extracted wires repaired them with 25 cells, and the second buffered the one net that stayed over, from ``u_regs/eco_1224``, halfway to its load; the third round found none. Every pass of the router ended with no marker. An earlier run had moved seven start cells by a site, clock gates among them, because the repair legalized its buffers among unlocked cells; the stage now locks every start cell and checks at its end that none moved.

Sign-off of the partition
-------------------------

::

  SIGNOFF PASS sfe_port_eco: 30 passed; not applicable: rebuilt, levels, faults, record
  PASS  frozen       10 of 10 items passed
        note: clock_tree: frozen.except allows 4 changes

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (``make signoff-1.0``)
     - release 1.1 (``eco-1``)
   * - setup, func, slow
     - +0.114 ns
     - +0.116 ns
   * - hold, func, fast
     - +0.098 ns
     - +0.098 ns
   * - placed cells, cell area
     - 35,942, 657,914 um2
     - 36,020, 659,084 um2
   * - power at peak (typical)
     - 37.72 mW
     - 37.78 mW
   * - static drop VDD, VSS at peak
     - 0.0379%, 0.0382%
     - 0.0379%, 0.0381%
   * - coverage, lines and branches
     - 100%, 99.5%
     - 100%, 99.3%
   * - mutants, all and control
     - 93.3%, 100%
     - 93.3%, 95.0%

The mutant run of 1.1 left one control mutant that 1.0's did not: ``sfe_rx.sv:212``, the condition ``d_init_ack | (d_good & ~d_init)`` stuck at 1, which is logic that the patch did not change. It is listed in the README as a weakness of the bench; the bars are met.

Sign-off of the top
-------------------

The top's run passed every group but two. Its ``frozen`` check refused to compare, because the ECO tree's top DEF was a byte copy of the release's (``frozen.start is the final layout itself``), and its ECO goals then had no figures. The ECO tree now reads the top from the release's DEF with the ECO'd partition's abstract (``flow/eco_top.tcl``), which is also the database that the top's reports and views should come from. The DEF that it writes differs from the release's only in the ``SPECIAL`` flag of the two supply pins, and ``scripts/compare_layouts.py`` finds the components and nets equal. ``frozen`` and ``goals`` were then run again on the same build: ``PASS frozen 22 of 22 items passed``, 0 cells added, removed, resized or moved and 0 nets rerouted. The full runs of both configurations are those of record ``release-2``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1 (``eco-1``)
   * - setup, func and shift, slow
     - +0.180 ns, +1.924 ns
     - +0.180 ns, +1.924 ns
   * - hold, fast
     - +0.053 ns
     - +0.053 ns
   * - power at peak (typical)
     - 209.12 mW
     - 209.36 mW (partitions 4 x 37.78 mW)
   * - static drop VDD, VSS at peak
     - 0.2564%, 0.2916%
     - 0.2566%, 0.2918%
   * - both levels at 1.25 times peak, VDD and VSS
     - 0.368%, 0.412%
     - 0.368%, 0.412%
