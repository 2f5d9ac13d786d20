.. ============================================================================
.. meco1.rst : metal-only ECO LANE_FENCE on run eco3
.. ============================================================================

==========================================
Run meco1: LANE_FENCE in Metal Alone
==========================================

1. Change
=========

The revision ``slope_t1_metal_eco`` adds LANE_FENCE (specification, section
10) to the routed database of run eco3 by connections to spare cells alone.
The fix is mapped by ``eco/metal_map.py`` from ``eco/slope_t1_metal_eco_fix.py``
and made by ``eco/metal_layout.tcl``, which destroys the wires of the touched
nets only and routes them again on M2 to M7. Its inputs are those of commit
a21faf4.

Four layouts of the fix were made. The second is run meco1.

1. Commit 98ba793, the shadow bank on the shadow gate. Sign-off failed on
   two counts. ``pwdata[7:4]`` had been unread, so the flow had put no port
   buffer behind them, and the new gates met the ports directly (electrical,
   port buffers). The four shadow flip-flops, 60 um from the shadow gate,
   loaded that ICGx2 with 21.4 fF; its edge slowed to 137 ps at SS, and hold
   failed at the scan inputs of ``shadow_q[1]`` (-27.4 ps at SS in shift,
   -11.0 ps at FF) and ``shadow_q[2]`` (-11.4 and -5.6 ps).
2. Commit 34a8487, run meco1: a spare buffer as the port buffer of each of
   ``pwdata[7:4]``, the shadow bank clocked through the spare BUFx2 beside
   the shadow gate, and the two hold delay cells of island 15 in front of
   the first shadow flip-flop's scan input, which the buffer made later than
   the ``shadow_q[0]`` feeding it (-6.9 ps by the layout's estimate without
   them). Sign-off failed only the clock slew at the four shadow spares,
   90 ps at TT against 60.
3. Commit 0769eb0: the shadow bank on the spares beside its gate, and the
   CTRL and hold banks on the free-running ``pclk`` leaf nearest their
   islands, the CTRL bank with its gate's enable as the select of an AO22.
   Sign-off passed timing and clocks but failed the data slew at 14 pins
   (425 ps at SS against 320): the banks lay up to 115 um apart, and x1
   spares drove the wires between them.
4. The second layout with the shadow bank on the free-running ``clk`` leaf
   nearest its island and the gate's enable as a select built from NOR2 and
   AO21 spares. The layout's own timing showed setup missed by 77 ps through
   gates taken from far islands, so it was not signed off and not committed.

The run record keeps layout 2, whose only miss is the clock slew, as the
revision's state (commit a21faf4).

The map and the layout gave the figures below
(``build/metal_eco/metal_report.txt``).

====================================  =========================================
Figure                                Value
====================================  =========================================
spares used                           50 of 520, in islands 14, 15, 16, 18,
                                      19, 21 and 25
nets touched                          96 (46 with changed connections, 50 new)
nets rerouted                         42 (the rest were new)
cells added, moved or resized         0
router violations                     0
layers changed                        V1 to M7 (M1, V7, M8, M9, power grid and
                                      fill unchanged)
scan chains                           837 to 848, all 16 flushed
====================================  =========================================

2. Sign-off
===========

The whole sign-off command ran with ``--record``. Every failure is on the
pending list, so the verdict is open, not passed:

.. code-block:: text

   OPEN  clocks       14 of 16 items passed
           fail slew/func/TT: 90.003 ps (at most 60), spare_15_sdfh_1/CLK; 4 of 13618 pins over
           fail slew/shift/TT: 90.003 ps (at most 60), spare_15_sdfh_1/CLK; 4 of 13618 pins over
   OPEN  goals        8 of 10 items passed
   SIGNOFF OPEN slope_t1_metal_eco (not signed off): 27 passed; open: clocks, goals; not applicable: antenna, rebuilt, levels, faults, record

The frozen check passed on all five kept items against eco3 (base layers,
ports, pins, pin order, outline), with 0 cells added, moved, removed or
resized.

==================================  ===============  ===============
Figure                              eco3 (start)     meco1
==================================  ===============  ===============
placed cells                        62,437           62,437
cells added / moved (frozen)        n/a              0 / 0
power, workload, TT                 66.3 mW          66.3 mW
setup slack, func, SS               +120.9 ps        +121.0 ps
hold slack, func and shift, SS      +25.7 ps         +16.1 ps
hold slack, func and shift, FF      +8.5 ps          +4.9 ps
static IR drop, worst rail          0.55%            0.55%
clk port register skew (own)        13.7 ps          13.8 ps
pclk APB register skew (own)        3.3 ps           17.6 ps
clk registers, latest (own)         378.7 ps         456.9 ps
global-route overflow               0 in 10          0 in 10 channels
DRC and router violations           0                0
==================================  ===============  ===============

The worst setup path at SS is that of run eco3 (``strm_ready`` into
``u_packer.queue_count_q[1]``, +121.0 ps). The worst hold path, at FF in
both modes, is the scan step from ``u_regs.prdata_q[1]`` into
``u_regs.ctrl_q[2]`` (+4.9 ps), whose CTRL gate now also clocks the four
CTRL spares. The latest clk arrival is that of the shadow bank behind its
repeater.

Slack of the new connections, by the layout session's timing with
global-route parasitics at both corners, the lowest of each kind
(``build/metal_eco/metal_report.txt``):

.. code-block:: text

   setup  spare_18_and2_1  free_q[2] fence mask           +221.2 ps
   setup  spare_21_and2_1  free_q[1] fence mask           +239.9 ps
   setup  spare_21_and2_0  free_q[0] fence mask           +250.9 ps
   setup  spare_25_and2_1  free_q[3] fence mask           +271.2 ps
   hold   spare_14_sdfh_1  fence_q[2] (scan input)         +17.5 ps
   hold   spare_14_sdfh_2  fence_q[1] (scan input)         +17.5 ps
   hold   spare_14_sdfh_3  fence_q[0]                      +18.3 ps
   hold   spare_15_hb1_0   fence_shadow_q[0] scan hold     +24.7 ps

The shadow-to-loader paths of the fence (the four ``free_q`` masks) keep at
least 221 ps of setup slack at 1.111 ns over up to 60 um of metal.

3. Own checks
=============

``make own-checks-metal`` ran. These passed: the spare cell check with the
50 used spares exempt from the tie rule and listed with their new nets, its
failing cases, the wiring comparison (V1 to M7 changed; M1, V7 to M9, the
power grid, the fill and every cell unchanged), the four-state reset check
on the routed netlist, the channel check (0 overflow and 0 SRAM-pin markers
in 10 channels), the clock check (clk port skew 13.8 ps, macros 53.3 ps
ahead, pclk APB register skew 17.6 ps), placed cells, and the scan shift
through all 16 chains, which fails as it must with a flip-flop bypassed.
The equivalence run of the routed netlist against the patched RTL ended
INCONCLUSIVE (exit 2) after 15 minutes, with most registers left without a
partner. The same run passes on the ECO revision. A second try that named
both resets was stopped unfinished. The sign-off command's equiv check
(final netlist against the synthesized one) and rtl check (against the RTL,
by proof and random cycles) passed, and the bench and the fence testbench
passed on the RTL and, for the bench, on both netlists.

4. Notes
========

The fence goals of the configuration (decisions and samples a cycle with one
lane fenced) measure no figure, because the sign-off command takes FIGURE
lines from the design's own testbench only, and the fence testbench is an
extra bench. They stand in signoff/pending with that reason. The fence
testbench's single run measures 6.40 decisions and 0.421 samples a cycle for
the worst fence and fails below the goals itself; the sign-off coverage and
mutant checks ran it.

Not checked: the metal-only change at mask level, since no mask data is made
here; the wiring comparison shows which layers of the GDS's source database
changed. The project's own equivalence run of the routed netlist against
the patched RTL ends INCONCLUSIVE (see section 3), so the equivalence of this
revision rests on the sign-off command's equiv and rtl checks.
