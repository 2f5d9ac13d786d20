.. ============================================================================
.. rel1.rst : release sign-off of both revisions
.. ============================================================================

============================================
Run rel1: Release Sign-off of Both Revisions
============================================

1. What was run
===============

A clean clone, which had rebuilt both revisions from commit 53682de with
``make signoff`` (runs r4 and eco1), was brought to commit 96567dd, which adds
the ``release`` target and otherwise changes only documents, run records and
a comment of the model tests. ``make release`` then found the base layout
current, laid the ECO revision out again on it, and ran the sign-off command
with ``--release`` on each revision, each into its own folder. The ECO
layout came out byte for byte as before (the same DEF, netlist and SPEF as
eco1).

Nothing was open: signoff/pending has no row, and the configuration lists no
fault and no extra bench.

2. Base revision ``slope_t1``
=============================

.. code-block:: text

   signoff 1.6d: slope_t1 (block, asap7)
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  grid         7 of 7 items passed
   PASS  crossings    6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  macros       15 of 15 items passed
   PASS  bench        13 of 13 items passed
   PASS  power        4 of 4 items passed
   PASS  rtl          6 of 6 items passed
   PASS  routing      6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed
   SIGNOFF PASS slope_t1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those of r4: setup +100.3 ps, hold +6.8 ps, 118.4 mW,
68,722 synthesis cells, die 47,097 um2. The whole run took 48 minutes at
``-j 6``.

3. ECO revision ``slope_t1_eco``
================================

.. code-block:: text

   signoff 1.6d: slope_t1_eco (block, asap7)
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  crossings    6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  rtl          6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  macros       15 of 15 items passed
   PASS  power        4 of 4 items passed
   PASS  coverage     3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed
   SIGNOFF PASS slope_t1_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures equal those of eco1: setup +100.3 ps, hold +8.8 ps, 118.4 mW,
68,483 synthesis cells, 109 cells added and none moved. The whole run took
49 minutes at ``-j 6``.

4. Not checked
==============

The notes of both runs are those of r4 and eco1: the macros have typical-only
timing views and no layout, so macro paths, power and IR drop are estimates;
the kit has no LVS deck, so the GDS's wiring was traced to the cells' pins and
no device was extracted; equivalence compares with ``scan_en`` low, and the
scan chains are checked by the project's scan shift simulation.
