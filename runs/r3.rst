.. ============================================================================
.. r3.rst : memories clocked early, hold margin derived
.. ============================================================================

======================================
Run r3: Memories Clocked Early
======================================

1. Cause
========

Run r2 placed 87,114 cells, 14,346 of them hold buffers. A table of the
layout-added cells by cause (``scripts/repair_causes.tcl``, which follows each
hold chain to the pin it ends on) showed where they were.

=====================================  ==========  ==========
Hold buffers of run r2 ending on       Chains      Buffers
=====================================  ==========  ==========
scan input (SI) of a flip-flop         10,177      10,947
macro input                            561         2,002
data input of a flip-flop              81          89
other logic                            452         1,308
=====================================  ==========  ==========

A scan path from a flip-flop's QN to its neighbour's SI had about 20 ps of
hold slack at FF, exactly the flow's hold margin of 20 ps, so nearly every
one took a buffer. The macro clock pins hung on buffers beside the register
leaves and arrived 298 to 354 ps against a register mean of 267 ps, so each
macro input needed its own 50 ps of hold plus the late clock. The same
buffers, fed from the leaves' parent nets over long wires, loaded those nets
and made one leaf of port registers 43 ps late (51.2 ps of skew).

2. Fix
======

The memory clock pins stay on the register tree and get a latency of -60 ps,
which the tree builder builds as skew and removes. The hold margin falls to
10 ps, and the hold delay cells HB1xp67 to HB4xp67 are freed. The
specification, section 5.1, derives the offset and the margin. Synthesis
with clock gating was tried first and inferred no gate, because every
register's enable includes its synchronous reset.

3. Results
==========

Run r3 used the flow of commit 8b49e31 and the synthesis netlist of r2.

=================================  ===============  ==========================
Figure                             r2               r3
=================================  ===============  ==========================
placed cells (no fill, taps)       87,114           75,424
hold buffers                       14,346           2,567
  on scan inputs                   10,947           2,479
  at macro inputs                  2,002            2
clk port register skew             51.2 ps          9.5 ps
clk mean insertion (own check)     267 ps           317.7 ps
macro clock pins, mean             306.5 ps         257.3 ps
setup slack, func, SS (sign-off)   +128 ps          +100.6 ps
hold slack, FF (sign-off)          +2.6 ps          +8.0 ps
static IR drop, worst rail         0.90%            0.90%
global-route overflow              0                0
=================================  ===============  ==========================

The whole sign-off ran on r3 with ``--record``. Every check passed but
record, which failed only because the open-items list still held its row:

.. code-block:: text

   FAIL  record       0 of 1 items passed
         fail pending/*: nothing fails under the pending row slope_t1:record: remove the row
   SIGNOFF FAIL slope_t1 (not signed off): 28 passed; failed: record

Worst setup path, func, SS:

.. code-block:: text

   Startpoint: g_lane[2].u_lane.u_coder_mr.ct_q[0]$_DFFE_PP_
   Endpoint: g_lane[2].u_lane.u_coder_mr.code_q[23]$_DFFE_PP_
                                           1.2656   data arrival time
                                           1.3662   data required time
                                           0.1006   slack (MET)

Worst hold path, func and shift, FF:

.. code-block:: text

   Startpoint: u_packer.intake_word_q[70]$_DFFE_PP_
   Endpoint: g_lane[2].u_lane.u_distortion.mr_acc_q[12]$_DFFE_PP_ (SI)
                                           0.2081   data arrival time
                                           0.2001   data required time
                                           0.0080   slack (MET)

The remaining 2,479 hold buffers on scan inputs all sit between flip-flops
on different leaves of the tree, which run r4 takes up. The own clock check
failed on r3 at the old insertion limit of 300 ps, which the offset moves to
about 320 ps (section 5.1); its limit is now 330 ps.
