Repeatable builds
=================

Run ``make-1``: clean clones of commits 1b0d20d and 2729d78, each with an empty build folder, in which ``make route`` ran and then the goals of the own checks' sub-make of ``make signoff`` (``check-route``, the ``-bad`` targets, ``check-flat-timing``, ``check-route-gate`` and ``checks``), with make's debug output.

Layout redone with no source changed
------------------------------------

On 1b0d20d a second ``make route`` after the clean one redid nothing, and neither did ``make route-port`` after a sign-off run of the partition. The checks' goals, however, started by placing the partition again from its floorplan, and then every stage after it. A run with ``--debug=a`` showed each prerequisite of the floorplan stage older than its database, and still:

::

  Prerequisite 'build/sfe_port/synth/sfe_port.v' is older than target 'build/sfe_port/place/1_floorplan.odb'.
  Must remake target 'build/sfe_port/place/1_floorplan.odb'.
  flow/flow.mk:38: update target 'build/sfe_port/place/1_floorplan.odb' due to: unknown reasons

Every prerequisite of the floorplan stage but the netlist was a content stamp, made by a pattern rule whose prerequisite was the phony target ``FORCE``, so that its recipe ran in every invocation and rewrote the stamp only when the source's hash changed. With the global ``.SECONDARY`` that keeps the stage databases, make decided such a stage out of date in some orders of its goals without naming a changed prerequisite. The exact rule inside make that gave "unknown reasons" was not identified.

The stamps no longer have a rule. ``scripts/stamp_sources.sh`` runs once when make reads the Makefile, hashes every file of the checkout and rewrites a stamp only where the hash changed, and rules name the stamps as plain prerequisites. A missing source now fails as a missing prerequisite. On 2729d78, in a clean clone:

.. list-table::
   :header-rows: 1

   * - invocation
     - stages redone
   * - ``make route`` (empty build folder)
     - all, synthesis to GDS at both levels
   * - ``make route`` again
     - none
   * - the checks' goals
     - none of the layout; only the checks' own outputs (drop analysis, port reference, spoiled copies)
   * - ``make route`` again
     - none

The second symptom, a ``make route`` that streamed both GDS again after ``make signoff``, came from the databases that the checks' sub-make had written again, and is gone with it.

ECO cell names
--------------

The top's ECO stage (``flow/eco.tcl``) gave the six cells of its last round other numbers in two builds of the same sources (record ``release-1``): the repair numbers the cells and nets that it adds in an order of its own. The stage now names every cell that it added by master and place (``eco_cell_N``) and every net that it created by its driver (``eco_net_N``), so that the names follow the layout.

Every stage before the ECO stage gave files equal byte for byte to those of ``release-1`` (``5_repaired.odb`` of both levels). The final DEFs differ from those of ``release-1`` only in the names of the ECO stage's cells and nets (5 cells in the partition, 260 at the top): compared with the names taken out (``scripts/compare_layouts.py``), the components (master, place, orientation) and the nets (pins by master and place, and wiring) are equal.

::

  sfe_port   components equal: True 73813 73813   nets equal: True 36395 36395
  hekat_sfe  components equal: True 133659 133659 nets equal: True 52666 52666

Because the names changed, both levels of release 1.0 were signed off again on these layouts (``make signoff-1.0``, record ``release-2``).

Bus error
---------

The top's ECO stage once stopped with a bus error (record ``route-4``), which was not seen again. A bus error is what a process gets when a file that it has mapped is cut short by another, and in ``release-1`` a make invocation rewrote the top's DEF and GDS while a sign-off run read them. Make no longer rewrites a layout without a change of its sources, but the cause of that one stop was not established.
