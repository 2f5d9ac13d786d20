.. ============================================================================
.. rel2.rst : release sign-off of both revisions, release 1.1
.. ============================================================================

============================================
Run rel2: Release 1.1 Sign-off
============================================

1. What was run
===============

The clean clone that laid out runs r5 and eco2 was brought to commit
a0bebe4, whose layout inputs (RTL, constraints, flow and ECO scripts) equal
those of the two runs; the commits between changed only documents, run
records, the cell check's plan figure and one script that reports paths. The
final and ECO stages then found both layouts current and wrote their reports
and GDS again. The sign-off command ran with ``--release`` on each revision,
each into its own folder, the two side by side (the commands of
``make release``, at ``-j 6`` and ``-j 5``).

Nothing was open: signoff/pending has no row, and the configuration lists no
fault and no extra bench.

2. Base revision ``slope_t1``
=============================

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  grid         7 of 7 items passed
   PASS  crossings    6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  macros       15 of 15 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  bench        13 of 13 items passed
   PASS  coverage     3 of 3 items passed
   PASS  power        4 of 4 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed
   SIGNOFF PASS slope_t1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those of r5: setup +104.8 ps, hold +2.9 ps at FF,
65.6 mW, 56,222 synthesis cells, 61,496 placed cells, die 45,204 um2. The
run took 44 minutes.

3. ECO revision ``slope_t1_eco``
================================

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  frozen       7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  crossings    6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  routing      6 of 6 items passed
   PASS  macros       15 of 15 items passed
   PASS  power        4 of 4 items passed
   PASS  coverage     3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed
   SIGNOFF PASS slope_t1_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures equal those of eco2: 102 cells added and none moved, setup
+104.8 ps, hold +3.5 ps at FF, 65.6 mW, 61,590 placed cells. The run took
53 minutes.

4. CI
=====

The CI script (``.ci/run``, which runs ``make ci``) passed on commit a0bebe4
in a clean clone with an empty HOME, in 19 minutes: model tests, the lock,
design, bench, coverage and mutant checks, the ECO revision's bench,
synthesis, placement with the floorplan and scan checks and their failing
case, early sign-off, the four-state reset check and the equivalence of the
placed netlist with the RTL.
