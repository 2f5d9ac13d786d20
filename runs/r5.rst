.. ============================================================================
.. r5.rst : register resets and clock gates, release 1.1
.. ============================================================================

==========================================
Run r5: Register Resets and Clock Gates
==========================================

1. Cause
========

Run r4 placed 73,320 cells against the mission's estimate of about 48,000,
and the power check of its release layout gave 118.4 mW. Every register had a
synchronous reset, so synthesis could take no enable as a clock gate: each of
the 13,508 registers cost a scan flip-flop, an inverter and an AO32, and
every register and memory of a working lane was clocked on every cycle. Of
the 118.4 mW, 53.9 mW was the macro views' clock-pin energy, charged on every
edge whether a macro was enabled or not, and 14.8 mW the register clock pins.

2. Fix
======

The specification (section 8) gives the rule and the census. 11,132 register
bits lose a reset that the function does not need and load under their own
enables, which synthesis turns into 1,032 ICGx2 gates for 10,680 bits. Each
memory is clocked through a gate in its wrapper that opens only on an
access. The scan flow ties every inferred gate's test enable to ``scan_en``
through a tree of its own, and the scan_en tree buffers are put back at the
centre of their loads after global placement, where a leaf buffer had
drifted to its driver in a trial layout and left 41 scan enables with
0.41 ns of slew. The outline was derived again from the new netlist.

3. Results
==========

Run r5 laid out the RTL and flow scripts of commit fa423e7 in a clean clone, and
the whole sign-off ran on it with ``--record``.

.. code-block:: text

   SIGNOFF PASS slope_t1: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The table compares it with run r4 (release 1.0). Sign-off gives the power,
slacks, cells, area and drop; the project's scripts give the repair causes,
the clock figures and the overflow.

=================================  ===============  ==========================
Figure                             r4 (1.0)         r5 (1.1)
=================================  ===============  ==========================
registers                          13,508           13,508
  with a reset (census bits)       13,508           2,263
  behind a synthesis gate          0                10,680
clock gates (RTL, synthesis)       6, 0             28, 1,032
synthesis cells                    68,740           56,222
placed cells (sign-off)            73,320           61,496
  clock tree                       698              1,567
  hold buffers                     869              1,595
  setup buffers                    2,408            1,253
  scan_en trees                    519              601
power, workload, TT                118.4 mW         65.6 mW
  macros                           92.9 mW          51.8 mW
  sequential                       14.8 mW          5.5 mW
  clock                            7.6 mW           5.9 mW
  combinational                    3.1 mW           2.5 mW
die area                           47,097 um2       45,204 um2
utilization                        59.7%            59.8%
setup slack, func, SS              +100.3 ps        +104.8 ps
hold slack, func and shift, SS     +20.5 ps         +15.0 ps
hold slack, func and shift, FF     +6.8 ps          +2.9 ps
static IR drop, worst rail         0.90%            0.55%
clk mean insertion (own)           306.6 ps         352.2 ps
clk port register skew (own)       4.6 ps           16.2 ps
smallest macro offset (own)        53.3 ps          50.6 ps
global-route overflow              0                0 in 10 channels
DRC and router violations          0                0
=================================  ===============  ==========================

Worst setup path, func, SS (sign-off), in the MQ coder's state loop:

.. code-block:: text

   Startpoint: g_lane[0].u_lane.u_coder_sp.ct_q[2]$_DFFE_PP_
   Endpoint: g_lane[0].u_lane.u_coder_sp.ct_q[1]$_DFFE_PP_
                                           1.3061   data arrival time
                                           1.4109   data required time
                                           0.1048   slack (MET)

Worst hold path, func and shift, FF (sign-off, the same path in both modes):

.. code-block:: text

   Startpoint: scan_in[15] (input port clocked by clk)
   Endpoint: g_lane[3].u_lane.u_coder_mr.code_q[23]$_DFFE_PP_
                                           0.2261   data arrival time
                                           0.2232   data required time
                                           0.0029   slack (MET)

Worst paths into and out of the gated macros and into the gate enables, from
``scripts/key_paths.tcl`` on the routed database with the flow's parasitics
(setup at SS in func, hold at FF in func; shift gives the same hold paths):

.. code-block:: text

   setup, SS, into a macro            closed_length_q[2] -> lane 3 segment buffer      +134.9 ps
   setup, SS, out of a macro          lane 0 coefficient buffer 1 -> next_window[1][5]  +543.5 ps
   setup, SS, memory gate enable      closed_length_q[4] -> lane 0 segment buffer gate  +293.4 ps
   setup, SS, coder context gate      u_coder_mr.stage0_ctx[2] -> clockgate$_194         +89.8 ps
   setup, SS, other gate enable       strm_ready -> clockgate$_23 (packer queue)        +122.8 ps
   setup, SS, out_ready gate enable   u_segment_writer.ready_q[1] -> clockgate$_109     +414.8 ps
   hold, FF, into a macro             u_modeler.turn_group[3] -> lane 0 flag array       +16.9 ps
   hold, FF, out of a macro           lane 3 flag array -> stage_ps_cu[3][5]            +139.6 ps
   hold, FF, memory gate enable       u_modeler.front_pos[3] -> lane 2 flag read gate   +129.3 ps
   hold, FF, coder context gate       u_coder_cu.stage0_ctx[1] -> clockgate$_458         +70.2 ps
   hold, FF, other gate enable        u_loader.load_done_q[2] -> clockgate$_323          +47.9 ps

Clock insertion and skew by the project's check (SS, extracted):

.. code-block:: text

   group                    pins    min ps   mean ps    max ps   skew ps
   clk port registers        403     335.4     346.7     351.6      16.2
   clk all registers       13375     287.6     352.2     364.4      76.9
   clk macro clock pins       22     285.6     296.1     301.6      16.1
   pclk APB registers         37     100.7     101.2     101.6       0.9
   smallest macro offset: 50.6 ps ahead of the clk registers' mean

4. Notes
========

The mean insertion rose from 306.6 to 352.2 ps, because every register's
clock now passes its bank's gate and one more level of buffers; the
specification (section 5.1) plans it at 350 ps, and the project's clock check
holds it to 385 ps. A trial layout of the same RTL before the scan_en fix had
a mean of 325.4 ps, so the figure moves by some 25 ps with small changes of
placement. Hold at FF inside the block fell from +6.8 to +2.9 ps, on a scan
path into a coder register; the layout repairs hold to a margin of 10 ps by
its own timing, which sits 7 ps above sign-off's.

The own checks passed on r5: floorplan and scan rules, per-channel overflow
and SRAM-pin markers (0 and 0 in 10 channels), clocks, placed cells against
the plan (61,496 against 61,500), the four-state reset check on the RTL and
on the routed netlist, and the scan shift simulation through all 16 chains,
which passes every inferred gate in shift, with its failing copy. The
equivalence of the synthesized netlist with the RTL, with the clock gates,
was proved by the project's job before layout. Mutants: 29 of the 30 drawn
are caught; number 24 of this draw inverts bit 1 of a bit-plane gap ahead of
``>= 4``, the same equivalent mutant that survived in release 1.0 (number 28
of that draw).

Not checked: every figure that includes a macro path, and power and IR drop,
rest on the macros' typical-only views and are estimates. The power of the
workload has no glitch power, because its activity comes from a run without
cell delays.
