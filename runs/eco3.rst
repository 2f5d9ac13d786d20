.. ============================================================================
.. eco3.rst : functional ECO SLICE_CAUSAL on run r6
.. ============================================================================

==========================================
Run eco3: SLICE_CAUSAL on Release 1.2
==========================================

1. Change
=========

The ECO revision ``slope_t1_eco`` of release 1.2 is the change of run eco2
(specification, section 7), laid out by the same ECO script on the routed
database of run r6, which carries the spare cells. The RTL patch, the bench
patch and the locked bench are unchanged. The ECO places its new cells
around the spare islands and uses none of them: every spare keeps its place,
its ties and its dont_touch marking. The layout inputs are those of commit
1273d6b.

The mapping gave the figures below (``build/eco/eco_report.txt``).

====================================  ============  ============
Figure                                eco2 (1.1)    eco3 (1.2)
====================================  ============  ============
changed register inputs               74            74
cells added by the edit               90            90
repair buffers                        12            10
base pins reconnected                 69            69
base cells removed                    8             8
base cells moved                      0             0
nets rerouted                         n/a           123
scan chains                           837 to 840    837 to 840
====================================  ============  ============

2. Sign-off
===========

The whole sign-off command passed, with ``--record``:

.. code-block:: text

   SIGNOFF PASS slope_t1_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

==================================  ===============  ===============
Figure                              eco2 (1.1)       eco3 (1.2)
==================================  ===============  ===============
placed cells                        61,590           62,437
cells added / moved (frozen)        102 / 0          100 / 0
cell area                           9,735 um2        9,853.5 um2
power, workload, TT                 65.6 mW          66.3 mW
setup slack, func, SS               +104.8 ps        +120.9 ps
hold slack, func and shift, SS      +15.8 ps         +25.7 ps
hold slack, func and shift, FF      +3.5 ps          +8.5 ps
static IR drop, worst rail          0.55%            0.55%
clk port register skew (own)        16.2 ps          13.7 ps
smallest macro offset (own)         n/a              47.8 ps
global-route overflow               0 in 10          0 in 10 channels
DRC and router violations           0                0
mutants caught, all / control       96.7% / 100%     96.7% / 100%
==================================  ===============  ===============

The worst setup path at SS and the worst hold path at FF are those of run
r6 (``strm_ready`` into ``u_packer.queue_count_q[1]``, +120.9 ps, and
``next_refined[1]`` into ``mid_window[3][4]`` in lane 0, +8.5 ps), so the
ECO's cells sit on no critical path.

3. Notes
========

The own checks passed on eco3 (``make own-checks-eco``): the macros and
99,277 power wire segments unchanged against r6, and the check fails as it
must on a moved macro and a shifted power wire; equivalence of the routed ECO
netlist with the patched RTL (EQUIVALENT, certificate accepted); four-state
reset check on the routed netlist; per-channel overflow and SRAM-pin markers
(0 and 0 in 10 channels); clocks (clk port skew 13.7 ps); placed cells; scan
shift through all 16 chains, which fails as it must with one flip-flop
bypassed.

Not checked on eco3: its spares' use, which the metal-only revision shows
(run meco1).
