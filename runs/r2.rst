.. ============================================================================
.. r2.rst : power grid joined layer by layer
.. ============================================================================

=====================================
Run r2: Power Grid Layer by Layer
=====================================

1. Cause
========

Sign-off of run r1 failed DRC on two rules, M6.W.2 (359 markers) and
V7.M7.EN.1 (63 markers), in 101 of the die's 504 windows:

.. code-block:: text

   rule/M6.W.2: 359 of 'Max. vertical width of M6 : 640nm' at (249.97, 27.88)
   rule/V7.M7.EN.1: 63 of 'Min. enclosure of V7 by M7 on at least two
   opposite sides : 11nm' at (249.97, 28.66)

The grid of r1 joined its 0.12 um M5 straps to the 1.6 um M8 straps by via
stacks through M6 and M7. Each stack leaves an M6 pad as tall as the M8 strap,
and M6 may be at most 640 nm wide across its direction.

2. Fix
======

``flow/pdn.tcl`` now joins each layer to the next one up: M5 straps as
before, M6 straps of 0.288 um at a 5.4 um pitch (the widths of ASAP7's stock
grid), M7 straps of 0.544 um at 10.8 um, and the M8 and M9 mesh as before.
The memory grids join their M5 straps to the core grid's M6.

3. Results
==========

Run r2 took the flow of commit 86c639e with this grid (commit 8705ae9), through GDS and through
the sign-off checks listed below (``--only``, its own folder). The table
compares it with r1.

=================================  ===============  ==========================
Figure                             r1               r2
=================================  ===============  ==========================
setup slack, func, SS (sign-off)   +134 ps          +128 ps
hold slack, func, FF (sign-off)    +2.4 ps          +2.6 ps
static IR drop, worst rail         0.91%            0.90%
DRC markers beyond stock rules     422              0 (101 of 504 windows)
global-route overflow              0                0
router violations                  0                0
placed cells (no fill, taps)       87,384           87,130
clk skew at port registers         19.5 ps          51.2 ps
clk insertion, mean / max          272 / 329 ps     267 / 354 ps
SLVT share                         1.85%            1.48%
channels: overflow, pin markers    0, 0             0, 0
scan shift, 16 chains              flushed         flushed
=================================  ===============  ==========================

.. code-block:: text

   PASS  placement, grid, macros, lvs, parasitics, electrical, slack,
         corners, routing, power, ir, clocks
   FAIL  drc          3 of 5 items passed
         fail pending/rule/M6.W.2: nothing fails under the pending row
         fail pending/rule/V7.M7.EN.1: nothing fails under the pending row
         note: the deck ran on 101 of the die's 504 windows
   SIGNOFF FAIL slope_t1 (not signed off): 12 passed; failed: drc

The only DRC failures are the two pending rows of r1, which no marker
supports any longer; they are removed. Sign-off's clocks check passes with
46.9 ps of port skew against its limit of 5% of the period. The checks of
the netlist and the bench (gatesim, equiv, rtl, crossings, structure, sdc,
constrained, exceptions, goals) were not rerun on r2; they passed on r1.

4. What follows
===============

The grid's DRC fault is gone, but the port registers' clock skew by the
project's check rose from 19.5 to 51.2 ps against the plan's 30 ps: one port
register's clock arrives at 310 ps against a mean of 267 ps. The M6 and M7
straps take tracks that the clock tree used in r1. The next run must bring
that register's leaf back into the port group's window, and then make a
whole sign-off run with ``--record``.
