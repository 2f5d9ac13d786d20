.. ============================================================================
.. g2.rst : layout and sign-off of the 1050 MHz grade
.. ============================================================================

=============================================
Run g2: The 1050 MHz Grade Signed Off
=============================================

1. What was run
===============

The grade ``slope_t1_1050`` at commit 588e2d5: the metal-only revision's
function with the grade's patch, synthesized and laid out at 0.952 ns in
the base revision's die, with every pin at the base's place and the loader
region at the west end of the middle band (specification, section 11):

.. code-block:: text

   make grade-final                                          2 min 51 s, 4 threads
   signoff run signoff/slope_t1_1050.toml -D base=build/flow/results/asap7/slope_t1/base \
     -D flow=build/grade/flow -j 6 --record                  32 min 28 s

The base revision's routed design is that of run r6.

2. The two faults found on the way
==================================

Two layouts of the grade came before this one (run g1, section 1). A
sign-off run of the second found two faults, which commit 588e2d5 fixed:

* Bench, run ``slice_events``, on the RTL at 0.952 ns:

  .. code-block:: text

     63466: long core reset, SLICE_CAUSAL restored by the reload
     core reset 2 at cycle 64114, 3 blocks in flight
     ERROR at 61322.128 ns: coef_ready rose before the configuration could be reloaded
     BENCH FAIL (7 errors)

  A transfer started by the APB side during the long core reset reached
  the core in its first cycles after the release and loaded it before it
  had asked. The fix is the grade's one RTL change (specification, section
  11.4). The coverage check failed on the same run. On the changed RTL all
  twelve runs of the bench and the nine of the fence testbench passed at
  0.952 and 1.111 ns before the layout was made again.
* Frozen check against the routed base revision: 313 pin changes and 274
  pin-order changes, because the pin placer had placed the grade's pins
  from its own placement. Every pin now takes the base's place
  (``grade/base_pins.tcl``).

The other 18 checks of that run passed, among them slack, corners,
electrical, equiv and power.

3. Sign-off
===========

The whole sign-off command passed, with ``--record`` (32 minutes, -j 6):

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        7 of 7 items passed
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS slope_t1_1050: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Goals (sign-off's goals check):

.. code-block:: text

   bench_decisions_per_cycle          8.5519 (at least 6)
   bench_samples_per_cycle            0.563 (at least 0.3334)
   bench_fenced_decisions_per_cycle   6.4012 (at least 6)
   bench_fenced_samples_per_cycle     0.4214 (at least 0.3334)
   die_area_um2                       45204 (at most 45205)
   placed_cells                       64086 (at most 65000)
   power_mw                           76.792 (at most 93)

Worst setup path, func, SS (sign-off), the MQ coder's state loop:

.. code-block:: text

   Startpoint: g_lane[1].u_lane.u_coder_mr.stage0_ctx[1]$_DFFE_PP_
   Endpoint: g_lane[1].u_lane.u_coder_mr.interval_q[6]$_DFFE_PP_
                                           1.2270   data required time
                                          -1.1954   data arrival time
                                           0.0316   slack (MET)

Worst hold path, func and shift, FF (sign-off, the same path in both
modes):

.. code-block:: text

   Startpoint: g_lane[0].u_lane.u_modeler.next_ps_cu[0]$_DFFE_PP_
   Endpoint: g_lane[0].u_lane.u_modeler.late_ps_sp[2]$_DFFE_PP_
                                           0.0089   slack (MET)

No check failed on the routed design, so no ECO stage on the routed
database was run.

The mutants check: 29 of 30 caught and 20 of 20 control mutants; the
survivor is the equivalent mutant of every release (bit 1 of
``plane_gap`` inverted ahead of ``>= 4``, in ``context_modeler.sv``). The
gatesim check ran all twelve runs, the fenced run among them, on the
synthesized and the final netlists from four starts each.

4. Figures
==========

Sign-off's figures, against run r6 (base revision) and run meco3
(metal-only revision, whose function the grade has):

==================================  ===============  ===============  ===============
Figure                              r6 (900 MHz)     meco3 (900 MHz)  g2 (1050 MHz)
==================================  ===============  ===============  ===============
setup slack, func, SS               +121.0 ps        +123.2 ps        +31.6 ps
hold slack, worst mode and corner   +8.5 ps          +5.3 ps          +8.9 ps
synthesized cells (sign-off)        56,222           56,511           57,217
placed cells                        62,345           62,437           64,086
cell area                           9,843.9 um2      9,853.5 um2      9,977.6 um2
wire length                         443,415 um       451,295 um       469,365 um
power, workload, TT                 66.3 mW          66.3 mW          76.8 mW
static IR drop, worst rail          0.55%            0.55%            0.64%
clock slew at TT, worst clock pin   28.5 ps          32.7 ps          41.3 ps
clk port register skew (sign-off)   n/a              n/a              13.0 ps
decisions / samples a cycle         8.5519 / 0.563   8.5519 / 0.563   8.5519 / 0.563
fenced decisions / samples          n/a              6.4012 / 0.4214  6.4012 / 0.4214
coverage, lines / branches          99.1% / 98.0%    99.1% / 98.0%    99.1% / 98.0%
mutants caught, all / control       96.7% / 100%     96.7% / 100%     96.7% / 100%
die                                 45,204 um2       45,204 um2       45,204 um2
==================================  ===============  ===============  ===============

Power rose by 10.5 mW over r6, 16%, with the clock (7/6 of r6's 66.3 mW is
77.4 mW); the macros' share, 60.1 mW, follows from their Liberty views and
the power the limits give them. Leakage is 2.42 mW at TT. The project's
own checks passed on the routed grade: the clock check (port skew 26.7 ps
by its own measure, macros at least 50.7 ps ahead, SLVT 2.49% of cells),
the channel check (0 overflow and 0 SRAM-pin markers in each of the 10
channels), the spare cell check (27 islands, 540 cells), the placed-cell
check, the floorplan check with every macro at the routed base's place,
the four-state reset check on the RTL and the routed netlist, and the scan
shift through all 16 chains.

5. Path classes, key paths and clocks
=====================================

Setup endpoints of ``clk`` by class, in ps (specification, section 11.3):
endpoints below 0 ps and the worst slack where a class has an endpoint
within 100 ps.

================  =====================  =====================  ==============
Class             tree built, before     tree built, after      routed, SS
                  repair                 repair
================  =====================  =====================  ==============
MQ state loop     858, -273.0            0, +12.3               0, +21.3
context gates     8, -150.5              0, +24.0               0, +38.9
segment inputs    0, +14.5               0, +16.9               0, +46.6
other macros      0, +33.9               0, over 100            0, over 100
strm_ready        0, +33.5               0, +24.3               0, +33.2
coefficient port  0, over 100            0, over 100            0, over 100
other             1,289, -236.2          0, +21.4               0, +29.7
================  =====================  =====================  ==============

Key paths (``make grade-classes``; setup at SS, hold at FF, func):

.. code-block:: text

   setup, SS, into a macro            closed_length_q[9] -> lane 2 segment buffer       +46.6 ps
   setup, SS, out of a macro          lane 1 coefficient buffer 0 -> next_window[3][4]  +363.3 ps
   setup, SS, memory gate enable      closed_length_q[7] -> lane 0 segment buffer gate  +122.7 ps
   setup, SS, coder context gate      u_coder_cu.stage0_ctx[0] -> clockgate$_698         +38.9 ps
   setup, SS, other gate enable       strm_ready -> clockgate$_24 (packer)               +39.4 ps
   setup, SS, out_ready gate enable   u_segment_writer.ready_q[0] -> clockgate$_343     +232.4 ps
   hold, FF, into a macro             u_modeler.turn_group[2] -> lane 0 flag array       +16.0 ps
   hold, FF, out of a macro           lane 1 flag array -> stage_ps_cu[0][3]            +140.7 ps
   hold, FF, memory gate enable       u_modeler.front_pos[3] -> lane 2 flag read gate   +135.7 ps
   hold, FF, coder context gate       u_coder_sp.stage0_ctx[1] -> clockgate$_419         +63.9 ps
   hold, FF, other gate enable        u_queue_mr.write_sel[0] -> clockgate$_717          +47.9 ps
   hold, FF, out_ready gate enable    u_segment_writer.ready_q[0] -> clockgate$_581      +52.4 ps

Clock insertion and skew by the project's clock check (SS, extracted):

.. code-block:: text

   group                    pins    min ps   mean ps    max ps   skew ps
   clk port registers        403     319.2     337.7     345.9      26.7
   clk all registers       13491     207.2     339.1     353.3     146.1
   clk macro clock pins       22     269.8     278.6     288.4      18.6
   pclk APB registers         42     171.8     172.7     173.2       1.3
   SLVT share: 1591 of 63942 placed cells, 2.49%
   smallest macro offset: 50.7 ps ahead of the clk registers' mean

The clk port registers spread by 26.7 ps, within the 30 ps limit but twice
the 9.2 ps of the trial g1: with the loader region, the coefficient port's
registers stand at the west end of the middle band and the stream port's
at the east end, on leaves of the tree that lie 230 um apart.

Cells that layout added, by cause (``make grade-classes``,
``scripts/repair_causes.tcl``), against run r6:

==============================  ==========  ==========
Cause                           r6          g2
==============================  ==========  ==========
logic and spare cells           56,769      57,334
setup buffers                   1,230       1,962
hold buffers                    1,551       1,746
clock tree                      1,919       1,832
scan enable tree                601         601
port buffers                    269         279
rebuilt logic (remapped)        0           252
slew buffers                    5           79
lockup latch                    1           1
==============================  ==========  ==========

The grade places 1,741 cells more than r6 (64,086 against 62,345), by
cause:

* logic cells, spares among them: 565 more (57,334 against 56,769), 20 of
  them spare cells (27 islands against 26). At synthesis, the metal-only
  function adds 289 cells to the base's at 900 MHz (56,529 against 56,240
  by the synthesis estimate), and the shorter clock with the grade's three
  new registers 706 more (57,235 at 0.952 ns);
* setup repair: 732 more buffers (1,962 against 1,230), 252 cones of logic
  rebuilt and 74 more slew buffers;
* hold buffers: 195 more (1,746 against 1,551);
* port buffers: 10 more; clock tree buffers: 87 fewer.

6. Layout picture
=================

.. image:: layout_1050.png
   :width: 580

The loader (light blue) in its region at the west end of the middle band,
beside the coefficient pins; 27 spare islands (540 cells).
runs/congestion_1050.png shows the global-route usage: no gcell over
capacity.
