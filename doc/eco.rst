Hekat-SFE functional ECO
========================

.. note::

   Since release 1.1 the change below is part of ``rtl/`` and ``tb/``, and the releases after it are laid out from those sources as a whole. The ECO tree of release 1.1 (``eco/eco.mk``, ``eco/err_count.patch`` and the configurations ``sfe_port_eco`` and ``hekat_sfe_eco``) was retired with it and stands at the release's commit, 4b97cdf, from which ``make signoff`` still rebuilds release 1.1. The ECO stage's scripts stay for the next functional change: ``scripts/eco_patch.py`` (the patch as cells and connections), ``flow/functional_eco.tcl`` (the partition's layout stage) and ``flow/eco_top.tcl`` (the top read from a release's DEF with the ECO'd partition's abstract). A next ECO starts from a release's final databases and brings back the make rules of that commit with its own patch. The rest of this manual describes release 1.1 as it was built.

Release 1.1 is the layout of release 1.0 with one functional change in the port partition: ERR_COUNT counts discarded frames instead of frame-error words (specification, sections Sequence numbers and RTL freeze). The change is made as an ECO on the routed partition, so that the partition keeps its pins, outline, supply grid and clock tree and the top's own layout is not touched. The frozen RTL and layout scripts stay as they are, and ``make`` still rebuilds the release 1.0 databases from them.

Sources
-------

The RTL and testbench change is the patch ``eco/err_count.patch``. Make applies it to a copy of ``rtl/`` and ``tb/`` in ``build/eco/err_count/src`` and writes design descriptions for that copy beside it. The patch adds four registers to the receiver, which record beside its status flags which frames were open at the flagged word and whether that word was an SBF or an EBF. The port registers derive the number of discarded frames, 0 to 3, from these and the flags, and add it to ERR_COUNT. Every new term is thus a function of registers, so the ECO needs none of the receiver's decode logic, which synthesis merges differently from run to run.

ECO tree
--------

``make ECO=err_count <target>`` runs the usual targets in ``build/eco/err_count`` with the patched sources. Three rules differ from the release build:

- the partition's final database is made by the ECO stage from the final database of release 1.0 in ``build/sfe_port/final``;
- the top's final database, DEF and netlist, and its synthesized netlist, are copies of those of release 1.0;
- the scan report is the one that the ECO stage writes.

Reports, parasitics, drop analysis, views, GDS and the project's checks then follow from these as in the release build. The top's GDS is the top's DEF of release 1.0 merged with the ECO'd partition.

Finding the change
------------------

Synthesis maps the whole partition anew after any change, so the patched netlist cannot be compared with the frozen one gate by gate. ``scripts/eco_patch.py`` compares by function instead. It simulates every net of the release's final netlist and of the patched synthesized netlist over the same 12,288 random patterns of the leaves (register, clock-gate and macro outputs and input ports, which keep their names). Half of the pattern blocks give all leaves one bias of 1/32, 1/8, 1/2, 7/8 or 31/32, so that wide terms such as a counter near its limit take both values. Two nets with equal values are taken as equal.

- A register, clock-gate or macro input whose values differ, or whose cone reads a new register, is a changed input. Scan pins are left out, since scan is stitched in layout.
- The new cone of a changed input is copied from the patched netlist down to nets that the layout already has: a net with the same values (the nearest of several copies), or the output of a layout cell of the same kind on the same nets. A net that is one or zero in fewer than 24 patterns is matched to nothing, since unrelated rare conditions look alike.
- A register whose name differs from a frozen one only in the suffix that synthesis adds for an enable is the frozen register.
- A new register takes the clock leaf, reset and scan enable of the layout register with the same clock and reset that lies nearest to the registers that read it, and enters the scan chain just ahead of it.

The matching by simulation can be wrong. The equivalence check of the ECO'd netlist against the patched RTL (``make ECO=err_count equiv``, and sign-off's ``equiv`` and ``rtl``) is what proves the result.

Layout stage
------------

``flow/functional_eco.tcl`` runs on the release's final database:

1. New nets, cells and registers are created and the changed inputs are moved to their new nets. Cells of the old cones that now drive nothing are removed, with their antenna diodes.
2. New cells are placed at the balance of the cells that they join (new registers at the cells that read them), the start cells held fixed.
3. The touched nets are repaired on estimated wires: only new cells may be resized, and only the ECO's nets may be buffered. Clock, reset and scan-enable nets are left as they are.
4. Each new cell goes on the nearest run of abutting fill cells in a row that is wide enough, at least 20 um from a macro, since the channel beside the SRAM column carries the routes that the SRAMs block. Those fill cells are removed, the legalizer confirms the places with every start cell locked, and fill goes back into the gaps that are left.
5. Only the nets whose pins changed, and every net of a new cell, are routed again, up to six passes while router markers remain.
6. The extracted layout is timed at the slow and fast corners, and the nets of the ECO that are over a limit (0.44 ns of slew, 12% under the constraints'), or on a path that fails, are repaired and routed again, at most three times; a new cell's net that a round leaves over the limit gets a buffer halfway to its loads.
7. The stage checks that no start cell moved or changed its master, and writes its record (``route/reports/functional_eco.txt``), the list of new cells and the scan report with the new chain lengths.

The new cells of release 1.1 in the partition (green), drawn by ``make ECO=err_count doc-picture-eco`` from the ECO's final DEF: most lie in the register block above and below the SRAM column, beside the registers whose inputs they drive.

.. image:: images/sfe_port_eco.png

Sign-off
--------

``signoff/sfe_port_eco.toml`` and ``signoff/hekat_sfe_eco.toml`` include the locked limits of their level and the settings that they share with the release 1.0 configurations. Their ``[frozen]`` tables start from the release 1.0 databases in ``build/``:

.. list-table::
   :header-rows: 1

   * - level
     - kept
     - layers kept
   * - partition
     - ports, pins, pin order, outline, clock tree (new registers join existing leaves and are listed)
     - TopVia1, TopMetal1, TopVia2, TopMetal2, which carry only the supply grid
   * - top
     - ports, netlist, logic, clock tree, placement, base layers, pins, pin order, outline
     - every layer

``make signoff`` rebuilds release 1.0, applies the ECO, signs off both ECO configurations and runs the project's checks on the ECO'd layouts. ``make signoff-1.0`` signs off release 1.0 itself.
