.. ============================================================================
.. meco3.rst : metal-only ECO LANE_FENCE, fenced run in the revision's bench
.. ============================================================================

=====================================================
Run meco3: LANE_FENCE Signed Off with Its Fenced Run
=====================================================

1. Cause
========

Run meco2 ended SIGNOFF OPEN on the metal-only revision with only its two
fence goals open. The sign-off command takes FIGURE lines from the runs of
the design's own bench, and counts an extra bench for coverage and mutants
only ('signoff help function'); the fence testbench was listed as an extra
bench, so no run printed the goals' figures where the command reads them.
For the same reason neither the bench check nor gatesim had run a fence
test, and no fence test had run on the synthesized or routed metal-only
netlist.

2. Change
=========

Commits d1a5369 and d91ce88 change the metal-only revision's bench patch
(``eco/slope_t1_metal_eco_bench.patch``) and nothing of the layout:

* A run ``+test=fenced`` in the revision's copy of the top testbench
  (specification, section 10.7): the workload case twice over with each
  lane fenced alone, printing ``FIGURE fenced_decisions_per_cycle`` and
  ``FIGURE fenced_samples_per_cycle`` from the worst fence; every lane
  fenced and then one opened; a fence raised on a lane while it codes.
  Every word and record is checked against the model's expected files, and
  no block may take a lane that was fenced since before its header.
* The copy of the ECO revision already had twelve runs, the most a bench
  may have; its two stalls runs now share one (``+test=stalls +seed=1
  +seeds=2``).
* ``make test-fence-bench`` runs ``+test=fenced`` on two bad inputs and
  requires each to fail with its own message: the ECO revision's RTL
  ("CTRL with LANE_FENCE reads 00000003, expected 00000013") and a copy
  whose loader ignores the fence ("block 0 (tag 202) coded in lane 0,
  fenced since before its header was taken").
* The two 'tool:' rows left signoff/pending, which is now empty.

The layout was made again by ``make metal-final metal-synth`` before the
run: the routed DEF, the routed netlist and the synthesized netlist equal
those of run meco2 byte for byte (md5); the GDS differs only in its
header.

3. Sign-off
===========

The whole sign-off command ran with ``--record`` on the layout of run meco2
and the bench of commit d91ce88 (36 minutes with -j 6):

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        10 of 10 items passed
   SIGNOFF PASS slope_t1_metal_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Goals of the revision (the goals check):

==================================  ==========  ================
Figure                              meco3       Goal
==================================  ==========  ================
bench_fenced_decisions_per_cycle    6.4012      at least 6.0
bench_fenced_samples_per_cycle      0.4214      at least 0.3334
bench_decisions_per_cycle           8.5519      at least 6
bench_samples_per_cycle             0.563       at least 0.3334
cells_added / cells_moved           0 / 0       at most 0 / 0
placed_cells                        62,437      at most 62,500
power_mw                            66.295      at most 80
die_area_um2                        45,204      at most 45,205
==================================  ==========  ================

The fenced run on the RTL and on the netlists:

==========================  =============================  ===================
Where                       Result                         Simulation time
==========================  =============================  ===================
bench (RTL)                 BENCH PASS                     6.1 s
gatesim, synthesized        passes from three random       135 to 150 s each
netlist                     starts and from all ones
gatesim, final netlist      passes from three random       445 to 455 s each
                            starts and from all ones
==========================  =============================  ===================

The twelve runs take 14.2 s of simulation together on the RTL (the bench
check's figure), within the bench's 40 s. The gatesim check took 33
minutes, against 26 in run meco2. The merged stalls run passed on the RTL
and on both netlists from every start.

Coverage with the own bench alone: 99.1% of lines and 98.0% of branches,
as in run meco2. Mutants: 29 of 30 caught over all modules and 20 of 20 in
control logic, with the draw of run meco2. The survivor is the equivalent
mutant of every release, bit 1 of a bit-plane gap inverted ahead of the
comparison ``>= 4``, which no input can show, since the comparison reads
only bits 4 to 2; the command did not prove it equivalent, and it stays a
survivor.

Every layout figure equals run meco2: setup +123.2 ps at SS (``strm_ready``
into ``u_packer.queue_count_q[1]``), hold +5.3 ps at FF in both modes
(``u_regs.prdata_q[1]`` into ``u_regs.ctrl_q[2]``), +16.8 ps at SS, clock
slew 32.7 ps at TT (``spare_14_sdfh_0/CLK``), power 66.3 mW.

4. Not checked
==============

* The run does not record the ``+unfenced`` measurement; the like-for-like
  table of the specification (section 10.6) comes from ``make
  fence-figures`` on the RTL, which sign-off does not run.
* The project's own equivalence run of the routed netlist (``make
  metal-equiv``) was not run; its last result is that of run meco2
  (INCONCLUSIVE in five configurations). Sign-off's equiv and rtl checks
  passed.
* The project's own checks of the revision (``make own-checks-metal``) ran
  in the ``make signoff`` clone of run rel5, not on this run.
