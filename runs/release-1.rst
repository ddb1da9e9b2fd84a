Release 1.0
===========

Run ``release-1``: a clean clone of commit 8a802cf with an empty build folder, on which ``make signoff``, then ``signoff run --release`` at both levels, ``make views``, ``make check-views``, ``make check-views-bad`` and ``make bist-sim`` were run. Commit 8a802cf holds the layout scripts of c7b7c52 (run ``route-4``) and the sign-off configuration and figures of ``signoff-3``. The commits after it change only documents and run records.

A first attempt on a clean clone of commit bb464f8 passed ``make signoff`` at both levels (``record`` included) and the partition's ``signoff run --release``. Its ``make views`` then started to synthesize nothing but to place and route both levels again. The content stamps that pattern rules name had been deleted by make as intermediate files, because two ``.SECONDARY`` rules with prerequisites in ``flow/flow.mk`` turned off the global one. Commit 8a802cf removes them, and the attempt was stopped and made again from it.

``make signoff`` synthesized, placed and routed both levels from the sources, ran sign-off on each level and then the project's own checks, in 63 minutes with a CI run beside it on the machine. Both levels passed, including ``record``, which compares the run's figures with ``runs/signoff.csv``:

::

  SIGNOFF PASS sfe_port: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS hekat_sfe: 31 passed; not applicable: frozen, rebuilt, faults
  PASS  record       24 of 24 items passed
  PASS  record       25 of 25 items passed
  make signoff exit 0

Then ``signoff run --release`` ran at both levels, and ``make views``, ``make check-views``, ``make check-views-bad`` and ``make bist-sim`` beside them:

::

  SIGNOFF PASS sfe_port: 30 passed; not applicable: frozen, rebuilt, levels, faults      (--release)
  SIGNOFF PASS hekat_sfe: 31 passed; not applicable: frozen, rebuilt, faults             (--release)
  views exit 0
  PASS memory BIST: STATUS 0x00000af0, BIST_RESULT 0x00000000, all 16 SRAMs               (slow and fast delays)
  FATAL: tests/bist/hekat_sfe_bist_tb.sv:237: FAIL memory BIST: STATUS 0x000002f0 (passed 0), BIST_RESULT 0x00008421
  bist exit 0

Two make invocations after the first redid the layout although no source had changed: the own checks' sub-make of ``make signoff``, and ``make views``. Each placed and routed both levels again from the floorplan, with the same result, before it went on. The stamps of the sources kept their dates, and a ``make views`` on a copy of the build after these runs redid nothing, so the rule that made the stage databases look out of date in those two runs was not found. Because ``make views`` rewrote the top's DEF and GDS while the top's ``--release`` run was reading them, that run was made again alone afterwards on the unchanged build, and the verdict above is that of the second run (the first also passed).

Every figure of the sign-off reports equals that of ``signoff-3`` but the RTL simulation time, and the partition's final layout is the same file as in ``route-4``. The top's differs in the names of six cells that the ECO's last round added, which it numbered in another order. Their masters, places and wires are the same.

The figures of the release are those of ``signoff-3`` in the README's table, the power and drop in Hekat-SFE power and supply grid at peak load, the views' read-back in record ``views-2`` and the BIST runs in record ``bist-2``. What is still open is listed in the README.
