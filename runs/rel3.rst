.. ============================================================================
.. rel3.rst : release sign-off of release 1.2
.. ============================================================================

============================================
Run rel3: Release 1.2 Sign-off
============================================

1. What was run
===============

The layouts of runs r6 and eco3 were made in the working checkout from the
layout inputs of commit 1273d6b, which later commits leave unchanged for
these two revisions. The sign-off command then ran with ``--release`` on
each of them, each into its own folder, by ``make release-base`` and ``make
release-eco``, the two side by side at ``-j 5``. A first ``make
release-base`` beside them and two other runs was stopped by the machine's
out-of-memory killer and was run again.

The release bars were not run on the metal-only revision. Its whole
sign-off (run meco1) leaves open the clock slew at four spare flip-flops and
the two fence goals that the sign-off command cannot measure, and the
release bars fail every open item.

Release 1.2 was not signed off from a clean checkout by one ``make signoff``
and one ``make release`` call. The session's time held the layouts, four
whole sign-off runs and two release runs, but not a rebuild of all three
revisions from a clean clone on top of them.

2. Result
=========

.. code-block:: text

   SIGNOFF PASS slope_t1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS slope_t1_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

=====================================  ===============  ===============
Figure                                 base, r6         ECO, eco3
=====================================  ===============  ===============
placed cells                           62,345           62,437
setup slack, func, SS                  +121.0 ps        +120.9 ps
hold slack, worst mode and corner      +8.5 ps          +8.5 ps
power, workload, TT                    66.3 mW          66.3 mW
mutants caught, all / control          96.7% / 100%     96.7% / 100%
record against runs/signoff.csv        within 2%        within 2%
=====================================  ===============  ===============

3. Not run or open
==================

* The release bars on ``slope_t1_metal_eco`` (see above).
* A rebuild of the three revisions from a clean clone.
* The project's equivalence run of the metal-only netlist against its RTL
  ends INCONCLUSIVE; the sign-off command's equiv and rtl checks passed on
  that revision (run meco1).
