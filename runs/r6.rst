.. ============================================================================
.. r6.rst : base layout of release 1.2 with spare cells
.. ============================================================================

==========================================
Run r6: Spare Cells in the Base Layers
==========================================

1. Change
=========

Run r6 is release 1.1 with the spare cells of specification section 9: 26
islands of 20 tied-off cells, created after global placement by
``flow/spares.tcl``, with the spare flip-flops clocked from ``clk`` leaves
once the tree is built (``flow/spare_clocks.tcl``). The RTL, constraints,
floorplan and every other layout setting are those of run r5. The layout
inputs are those of commit 1273d6b.

Five trial layouts came before r6, each read at the routed database. Their
findings led to the flow of r6:

* The first layout left every spare flip-flop's CLK open, because the
  stage skipped every pin of the CLOCK type before it looked for CLK. The
  spare cell check found it.
* The first island points kept 6 um from the macros, but their cells spread
  about 3.5 um around the point, so 112 cells of 11 islands stood inside the
  6 um rule. Two islands were placed over the top edge of the core. Rule 4
  now holds for the whole island, inside the core.
* The reach was measured at global placement, before rule 5 moved the
  islands, and 87 registers were 45 to 51 um from an island once routed. The
  reach is now measured after the move, to 42 um.
* Spares joined to ``clk`` before the tree took 2,433 hold buffers and gave
  63,270 placed cells. Joined after the tree to the nearest ungated leaves,
  three or four a leaf, they made those leaves late: the clk port skew was
  42 to 86 ps in four layouts, against the limit of 30 ps. They now join the
  leaf with the nearest sink among the leaves that clock no port register
  and no macro, gated leaves included, one spare a leaf.
* The first mix of 24 cells gave 62,426 placed cells, which left the ECO
  revision no room under the goal of 62,500. The mix of 20 cells gave 62,345.

2. Sign-off
===========

The whole sign-off command passed on the routed design, with ``--record``:

.. code-block:: text

   SIGNOFF PASS slope_t1: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The table compares it with run r5 (release 1.1). Sign-off gives the power,
slacks, cells, area and drop. The project's scripts give the cells by kind,
the clock figures and the overflow.

=================================  ===============  ===============
Figure                             r5 (1.1)         r6 (1.2)
=================================  ===============  ===============
placed cells (sign-off)            61,496           62,345
  spare cells                      0                520
  clock tree                       1,567            1,918
  hold buffers                     1,595            1,551
  setup buffers                    1,253            1,230
cell area                          9,725.2 um2      9,843.9 um2
  spare cells                      0                72.4 um2
power, workload, TT                65.6 mW          66.3 mW
  clock                            5.9 mW           6.5 mW
  leakage                          n/a              2.42 mW
die area                           45,204 um2       45,204 um2
utilization                        59.8%            60.1%
setup slack, func, SS              +104.8 ps        +121.0 ps
hold slack, func and shift, SS     +15.0 ps         +25.7 ps
hold slack, func and shift, FF     +2.9 ps          +8.5 ps
static IR drop, worst rail         0.55%            0.55%
clk mean insertion (own)           352.2 ps         368.4 ps
clk port register skew (own)       16.2 ps          13.7 ps
smallest macro offset (own)        50.6 ps          47.7 ps
global-route overflow              0 in 10          0 in 10 channels
DRC and router violations          0                0
=================================  ===============  ===============

The spare cells' leakage is 0.34 uW at TT by the libraries' state average,
0.014% of the block's 2.42 mW. The clock tree grew by 351 buffers, because
the islands take room where the tree builder had clustered sinks, and
placement differs from r5 in every unit. Trial layouts of the same inputs
with small changes to the islands gave 1,576 to 1,918 tree buffers and
1,551 to 2,265 hold buffers, so the tree and the hold repair vary by some
hundreds of cells with placement.

Worst setup path, func, SS (sign-off), a port path under its 560 ps budget:

.. code-block:: text

   Startpoint: strm_ready (input port clocked by clk)
   Endpoint: u_packer.queue_count_q[1]$_DFF_P_
                                           1.3771   data required time
                                          -1.2561   data arrival time
                                           0.1210   slack (MET)

Worst hold path, func and shift, FF (sign-off, the same path in both modes):

.. code-block:: text

   Startpoint: g_lane[0].u_lane.u_modeler.next_refined[1]$_DFFE_PP_
   Endpoint: g_lane[0].u_lane.u_modeler.mid_window[3][4]$_DFFE_PP_
                                           0.0085   slack (MET)

Clock insertion and skew by the project's check (SS, extracted):

.. code-block:: text

   group                    pins    min ps   mean ps    max ps   skew ps
   clk port registers        403     360.8     368.4     374.5      13.7
   clk all registers       13479     245.9     367.9     378.7     132.8
   clk macro clock pins       22     306.6     310.2     320.2      13.6
   pclk APB registers         37     110.0     112.9     113.3       3.3
   smallest macro offset: 47.7 ps ahead of the clk registers' mean

The spare cell check on the routed layout:

.. code-block:: text

   spares: 26 islands, 520 spare cells, 20 per island, 0 used
   spares: farthest register g_lane\[0\].u_lane.u_coder_sp.context_state\[11\]\[3\]$_DFFE_PP_, 41.3 um from island 17 (limit 45 um)
   spares: nearest macro 6.28 um from spare_25_sdfh_3 (g_lane\[3\].u_lane.u_coef_buf1.u_macro, halo 6 um)
   spares: PASS

3. Notes
========

The own checks passed on r6 (``make own-checks``): four-state reset check
on the RTL and the routed netlist, per-channel overflow and SRAM-pin markers
(0 and 0 in 10 channels, each channel with a global-route cell at full use
and none over it), clocks, floorplan and scan rules (13,394 design scan
flip-flops in 16 chains of 837 to 838, 104 spare flip-flops outside them),
placed cells against the plan, the spare cell check, and the scan shift
through all 16 chains, which fails as it must with one flip-flop bypassed.

The clk registers' arrivals now spread from 245.9 to 378.7 ps, against 287.6
to 364.4 ps in r5. The earliest registers were not traced to their leaves.
Sign-off's hold and setup slacks include them, and the port registers, whose
arrival the port budgets count from, spread by 13.7 ps only. The mean
insertion of 368.4 ps is within the project's bound of 385 ps and above the
plan's 350 ps.

Not checked on r6: the spare cells' use in a fix, which the metal-only
revision shows (run meco1), and any silicon behaviour.
