.. ============================================================================
.. rel6.rst : release 1.3 from a clean checkout
.. ============================================================================

==============================================
Run rel6: Release 1.3 from a Clean Checkout
==============================================

1. What was run
===============

Fresh clones of the project, each beside the locked limits and testbench
as the project's own checkout is, and each with an empty ``build/``
folder, were built on the same machine (15 cores, 47 GB), each by one make
call:

* ``make signoff`` in a clone of commit 693cd71, from 04:42 to 07:04 UTC
  (142 minutes): synthesis, the layouts of the three revisions and of the
  grade, the whole sign-off command on each of the four levels (without
  ``--record``), and the project's own checks of each after its sign-off.
* ``make release`` in a second clone of commit 693cd71, started seven
  minutes later, from 04:49 to 07:33 UTC (163 minutes, side by side with
  the first): the same layouts, the sign-off command with ``--release`` on
  the four levels in turn, then the own checks of the four. It ended with
  exit 2 (section 2).
* ``make release`` in a clone of commit 626c7f6, which fixes the fault that
  stopped the second clone, from 07:41 to 09:58 UTC (136
  minutes, alone on the machine but for the CI run of section 5, which ran
  beside its first 13 minutes).

Between 693cd71 and 626c7f6 only the recipe of ``make own-checks-grade``
changed (section 2), so the ``make signoff`` call of 693cd71 stands for
the release commit and was not repeated.

2. The fault in the first ``make release``
==========================================

All four sign-off verdicts of the first ``make release`` passed, with the
release bars (section 3). Its last pass, the own checks of the four levels
in one make call, failed the grade's spare cell check:

.. code-block:: text

   spares: 27 islands, 540 spare cells, 20 per island, 0 used
   spares: dont_touch flags of 520 cells and 26 tie nets read
   FAIL: spare_26_and2_0 is missing from the dont_touch flags
   ...                                  (20 cells and the tie net spare_26_lo)
   spares: failures 21

The grade has 27 islands, the base revision 26. Both levels wrote their
dont_touch flags to one file, ``build/spares/base_flags.txt``. In ``make
release`` the base revision's own checks rewrote that file after the
grade's layout had ended, and the grade's check then took it as up to
date and read the base revision's 26 islands against its own 27. In ``make
signoff`` the grade's own checks follow its layout, so the file was
written again from the grade's database (540 cells and 27 tie nets read)
and the check passed.

Commit 626c7f6 gives the grade's flags a folder of their own
(``build/grade/spares``). In the second clone, with that change, ``make
own-checks-grade`` ran again and passed ("spares: dont_touch flags of 540
cells and 27 tie nets read", "spares: PASS") in the first minutes of the
clone of 626c7f6.

3. Result
=========

.. code-block:: text

   make signoff, commit 693cd71                               (exit 0)
   SIGNOFF PASS slope_t1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS slope_t1_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS slope_t1_metal_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS slope_t1_1050: 30 passed; not applicable: antenna, rebuilt, levels, faults

   make release, commit 693cd71                               (exit 2, grade's spare check)
   SIGNOFF PASS slope_t1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS slope_t1_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS slope_t1_metal_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS slope_t1_1050: 30 passed; not applicable: antenna, rebuilt, levels, faults

   make release, commit 626c7f6                               (exit 0)
   SIGNOFF PASS slope_t1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS slope_t1_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS slope_t1_metal_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS slope_t1_1050: 30 passed; not applicable: antenna, rebuilt, levels, faults

* The lock check ran and passed in every verdict, and the record check
  compared each level's figures with runs/signoff.csv and passed (19, 19,
  21 and 21 items). On the grade this is the first record check: run g2
  wrote its figures with ``--record``, where the record check is not
  applicable, so the grade counts 30 passed checks here and 29 on g2.
* ``make signoff``: after each sign-off the project's own checks ran and
  passed (``make own-checks``, ``own-checks-eco``, ``own-checks-metal``,
  ``own-checks-grade``): the four-state reset check of each RTL and final
  netlist, the channel check, clk port skew, the cell count, the spare cell
  check, the frozen-layout check of the ECO revision, the wiring comparison
  of the metal-only revision, the floorplan check of the grade against the
  routed base revision, and the flush of all 16 scan chains on each level
  ("SCAN PASS: 16 chains flushed over 2048 cycles") with the broken chain
  seen to fail.
* ``make release``: the release bars pass on all four levels, with coverage
  and mutants from each design's own bench alone. In the clone of 626c7f6
  the own checks of the four levels then ran and passed, the grade's spare
  check with its own flags ("dont_touch flags of 540 cells and 27 tie nets
  read").
* Neither call ran the project's own equivalence runs (``make eco-equiv``,
  ``make metal-equiv``); sign-off's equiv and rtl checks passed on every
  level.

4. Figures
==========

Sign-off's figures of the ``make signoff`` clone, from each level's
report; every figure of both ``make release`` clones equals them except the
simulator's run times (compared figure by figure in the four reports of
each clone).

==================================  ===============  ===============  ===============  ===============
Figure                              base (r6)        ECO (eco3)       metal-only       grade (g2)
                                                                      (meco3)
==================================  ===============  ===============  ===============  ===============
period, clk                         1.111 ns         1.111 ns         1.111 ns         0.952 ns
synthesized cells                   56,222           56,586           56,511           57,217
placed cells                        62,345           62,437           62,437           64,086
cells added / moved                 n/a              100 / 0          0 / 0            n/a (new layout)
setup slack, func, SS               +121.0 ps        +120.9 ps        +123.2 ps        +31.6 ps
hold slack, worst mode and corner   +8.5 ps          +8.5 ps          +5.3 ps          +8.9 ps
clock slew at TT, worst clock pin   28.5 ps          28.5 ps          32.7 ps          41.3 ps
power, workload, TT                 66.3 mW          66.3 mW          66.3 mW          76.8 mW
static IR drop, worst rail          0.55%            0.55%            0.55%            0.64%
wire length                         443,415 um       447,189 um       451,295 um       469,365 um
decisions / samples a cycle         8.5519 / 0.563   8.5519 / 0.563   8.5519 / 0.563   8.5519 / 0.563
fenced decisions / samples a cycle  n/a              n/a              6.4012 / 0.4214  6.4012 / 0.4214
coverage, lines / branches          99.1% / 98.0%    99.1% / 98.0%    99.1% / 98.0%    99.1% / 98.0%
mutants caught, all / control       96.7% / 100%     96.7% / 100%     96.7% / 100%     96.7% / 100%
die                                 45,204 um2       45,204 um2       45,204 um2       45,204 um2
release bars                        PASS             PASS             PASS             PASS
==================================  ===============  ===============  ===============  ===============

Every figure equals that of the run named in its column's head, to the
digits recorded in runs/signoff.csv where the record check compares them
(period, cells, slacks, power, wire length, bench figures, die) and to the
digits of that run's record for the others (runs/r6.rst, eco3.rst,
meco3.rst, g2.rst). The grade's "cells added / moved" that the sign-off
report counts against the base revision (6,659 / 57,425) mean only that
it is a new layout in the base's die.

5. CI
=====

The CI script (``.ci/run``, which runs ``make ci``) passed on commit 626c7f6
in a clean clone with an empty HOME, in 753 s (12.6 minutes), while the
``make release`` clone of 626c7f6 ran beside it: model tests, the lock,
design, bench, coverage and mutant checks of the base revision, the ECO and
metal-only revisions' benches, the grade's lock, design and bench (twelve
runs on its RTL), the fence testbench and its failing cases, the bench's
reload run at 0.952 ns failing on the metal-only RTL and passing on the
grade's, synthesis, placement with scan insertion and the floorplan check
and its failing cases, early
sign-off, the four-state reset check, the equivalence of the placed
netlist with the RTL, and the failing cases of the spare check and the
wiring comparison. It passed again, with the same steps, on commit f38d575
(release 1.3) in a clean clone with an empty HOME, alone on the machine, in
765 s (12.8 minutes).

6. Open
=======

* The project's own equivalence run of the routed metal-only netlist ended
  INCONCLUSIVE on run meco2 and was not run again; no own equivalence run
  of the grade's netlists was made. Both stay listed weaknesses; sign-off's
  equiv and rtl checks passed on every level.
* The equivalent mutant of every release survives on each level.
* Not run: ``make signoff`` on commit 626c7f6, whose change from 693cd71
  is the folder of the grade's spare flags alone (section 2).
* Not run: ``--record`` in the clones (runs/signoff.csv holds the records
  of runs r6, eco3, meco3 and g2, which the record check compared).
