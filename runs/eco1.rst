.. ============================================================================
.. eco1.rst : functional ECO SLICE_CAUSAL on run r4
.. ============================================================================

==========================================
Run eco1: Functional ECO SLICE_CAUSAL
==========================================

1. Change
=========

The ECO revision ``slope_t1_eco`` makes CTRL bit 2, SLICE_CAUSAL, writable
and masks the next-slice significance of every lane for blocks coded with it
(specification, section 7). The RTL patch (``eco/slope_t1_eco.patch``) is
applied to a copy, and the layout change is a script on the base revision's
routed database of run r4.

The synthesis of the patched copy changes 74 register inputs in function and
adds 5 registers. The script mapped it onto r4 as follows
(``build/eco/eco_report.txt``).

====================================  =========================================
Figure                                Value
====================================  =========================================
changed register inputs               74: 64 of ``next_slice_sig_q``, 4 of
                                      ``info_wait.slice_causal``,
                                      ``u_regs.prdata_q[2]``, 5 new registers
cells added by the edit               99: 5 flip-flops, 64 mask AND2, 30 of
                                      read data, load logic and a port buffer
repair buffers                        10
base pins reconnected                 69
base cells removed                    6 (left without a load)
base cells moved                      0
fill removed under new cells          137, gaps filled again
scan chains                           chain 0 838 to 840 (``ctrl_q[2]``,
                                      ``hold_q[2]``), chain 9 837 to 840
====================================  =========================================

2. Sign-off
===========

The first whole sign-off of the ECO revision (layout of commit 87a35b6)
failed one item:

.. code-block:: text

   FAIL  design       13 of 14 items passed
         fail bench/runs: 16 runs (at most 12)
   SIGNOFF FAIL slope_t1_eco (not signed off): 28 passed; failed: design

Every other check passed, drc, lvs, gatesim, mutants and coverage of the
patched RTL included. The ECO bench then merged its seven new runs into
three (commit 6c53956), and a clean checkout of commit 53682de rebuilt the
ECO layout byte for byte (the same DEF, netlist and database) and ran the
whole sign-off again with ``--record``; section 3 gives its verdict.

The figures of the first run, with the same layout:

=================================  ===============  ==========================
Figure                             base (r4)        ECO revision
=================================  ===============  ==========================
cells added / limit                                 109 / 150
cells moved / limit                                 0 / 300
cells removed                                       6
nets rerouted                                       261
placed cells                       73,320           73,423
synthesis cells (no macros)        68,722           68,483
registers                          13,508           13,513
setup slack, func, SS              +100.3 ps        +100.3 ps
hold slack, func and shift, FF     +6.8 ps          +8.8 ps
static IR drop, worst rail         0.90%            0.90%
power, workload, TT                118.4 mW         118.4 mW
mutants caught                     29 of 30         29 of 30
line / branch coverage             99.2 / 98.0%     99.2 / 98.0%
=================================  ===============  ==========================

.. code-block:: text

   PASS  frozen       7 of 7 items passed
         ports: 0 changes; pins: 0 changes; pin_order: 0 changes; outline: 0 changes;
         clock_tree: 0 changes; placement: 0 changes
   goals: cells_added: 109 (at most 150); cells_moved: 0 (at most 300)

The project's own checks passed on the ECO layout: macros and every power
wire unchanged against r4 (``check_frozen.py``, which fails on a moved macro
and a shifted power wire), per-channel overflow and SRAM-pin markers (0 and 0
in 10 channels), clock skew and insertion (port skew 4.7 ps, mean 306.7 ps),
the four-state reset check and the scan shift simulation of the routed ECO
netlist, and the equivalence of that netlist with the patched RTL.

3. Clean-checkout run
=====================

A clean checkout of commit 53682de rebuilt the ECO revision on the base
layout of the same checkout, which was itself byte for byte the layout of
run r4 (synthesis netlist, DEF, netlist and database; the GDS differs only in
its time stamps). The whole sign-off of the ECO revision then ran with
``--record`` and added the revision's rows to ``runs/signoff.csv``.

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  goals        5 of 5 items passed
   SIGNOFF PASS slope_t1_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

