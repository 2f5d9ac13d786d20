.. ============================================================================
.. README.rst : run table of slope_t1
.. ============================================================================

=====================
SLOPE-T1 Runs
=====================

1. Run table
============

Each row is one run of the flow or of the sign-off command, with the commit
whose files it used. Slacks are at the slow corner for setup and the worse of
the slow and fast corners for hold, in ps. Overflow is the last global-route
overflow in tracks at the end of global routing. Cells count every placed instance except fill, taps and
macros. The synthesis row gives the slack of synthesis by ideal clocks and fan-out
wires before any repair; its own layout estimate met 1,111 ps by 3 ps.

======  =======  ==================  =====  =====  =====  ========  =====  =========  =================
Run     Commit   Stage reached       WNS    TNS    Hold   Overflow  DRC    Cells      Area (um2)
======  =======  ==================  =====  =====  =====  ========  =====  =========  =================
s0      none     synthesis           n/a    n/a    n/a    n/a       n/a    71,058     n/a
s1      51cdd08  synthesis           -161   -51k   n/a    n/a       n/a    68,740     25,503
r1-pl   86c639e  detailed placement  +102   0      -9     n/a       n/a    72,642     27,407 (59.4%)
r1      86c639e  GDS                 +124   0      +3     0         0      87,384     28,647 (62%)
r1-so   86c639e  whole sign-off      +134   0      +2     0         422    87,384     28,647 (62%)
r2      8705ae9  GDS, sign-off part  +128   0      +3     0         0      87,130     28,616 (62%)
r3      8b49e31  whole sign-off      +101   0      +8     0         0      75,440     27,495 (60.0%)
r4      0c20922  whole sign-off      +100   0      +7     0         0      73,320     27,346 (59.7%)
eco1-a  87a35b6  ECO, sign-off       +100   0      +9     0         0      73,423     27,357 (59.7%)
eco1    53682de  ECO, sign-off       +100   0      +9     0         0      73,423     27,357 (59.7%)
rel1    96567dd  release sign-off    +100   0      +7     0         0      73,320     27,346 (59.7%)
rel1    96567dd  release, ECO        +100   0      +9     0         0      73,423     27,357 (59.7%)
s2      b1ba77e  synthesis           -110   n/a    n/a    n/a       n/a    56,240     24,454
r5      fa423e7  whole sign-off      +105   0      +3     0         0      61,496     26,298 (59.8%)
eco2    bee5131  ECO, sign-off       +105   0      +4     0         0      61,590     26,308 (59.8%)
rel2    a0bebe4  release sign-off    +105   0      +3     0         0      61,496     26,298 (59.8%)
rel2    a0bebe4  release, ECO        +105   0      +4     0         0      61,590     26,308 (59.8%)
r6      1273d6b  whole sign-off      +121   0      +9     0         0      62,345     26,417 (60.1%)
eco3    1273d6b  ECO, sign-off       +121   0      +9     0         0      62,437     26,427 (60.1%)
meco1   a21faf4  metal ECO sign-off  +121   0      +5     0         0      62,437     26,426 (60.1%)
meco2   4dfde2b  metal ECO sign-off  +123   0      +5     0         0      62,437     26,426 (60.1%)
rel3    1273d6b  release sign-off    +121   0      +9     0         0      62,345     26,417 (60.1%)
rel3    1273d6b  release, ECO        +121   0      +9     0         0      62,437     26,427 (60.1%)
rel4    4dfde2b  release sign-off    +121   0      +9     0         0      62,345     26,417 (60.1%)
rel4    4dfde2b  release, ECO        +121   0      +9     0         0      62,437     26,427 (60.1%)
rel4    4dfde2b  release, metal ECO  +123   0      +5     0         0      62,437     26,426 (60.1%)
meco3   d91ce88  metal ECO sign-off  +123   0      +5     0         0      62,437     26,426 (60.1%)
rel5    6828f36  release sign-off    +121   0      +9     0         0      62,345     26,417 (60.1%)
rel5    6828f36  release, ECO        +121   0      +9     0         0      62,437     26,427 (60.1%)
rel5    6828f36  release, metal ECO  +123   0      +5     0         0      62,437     26,426 (60.1%)
s3      588e2d5  synthesis, 1050     n/a    n/a    n/a    n/a       n/a    57,217     24,561
g1      588e2d5  GDS, 1050 trial     +31    0      +9     0         n/a    63,185     26,674 (flow)
g2      588e2d5  1050, sign-off      +32    0      +9     0         0      64,086     26,550 (60.4%)
rel6    626c7f6  release sign-off    +121   0      +9     0         0      62,345     26,417 (60.1%)
rel6    626c7f6  release, ECO        +121   0      +9     0         0      62,437     26,427 (60.1%)
rel6    626c7f6  release, metal ECO  +123   0      +5     0         0      62,437     26,426 (60.1%)
rel6    626c7f6  release, 1050       +32    0      +9     0         0      64,086     26,550 (60.4%)
r7      d34441f  whole sign-off      +122   0      +8     0         0      62,284     26,427 (60.1%)
eco4    d34441f  ECO, sign-off       +122   0      +8     0         0      62,378     26,437 (60.1%)
meco4   e82959b  metal ECO sign-off  +107   0      +6     0         0      62,378     26,437 (60.1%)
g3      d34441f  1050, sign-off      +50    0      +7     0         0      64,104     26,573 (60.4%)
======  =======  ==================  =====  =====  =====  ========  =====  =========  =================

2. Records
==========

Run s0 synthesized the first complete RTL, before it was committed, with an
interim segment writer and with the coders' probability estimates held in
registers; it is kept for its cell count only.

* ``r1.rst``: the first full pass, from synthesis to GDS and a whole
  sign-off run.
* ``r2.rst``: the power grid joined layer by layer, which clears the DRC
  faults of r1.
* ``r3.rst``: the memories clocked 60 ps ahead of their registers and the
  hold margin derived from sign-off, which remove 11,800 hold buffers.
* ``r4.rst``: scan chains ordered by clock leaf after the tree; SIGNOFF PASS
  on the base revision, recorded in ``signoff.csv``.
* ``eco1.rst``: the functional ECO SLICE_CAUSAL on r4's routed database;
  its first sign-off (eco1-a) failed only the limit of 12 bench runs, and the
  run from a clean checkout (eco1) gave SIGNOFF PASS.
* ``rel1.rst``: the sign-off command's release bars on both revisions,
  from a clean clone of the release commit; SIGNOFF PASS on both.
* ``r5.rst``: release 1.1, data registers without reset behind clock gates
  and memories clocked only on an access; SIGNOFF PASS on the base
  revision, recorded in ``signoff.csv``. Row s2 is the synthesis of its RTL
  (b1ba77e is the last commit of its RTL).
* ``eco2.rst``: the functional ECO SLICE_CAUSAL brought onto run r5;
  SIGNOFF PASS on the ECO revision.
* ``rel2.rst``: the release bars on both revisions of release 1.1, from the
  clean clone of r5 and eco2 at the release commit; SIGNOFF PASS on both.
* ``r6.rst``: release 1.2's base revision with 26 islands of spare cells,
  and the trial layouts that set their rules and clocks; SIGNOFF PASS,
  recorded in ``signoff.csv``.
* ``eco3.rst``: SLICE_CAUSAL on run r6; SIGNOFF PASS, recorded.
* ``meco1.rst``: LANE_FENCE wired to spare cells on run eco3, with no cell
  added or moved, and the four layouts of the fix; SIGNOFF OPEN, with the
  clock slew at four spare flip-flops and the two fence goals open,
  recorded.
* ``meco2.rst``: the fifth layout of the fix, with the shadow bank in the
  island nearest the loader behind two spare buffers; SIGNOFF OPEN with
  only the two fence goals open ('tool:' rows), recorded.
* ``rel3.rst``: the release bars on the base and ECO revisions of release
  1.2; SIGNOFF PASS on both. Not run on the metal-only revision.
* ``rel4.rst``: release 1.2 from two clean clones of commit 4dfde2b, one
  ``make signoff`` and one ``make release`` call; SIGNOFF PASS and the
  release bars on the base and ECO revisions, and on the metal-only
  revision SIGNOFF OPEN with only its two fence goals open.
* ``meco3.rst``: the layout of meco2 with a fenced run in the metal-only
  revision's own bench, which prints the two fence figures where sign-off
  reads them and runs the fence in gatesim; SIGNOFF PASS, recorded.
* ``rel5.rst``: release 1.2.1 from two clean clones of commit 6828f36
  beside the locked limits, one ``make signoff`` and one ``make release``
  call; SIGNOFF PASS, the release bars and every project check on all
  three revisions.
* Row s3 is the synthesis of the grade at 0.952 ns (cells by sign-off's
  count; its own estimate missed 952 ps by 8 ps), whose netlist runs g1
  and g2 lay out.
* ``g1.rst``: the trial of the 1050 MHz grade ``slope_t1_1050`` at 0.952 ns,
  with the loader left to the placer: path classes before and after the
  repair on the built tree and once routed, key paths and clocks; setup
  and hold from the flow's report and the project's scripts, no sign-off
  run.
* ``g2.rst``: the grade's layout with the loader at the coefficient port,
  and the two faults that a first sign-off run found (the bench's reload
  after a core reset, the pin places); SIGNOFF PASS at 0.952 ns, recorded
  in ``signoff.csv``.
* ``r7.rst``: runs r7, eco4, meco4 and g3, the reload mend on every level
  and the cut in a fenced lane on the metal-only revision and the grade;
  the base layouts that missed the die or the placed-cell goal and the leaf
  clusters that met it, the spare maps that missed setup, the grade's pins;
  SIGNOFF PASS on all four levels, recorded in ``signoff.csv``.
* ``rel6.rst``: release 1.3 from clean clones beside the locked limits, one
  ``make signoff`` call (commit 693cd71) and one ``make release`` call
  (commit 626c7f6, after a first one at 693cd71 failed the grade's spare
  check on a flags file shared with the base revision); SIGNOFF PASS, the
  release bars and every project check on all four levels, every figure
  equal to r6, eco3, meco3 and g2.
