.. ============================================================================
.. meco2.rst : metal-only ECO LANE_FENCE on run eco3, fifth layout
.. ============================================================================

==============================================
Run meco2: LANE_FENCE in Metal Alone, Layout 5
==============================================

1. Cause
========

Run meco1, the second of four layouts of the fix, missed one requirement
target: the clock slew at the four spare flip-flops of the shadow bank was
90 ps at TT against 60. Its map had taken the four spare flip-flops nearest
``shadow_q[0]``: three in island 15, 60 um to the west, and one in island
21, 60 um to the south. The spare BUFx2 beside the shadow gate drove both
branches, about 110 um of clock wire and four clock pins.

2. Change
=========

Commit 4dfde2b changes the map of the fix (``eco/slope_t1_metal_eco_fix.py``
and ``eco/metal_map.py``) and nothing else:

* The shadow bank takes the four flip-flops of one island, the one nearest
  the loader's ``free_q`` registers, since its outputs feed their masks.
  That is island 21, beside ``free_q[0]`` to ``free_q[2]``.
* That island's BUFx2 drives only the bank's four clock pins. The BUFx2 of
  island 14, beside the shadow gate, drives the 50 um branch from the gate
  to it, so the gate, an ICGx2, still drives a short wire and one input.
* The bank's data gates and the masks of ``free_q[0]`` to ``free_q[2]``
  take spares of the same island. Where an AND is wanted, an AO21 or AO22
  whose other inputs keep their tie to TIELO serves as well as an AND2.
* The CTRL bank (island 14, on the CTRL gate) and the hold bank (island 19,
  on the ``pclk`` leaf of ``hold_q``) are mapped as in run meco1, and so are
  the port buffers of ``pwdata[7:4]`` and the read-back gates. Two hold
  delay cells of island 21 stand in front of the first shadow scan input.

The layout session (``eco/metal_layout.tcl``) made the connections on the
routed database of run eco3 and routed the touched nets again on M2 to M7,
in 25 s with 4 threads.

====================================  =========================================
Figure                                Value
====================================  =========================================
spares used                           51 of 520, in islands 14, 15, 16, 19, 21
                                      and 25
nets touched                          97 (46 with changed connections, 51 new)
nets rerouted                         42 (the rest were new)
cells added, moved or resized         0
router violations                     0
layers changed                        V1 to M7 (M1, V7, M8, M9, power grid and
                                      fill unchanged)
scan chains                           837 to 848, all 16 flushed
====================================  =========================================

3. Sign-off
===========

The whole sign-off command ran with ``--record`` on the layout of commit
4dfde2b (29 minutes with -j 6). Every requirement target passes; only the
two fence goals are open, and both stand in signoff/pending with a reason
that starts with 'tool:' (section 5):

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   OPEN  goals        8 of 10 items passed
   SIGNOFF OPEN slope_t1_metal_eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

A run of the clocks, electrical and slack checks alone on the same layout,
with the clock slew row still pending, reported "nothing fails under the
pending row", and the row was removed before the whole run.

==================================  ===============  ===============  ===============
Figure                              eco3 (start)     meco1            meco2
==================================  ===============  ===============  ===============
placed cells                        62,437           62,437           62,437
cells added / moved (frozen)        n/a              0 / 0            0 / 0
power, workload, TT                 66.3 mW          66.3 mW          66.3 mW
setup slack, func, SS               +120.9 ps        +121.0 ps        +123.2 ps
hold slack, func and shift, SS      +25.7 ps         +16.1 ps         +16.8 ps
hold slack, func and shift, FF      +8.5 ps          +4.9 ps          +5.3 ps
clock slew at TT, worst clock pin   within 60 ps     90.0 ps          32.7 ps
static IR drop, worst rail          0.55%            0.55%            0.55%
clk port register skew (own)        13.7 ps          13.8 ps          13.7 ps
pclk APB register skew (own)        3.3 ps           17.6 ps          17.3 ps
clk registers, latest (own)         378.7 ps         456.9 ps         448.6 ps
global-route overflow               0 in 10          0 in 10          0 in 10 channels
DRC and router violations           0                0                0
==================================  ===============  ===============  ===============

The worst setup path at SS is that of run eco3, from the port
``strm_ready`` into ``u_packer.queue_count_q[1]`` (+123.2 ps). The worst
hold path, at FF in both modes, is the scan step from ``u_regs.prdata_q[1]``
into ``u_regs.ctrl_q[2]`` (+5.3 ps), whose CTRL gate also clocks the four
CTRL spares; the next is ``prdata_q[4]`` into ``ctrl_q[1]`` (+6.7 ps).

Slack of the new connections, by the layout session's timing with
global-route parasitics at both corners, the lowest of each kind
(``build/metal_eco/metal_report.txt``):

.. code-block:: text

   setup  spare_21_ao21_0  free_q[1] fence mask (A1)      +230.8 ps
   setup  spare_21_ao21_1  free_q[0] fence mask (A1)      +243.4 ps
   setup  spare_25_and2_1  free_q[3] fence mask (A)       +270.0 ps
   setup  spare_21_ao22_0  free_q[2] fence mask (A1)      +287.9 ps
   hold   spare_21_sdfh_1  fence_shadow_q[2] (SI)          +14.9 ps
   hold   spare_14_sdfh_1  fence_q[2] (SI)                 +17.5 ps
   hold   spare_21_sdfh_0  fence_shadow_q[3] (D)           +19.4 ps
   hold   spare_21_sdfh_1  fence_shadow_q[2] (D)           +19.7 ps

The shadow-to-loader paths of the fence keep at least 230 ps of setup
slack at 1.111 ns.

4. Own checks
=============

These ran on the layout of commit 4dfde2b and passed: the spare cell check
with the 51 used spares exempt from the tie rule and its failing cases
(``make check-spares-metal test-check-spares``), the wiring comparison
(``make metal-wiring``: V1 to M7 changed; M1, V7 to M9, the power grid, the
fill and every cell unchanged), the four-state reset check on the routed
netlist, the channel check (0 overflow and 0 SRAM-pin markers in 10
channels), the clock check (clk port skew 13.7 ps, macros 53.3 ps ahead,
pclk APB register skew 17.3 ps), placed cells, and the scan shift through
all 16 chains, which fails as it must with a flip-flop bypassed.

The equivalence run of the routed netlist against the patched RTL
(``make metal-equiv``) is not passed. Run on meco1 it ended INCONCLUSIVE
after 15 minutes. On this layout four more runs were made by hand, each
with a changed copy of the job, and each ended INCONCLUSIVE (exit 2):

1. The job of ``make metal-equiv`` with the hint files of the ECO
   revision's synthesis, from which the routed netlist descends, in place
   of those of the metal-only RTL's synthesis: 14 minutes, 12,283
   registers without a partner.
2. The routed netlist against the metal-only revision's synthesized
   netlist, with no hint files: 3 minutes. Registers paired by name, but
   12,313 points differed from an unknown power-up state, and the fence
   registers (``u_regs.fence_*`` against ``spare_*``) found no partner.
3. As 2, with both resets named and held for 8 cycles and ``test_mode``
   held at 0 (10 minutes), and again with registers that no reset sets
   chosen after the reset and clock gates read as enables (20 minutes).
   Both times nine points still differed, the clock
   pins of the ``u_modeler.next_ns[0]`` registers of the four lanes and
   five more, where the two syntheses put registers behind different clock
   gates; the search for a relation used up its time.

It stays a listed miss. The sign-off command's equiv check (final netlist
against the synthesized one) and rtl check (against the RTL, by proof and
random cycles) passed.

5. Open and not checked
=======================

* The fence goals of the configuration (decisions and samples a cycle with
  one lane fenced, at least 6.0 and 0.3334) measure no figure, because the
  sign-off command takes FIGURE lines from the design's own testbench only,
  and the fence testbench is an extra bench. Tried again with signoff 1.6d
  on this run: the same. The fence testbench's single run measures 6.40
  decisions and 0.421 samples a cycle for the worst fence and fails below
  the goals itself; the sign-off coverage and mutant checks ran it.
* The release bars were not run on this layout by hand; the clean-checkout
  release run is recorded in rel4.rst.
* Not checked: the metal-only change at mask level, since no mask data is
  made here; the wiring comparison shows which layers of the GDS's source
  database changed.
