Release 1.1
===========

Run ``release-2``: a clean clone of commit 4b97cdf with an empty build folder, on which ``make signoff`` ran, then ``signoff run --release`` on both ECO configurations and ``make eco-views`` beside them. ``make signoff`` synthesized, placed and routed release 1.0, applied the ECO of ``eco/err_count.patch`` (record ``eco-1``), signed off ``sfe_port_eco`` and then ``hekat_sfe_eco``, ran the project's checks on the ECO'd layouts, and ran the antenna check on the merged top GDS of both releases beside them.

Sign-off
--------

::

  SIGNOFF PASS sfe_port_eco: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS hekat_sfe_eco: 32 passed; not applicable: rebuilt, faults
  make signoff exit 0      (53 minutes, with a CI dry run beside it)
  PASS  frozen       10 of 10 items passed      (partition: clock_tree with the 4 listed new sinks)
  PASS  record       (both levels, against the figures of eco-1)
  SIGNOFF PASS sfe_port_eco: 31 passed; not applicable: rebuilt, levels, faults       (--release)
  SIGNOFF PASS hekat_sfe_eco: 32 passed; not applicable: rebuilt, faults              (--release)

Every figure equals that of ``eco-1``: partition setup +0.116 ns and hold +0.098 ns, 37.78 mW, drop 0.0379% and 0.0381%; top setup +0.180 ns and hold +0.053 ns, 209.36 mW, drop 0.2566% and 0.2918%. The partition's mutant run now kills every control mutant (100%): the check ``ready_ignores_init`` kills the mutant of the link state machine that survived in ``eco-1``. The two survivors of release 1.0 (``u_sched.account`` and a descriptor of ``u_txbuf`` never reset) remain and change no output.

The release 1.0 layouts that this build made are byte for byte those of the build of commit 2729d78 (record ``make-1``), on which ``make signoff-1.0`` gave SIGNOFF PASS at both levels, ``record`` included, and passed every project check:

::

  SIGNOFF PASS sfe_port: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS hekat_sfe: 31 passed; not applicable: frozen, rebuilt, faults
  make signoff-1.0 exit 0

The ECO'd partition's DEF of this build also equals that of ``eco-1``'s build.

Project checks on the ECO'd layouts
-----------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - route gate (``make check-route-gate``)
     - every session of both levels passes, no item pending
   * - flat timing across the hierarchy
     - setup and hold met in both modes at the slow and fast corners with both netlists and their parasitics (29 checks each, 0 failed); worst hold +0.051 ns
   * - clock figures, clock slew
     - SRAM leads 0.953 to 1.350 ns ahead of their input registers (at least 0.9 ns); boundary skew between top and partition registers -0.100 to +0.058 ns (at most 0.3 ns); no clock-path slew limit in the constraints
   * - current density (``make check-current-density``, sign-off's segment currents)
     - top 26.4% of the DC limit at peak and 33.0% at 1.25 times peak (VSS Metal1), partition 11.1% and 13.8%; see below
   * - four-state, scan shift, equivalence (``make checks``)
     - control outputs known in every checked cycle; every chain shifts (partition chain 1 with 1,241 registers); EQUIVALENT with the patched RTL at both levels
   * - memory BIST on the final netlists
     - STATUS 0xAF0, BIST_RESULT 0, all 16 SRAMs, with the slow and the fast delays; the run with stuck bits names the four forced SRAMs (0x8421)
   * - antennas, merged top GDS
     - release 1.0 and release 1.1: no item over 220, none standing; the spoiled case fails as it must
   * - each check's spoiled input
     - fails as it must

The checks of ``make signoff`` ran beside the ECO's sign-off runs, and the current-density check read the flow's own segment currents, because sign-off's were not yet written: top 18.5% and partition 16.4% at peak. It was run again on the same build once sign-off had finished (``make ECO=err_count check-current-density``), on sign-off's currents, with the figures in the table. Commit 7d1adb5 makes ``make signoff`` run the checks after both sign-off runs.

The partition's mutant run killed every control mutant. The top's run left one control mutant alive, which its release 1.0 run had not drawn: ``sfe_retry.sv`` line 188, ``~link_clear`` stuck at 1 in the logic of ``u_port2.u_retry.lookup_valid``. The bars are met (100% and 95%), but no bench check kills it yet.

Views
-----

``make eco-views`` wrote the hand-off views of release 1.1 (the partition's from the ECO'd layout) into ``build/eco/err_count/handoff`` and read them back: every read-back check passed (LEF, Liberty against flat timing at three corners, standalone SDC against each mode's own), and every spoiled view failed as it must (``views exit 0``).

Not checked
-----------

The top's sign-off leaves out the kit's extra DRC rules, as in release 1.0. The antenna check does not judge the rules with a diode (Ant.e, Ant.f), which its stricter deck cannot fire (record ``antenna-1``).
