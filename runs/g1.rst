.. ============================================================================
.. g1.rst : trial of the 1050 MHz grade
.. ============================================================================

==========================================
Run g1: Trial of the 1050 MHz Grade
==========================================

1. What was run
===============

The grade ``slope_t1_1050`` synthesized and laid out at 0.952 ns with scan
flip-flops, clock gates, 5% OCV and the block's uncertainty, with the
loader left to the placer as in the block:

.. code-block:: text

   make grade-final GRADE_BUILD=build/grade_trial GRADE_TRIAL=1    (commit 588e2d5)

``GRADE_TRIAL=1`` leaves out only the loader region of
``grade/post_macro_place.tcl``; every other input is that of run g2. The
layout took 2 minutes 54 seconds with 4 threads. Its figures come from the
flow's own reports, ``make grade-classes``, the clock check and the channel
check on its build folder; the sign-off command was not run on it.

Before this trial, two layouts of the grade, one from the working tree
before commit b5bb1ac (without the loader region) and one of commit b5bb1ac
(with it), both with pins placed by the pin placer and the metal-only
revision's RTL unchanged, met setup in the flow (+32.0 and +42.3 ps), and a
sign-off run of the second (stopped after 20 of its checks) failed two: the frozen check (313 pins and 274 pin-order changes against
the routed base revision) and the bench (run ``slice_events``: "coef_ready
rose before the configuration could be reloaded"; see run g2, section 2).
Commit 588e2d5 fixed both, and this trial was run again on it.

2. Path classes
===============

Setup endpoints of ``clk`` by class (specification, section 11.3): the
number below 0 ps, the number below 100 ps, and the worst slack where a
class has an endpoint within 100 ps. Placement figures use ideal clocks;
the tree figures the built tree with placement parasitics; the routed
figures the final SPEF at SS.

===============  ===================  ===================  ===================
Class            tree built, before   tree built, after    routed, SS
                 repair               repair
===============  ===================  ===================  ===================
MQ state loop    239 / 611, -183.2    0 / 623, +38.8       0 / 1,692, +30.4
context gates    2 / 12, -47.2        0 / 28, +74.9        0 / 146, +59.4
segment inputs   0 / 9, +54.5         0 / 14, +66.4        0 / 14, +49.8
other macros     0 / 0                0 / 0                0 / 0
strm_ready       0 / 147, +44.8       0 / 231, +15.6       0 / 277, +30.9
coefficient      0 / 0                0 / 0                0 / 0
port
other            220 / 817, -116.4    0 / 58, +32.0        0 / 55, +52.2
===============  ===================  ===================  ===================

* Synthesis: 57,235 cells, 13,528 of them registers; its own estimate
  missed 952 ps by 8 ps, on ``u_packer.queue_q[125]`` to ``strm_dist[23]``.
* Placement (ideal clocks, both modes): worst setup +70.5 ps at
  ``g_lane[0].u_lane.u_distortion.sp_column_q[8]``; worst hold -8.1 ps,
  before any hold repair.
* The worst endpoints before the repair were in the MQ coders
  (``g_lane[0].u_lane.u_coder_sp.phase_q[1]``, -183.2 ps) and the context
  modeler (``g_lane[0].u_lane.u_modeler.front_pos[5]``, -116.4 ps); the
  lane clock gate enable ``g_lane[0].u_lane.u_clock_gate.u_icg/ENA`` was at
  -47.2 ps. The flow's repair on the built tree closed all of them.
* Routed (flow report): worst setup +31.9 ps; the path-class run gives
  +30.4 ps on the coders' state loop.

3. Key paths, clocks and cells
==============================

Key paths (``make grade-classes``; setup at SS, hold at FF, func):

.. code-block:: text

   setup, SS, into a macro            closed_length_q[2] -> lane 1 segment buffer       +49.8 ps
   setup, SS, out of a macro          lane 0 coefficient buffer 0 -> next_window[1][5]  +374.7 ps
   setup, SS, memory gate enable      closed_length_q[4] -> lane 0 segment buffer gate  +143.0 ps
   setup, SS, coder context gate      u_coder_cu.stage0_ctx[0] -> clockgate$_448         +59.4 ps
   setup, SS, other gate enable       strm_ready -> clockgate$_24 (packer)               +41.0 ps
   setup, SS, out_ready gate enable   u_segment_writer.ready_q[0] -> clockgate$_98      +181.3 ps
   hold, FF, into a macro             u_loader.load_data_q[61] -> lane 0 coef. buffer 0  +15.3 ps
   hold, FF, out of a macro           lane 2 flag array -> stage_ps_cu[0][1]            +135.3 ps
   hold, FF, memory gate enable       u_modeler.front_pos[3] -> lane 2 flag read gate   +135.5 ps
   hold, FF, coder context gate       u_coder_mr.stage0_ctx[1] -> clockgate$_683         +66.4 ps
   hold, FF, other gate enable        ns_land_row_q[0] -> clockgate$_770                 +57.3 ps
   hold, FF, out_ready gate enable    u_segment_writer.ready_q[2] -> clockgate$_356      +59.7 ps

Clock insertion and skew by the project's clock check (SS, extracted):

.. code-block:: text

   group                    pins    min ps   mean ps    max ps   skew ps
   clk port registers        403     340.7     345.2     349.8       9.2
   clk all registers       13495     227.3     348.0     360.3     133.0
   clk macro clock pins       22     278.6     287.2     294.0      15.4
   pclk APB registers         42     108.4     109.6     110.5       2.0
   SLVT share: 1300 of 63040 placed cells, 2.06%
   smallest macro offset: 54.0 ps ahead of the clk registers' mean

The channel check passed (0 overflow and 0 SRAM-pin markers in each of the
10 channels).

The loader's 421 cells settled at 45.9, 116.4 um (middle 90% within x 29 to
140 and y 82 to 143 um), in lane 0's north channel and along the top edge
of the middle band towards lane 2, about 90 um from the coefficient pins.
The coefficient inputs had +246.8 ps of setup slack and ``coef_ready``
+173.2 ps.

4. Layout picture
=================

.. image:: layout_1050_g1.png
   :width: 580

The loader (light blue) lies along the top of lane 0's north channel and
the top edge of the middle band; 28 spare islands (560 cells).

5. Outcome
==========

Every class met once the flow had repaired the built tree, so no class
called for an RTL change. The grade's layout (run g2) adds the loader
region at the west end of the middle band, from the data flow
(specification, section 11.6).
