.. ============================================================================
.. eco2.rst : functional ECO SLICE_CAUSAL on run r5
.. ============================================================================

==========================================
Run eco2: SLICE_CAUSAL on Release 1.1
==========================================

1. Change
=========

The ECO revision ``slope_t1_eco`` of release 1.1 is the same change as in run
eco1 (specification, section 7), brought onto the RTL of release 1.1 and laid
out by the ECO script on the routed database of run r5. The RTL patch now
samples ``slice_causal_q`` beside ``bypass_q`` in the loader's header fields,
which load without a reset behind a clock gate, and ANDs each bit of
``next_slice_sig_q`` with the inverse of ``info.slice_causal``. The bench
patch and the locked bench are unchanged.

Release 1.1 brought three faults of the ECO flow to light, each fixed before
this run:

* The mapping script could not read the instance names of the inferred clock
  gates, which carry a dollar sign, so a new flip-flop found no gate and
  joined the clock of an unknown net. The mapping now reads them, gives each
  gate of the new netlist the name of the base gate that clocks the same
  registers (review finding 27), and the layout stops on a new flip-flop
  without a gate or port.
* ``load_info_q[16]`` was placed at the centre of its data pins, 71 um from
  every sink of its gate. The branch to it delayed the base registers of
  that gate and broke their hold by 2 ps. A new flip-flop far from its gate's
  sinks is now placed beside the nearest one.
* The repairs shifted 5 base cells aside to legalize their buffers. The base
  is now locked while they run.

The mapping gave the figures below (``build/eco/eco_report.txt``).

====================================  =========================================
Figure                                Value
====================================  =========================================
changed register inputs               74: 64 of ``next_slice_sig_q``, 4 of
                                      ``info_wait.slice_causal``,
                                      ``u_regs.prdata_q[2]``, 5 new registers
clock gates without a base twin       0
cells added by the edit               90: 5 flip-flops and 85 gates
repair buffers                        12
base pins reconnected                 69
base cells removed                    8 (4 gates and 4 tie cells left without
                                      a load)
base cells moved                      0
fill removed under new cells          116, gaps filled again
scan chains                           chain 0 838 to 840 (``ctrl_q[2]``,
                                      ``hold_q[2]``), chain 9 837 to 839,
                                      chain 10 837 to 838
====================================  =========================================

Each new flip-flop joined the subtree of its bank's gate: ``slice_causal_q``
that of ``bypass_q`` (``clockgate$_45``), ``load_info_q[16]`` that of
``load_info_q`` (``clockgate$_29``), ``ctrl_q[2]`` and ``shadow_q[2]`` the
RTL gates ``u_ctrl_gate`` and ``u_shadow_gate``, and ``hold_q[2]`` a leaf of
``pclk``.

2. Sign-off
===========

The ECO layout used the scripts of commit bee5131 on the base of run r5, in
the clean clone of r5. The whole sign-off of the ECO revision ran with
``--record`` and renewed the revision's rows of ``runs/signoff.csv``.

.. code-block:: text

   PASS  frozen       7 of 7 items passed
         note: clock_tree: frozen.except allows 5 changes
         note: placement: frozen.except allows 8 changes
   PASS  goals        7 of 7 items passed
   SIGNOFF PASS slope_t1_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=================================  ===============  ==========================
Figure                             base (r5)        ECO revision (eco2)
=================================  ===============  ==========================
cells added / limit                                 102 / 150
cells moved / limit                                 0 / 300
cells removed                                       8
placed cells                       61,496           61,590
synthesis cells                    56,222           56,586
registers                          13,508           13,513
setup slack, func, SS              +104.8 ps        +104.8 ps
hold slack, func and shift, SS     +15.0 ps         +15.8 ps
hold slack, func and shift, FF     +2.9 ps          +3.5 ps
static IR drop, worst rail         0.55%            0.55%
power, workload, TT                65.6 mW          65.6 mW
mutants caught                     29 of 30         29 of 30
line / branch coverage             99.1 / 98.0%     99.1 / 98.0%
=================================  ===============  ==========================

The project's own checks passed on the ECO layout: macros and every power
wire unchanged against r5 (``check_frozen.py``, which fails on a moved macro
and a shifted power wire), per-channel overflow and SRAM-pin markers (0 and 0
in 10 channels), clocks (port skew 16.2 ps, mean insertion 352.3 ps, macros
50.7 ps ahead), placed cells against the plan, the four-state reset check and
the scan shift simulation of the routed ECO netlist, and the equivalence of
that netlist with the patched RTL, with its clock gates.

Not checked: every figure of a macro path, and power and IR drop, rest on the
macros' typical-only views and are estimates.
