.. ============================================================================
.. rel5.rst : release 1.2.1 from a clean checkout
.. ============================================================================

==============================================
Run rel5: Release 1.2.1 from a Clean Checkout
==============================================

1. What was run
===============

Two fresh clones of commit 6828f36, each beside the locked limits and
testbench as the project's own checkout is, and each with an empty
``build/`` folder, were built side by side on the same machine, each by one
make call:

* ``make signoff`` in the first clone, from 23:57 to 01:26 UTC (89
  minutes): synthesis, the layouts of the three revisions, the whole
  sign-off command on each (without ``--record``), and the project's own
  checks of each revision after its sign-off.
* ``make release`` in the second clone, started ten minutes later, from
  00:07 to 01:50 UTC (103 minutes): the same layouts, the sign-off command
  with ``--release`` on base, ECO and metal-only in turn, then the own
  checks of the three revisions.

A first pair of clones, of commit af36ee4, was started before run meco3
had written the two fence figures into runs/signoff.csv. Its ``make
signoff`` passed every check of the base and ECO revisions and 29 of the
metal-only revision, and failed that revision's record check: "2 figures
are not in runs/signoff.csv (--record writes them):
bench_fenced_decisions_per_cycle, bench_fenced_samples_per_cycle". Its
``make release`` clone was stopped and both were deleted; commit 6828f36
adds the record of run meco3, and the pair above was started from it.

2. Result
=========

.. code-block:: text

   make signoff                                           (exit 0)
   SIGNOFF PASS slope_t1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS slope_t1_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS slope_t1_metal_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

   make release                                           (exit 0)
   SIGNOFF PASS slope_t1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS slope_t1_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS slope_t1_metal_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

* The lock check ran and passed in every verdict (it was not applicable
  in the clones of run rel4), and the record check compared each
  revision's figures with runs/signoff.csv and passed (19, 19 and 21
  items).
* ``make signoff``: after each sign-off the project's own checks ran and
  passed (``make own-checks``, ``make own-checks-eco``, ``make
  own-checks-metal``): among them the four-state reset check of each final
  netlist, the channel check, clk port skew, the cell count, the spare
  cell check, the frozen-layout check of the ECO revision, the wiring
  comparison of the metal-only revision, and the flush of all 16 scan
  chains on each revision ("SCAN PASS: 16 chains flushed over 2048
  cycles") with the broken chain seen to fail.
* ``make release``: the release bars pass on all three revisions, with
  coverage and mutants from each design's own bench alone, and the own
  checks of the three revisions ran after them and passed.
* Neither call ran the project's own equivalence runs (``make eco-equiv``,
  ``make metal-equiv``); sign-off's equiv and rtl checks passed on every
  revision.

==================================  ===============  ===============  ===============
Figure                              base (r6)        ECO (eco3)       metal-only
                                                                      (meco3)
==================================  ===============  ===============  ===============
placed cells                        62,345           62,437           62,437
cells added / moved                 n/a              100 / 0          0 / 0
setup slack, func, SS               +121.0 ps        +120.9 ps        +123.2 ps
hold slack, worst mode and corner   +8.5 ps          +8.5 ps          +5.3 ps
clock slew at TT, worst clock pin   28.5 ps          28.5 ps          32.7 ps
power, workload, TT                 66.3 mW          66.3 mW          66.3 mW
wire length                         443,415 um       447,189 um       451,295 um
decisions / samples a cycle         8.5519 / 0.563   8.5519 / 0.563   8.5519 / 0.563
fenced decisions / samples a cycle  n/a              n/a              6.4012 / 0.4214
coverage, lines / branches          99.1% / 98.0%    99.1% / 98.0%    99.1% / 98.0%
mutants caught, all / control       96.7% / 100%     96.7% / 100%     96.7% / 100%
release bars                        PASS             PASS             PASS
==================================  ===============  ===============  ===============

Every figure of both clones equals that of the run named in its column's
head, to the digits recorded in runs/signoff.csv (the record check).

3. Open
=======

* The project's own equivalence run of the routed metal-only netlist ended
  INCONCLUSIVE on run meco2 and was not run again; it stays a listed
  weakness of that run (specification, section 10.3).
* The equivalent mutant of every release survives on each revision.
* Not run: ``--record`` in the clones (runs/signoff.csv holds the records
  of runs r6, eco3 and meco3, which the record check compared).
