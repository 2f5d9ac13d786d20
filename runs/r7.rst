.. ============================================================================
.. r7.rst : the reload and fence-cut mends laid out on the four levels
.. ============================================================================

==============================================================
Runs r7, eco4, meco4 and g3: The Reload and Fence-Cut Mends
==============================================================

1. What was run
===============

Two defects of the RTL were mended on every level that carries them, and
each level was laid out again and signed off with ``--record``:

* Reload after a core reset (every level). The APB side now starts a
  transfer only while it sees the core out of reset (``core_up_q`` through
  its own ``sync_2ff``), and a toggle carries ``hold_valid_q``, so the core
  takes no configuration from a transfer started before its release
  (interface specification, section 4; specification, section 5.2).
* A header that cuts a block in a fenced lane (metal-only revision and
  grade). The block is dropped at once, its lane frees the buffer, and the
  header waits for a lane that is free and not fenced (specification,
  sections 3.3 and 10.2).

=======  =========================================================  ========
Run      Level and layout                                           Commit
=======  =========================================================  ========
r7       ``slope_t1``: new layout of the mended RTL                 d34441f
eco4     ``slope_t1_eco``: the ECO script on the database of r7     d34441f
meco4    ``slope_t1_metal_eco``: LANE_FENCE and the cut, wired to   e82959b
         100 spares of the database of eco4
g3       ``slope_t1_1050``: new layout of the grade, pins of r7     d34441f
=======  =========================================================  ========

.. code-block:: text

   make final eco-final metal-map metal-final grade-final     about 9 min, 4 threads each
   signoff run signoff/slope_t1.toml -D flow=build/flow -j 6 --record
   signoff run signoff/slope_t1_eco.toml -D base=... -D flow=build/eco/flow -j 6 --record
   signoff run signoff/slope_t1_metal_eco.toml -D base=... -D flow=build/metal_eco/flow -j 6 --record
   signoff run signoff/slope_t1_1050.toml -D base=... -D flow=build/grade/flow -j 6 --record

2. Tests of the two defects
===========================

``tests/reload/core_reset_tb.sv`` steps the release of ``rst_n`` against
``pclk`` and against each source of a transfer (``make test-reset-reload``).
``tests/fence/fence_cut_tb.sv`` cuts a block in a fenced lane, with one lane
and with every lane fenced (``make test-fence-cut``). Both were written from
the interface specification, ran first on the RTL of release 1.3, and now
pass on the mended RTL; both fail on copies without the mend.

=================  ===========================  ================================
Run                Release 1.3 RTL              Mended RTL
=================  ===========================  ================================
core_reset         fails on base, ECO, metal    passes on the four levels
ctrl_write         fails on the four levels     passes on the four levels
apb_reset          fails on the four levels     passes on the four levels
apb_reset_race     fails on base, ECO, metal    passes on the four levels
cut_fenced         fails on metal and grade     passes on metal and grade
cut_all_fenced     fails on metal and grade     passes on metal and grade
=================  ===========================  ================================

On the RTL of release 1.3, in the first run of ``ctrl_write``:

.. code-block:: text

   try 2: ... coef_ready 1 10 clk cycles after rst_n rose, before a reload
   asked for after the release could arrive

and in ``apb_reset_race`` a first block coded with the CTRL value that the
APB reset had cleared, on the base revision:

.. code-block:: text

   tag 1: BLOCK record 000f (BYPASS 0, SLICE_CAUSAL 0), expected 100f for CTRL 3

and ``200f`` on the ECO and metal-only revisions.
In ``cut_fenced`` on the metal-only RTL of release 1.3:

.. code-block:: text

   ERROR at 6203.217 ns: LANE_BUSY still shows lane 1 1078 ns after the header cut its block
   ERROR at 6303.814 ns: block 2 (tag 222) went to lane 1, which was fenced for it (lanes 1)

The two cut runs were first written into the fence testbench. Sign-off's
lock check failed on that file, which is locked, so they moved to a bench
of their own and the fence testbench is as it was.

3. The base layout
==================

Each line is one layout of the mended netlist, judged at sign-off or by the
flow's final report and a count of the routed cells.

==================================  ==========  =============  ==========================
Layout                              Placed      Setup (flow)   Verdict
==================================  ==========  =============  ==========================
outline sized from the netlist      under goal  +125.3 ps      die 45,214 um2, over 45,205
outline frozen (4,897 x 620)        62,755      +80.9 ps       over 62,500 placed cells
  hold margin 8 ps, 6 ps            62,655,     n/a            over the goal
                                    62,651
  ``-max_skew`` 40 ps, 25 ps        62,773,     +80.9, +85.3   over the goal
                                    64,418
  global-route hold margin 5, 3 ps  62,763,     +81.8, +82.1   over the goal
                                    62,766
  leaf clusters of at most 30 um    63,029      n/a            over the goal
  leaf clusters of at most 20       62,302      +117.5 ps      taken (run r7)
  sinks
  the same, pins at r6's places     62,789      n/a            13 router violations
==================================  ==========  =============  ==========================

The outline had been sized from each netlist. The mended one took one site
more (264.49 um of core), and the die went over the goal of release 1.2, so
the outline is now held at release 1.1's size. The next layout went over
the placed-cell goal by 255: 2,182 hold buffers against 1,551 in r6 (run r6
itself, laid out again on this machine from its commit, gave 1,551 again),
842 of them on scan inputs between neighbours of a chain and 559 on paths
of a flip-flop through one inverter into the next. The tree had 1,747
buffers against 1,919. Smaller hold margins, a skew bound and a smaller
margin at global route saved at most 120 cells; the repair at global route
kept adding hold buffers after it had met its margin. Leaf clusters of at
most 20 sinks gave a tree of 1,719 buffers, 1,740 hold buffers and 37 ps
more setup slack, and stand in ``tools/tools.mk`` for the base revision and
the grade.

With the new placement the pin placer put 215 of 323 pins elsewhere than
in r6. Pins frozen at r6's places gave a layout over the cell goal with
13 router violations at the pins of lane 1's flag memory, so the pins stay
the placer's own, and the grade takes them (``make grade-pins``).

4. The metal-only layout
========================

The first map, with each gate at the register that it feeds, missed setup
by 184.8 ps at the flow's final report on the first base layout: the chain
from a shadow-bank flip-flop through ``fence_hit`` and ``loader_enable`` into
the loader crossed seven islands on x1 spares, from a bank whose clock
comes late through two buffers. Gates of the fence test taken by the bank
gave +66.4 ps there. On the next base layout the same map missed by 72.6
ps, and by 83.7 ps with the OR of ``loader_enable`` also at the bank. The
map that stands takes the bank's island for the ``fence_hit`` gates before
any other part of the fix, puts ``loader_enable`` at the centre of
``cfg_enable``'s loads, and carries the chain out of the bank through a
spare buffer: -11.4 ps without that buffer, +71.4 ps with it, and +89.8 ps
on the layout of r7 before the reset gate of section 6. It uses 100 of the 460 spares; 0 cells are added,
moved or resized (specification, section 10.5).

5. The grade
============

A sign-off run of the grade's earlier layout, beside the first base
layout, passed every check but the frozen one: 215 pins and 206 pin-order
changes against the new base. With the new pins and the tree builder's
default clusters the router left ten violations at the pins of lane 1's
flag memory, and with the block's clusters of at most 20 sinks it routed
clean (run g3).

6. Sign-off
===========

Each level's whole sign-off run, with ``--record``:

===================================  ==========  ==========  ==========  ==========
Figure                               r7          eco4        meco4       g3
===================================  ==========  ==========  ==========  ==========
verdict                              PASS        PASS        PASS        PASS
setup, func, SS                      +122.3 ps   +122.3 ps   +106.5 ps   +49.7 ps
hold, func and shift, SS             +25.3 ps    +25.3 ps    +19.7 ps    +22.9 ps
hold, func and shift, FF             +8.4 ps     +8.4 ps     +5.8 ps     +7.4 ps
placed cells                         62,284      62,378      62,378      64,104
power, workload, TT                  66.0 mW     66.0 mW     66.0 mW     76.8 mW
static IR drop, worst rail           0.55%       0.55%       0.55%       0.64%
clock slew at TT                     32.3 ps     32.3 ps     35.9 ps     38.6 ps
ECO cells added / moved              n/a         100 / 0     0 / 0       n/a
mutants caught, all / control        29 / 20     29 / 20     29 / 20     29 / 20
===================================  ==========  ==========  ==========  ==========

The worst setup path of r7, eco4 and g3 runs from ``strm_ready`` into the
packer's queue (g3: +49.7 ps, under the port's 560 ps budget). The one
mutant that survives on each level is the equivalent one of every release
(bit 1 of ``plane_gap`` ahead of ``>= 4``). The project's own checks pass
on each level: channels (0 overflow in 10), clocks (clk port skew 14.8,
14.8, 15.4 and 21.5 ps; mean clk insertion 372.0, 372.1, 372.4 and 363.5
ps), spares (23 islands on r7, 24 on g3), cell count, the four-state reset
check and the scan flush of all 16 chains (837 to 838, 837 to 840, 837 to
848 and 838 to 839 flip-flops).

The metal-only revision's first sign-off run on the final base failed the
rtl check: five registers' next states differed from the RTL. The cut's
terms reach ``load_done_q`` and ``count_sync_error_q`` through OR gates
ahead of their D pins, and those registers reset synchronously, so the cut
came through during ``rst``. The next map took the cut through one more
spare, an AO21 as an AND with ``~rst`` (commit 1148cab); its sign-off run
passed the rtl check and failed the electrical one, with 352 ps of slew at
SS at seven loads of the cut (limit 320 ps), since that x1 gate now drove
the cut's long wires. The map of run meco4 holds the header off by ``rst``
beside the header registers and leaves the wires to the AND2 of the bank's
island (commit e82959b): +41.9 ps at the flow's final report.

7. Not run or not met
=====================

* ``make signoff`` and ``make release`` were not run from a clean checkout
  for these layouts; the four sign-off runs and the project's checks ran
  in one working tree.
* The pins moved against release 1.3 (215 of 323), so the hand-off views
  are not pin-compatible with 1.3's.
* The project's own equivalence runs (``make eco-equiv``, ``make
  metal-equiv``) were not run on these layouts; sign-off's equiv and rtl
  checks passed on each level.
* The two benches of the mends are own benches beside the locked top
  testbench; only the cut bench is in a sign-off configuration, as an extra
  bench of the metal-only revision and the grade, where it counts for
  coverage and mutants.
* The rows of r7, eco4 and g3 in ``runs/signoff.csv`` were written by their
  ``--record`` runs, lost from the working tree by a mistaken checkout of
  that file, and written again from each run's ``report.json`` at the six
  significant digits that ``--record`` writes; the rows of meco4 are its
  run's own.
* Several sign-off runs were stopped once a fault had been found or a
  layout that they read had been replaced. One such stop also ended the
  first CI run of commit 1148cab in its metal-only bench, and CI passed on
  the second run of that commit.
