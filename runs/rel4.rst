.. ============================================================================
.. rel4.rst : release 1.2 from a clean checkout
.. ============================================================================

============================================
Run rel4: Release 1.2 from a Clean Checkout
============================================

1. What was run
===============

Two fresh clones of commit 4dfde2b, each with an empty ``build/`` folder,
were built side by side on the same machine, each by one make call:

* ``make signoff`` in the first clone, from 18:42 to 20:25 UTC (103
  minutes): synthesis, the layouts of the three revisions, the whole
  sign-off command on each (without ``--record``), and the project's own
  checks of each revision after its sign-off.
* ``make release`` in the second clone, from 18:52 to 20:31 UTC (99
  minutes): the same layouts, and the sign-off command with ``--release``
  on each revision, base, ECO and metal-only in turn.

A first ``make release`` clone, started beside the first clone and the
sign-off run meco2, was stopped by hand during its base sign-off when the
three runs together left 5 GB of memory free. It was deleted, and the
second clone started from nothing once meco2 had ended.

The lock check is not applicable in a clone outside the project's working
folder ("not applicable: lock" in every verdict below); it passed in the
working folder on run meco2.

2. Result
=========

.. code-block:: text

   make signoff
   SIGNOFF PASS slope_t1: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS slope_t1_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF OPEN slope_t1_metal_eco (not signed off): 28 passed; open: goals; not applicable: lock, antenna, rebuilt, levels, faults
   (the project's equivalence run of the metal-only revision: INCONCLUSIVE, exit 2;
    its message is quoted in tools/README.rst, section 6)
   make: *** [Makefile:204: signoff] Error 2

   make release
   SIGNOFF PASS slope_t1: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS slope_t1_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF FAIL slope_t1_metal_eco (not signed off): 28 passed; failed: goals; not applicable: lock, antenna, rebuilt, levels, faults
   make: *** [Makefile:234: release-metal] Error 1

* ``make signoff``: every own check of the base and ECO revisions passed
  (``make own-checks``, ``make own-checks-eco``, the ECO revision's
  equivalence run among them: EQUIVALENT). On the metal-only revision
  every own check passed except its equivalence run, which runs last and
  ended INCONCLUSIVE, a listed miss (runs/meco2.rst, section 4); it ends the
  call with an error.
* ``make release``: the release bars pass on the base and ECO revisions.
  On the metal-only revision they fail only the two fence goals, which
  are open in signoff/pending with 'tool:' reasons and which nothing may
  leave open at a release. The call stops there, so the own checks that
  ``make release`` runs after the three release runs did not run in this
  clone; the first clone ran all of them.
* The metal-only layouts of both clones took the same 51 spares with the
  same connections as run meco2 (map reports equal), and every figure below
  equals that of runs r6, eco3 and meco2.

==================================  ===============  ===============  ===============
Figure                              base             ECO              metal-only
==================================  ===============  ===============  ===============
placed cells                        62,345           62,437           62,437
cells added / moved                 n/a              100 / 0          0 / 0
setup slack, func, SS               +121.0 ps        +120.9 ps        +123.2 ps
hold slack, worst mode and corner   +8.5 ps          +8.5 ps          +5.3 ps
clock slew at TT, worst clock pin   28.5 ps          28.5 ps          32.7 ps
power, workload, TT                 66.3 mW          66.3 mW          66.3 mW
mutants caught, all / control       96.7% / 100%     96.7% / 100%     96.7% / 100%
release bars                        PASS             PASS             FAIL (2 goals)
==================================  ===============  ===============  ===============

3. Open
=======

* ``slope_t1_metal_eco``: the two fence goals, which the sign-off command
  does not measure from an extra testbench ('tool:' rows); the fence
  testbench measures 6.40 decisions and 0.421 samples a cycle with the worst
  single lane fenced, against 6.0 and 0.3334.
* ``slope_t1_metal_eco``: the project's own equivalence run of the routed
  netlist against the patched RTL ends INCONCLUSIVE; the sign-off command's
  equiv and rtl checks pass.
* Not run: ``--record`` in the clones (runs/signoff.csv holds the records
  of runs r6, eco3 and meco2, whose figures these equal).
