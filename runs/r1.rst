.. ============================================================================
.. r1.rst : first full pass, synthesis to GDS and sign-off
.. ============================================================================

=====================================
Run r1: First Full Pass
=====================================

1. Run
======

Run r1 took the RTL of commit 51cdd08 with the flow scripts of commit 86c639e through
``make final`` (synthesis, floorplan, placement with scan, clock tree, routing,
fill, GDS) in one pass, then through the whole sign-off command,
``signoff run signoff/slope_t1.toml -D flow=<r1 build> -j 6``. The flow ran
with four threads and took about 12 minutes; sign-off took about 45.

2. Results
==========

The table gives the main figures of the flow and of sign-off.

=================================  ===========================================
Figure                             r1
=================================  ===========================================
synthesized cells                  68,740 (13,508 registers, SLVT 1%)
placed cells at detailed placement 72,642, setup slack +102 ps at SS
core, die                          272.11 x 169.56 um, 274.27 x 171.72 um
utilization                        56.0% at floorplan, 62% routed
cells after routing                87,384 (15,624 repair buffers), no fill,
                                   taps or macros counted
setup slack, func, SS              +134 ps (sign-off)
hold slack, func, SS / TT / FF     +33 / +20 / +2.4 ps (sign-off)
global-route overflow              0 at the end of global routing (the
                                   last extra iteration), 0 in each of the 10
                                   channels (check_channels.tcl)
router violations                  0; 0 at SRAM pins in every channel
clk skew at port registers         19.5 ps (limit 30), insertion 261 to 281 ps
clk insertion, all registers       mean 271.7 ps, max 328.9 ps
macro clock pins (22)              298 to 329 ps, skew 31.3 ps
SLVT share of placed cells         1.85%
static IR drop                     VDD 0.70%, VSS 0.91% (limit 3%)
=================================  ===========================================

The sign-off command's report, in excerpt:

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  crossings    6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
           note: paths that touch fakeram_256x128, fakeram_256x64,
           fakeregfile_128x64 are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed
   PASS  equiv        6 of 6 items passed
   PASS  macros       15 of 15 items passed
   PASS  power        4 of 4 items passed
   PASS  bench        13 of 13 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  coverage     3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  ir           2 of 2 items passed

.. code-block:: text

   FAIL  drc          3 of 5 items passed
           rule/M6.W.2: 359 of 'Max. vertical width of M6 : 640nm' at
           (249.97, 27.88) and 358 more; stock blocks have none
           rule/V7.M7.EN.1: 63 of 'Min. enclosure of V7 by M7 on at least
           two opposite sides : 11nm' at (249.97, 28.66) and 62 more
           note: the deck ran on 101 of the die's 504 windows
   PASS  mutants      2 of 2 items passed
   PASS  goals        2 of 2 items passed
   ERROR record       runs/signoff.csv has no row for slope_t1
   SIGNOFF FAIL slope_t1 (not signed off): 27 passed; failed: drc, record

The DRC markers come from the power grid. Its M5 straps join the M8 straps by
via stacks through M6 and M7, and the M6 pad of each stack is as tall as the
1.6 um M8 strap, where M6 may be at most 640 nm wide across its direction.
The fix is a grid that joins each layer to the next one up, with M6 and M7
straps of allowed widths, as ASAP7's stock grid does up to M6. The record
check needs a whole run with ``--record``, which is left for a layout that
passes DRC.

3. Causes and fixes before this run
===================================

The flow reached this state through faults seen in earlier layouts of the
same netlist, each fixed in the scripts before r1.

* The register file's supply bars end 24 nm from its pins, and pins on an M5
  track broke M4 spacing after via drops (435 to 1,679 router violations).
  Macros are now placed so that their pin column lies between M5 tracks.
* Hold buffers inserted after the last slew repair left 18 to 33 slew
  failures; a slew repair after global routing (``flow/post_grt.tcl``) clears
  them.
* Memory clock pins hung on register leaf nets broke the 60 ps clock-slew
  limit; each now has its own buffer (``flow/macro_clocks.tcl``).
* Placement rebuilt ``scan_en`` as a chain 20 buffers deep; the scan script
  builds its own tree and marks it as not to be touched.

4. Not checked in this run
==========================

Timing that includes a macro rests on typical-only views and is an estimate.
The scan-shift simulation (``make scan-shift``) ran on the routed netlist
after the sign-off run: all 16 chains flush, chains 0 and 1 with 838
flip-flops, the others with 837, and a copy with one flip-flop bypassed in
chain 5 fails on that chain alone. It has no delays, so it shows connection,
not shift timing, which sign-off's shift mode covers.
