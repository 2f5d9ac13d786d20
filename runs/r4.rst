.. ============================================================================
.. r4.rst : scan chains by clock leaf, base revision signed off
.. ============================================================================

==========================================
Run r4: Scan Chains by Clock Leaf
==========================================

1. Cause
========

After run r3, 2,479 of the 2,567 hold buffers still sat on scan inputs. A
timing pass over every scan path of r3 at FF gave 6,158 paths between
flip-flops on two different leaves of the clock tree out of 13,140, and all
1,694 buffered paths were among them. Their clock skew was as small as on one
leaf (between -8 and +8 ps), but the uncommon part of their clock paths is
longer, so the 5% derates take about 9 ps more of their hold slack. The
chains had been stitched by location after global placement, before the
tree existed, and crossed from leaf to leaf at random. The scan_en tree also
held one buffer for every 16 flip-flops (983 buffers).

2. Fix
======

``flow/scan_reorder.tcl`` runs once the tree is built, ahead of timing
repair. Each chain keeps its members, its scan ports, the pclk head and
lockup latch of chain 0 and its last flip-flop, and visits its flip-flops
leaf by leaf: the nearest leaf next, and the nearest flip-flop next within a
leaf. The chains now change leaf 737 times instead of 6,178. A scan_en leaf
buffer drives 32 flip-flops.

3. Results
==========

Run r4 used the flow of commit 0c20922 and the synthesis netlist of r2 and
r3. The whole sign-off ran on it with ``--record``.

.. code-block:: text

   SIGNOFF PASS slope_t1: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=================================  ===============  ==========================
Figure                             r3               r4
=================================  ===============  ==========================
placed cells (no fill, taps)       75,440           73,320
hold buffers                       2,567            869
  on scan inputs                   2,479            353
scan_en buffers                    983              519
clk port register skew (own)       9.5 ps           4.6 ps
clk mean insertion (own)           317.7 ps         306.6 ps
setup slack, func, SS              +100.6 ps        +100.3 ps
hold slack, func, FF               +8.0 ps          +6.8 ps
hold slack, shift, FF              +8.0 ps          +6.8 ps
wire length (sign-off)             493,531 um       489,339 um
static IR drop, worst rail         0.90%            0.90%
power, workload, TT                118.1 mW         118.4 mW
utilization                        60.0%            59.7%
global-route overflow              0                0
DRC and router violations          0                0
=================================  ===============  ==========================

Worst setup path, func, SS (sign-off):

.. code-block:: text

   Startpoint: g_lane[0].u_lane.u_coder_mr.stage0_ctx[1]$_DFFE_PP_
   Endpoint: g_lane[0].u_lane.u_coder_mr.interval_q[5]$_DFFE_PP_
                                           1.2580   data arrival time
                                           1.3583   data required time
                                           0.1003   slack (MET)

Worst hold path, func and shift, FF (sign-off, the same path in both modes):

.. code-block:: text

   Startpoint: scan_in[7] (input port clocked by clk)
   Endpoint: g_lane[0].u_lane.u_distortion.sp_result_q[11]$_DFFE_PP_ (SI)
                                           0.2049   data arrival time
                                           0.1981   data required time
                                           0.0068   slack (MET)

Worst paths into and out of a macro, from the layout tool's timing of the
routed database with the flow's parasitics (ps):

.. code-block:: text

   setup, SS, into a macro
   Startpoint: g_lane[1].u_lane.u_segment_writer.g_region[0].closed_length_q[3]$_DFFE_PP_
   Endpoint: g_lane[1].u_lane.u_segment_writer.u_segment.u_macro
              1116.1267   data arrival time
              1266.9156   data required time
               150.7889   slack (MET)

   setup, SS, out of a macro
   Startpoint: g_lane[1].u_lane.u_coef_buf1.u_macro
   Endpoint: g_lane[1].u_lane.u_modeler.next_window[0][4]$_DFFE_PP_
               841.7474   data arrival time
              1350.1858   data required time
               508.4384   slack (MET)

   hold, FF, into a macro
   Startpoint: g_lane[0].u_lane.u_modeler.turn_group[4]$_DFFE_PP_
   Endpoint: g_lane[0].u_lane.u_flags.u_macro
               214.3547   data arrival time
               196.7786   data required time
                17.5761   slack (MET)

Clock insertion and skew by the project's check (SS, extracted):

.. code-block:: text

   group                    pins    min ps   mean ps    max ps   skew ps
   clk port registers        531     301.4     303.5     306.0       4.6
   clk all registers       13375     240.0     306.6     313.6      73.7
   clk macro clock pins       22     240.0     248.8     253.3      13.4
   pclk APB registers         37     124.0     131.2     132.4       8.3

Of the 869 hold buffers, 868 are the delay cells HB1xp67 to HB4xp67 that r3
freed (700, 151, 12 and 5), and one is a BUFx2.

The own checks passed on r4: floorplan and scan rules, per-channel overflow
and SRAM-pin markers (0 and 0 in 10 channels), clocks, placed cells against
the corrected plan (73,320 against 73,600), the four-state reset check on the
RTL and on the routed netlist, and the scan shift simulation through all 16
chains with its failing copy. Every figure that includes a macro path rests
on the macros' typical-only views and is an estimate.
