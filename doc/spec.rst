.. ============================================================================
.. spec.rst : SLOPE-T1 block coder specification
.. ============================================================================

=======================================
SLOPE-T1 Tier-1 Block Coder
=======================================

1. Design
=========

SLOPE-T1 is the tier-1 block coder of a volumetric JPEG 2000 (Part 10)
hyperspectral compressor. It codes code-blocks of 16 (x) by 16 (y) by 8 (z)
quantized wavelet coefficients into one terminated codeword segment for each
coding pass, and emits a record for each pass and for each block. The block
is one flat design, top module ``slope_t1``, in the ASAP7 kit, with a 900 MHz
core clock ``clk`` and a 100 MHz APB clock ``pclk``. A speed grade of the
same block at a 1050 MHz core clock, ``slope_t1_1050``, is described in
section 11.

The block contains a loader, ``NUM_LANES`` coding lanes, an output packer and
an APB4 register block. Every lane codes one code-block at a time. Its context
modeler scans the block once for each bit-plane, and the three passes of that
bit-plane (significance propagation, magnitude refinement and cleanup) are
coded concurrently by three arithmetic coders behind one scan front. The
signals seen at the ports and registers are given in the interface
specification (``doc/interface.rst``).

2. Coding definition
====================

This section defines the coded stream exactly. The reference model
(``model/slope_t1_model.py``) implements it as an encoder and a decoder.

2.1 Code-block
--------------

A code-block holds 2048 coefficients ``c[z][y][x]``, with ``x`` and ``y``
from 0 to 15 and ``z`` from 0 to 7. A coefficient is 16-bit sign-magnitude:
bit 15 is the sign (1 is negative) and bits 14 to 0 are the magnitude ``m``.
The sign of a zero magnitude is ignored.

The top bit-plane ``t`` is the index of the highest set bit of the largest
magnitude in the block. A block whose magnitudes are all zero has no coding
pass. The number of zero bit-planes reported in the block record is ``14 - t``,
or 15 for an all-zero block.

2.2 Passes and options
----------------------

Bit-plane ``t`` is coded by one cleanup pass. Each lower bit-plane ``p`` from
``t - 1`` down to 0 is coded by a significance pass (SP), a refinement pass
(MRP) and a cleanup pass (CUP), in that order of pass index. A block therefore
has ``1 + 3t`` passes, at most 43. The pass index ``n`` is 0 for the first
cleanup pass and ``3k - 2``, ``3k - 1`` and ``3k`` for the SP, MRP and CUP of
bit-plane ``t - k``.

The coder uses these options of JPEG 2000 Part 1, extended to three
dimensions.

=========  ===================================================================
Option     Meaning in this coder
=========  ===================================================================
RESET      Each pass starts all contexts from their initial states.
RESTART    Each pass is terminated and forms its own codeword segment.
CAUSAL     Neighbors in the row below the current stripe read as
           insignificant.
BYPASS     With the BYPASS configuration bit set, the SP and MRP of every
           bit-plane ``p <= t - 4`` are raw-coded. Every CUP, and every pass
           of the first four coded bit-planes, is arithmetic-coded.
=========  ===================================================================

2.3 Scan order
--------------

Every pass visits the coefficients in the same order: slice ``z`` from 0 to 7,
then stripe ``s`` from 0 to 3 (rows ``4s`` to ``4s + 3``), then column ``x``
from 0 to 15, then row ``y = 4s + j`` for ``j`` from 0 to 3. A stripe column
is the four coefficients of one ``(z, s, x)``. A position ``a`` comes before
``b`` (``a < b``) when ``a`` is visited first in this order.

2.4 Neighbors
-------------

The neighbors of coefficient ``q = (x, y, z)`` are the two horizontal
neighbors ``(x +- 1, y, z)``, the two vertical neighbors ``(x, y +- 1, z)``,
the four diagonal neighbors ``(x +- 1, y +- 1, z)``, and the two co-located
neighbors ``(x, y, z - 1)`` (previous slice) and ``(x, y, z + 1)`` (next
slice). A neighbor outside the block is insignificant. Under CAUSAL, an
in-slice neighbor with ``y >= 4s + 4``, where ``s`` is the stripe of ``q``,
is insignificant.

2.5 Significance seen by each pass
----------------------------------

For bit-plane ``p`` let ``S0(n)`` be 1 if coefficient ``n`` became significant
in an earlier bit-plane, ``SPN(n)`` be 1 if it became significant in the SP of
bit-plane ``p``, and ``CUN(n)`` be 1 if it became significant in the CUP of
bit-plane ``p``. When pass ``P`` codes coefficient ``q``, a neighbor ``n`` is
significant as follows.

=====================  ======================================================
Neighbor               Significant for pass P at q
=====================  ======================================================
next slice (z + 1)     ``S0(n)``, for every pass. With SLICE_CAUSAL set, 0.
other, P = SP          ``S0(n) or (SPN(n) and n < q)``
other, P = MRP         ``S0(n) or SPN(n)``
other, P = CUP         ``S0(n) or SPN(n) or (CUN(n) and n < q)``
=====================  ======================================================

For the in-slice neighbors and the previous slice this is exactly what a
sequential coder sees when it runs the whole SP, then the whole MRP, then the
whole CUP. The next slice is seen as it stood at the start of the bit-plane,
which lets all three passes run in one scan front. Because a neighbor with
``n > q`` in the same slice is at most one column ahead or in the same stripe
column, the front needs the SP results of one column ahead of the MRP and CUP.

SLICE_CAUSAL is the option of the functional ECO. In the base revision the bit
is reserved and reads as 0, and the reference model supports it from the
start.

2.6 Pass membership
-------------------

* The SP codes ``q`` if ``S0(q) = 0`` and its zero-coding context (2.7) in the
  SP's view is not 0, that is, some neighbor, co-located ones included, is
  significant.
* The MRP codes ``q`` if ``S0(q) = 1``.
* The CUP codes ``q`` if ``S0(q) = 0`` and the SP of the same bit-plane did not
  code it.

In the top bit-plane ``t`` every coefficient is coded by the cleanup pass.

2.7 Zero-coding contexts
------------------------

Let ``h`` (0 to 2) and ``v`` (0 to 2) count the significant horizontal and
vertical neighbors, and ``d`` the significant diagonal neighbors plus the
significant co-located neighbors, capped at 4. The block header's band field
selects the table. Bands LL and LH use the table below; band HL swaps ``h``
and ``v``; band HH uses the second table.

==========================  =======
LL and LH (HL: swap h, v)   Context
==========================  =======
h = 2                       8
h = 1, v >= 1               7
h = 1, v = 0, d >= 1        6
h = 1, v = 0, d = 0         5
h = 0, v = 2                4
h = 0, v = 1                3
h = 0, v = 0, d >= 2        2
h = 0, v = 0, d = 1         1
h = 0, v = 0, d = 0         0
==========================  =======

===============================  =======
HH                               Context
===============================  =======
d >= 3                           8
d = 2, h + v >= 1                7
d = 2, h + v = 0                 6
d = 1, h + v >= 2                5
d = 1, h + v = 1                 4
d = 1, h + v = 0                 3
d = 0, h + v >= 2                2
d = 0, h + v = 1                 1
d = 0, h + v = 0                 0
===============================  =======

2.8 Sign coding
---------------

When ``q`` becomes significant its sign is coded at once. Only the in-slice
horizontal and vertical neighbors count, in the current pass's view. The
horizontal contribution ``hc`` is the sum over significant horizontal
neighbors of +1 (positive) or -1 (negative), clipped to -1..1, and ``vc``
likewise for the vertical ones. The coded bit is the sign XOR the flip bit.

======  ======  =======  ====
hc      vc      Context  Flip
======  ======  =======  ====
1       1       13       0
1       0       12       0
1       -1      11       0
0       1       10       0
0       0       9        0
0       -1      10       1
-1      1       11       1
-1      0       12       1
-1      -1      13       1
======  ======  =======  ====

2.9 Refinement contexts
-----------------------

The MRP codes bit ``p`` of ``m``. The context is 16 if ``q`` was refined in an
earlier bit-plane. Otherwise it is 15 if any of its ten neighbors (co-located
ones included) is significant in the MRP's view, and 14 if none is.

2.10 Cleanup and run-length mode
--------------------------------

At row ``j = 0`` of each stripe column the CUP enters run-length mode if all
four coefficients of the column are CUP members and all four have
zero-coding context 0 in the CUP's view before any of them is coded. In
run-length mode one decision in context 17 (RL) says whether any of the four
has bit ``p`` set. If not, the column is done. If so, the row ``i`` of the
first one is coded as two decisions in context 18 (UNI), ``i >> 1`` and then
``i & 1``. Coefficient ``i`` is then significant and its sign is coded (2.8);
rows ``i + 1`` to 3 are coded normally.

Otherwise every member of the column is coded normally: bit ``p`` in its
zero-coding context and, if the bit is 1, its sign.

2.11 Arithmetic coder
---------------------

Arithmetic-coded passes use the MQ coder of JPEG 2000 Part 1 (ITU-T T.800,
Annex C), with its 47-state probability table, 19 contexts and the encoder
procedures INITENC, ENCODE, RENORME and BYTEOUT. Every pass starts from
INITENC and the initial states: state 0 with MPS 0 for every context except
context 0 (state 4), context 17 (state 3) and context 18 (state 46).

INITENC sets A to 0x8000, C to 0 and CT to 12, behind a dummy byte of 0
that is not part of the segment. Every byte of 0xFF, including one made by a
carry into 0xFE, is followed by a seven-bit byte. A carry never enters a byte
of 0xFF. It goes to the most significant bit of the next byte, which BYTEOUT
leaves free, so the byte after 0xFF lies between 0x00 and 0x8F. One decision
can cause two byte-outs, since an LPS at a small Qe renormalizes by up to 15
bits.

The pass ends with the FLUSH procedure of Annex C (SETBITS, two byte-outs),
and a last byte of 0xFF is dropped. A pass with at least one decision
therefore has a segment of one byte or more, and a pass in which no decision
is coded has an empty segment.

2.12 Raw coding
---------------

A raw-coded SP codes each member's bit ``p`` as a raw bit and, if it is 1,
the sign bit (1 is negative, with no flip) as a second raw bit. A raw-coded
MRP codes bit ``p`` of each member. Membership is the same as for an
arithmetic-coded pass. Bits fill bytes from the most significant bit. A byte
that follows a byte of 0xFF holds only seven bits, with its most significant
bit 0. At the end of the pass a partial byte is padded with 0 bits and a last
byte of 0xFF is dropped. A pass with no raw bit has an empty segment, and so
does a pass whose raw bits fill exactly one byte of 0xFF (eight 1 bits).

A decoder reads 0xFF for every byte past the end of a segment, in either
coding.

2.13 Coefficient state after a bit-plane
----------------------------------------

Each coefficient has four flags, held in the lane's flag array between
bit-planes.

===========  ================================================================
Flag         Value after bit-plane p
===========  ================================================================
sig          1 if significant (``S0 or SPN or CUN``)
refined      1 if any MRP up to and including bit-plane ``p`` coded it
visited      1 if the SP of bit-plane ``p`` coded it
sign         the sign bit, once significant
===========  ================================================================

A slice that has already been coded in bit-plane ``p`` is read back with
``S0 = sig and refined``, ``SPN = sig and visited and not refined`` and
``CUN = sig and not visited and not refined``. A slice that has not yet been
coded in bit-plane ``p`` holds ``S0 = sig``. In the top bit-plane the flags of
the current and the next slice read as zero, since the array is not cleared
between blocks; those of the previous slice were written in that bit-plane.

2.14 Distortion estimate
------------------------

Each pass reports the sum ``S`` of one term for each coefficient that it
codes. Let ``f`` be the seven bits of ``m`` from bit ``p`` down to bit
``p - 6``, with bits below 0 read as 0 (so ``f = (m << 6) >> p``, masked to 7
bits).

* A coefficient that becomes significant in the pass adds ``192 f - 9216``.
* A coefficient refined in the pass adds ``64 f - 5120`` if bit ``p`` is 1,
  and ``3072 - 64 f`` if it is 0.
* A coefficient coded without becoming significant adds 0.

``S`` is a 26-bit two's complement number. It estimates the reduction of
squared error in units of ``2^(2p - 12)``: the term is the squared error of
the old reconstruction minus that of the new one, with the midpoint of each
interval as the reconstruction, on the seven-bit window.

2.15 Decisions
--------------

A decision is one arithmetic-coded bit or one raw bit. The RL and UNI
decisions of run-length mode and every sign bit count as decisions. A block
takes at most 16.5 decisions a sample (section 6).

3. Units and internal interfaces
================================

3.1 Units
---------

=====================  ======================  =========================================
Unit                   Instance                Function
=====================  ======================  =========================================
coef_loader            u_loader                header parse, lane choice, buffer writes,
                                               top bit-plane, configuration sample
coding_lane            g_lane[i].u_lane        one lane: buffers, flags, modeler, three
                                               coders, distortion, segment writer
context_modeler        u_modeler               scan front, contexts, decisions
mq_coder               u_coder_sp,             MQ coder with raw path and termination
                       u_coder_mr, u_coder_cu
distortion_estimator   u_distortion            per-pass distortion sums
segment_writer         u_segment_writer        segment buffer regions, lane output
output_packer          u_packer                round-robin over lanes, output FIFO,
                                               stream port
apb_regs               u_regs                  APB4 slave, CTRL transfer, status
=====================  ======================  =========================================

Wrappers: ``sram_256x128`` (``fakeram_256x128``), ``sram_256x64``
(``fakeram_256x64``), ``rf_128x64`` (``fakeregfile_128x64``), ``clock_gate``
(ICG cell), ``sync_2ff``, ``reset_sync``. Inside a memory wrapper the macro is
``u_macro``. Lane memories are ``u_coef_buf0``, ``u_coef_buf1``, ``u_flags``
and ``u_segment``; the output FIFO macros are ``u_packer.u_fifo_lo`` (data)
and ``u_packer.u_fifo_hi`` (sideband).

Control registers reset synchronously (section 5.3). Data registers, whose
every read is qualified by a control register, have no reset (section 8.2),
and neither have the synchronizer stages. Core-domain units take an
active-high synchronous reset ``rst``.

3.2 Memory organization
-----------------------

==================  ==========================================================
Memory              Word and address
==================  ==========================================================
coefficient buffer  128 bits: two stripe columns ``x = 2i`` (bits 63:0) and
                    ``x = 2i + 1`` (bits 127:64) of one stripe; coefficient of
                    row ``4s + j`` at bits ``16j + 15 : 16j`` of its half.
                    Address ``32z + 8s + i``.
flag array          64 bits: one row ``y`` of slice ``z``; coefficient ``x``
                    at bits ``4x + 3 : 4x`` = {sign, visited, refined, sig}.
                    Address ``16z + y``.
segment buffer      64 bits: eight segment bytes, first byte in bits 7:0.
                    Three circular regions: SP words 0 to 63, MRP 64 to 127,
                    CUP 128 to 255.
output FIFO         256 entries of 128 bits: data in ``u_fifo_lo``, sideband
                    in ``u_fifo_hi``.
==================  ==========================================================

3.3 Loader to lane
------------------

=================  =====  ====================================================
Signal             Dir    Meaning
=================  =====  ====================================================
load_free          lane   the lane can take a block into its free buffer
load_claim         ldr    pulse: the loader starts a block in this lane
load_we            ldr    write one coefficient-buffer word
load_addr[7:0]     ldr    word address (3.2)
load_data[127:0]   ldr    word
load_done          ldr    pulse: the block is complete
load_info          ldr    {slice_causal, bypass, band[1:0], tag[7:0],
                          all_zero, top_plane[3:0]} valid with load_done
=================  =====  ====================================================

A claimed buffer stays claimed if the loader drops a partial block; the next
block is written into the same buffer. In the metal-only revision and the
grade, where the partial block's lane is fenced, the loader instead raises
``load_done`` with no ``load_we``, and the lane frees that buffer; the next
block goes to another lane (section 10.2).

3.4 Lane to packer
------------------

The lane presents one stream of words, valid and ready, with the fields of
the coded stream except ``strm_lane``: ``out_data[63:0]``, ``out_kind[1:0]``,
``out_tag[7:0]``, ``out_pass[5:0]``, ``out_bytes[3:0]``, ``out_len[14:0]``,
``out_dist[25:0]``. ``lane_busy`` is high while the lane holds a block.

3.5 Coder interface
-------------------

==================  =====  ===================================================
Signal              Dir    Meaning
==================  =====  ===================================================
start               in     pulse: a pass begins; contexts, A, C and CT reset
raw                 in     the pass is raw-coded (valid with start)
dec_valid           in     one arithmetic decision
dec_ctx[4:0]        in     its context, 0 to 18
dec_bit             in     its value
raw_valid           in     a group of raw bits
raw_count[3:0]      in     0 to 8 bits
raw_bits[7:0]       in     the bits, first in bit 7
flush               in     end of the pass, after its last decision
in_ready            out    the coder takes dec_valid, raw_valid or flush now
out_count[1:0]      out    bytes out this cycle, 0 to 2
out_byte0[7:0]      out    first byte
out_byte1[7:0]      out    second byte
out_ready           in     the segment writer takes the bytes
done                out    pulse: the pass is terminated, every byte out
length[14:0]        out    segment length, valid with done
==================  =====  ===================================================

The coder takes one decision every cycle while ``out_ready`` is high,
including back-to-back decisions in one context.

3.6 Planned size
----------------

The mission's estimate of about 48,000 placed cells assumed about 1.5 cells
a register. In ASAP7 with full scan a register costs about three cells: a
scan flip-flop with a QN output only, an inverter for the true output, and an
AO32 for its enable and synchronous reset, since no scan flip-flop has
either. In release 1.0 every register had a synchronous reset, and synthesis
took no enable as a clock gate, so the plan was corrected to 73,600 placed
cells from synthesis. Release 1.1 removes the resets that the function does
not need and clocks the data registers through gates (section 8), which
takes the AO32 and most of the inverters away.

The table gives the cells, registers and clock gates of each unit in the
whole block, before and after, from a synthesis that keeps every module and
optimizes logic across their borders (``make unit-table`` on the RTL of runs
r4 and s2). Its cells sum to
slightly less than those of the flat synthesis, and macros are not counted.

==========================  ===============  ===============  ======  =====
Unit                        Cells            Registers        Gates   Gates
                            1.0 / 1.1        (both)           1.0     1.1
==========================  ===============  ===============  ======  =====
context modeler             10,284 / 7,900   3,160            0       276
MQ coder                    24,848 / 21,712  3,420            0       332
decision queue              6,696 / 5,112    1,624            0       100
distortion estimator        3,576 / 3,252    588              0       20
segment writer              12,324 / 10,476  3,304            0       232
lane control and memories   4,144 / 3,400    236              4       16
coefficient loader          1,276 / 935      419              0       29
output packer               2,133 / 1,897    545              0       27
APB registers               742 / 784        206              2       28
top and resets              395 / 406        6                0       0
whole block                 66,418 / 55,874  13,508           6       1,060
==========================  ===============  ===============  ======  =====

The gates of release 1.1 include the 22 memory gates: one in each lane's
segment writer, two in the output packer, and four in each lane's control
for the coefficient buffers and the two ports of the flag array. The
inverters that read a register output directly fall from 10,989 to 7,172
(``scripts/register_outputs.py`` on the flat netlist). The rest read a
register's QN where the logic needs the true value: synthesis stores each
register in its source polarity, which the equivalence and RTL checks of
sign-off need to pair registers, and absorbs an inverter into the reading
gate wherever a gate of the other polarity exists.

The layout adds the cells below to the synthesized netlist, by cause
(``scripts/repair_causes.tcl``).

==========================  ==========  ==========
Layout addition             Run r4      Run r5
==========================  ==========  ==========
clock tree                  698         1,567
``scan_en`` trees           519         601
setup repair                2,408       1,253
hold repair                 869         1,595
port buffers and slew       330         299
placed cells                73,320      61,496
==========================  ==========  ==========

The project's own cell check holds the placed cells to the figure of the
latest release with 5% margin: 61,500 for release 1.1 (61,496 in run r5).

4. Floorplan
============

4.1 Outline
-----------

The outline was sized from the synthesized netlist at 56% starting
utilization, macros included, with a core 1.6 times as wide as it is tall.
It was derived again at the RTL freeze of release 1.1 from its netlist, and
``flow/outline.tcl`` holds that outline since, so that later netlists keep
the die and the macro places of the released revisions. The table gives
both.

==========================  ===============================  ===============================
Quantity                    Release 1.0 (run r1)             Release 1.1 (run r5)
==========================  ===============================  ===============================
standard-cell area          9,266.7 um2                      8,218.1 um2
macro area                  16,572.9 um2 (18 macros)         16,572.9 um2
core area                   46,138 um2                       44,267 um2
core                        272.11 x 169.56 um, 628 rows     264.44 x 167.40 um, 620 rows
die                         274.27 x 171.72 um (47,097 um2)  266.60 x 169.56 um (45,204 um2)
==========================  ===============================  ===============================

The core margin is 1.08 um and a row is 0.27 um tall. The RTL of release 1.0
was frozen at commit 51cdd08 and that of release 1.1 at the commit that
records run r5. After a freeze an RTL change needs a reason from a report, a
review or a failing test.

The row count is a multiple of 8 plus 4, so that macros abutting the top and
bottom core edges have their M4 pins on tracks. That rounding sets the
height, so the measured ratio is 1.58 : 1 for the core of release 1.1
(264.44 x 167.40 um) and 1.57 : 1 for its die (266.60 x 169.56 um), against
the 1.6 : 1 that sizes the outline. The area stays at 56% utilization,
which is the figure that matters for routing, and every later release
keeps this die.

4.2 Regions
-----------

The floorplan follows the data flow from the coefficient port on the west,
through the four lane columns, to the packer and the stream port on the east.

===============  =============================================================
Region           Contents
===============  =============================================================
north row        each lane's two coefficient buffers (84 um tall) abutting the
                 top edge, the west one mirrored, pins facing the lane's north
                 channel; the two output FIFO macros stacked in the north-east
                 corner with pins facing west into the east channel
south row        each lane's flag array and segment buffer abutting the bottom
                 edge, pins facing the lane's south channel
middle band      loader at the west end, packer and stream registers at the
                 east end, each lane's modeler and coders where its channels
                 meet the band
===============  =============================================================

The loader's place in this table is the plan's. In the routed revisions
of releases 1.1 to 1.2.1 the placer put the loader's cells at the north end
of lane 1's north channel instead, about 90 um from the coefficient pins,
drawn by its write wires to the eight coefficient buffers; the coefficient
port met its budget there. The 1050 MHz grade holds the loader at the west
end of the middle band by a placement region (section 11.6).

The channels between the macros of release 1.1 are given in the table, from
the project's channel check on run r5. Each lane's north channel lies between
its two coefficient buffers, and its south channel between its flag array and
segment buffer.

=====================  ===============  ===============  ==========
Channel                x (um)           y (um)           Width (um)
=====================  ===============  ===============  ==========
lane0_north            17.81 - 41.78    84.48 - 168.48   23.97
lane1_north            75.22 - 99.18    84.48 - 168.48   23.96
lane2_north            132.62 - 156.59  84.48 - 168.48   23.97
lane3_north            190.03 - 213.96  84.48 - 168.48   23.93
lane0_south            9.46 - 41.78     1.08 - 34.68     32.32
lane1_south            66.86 - 99.19    1.08 - 34.68     32.33
lane2_south            124.27 - 156.60  1.08 - 34.68     32.33
lane3_south            181.68 - 213.96  1.08 - 34.68     32.28
east                   230.68 - 248.76  84.48 - 168.48   18.08
lane3_south_east_edge  230.68 - 265.52  1.08 - 43.08     34.84
=====================  ===============  ===============  ==========

Macros abut the core edges and each other, so no row beside a macro is
narrower than the 14 um that a tap needs. Every macro has all its pins on one
long edge, on M4, and is turned so that this edge faces a channel. Signal pins
are on M4 on the west (``coef_*``) and east (``strm_*``) edges and on M5 on the
north edge (clocks, resets, APB and test).

5. Clocks, resets, test and power
=================================

5.1 Clocks
----------

=========  ======  ==========  ===================  ==========================
Clock      Mode    Period      Uncertainty (s / h)  Relation
=========  ======  ==========  ===================  ==========================
clk        func    1.111 ns    35 / 8 ps            core
pclk       func    10 ns       300 / 8 ps           asynchronous to clk
clk, pclk  shift   10 ns       35 / 8 ps            tester-driven
=========  ======  ==========  ===================  ==========================

The clock tree runs from ``clk`` at the north edge to one clock gate a lane
(``u_clock_gate``), whose enable is the lane's busy state ORed with its
reset. Behind the lane gates, synthesis turns the enable of each bank of four
or more data registers into a clock gate (section 8.2), and each memory is
clocked through a gate in its wrapper that opens only on an access (section
8.4). The macros' clock pins are on the register tree, not on a separate
macro tree, and are clocked 60 ps ahead of the registers as useful skew. The
register bank and the core shadow registers sit behind their own gates
(``u_regs.u_ctrl_gate`` on ``pclk``, ``u_regs.u_shadow_gate`` on ``clk``).
Every gate's test enable is ``scan_en``.

Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF, with 5%
derates on cells and nets and 10% on the macros, whose views are typical only.
Every figure that includes a macro path is therefore an estimate.

Every macro input needs 50 ps of hold at every corner, while a register that
launches into it gives about 36 ps of clock-to-output and a short wire at FF.
With a balanced tree each of the 2,124 macro inputs would therefore take a
chain of hold buffers. The macros are instead clocked ahead of their
registers. At FF the input needs 50 ps of hold, 8 ps of uncertainty and the
10 ps hold margin of the layout, which is 32 ps more than the register gives.
Tree delays at FF are about 0.55 times those at SS, so the offset is 60 ps at
SS (33 ps at FF). Its cost falls on setup into the macros, whose worst slack
at SS was 137 ps (segment buffers, run r2), and it shortens every read path.

The layout repairs hold to a margin of 10 ps. On run r2 sign-off's worst FF
hold was 3.1 ps below the layout's own figure (2.6 against 5.7 ps), and a
block's hold inside flat chip timing is a further 4 to 6 ps worse than alone.
The margin of 20 ps used before left every scan path from a register's QN to
its neighbour's SI, which has about 20 ps of hold slack, with a buffer:
10,947 of the 14,346 hold buffers of run r2 were on such paths, and 2,002 at
macro inputs. With the offset and the margin of 10 ps about 2,500 hold
buffers were expected, mostly on scan paths between registers of different
leaves of the tree; run r4 needed 869. With the clock gates of release 1.1
the registers sit behind many more leaves, and run r5 needed 1,595.

The tree builds the offset by delaying the registers' leaves rather than by
advancing the macros, so the registers' mean insertion was about 310 ps at SS
in release 1.0 (306.6 ps in run r4, against 267 ps in run r2 without the
offset). Port budgets count from that mean, so the ports lose nothing by it.

In release 1.1 a register's clock passes two gates, its lane gate and the
gate of its bank, and each memory's clock passes its own gate. The bank gate
adds its delay of about 25 ps at SS and one more level of buffers behind it,
about 25 ps, so the mean insertion is planned at about 350 ps (352.2 ps in
run r5, on the path clk port, root buffer, lane gate, five levels, bank gate,
leaf buffer). This is above the architecture's figure of about 300 ps; the
chip's tree has to balance the block at this insertion. The project's clock
check holds the mean to 385 ps, 10% above the plan.

5.2 Crossings
-------------

Every crossing between ``clk`` and ``pclk`` goes through a ``sync_2ff``, or is
held data qualified by one: the CTRL request and acknowledge toggles, the
core's loaded and out-of-reset levels, each LANE_BUSY bit and each bit of
the Gray-coded counters are synchronized; the configuration word and its
valid bit are held in ``pclk`` from the request until the acknowledge
returns and load the shadow on the synchronized toggle.

A transfer starts only while the APB side sees the out-of-reset level
(``core_up_q``, 0 in reset and 1 from the first edge after it) at 1. With
``rst_n`` low for at least four ``pclk`` periods and four ``clk`` cycles,
that level is seen low in every core reset, and a transfer started before
the release reaches the core while it is still in reset, one ``clk`` period
of wire and three ``clk`` edges of synchronizer after its start. The valid
bit (``hold_valid_q``) is 0 from an APB reset until the first transfer
after it, so the core ignores the toggle's own return to 0 under that
reset. The constraints bound every crossing and both reset
inputs by ``set_max_delay -ignore_clock_latency`` of one ``clk`` period with
``set_false_path -hold``.

5.3 Resets
----------

Every register that needs a reset (section 8.2) resets synchronously,
because ASAP7 has no scan flip-flop with an asynchronous reset. ``reset_sync`` passes each reset input through two
flip-flops for assertion and release and gives ``rst_port`` to the port
registers and, one cycle later, ``rst`` to the logic behind them. In test mode
the synchronizer is bypassed.

5.4 Scan
--------

Full scan uses 16 chains balanced within 5%, stitched by placement. Plain
flip-flops are swapped for scan flip-flops after the floorplan. The ``pclk``
flip-flops head one chain, with a lockup latch where it changes to ``clk``,
and no chain ends on a synchronizer's first stage. Synthesis ties the test
enable of each clock gate that it infers low. The scan flow connects every
such test enable to ``scan_en`` after the floorplan, through a buffer tree of
its own, so that every gate passes the clock in shift.

5.5 Power
---------

The grid has M1 and M2 rails, M5 straps over the rows and across every
macro's M4 supply pins, and an M8 and M9 mesh whose straps are the block's
supply pins. Static drop is limited to 3% a rail at the typical corner, with
3.0 mW for each 256x128 macro and 1.5 mW for each other macro added to the
power of the workload.

6. Throughput
=============

6.1 Decision ceiling
--------------------

A coefficient takes at most one magnitude decision in each bit-plane from the
top plane ``t`` down to 0, in the SP, the MRP or the CUP, where an RL decision
stands for the magnitude decisions of all four rows of its column. It takes
one sign decision, in the bit-plane where it becomes significant.

Run-length mode adds decisions only where a column leaves it. The RL decision
and the two UNI decisions then replace the magnitude decisions of rows 0 to
``i``, which is two decisions more than normal coding for ``i = 0`` and fewer
for ``i = 3``. A column leaves run-length mode once at most, since row ``i``
stays significant. With ``t = 14`` a column therefore takes at most
``4 x 15 + 4 + 2 = 66`` decisions, 16.5 a sample. A whole block stays below
the ceiling, because a column enters run-length mode only while its
neighbors are insignificant, so two neighboring columns of a stripe never
both leave it. An average of 18 decisions a sample cannot occur with 16-bit
coefficients, so the throughput goals are held on a workload near the
ceiling.

6.2 Workload
------------

The workload case (``model/gen_cases.py``, case ``workload``, seed 202) holds
16 blocks with top planes 12 to 14, in all four bands. The top bit of each
magnitude is in plane ``t`` for five coefficients in eight, in ``t - 1`` for
two and in ``t - 2`` for one. The lower bits and the sign are random. Every
coefficient is significant after the first three bit-planes, so run-length
mode is rare and every coefficient takes a magnitude decision in every
bit-plane.

The reference model gives the figures below, as means over the blocks of
each top plane. The busiest-pass count of a block is the sum over its
bit-planes of the decisions of the largest arithmetic-coded pass of the
bit-plane. It is the cycle count of a lane whose coders take one decision a
cycle, apart from the raw-coded bit-planes.

=====  ======  ==================  ==========  =================  =================
Top    Blocks  Decisions a sample  Raw planes  Busiest, BYPASS 1  Busiest, BYPASS 0
=====  ======  ==================  ==========  =================  =================
14     7       16.00               11          8,459              30,987
13     5       15.00               10          8,459              28,939
12     4       14.00               9           8,465              26,897
all    16      15.19                           8,460              29,324
=====  ======  ==================  ==========  =================  =================

The decision count of this case is the same with SLICE_CAUSAL set. The
generator prints the decisions a sample of every block of the case.

The throughput goals are measured and met with BYPASS at 1, its reset
value. With BYPASS at 0 every bit-plane is arithmetic-coded, and the
busiest-pass count of 29,324 cycles a block bounds four lanes at about 0.28
samples a cycle (4 x 2,048 / 29,324) and 4.2 decisions a cycle on the
workload, which is about 250 MS/s at 900 MHz, under the instrument's 300
MS/s. A stream that needs the instrument's rate must be coded with BYPASS
at 1.

7. Functional ECO: SLICE_CAUSAL
===============================

7.1 Function
------------

The ECO revision ``slope_t1_eco`` makes CTRL bit 2, SLICE_CAUSAL, writable.
With the bit set, the next slice (z + 1) is insignificant for every context,
pass membership and run-length decision of the block (section 2.5), so that a
decoder can decode slice z without any state of slice z + 1. The bit resets to
0 and reads back as written. It reaches the core through the same transfer
as ENABLE and BYPASS (interface specification, section 3) and is sampled with
them at a block's header beat, so a write with blocks in flight changes only
the blocks that start after the transfer completes (interface specification,
section 3, gives the exact window). The BLOCK record
of every block in the stream carries the value that the block was coded with
(bit 13). With the bit clear the ECO revision produces exactly the streams of
the base revision.

7.2 RTL change
--------------

The change is a patch in ``eco/`` that is applied to a copy of ``rtl/``. It
touches four files and adds no module.

===============  ============================================================
File             Change
===============  ============================================================
apb_regs.sv      ``ctrl_q``, ``hold_q`` and ``shadow_q`` widen from 2 to 3
                 bits. CTRL bit 2 is written from ``pwdata[2]`` and read
                 back. A new output ``cfg_slice_causal`` is ``shadow_q[2]``.
slope_t1.sv      ``cfg_slice_causal`` is wired from the register block to
                 the loader.
coef_loader.sv   ``slice_causal_q`` is sampled from ``cfg_slice_causal`` at
                 the header beat beside ``bypass_q`` and replaces the
                 constant 0 in bit 16 of ``load_info``.
coding_lane.sv   ``next_slice_sig_q[x]`` takes ``flag_rdata[4*x]`` ANDed
                 with the inverse of ``info.slice_causal``.
===============  ============================================================

The mask sits at the one register through which the lane's context modeler
receives next-slice significance, beside the flag array, so no other path of
the modeler changes. ``info`` holds the fields of the block being coded and
changes only when the lane starts its next block. The fields ``slice_causal``
of ``info_wait`` and ``info`` in each lane and the header bit in the segment
writer already exist in the base RTL, where synthesis removes them as
constant.

7.3 Added registers
-------------------

The synthesis of the patched RTL has five new registers. The slice-causal
fields of ``info_wait`` and ``info`` in each lane and bit 13 of each segment
writer's record already exist in the base netlist, because the synthesis
keeps every named register that is read (with a constant input there), and
``u_regs.prdata_q[2]`` already reads bit 2 of other registers. Each new
register joins the subtree of the gate that clocks the register it is
grouped with, and the scan chain of a neighbouring flip-flop of the same
clock. In the base of release 1.1 the loader's header fields and
``load_info_q`` are data registers behind synthesis gates, so
``slice_causal_q`` has no reset, like ``bypass_q`` beside it, and both new
loader registers join those gates.

====================================  ====  ====================================
Register                              Bits  Clock net joined
====================================  ====  ====================================
``u_regs.ctrl_q[2]``                  1     ``pclk`` behind ``u_ctrl_gate``
``u_regs.hold_q[2]``                  1     ``pclk``
``u_regs.shadow_q[2]``                1     ``clk`` behind ``u_shadow_gate``
``u_loader.slice_causal_q``           1     ``clk`` behind the gate of
                                            ``u_loader.bypass_q``
``u_loader.load_info_q[16]``          1     ``clk`` behind the gate of
                                            ``u_loader.load_info_q``
====================================  ====  ====================================

Only 74 register inputs change in function: the 64 bits of
``next_slice_sig_q``, ``info_wait.slice_causal`` of each lane,
``u_regs.prdata_q[2]`` and the five new registers. The mask takes one AND2
for each bit of ``next_slice_sig_q`` in either RTL form (clear term or data
term), 64 in all. Reusing every base net, the change needs about 94 gates and
the five flip-flops, against a limit of 120 cells before repair that leaves
30 for buffers. ``hold_q`` has no clock gate and joins a leaf net of the
ungated ``pclk``, which the requirement's clock-gate leaf is read to include.

7.4 Layout change
-----------------

The ECO is a script on the base revision's routed database.

1. The patched copy is synthesized with the base's synthesis script.
2. The new netlist is mapped onto the base. Registers, ports and macro pins
   pair by name. A gate of the new netlist pairs with a base gate of the same
   cell whose inputs pair, from the leaves up, and, from each register, macro
   input and output port down, with the base gate in the same position.
   Register inputs, macro inputs and output ports whose drivers differ are
   the changed endpoints. A clock gate pairs by its clock and enable alone:
   its test enable, which the base ties to ``scan_en`` after the floorplan,
   is scan structure of the base, like the SI and SE pins of the scan
   flip-flops.
3. Gates of changed cones that find no base twin are added, paired gates are
   reconnected where an input changed, and base gates left without a load
   are removed. Fill, tap and decap cells are never removed as dead logic.
4. New cells are placed at the centre of the pins that they connect, which
   puts the mask logic beside each lane's flag array. Fill is removed only
   under them, they are legalized with every other cell held, and the gaps
   left are filled again.
5. Each new flip-flop joins the leaf net, nearest to it, of the subtree
   behind the base gate that its own gate in the new netlist pairs with, or
   of the ungated clock if it has no gate. The script fails if a new
   flip-flop's clock net is not that of a base register behind the same gate.
   It also joins the scan chain of a nearby flip-flop of the same clock that
   is no synchronizer stage, choosing the shortest such chain. The chain
   lengths are reported before and after.
6. Hold and setup on the touched paths are repaired with every base cell
   held, by buffers only, which count against the 150 added cells.
7. Only the touched nets are routed again, incrementally, followed by the
   GDS merge and the final reports.

Frozen are the macros, the clock tree, the power grid and all placement but
the added and moved cells. The sign-off configuration of the ECO revision
compares the final layout with the base's routed database ([frozen]: ports,
pins, pin order, outline, clock tree and placement with the new and removed
cells excepted by name) and bars more than 150 added and 300 moved cells. A
project script compares the macros' places and orientations and every wire of
the power nets between the two DEF files.

7.5 Verification
----------------

The checks of the ECO revision are listed in the table.

=========================================  ====================================
Check                                      How
=========================================  ====================================
Bit clear, streams unchanged               every base bench run on the patched
                                           RTL and on the ECO netlist
Bit set, bit-exact                         bench runs with SLICE_CAUSAL set
                                           against the model's slice-causal
                                           streams, including sparse blocks
                                           whose only significant neighbour
                                           lies in slice z + 1, in every lane
Bit written with blocks in flight          CTRL written while a block's beats
                                           stream: headers before the write
                                           take the old value, headers after
                                           CFG_BUSY reads 0 the new one
CTRL bit 2                                 reset value, read-back, byte
                                           strobe, read after an APB reset
Reset of each domain with the bit set      bench runs core_reset and apb_reset
                                           with the bit set
Decodable slice by slice                   model round trip with a decoder
                                           that sees no state of slice z + 1,
                                           which fails on a base stream
Mutants and coverage                       the same bars on the patched RTL
Netlist equals patched RTL                 sign-off equiv and rtl checks on
                                           the final ECO netlist
Scan and reset                             scan shift simulation of every
                                           chain and the four-state reset
                                           check on the final ECO netlist
Channels and SRAM pins                     per-channel overflow and markers
Counts                                     cells added and moved, from
                                           sign-off's [frozen] comparison
=========================================  ====================================

8. Area and power recovery
==========================

8.1 Reason
----------

Release 1.0 (run r4) places 73,320 cells against the mission's estimate of
about 48,000, and the sign-off power check of its release layout gives
118.4 mW on the workload. Both follow from two facts of the netlist. Every
register has a synchronous reset, so synthesis can take no enable as a clock
gate (section 3.6), and each of the 13,508 registers costs a scan flip-flop,
an inverter for its true output and an AO32 for enable and reset. Apart from
the four lane gates and the two APB gates, every register and every memory
of a working lane is clocked on every cycle.

The power groups of the release layout are given in the table below.

====================  ========  ==============================================
Group                 mW        Content
====================  ========  ==============================================
macros                92.9      39.0 of fixed macro power (section 5.5),
                                51.6 of clock-pin energy, which the macro
                                views charge on every edge, enabled or not,
                                and 2.3 of leakage
sequential            14.8      register clock pins and internal power
clock                 7.6       tree buffers and clock nets
combinational         3.1
whole block           118.4
====================  ========  ==============================================

8.2 Register rule
-----------------

A register keeps its synchronous reset if it holds control state, a valid,
pending, busy or full bit, a counter or pointer, or configuration, if it
drives a port, or if any of its readers uses it without a qualifier that a
reset clears. A memory enable or a clock gate enable counts as a reader, so a
register in such an enable keeps its reset unless a kept valid bit qualifies
the enable (``stage0_ctx`` of the MQ coder reaches the context gates only
together with ``stage0_decision``). Every other register is a data
register. It loses its reset and loads under its own enable, which synthesis
turns into a clock gate (ICGx2, four bits or more on one enable). A data
register that loaded every cycle but is read only under its stage's valid bit
loads under that bit instead, so that its clock stops while the stage is
empty. The census (section 8.3) names the qualifier of each register that
loses its reset.

A functional clear, such as the context table at the start of a pass or the
distortion sums at the close of a pass, stays in the function as a load of
zero and is not a reset.

Synthesis may also gate a register that keeps its reset. Its gate enable is
then the whole load condition, reset included, so the gate is open while its
domain is in reset. In release 1.0 synthesis took no enable at all, because
every register's load condition included the reset and no bank shared one
(section 3.6). The RTL gates open in reset too: each lane gate on the lane's
busy state or claim ORed with ``rst``, ``u_regs.u_ctrl_gate`` on a CTRL write
or ``prst``, and ``u_regs.u_shadow_gate`` on the shadow load or ``rst``.

8.3 Register census
-------------------

The census lists every register group of each unit with its bits for one
instance, whether it keeps its reset and why, or else the register that
qualifies every read of it or the write that always comes first, its enable
and the gate that clocks it. A gate of ``lane`` means the lane gate alone,
``synthesis`` a gate that synthesis infers from the enable, ``RTL gate`` a
gate instantiated in the RTL, and ``none`` the free-running clock. The RTL
holds 13,512 register bits by this count, of which synthesis keeps 13,508 as
registers: bit 0 of ``above_sign`` in each lane's modeler is never read.

.. include:: census.rst

8.4 Memory clocks
-----------------

Each memory wrapper holds a clock gate in front of the macro's clock pin,
enabled by the macro's own enable, so a macro is clocked only in a cycle in
which it is read or written. The two-port flag array has one gate for each
port. A macro's read data is held between accesses whether its clock runs or
not, so the gate changes no value that any reader sees. Each gate's test
enable is ``scan_en``.

The table gives the share of workload cycles in which each memory is
accessed, from the activity of the release layout's power run, and the share
of its clock-pin energy that the gate saves.

==================  =====  =================================  ======  =======
Memory              Count  Idle while                         Access  Saving
==================  =====  =================================  ======  =======
coefficient buffer  8      waiting for its lane, and between  13%     87%
                           reads of a stripe column
flag array, read    4      between stripe columns             25%     75%
flag array, write   4      between stripe columns             50%     50%
segment buffer      4      bytes assemble in registers        7%      93%
output FIFO         2      the stream port takes every word   0%      100%
==================  =====  =================================  ======  =======

A clock pin draws 2.42 mW on the free-running clock. The lane macros draw
2.34 mW for each clock pin, because the lane gates already stop their clock
for 3.5% of the workload. The gates save about
8 x 2.03 + 4 x 1.76 + 4 x 1.17 + 4 x 2.18 + 2 x 2.42 = 41.5 mW of the macro
group. The figures rest on the macros' typical-only views and are estimates.

The macros keep their clock 60 ps ahead of the registers around them (section
5.1). The latency that the tree builds as skew stays on the macro clock pins,
behind their gates, and the clock check of the layout reports the offset that
each macro receives.

8.5 Expected saving
-------------------

The saving in cells follows from the census. A register that loses its reset
and has an enable of four bits or more drops its AO32 and the inverter that
fed its own output back into it, and the enable logic that the multiplexers
shared goes with them. Synthesis of the changed RTL gives the figures below
against release 1.0, by cell type. Of the 11,132 bits that lose their reset,
404 stay without a gate of their own (``context_mps``, ``next_slice_sig_q``
and the distortion column stage, section 8.3). Synthesis gates 10,680 bits
in all, the other 10,728 and some banks that keep their reset, less the
banks whose enable is late.

=============================  ===========  ===========
Figure                         Release 1.0  Release 1.1
=============================  ===========  ===========
register bits behind a         0            10,680
synthesis gate
synthesis clock gates          0            1,032
memory clock gates             0            22
AO32                           14,524       7,330
inverters                      16,390       12,224
other logic                    24,294       22,100
registers                      13,508       13,508
synthesis cells, macros        68,740       56,240
included
=============================  ===========  ===========

The layout adds more clock tree, because each gate drives a subtree of its
own, and more hold buffers, because registers behind different gates see
more skew. Run r5 placed 61,496 cells, with 1,567 of clock tree, 1,595 hold
buffers, 1,253 setup buffers and 601 of the ``scan_en`` trees, against 698,
869, 2,408 and 519 in run r4 (section 3.6). The project's goal is 62,500
placed cells, and its own cell check holds the layout to 61,500 with 5%
margin.

Power falls in three groups. The memory gates save about 41.5 mW of the macro
group (section 8.4). The 10,680 gated register bits draw about 79% of the
sequential group's 14.8 mW. Their enables are open for a share of the cycles
that the census cannot give exactly; at one cycle in two the sequential group
falls by about 5.8 mW. The leaf nets behind closed gates save part of the
clock group, and the gates and their subtrees add to it, so the clock group is
taken as unchanged. The expected power is therefore about
118.4 - 41.5 - 5.8 = 71 mW, and the project's goal is 80 mW, which leaves room
for the enables' share and for the macro views' estimate.

The sign-off power check of run r5 gives 65.6 mW on the workload: 51.8 mW of
macros, 5.5 mW sequential, 5.9 mW clock and 2.5 mW combinational. The
sequential group fell by 9.3 mW rather than 5.8 mW, because the gated
registers' enables are open in fewer cycles than one in two.

8.6 Hazards
-----------

Each hazard of the change is listed with the test or run that shows it.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Hazard
     - Handling
     - Shown by
   * - A register that needs its reset sits behind a gate that is closed
       while its domain is in reset.
     - Synthesis builds the gate enable from the full load condition,
       reset included. The lane gates are enabled by busy ORed with the
       reset.
     - The bench's core_reset and apb_reset runs, with resets in
       mid-traffic, on the synthesized and the final netlist from random and
       all-ones starts (sign-off gatesim); sign-off equivalence of the final
       netlist with the RTL.
   * - A register that lost its reset is read before it is written.
     - Every such register names its qualifier in the census.
     - Sign-off gatesim from three random starts and from all ones; the
       four-state reset check on the RTL and on the final netlist.
   * - A gate blocks the clock in scan shift.
     - The scan flow ties every inferred gate's test enable to ``scan_en``;
       the RTL gates already have it.
     - The scan shift simulation flushes all 16 chains on the final netlist,
       and fails on a broken chain.
   * - A control output is unknown after reset.
     - Control registers keep their resets.
     - The four-state reset check on the RTL and the final netlist.
   * - A gate enable misses setup at the gate's early clock at SS, or hold
       at FF.
     - Synthesis times the enables with ideal clocks and keeps a
       multiplexer only where an enable is late even so. The gate's early
       clock exists only once the tree is built: from then on the layout
       times every gate enable with propagated clocks, and its repair works
       on them like on any other path. Every enable of the MQ coder's loop
       registers comes from registers of the previous cycle
       (``stage0_decision``, ``stage0_ctx``, the queue's ``start_q``, the
       segment writer's ``ready_q``), never from the loop's own result.
     - Sign-off slack, whose gating checks cover every gate in both modes at
       both corners. The run record gives the worst enable path of a memory
       gate, of a coder context gate and of a gate whose enable holds
       ``out_ready``.
   * - A macro clock is gated off while its read data is still in use.
     - The macro holds its read data between accesses, clocked or not.
     - The bench on the RTL and both netlists; sign-off equivalence, which
       compares the macros at their pins.
   * - The macros lose their 60 ps of useful skew behind their gates.
     - The latency stays on the macro clock pins.
     - The layout's clock check reports each macro's offset from the
       registers' mean; hold at FF into every macro in sign-off slack.
   * - The MQ coder's single-cycle state loop loses margin.
     - The loop registers' enables are built from registers alone, as above.
     - The worst coder path at SS in the run record.
   * - A memory gate's enable, which is the macro's own enable, is checked at
       the gate's clock, earlier than the macro pin.
     - The gate sits beside its macro. The macro's enable path had 137 ps of
       setup slack at SS in run r2 before the 60 ps offset, so about 77 ps
       remain before the gate's setup and the difference between its clock
       and the macro's are taken off.
     - Sign-off gating checks; the worst memory gate enable in the run
       record.

9. Spare cells
==============

9.1 Purpose
-----------

Once the base layers of the payload ASIC are taped out, a change that needs
a new cell costs a full mask set. From release 1.2 the block carries spare
cells, placed and tied off in the base layers, so that a late fix can be
wired in metal alone. The spares are planned from general rules, before any
fix that will use them is known.

9.2 Mix
-------

The spares stand in islands of 20 cells, every island with the same mix.
The mix follows from what the SLICE_CAUSAL change took (section 7: five
flip-flops, and 85 gates, most of them a two-input AND of a flag with a
control bit) and from the kinds of fix that a block like this one needs: a
control bit with its register, its reset and its transfer, a gated or
masked enable, a two-way select, a compare or parity term, and the repair of
a slow or a fast path. Every spare is of the LVT flavour. An XNOR or an OA
term is built from the cells present (XOR2 and INV, NOR2 and AND2).

The cells of one island are listed in the table below.

==================  =====  ==================================================
Cell                Count  Use in a fix
==================  =====  ==================================================
SDFHx1              4      register of the design's scan type, for a new
                           control bit or a pipeline stage
INVx1               2      polarity, and the true output of a spare
                           flip-flop, which has QN only
NAND2x1, NOR2x1     1 + 2  enables, masks and a reset term
AND2x2, OR2x2       2 + 1  enables and masks without an inverter
AO21x1, AO22x1      2 + 1  two-way select, a term ORed into a read path
XOR2x1              1      compare and parity
BUFx2               1      a long new wire
HB1xp67             2      hold delay, because a metal-only fix can add no
                           hold buffer
TIELOx1             1      ties every input of the island
==================  =====  ==================================================

A first mix of 24 cells, with a third INV, a second NAND2, an OA21x2 and an
XNOR2x1, gave a base layout of 62,426 placed cells. The ECO revision adds
about 90 cells to its base, so that mix left no room under the goal of
62,500 placed cells. The mix of 20 cells does.

9.3 Total and cost
------------------

The base layout of release 1.2 places 26 islands, 520 cells or 0.83% of its
placed cells. Their area and leakage are given in the run record of the
base layout (run r6). A tied spare gate has no switching power. The 104
spare flip-flops are sinks of the ``clk`` tree (section 9.5), so each takes
the clock-pin power of one register of its leaf while its data stays tied.

9.4 Islands
-----------

Islands are created by the layout after global placement
(``flow/spares.tcl``), by these rules:

1. The core is divided into windows of 32 um. Each window that holds at
   least a quarter as many cells as the fullest window gets an island at the
   centre of its cells.
2. A unit with few cells (the register block, the loader and the packer)
   gets an island at the centre of its registers if no island lies within
   16 um of it.
3. Islands are added at the free point nearest the register farthest from
   every island until each register has an island, and so four spare
   flip-flops, within 45 um (Manhattan distance). The layout adds them to a
   bound of 42 um, because detailed placement still moves the registers and
   the islands by up to a few um.
4. No spare cell lies within 6 um of a macro, which keeps the islands out
   of the macro halos and the pin access of the SRAMs. No island stands
   where macros lie within 12 um of it on both sides, which keeps islands
   off the middle of the channels between macro columns (section 7 of the
   integration notes), whose global-route cells are fully used next to the
   SRAM pins. Islands may stand in the wider logic areas of those channels,
   because the loader and the register block lie there and rule 3 needs
   spares near them. Every spare cell lies inside the core.
5. Each grid or unit island goes to the least crowded place within 8 um of
   its point, and each island added by rule 3 within 3 um, measured by the
   cell area that global placement put under an island's box. A unit island
   whose place comes within 16 um of another island is dropped. Detailed
   placement then legalizes the islands with the other cells.

Rule 4 is applied to the whole island, not its centre: the island's half
width and half height are added to the distances.

The 45 um reach is set by wire delay. A fix that routes a path through a
spare adds up to twice the distance in wire. At SS, a 1x gate driving
90 um of wire on M2 and M3 takes about 60 ps by the layout's wire model,
which the base's worst setup slack of +104.8 ps at 1.111 ns (run r5) can
carry.

9.5 Ties, dont_touch and clocks
-------------------------------

Every input of a spare is tied low by its island's TIELOx1, the flip-flops'
D, SI and SE too. Outputs are left open. The gates, the tie cells and the
tie nets are dont_touch, so that repair neither sizes nor removes them.

A spare flip-flop's CLK is left open until the ``clk`` tree is built, and
then joins the leaf of ``clk`` with the nearest sink, gated or not, among
the leaves that clock no register at a port and no macro, one spare a leaf
(``flow/spare_clocks.tcl``). Its data is tied, so the gate of its leaf does
not matter. A tied clock pin was tried first and rejected, because sign-off
wants every register clocked in every mode and a register pin on a tie net
is an undriven clock. Spares joined to ``clk`` before the tree was built
took part in balancing it, and that layout took 2,433 hold buffers against
1,595 in release 1.1. Spares joined to the nearest ungated leaves, three or
four a leaf, made those leaves late, and the clk port skew reached 42 to
86 ps in four trial layouts against the limit of 30 ps. The flip-flops are
left free of dont_touch, because the tree builder stops on a dont_touch
flip-flop.

A fix that uses a spare flip-flop moves its CLK from its ``clk`` leaf to the
leaf net of the gate that clocks its bank, so that the new register shares
its neighbours' clock arrival, and connects SE and SI to the scan enable and
to the chain beside it. Until then the spares are in no scan chain and are
not seen by the scan flush. The floorplan check counts them apart from the
design's scan flip-flops.

9.6 Checks
----------

``make check-spares`` reads the routed DEF and the dont_touch flags that
the router lists from the routed database. An island is the set of cells
named ``spare_NN_*``. The check fails on any of the conditions in the table
below.

================  ============================================================
Check             Fails when
================  ============================================================
Mix               an island differs from the table of section 9.2 in a master
                  or a count
Ties              a spare input other than CLK is not on the island's net
                  ``spare_NN_lo``, a spare output is connected, or a cell
                  outside the island is on that net
Clock             a spare flip-flop's CLK is not driven from ``clk`` through
                  buffers, inverters and clock gates alone
dont_touch        a spare gate, a tie cell or a tie net is not dont_touch, or
                  a spare flip-flop is
Reach (rule 3)    the centre of a register lies more than 45 um (Manhattan)
                  from the centre of the cells of every island
Halo (rule 4)     a spare cell lies within 6 um of a macro
Channel (rule 4)  the centre of an island's cells has a macro within 12 um on
                  two opposite sides
================  ============================================================

Rules 3 and 4 are measured on the cells as placed, not on the island
point at global placement, so they must still hold after detailed placement
has spread and moved the islands. The check fails on a copy with one spare
moved into a macro halo and on one with a spare input left open (``make
test-check-spares``). ``make check-spares-metal`` checks the metal-only
revision, in which the spares that the fix uses, as its map report lists
them, are exempt from the tie, clock and output rules and are printed with
their new nets. It also prints how far the farthest register then lies from
an island with a free spare flip-flop, which is not a rule.

10. Metal-only ECO: LANE_FENCE
==============================

10.1 Function
-------------

The revision ``slope_t1_metal_eco`` adds LANE_FENCE, CTRL bits
``NUM_LANES+3`` to 4 (interface specification, sections 2 and 3), so that a
lane whose memories show errors can be taken out of service while the
other lanes go on coding. It is built from the routed database of
``slope_t1_eco`` and so carries SLICE_CAUSAL too. Only spare cells gain
connections: no cell is added, moved or resized, and the fill stays as it
is.

10.2 RTL change
---------------

The change is a third patch in ``eco/``, applied after the SLICE_CAUSAL
patches. It touches four files.

===============  ============================================================
File             Change
===============  ============================================================
apb_regs.sv      ``fence_q``, ``fence_hold_q`` and ``fence_shadow_q`` stand
                 beside ``ctrl_q``, ``hold_q`` and ``shadow_q`` with the same
                 enables and reset 0. CTRL reads return ``fence_q`` in bits
                 ``NUM_LANES+3`` to 4. A new output ``cfg_lane_fence`` is
                 ``fence_shadow_q``.
slope_t1.sv      ``cfg_lane_fence`` is wired from the register block to the
                 loader.
coef_loader.sv   ``free_q`` takes ``load_free`` ANDed with the inverse of
                 ``cfg_lane_fence``, so the round robin offers a fenced lane
                 no block. ``fence_hit`` is ``in_block_q`` with the claimed
                 lane fenced. It holds ``loader_enable``, the ENABLE that
                 the loader uses, at 0, and with a header beat
                 (``fence_cut``) it clears ``in_block_q``, raises
                 ``load_done`` to the lane with no ``load_we`` and counts a
                 sync error.
coding_lane.sv   A ``load_done`` with no ``load_we`` frees the buffer being
                 loaded.
===============  ============================================================

Because ``take_header`` needs a chosen lane for a new block, a header waits
in the loader while no lane is both free and unfenced, and the input buffer
then stops the port. A header that cuts a block in a fenced lane is not
taken in the cycle of the cut. It is taken as a new block, by the round
robin, from the next cycle on.

10.3 Mapping onto spares
------------------------

No tool computes a metal-only patch, so the patch is written as a list of
spare gates (``eco/slope_t1_metal_eco_fix.py``) and mapped onto the routed
ECO revision by ``eco/metal_map.py``:

1. The nets that the fix reads (the APB reset and its inverse, the core
   reset, the transfer's load and hold selects, the CTRL address decode,
   the read select, ``pwrite``, and the true values of the loader's and
   lanes' registers where the netlist has them) are found by their
   function. A random
   simulation of the routed netlist, with every mapped address among the
   ``paddr`` words, gives each net a signature of 1,024 samples, and the net
   whose signature equals the function, nearest to the bank that it feeds,
   is taken.
2. The CTRL and hold banks take the nearest free spare flip-flops to the
   register of their bank (``ctrl_q[0]``, ``hold_q[0]``), with that
   register's clock net and scan enable. The shadow bank feeds the loader's
   free masks, so it takes the four flip-flops of the one island nearest
   the loader's ``free_q`` registers, with the scan enable of
   ``shadow_q[0]``. That island's buffer drives the bank's four clock pins,
   and a spare buffer beside the shadow gate drives the wire from the gate
   to it. Each gate takes the nearest free spare of its type; where an AND
   is wanted, an AO21 or AO22 whose other inputs keep their tie serves as
   well as an AND2. Each of ``pwdata[7:4]`` takes a spare buffer as its
   port buffer.
3. A gate that masks an existing register input (``free_q``, ``prdata_q``)
   is put between the register's D pin and its old net.
4. Each bank of four joins the scan chain right after the register of its
   bank, ahead of the element that followed it. The first scan input of the
   shadow bank takes two spare hold delay cells.
5. ``eco/metal_layout.tcl`` makes the connections on the routed database,
   checks that every cell stands as before with its master and
   orientation, destroys the wires of the touched nets only, and routes
   them incrementally.

``make compare-wiring`` compares the routed DEF of the revision with that
of the ECO revision, layer by layer, and lists the wires, patches and vias
found in only one of them. It fails if a shape differs on M8 or M9 or on a
cut that lands on them (V7 to V9), if the power grid differs, or if a cell,
an IO pin, the die area or the rows differ. The filler and decap cells are
held with the other cells. A copy with one M3 wire changed and one load moved
between nets passes, and copies with one power stripe shifted, one M8 wire
added or one cell moved fail (``make test-compare-wiring``).

Sign-off's equiv check (the routed netlist against the resynthesized RTL)
and rtl check (against the patched RTL) are the proof of the mapping, as
they are of each revision. The project's own equivalence run of the routed
netlist (``make metal-equiv``) repeats them and stays a target of its own,
outside ``make signoff`` and ``make release``. Its last result, on the
layout of run meco2, was INCONCLUSIVE in five configurations: nine points
still differed at clock pins, where the two syntheses put registers behind
different clock gates (record of run meco2, section 4). That is a weakness
of the project's own run on this netlist, not a result of sign-off. The
spares used and their new connections are listed in section 10.5.

10.4 Hazards
------------

Each hazard of the change is listed with the test or run that shows it.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Hazard
     - Handling
     - Shown by
   * - Hold at FF on the new scan and data paths, where no delay cell can
       be added. The worst hold of release 1.1 is +2.9 ps, at a scan input.
     - Each bank is stitched right after a register of its bank. Two spare
       HB1xp67 cells in every island can be wired into a path that misses,
       as the fix does at the first shadow scan input.
     - Sign-off slack at FF in both modes; the slack of every pin that
       gained a connection in the run record.
   * - The shadow-to-loader path at 1.111 ns runs over metal from spares
       that may be far away.
     - The shadow bank sits in the island nearest the ``free_q``
       registers, and the mask gates are the nearest spares to each
       ``free_q``.
     - Sign-off setup at SS; the slack of each mask gate in the run record.
   * - A spare flip-flop on a gated clock net adds load and wire to that
       leaf, and skew against its bank, and could shift the macros' useful
       skew.
     - New flip-flops join the CTRL gate's net, one ``pclk`` leaf and,
       through two spare buffers, one beside the gate and one in the
       bank's island, the shadow gate. None of these clocks a macro.
     - The clock check's skew and macro offsets on the final layout; hold
       and setup at the touched registers; sign-off's clock slew.
   * - Congestion: every channel already has a global-route cell at full
       use in release 1.1.
     - No island stands in a channel (section 9.4), and only the touched
       nets are routed again.
     - The per-channel overflow and SRAM pin check on the final layout.
   * - Existing software writes CTRL with the reserved bits at 0.
     - LANE_FENCE resets to 0, and 0 leaves a lane in service.
     - The top testbench on all three revisions. It writes 1s into bits 7
       to 4 in two runs, so the metal-only revision's copy expects them to
       read back (``eco/slope_t1_metal_eco_bench.patch``).
   * - The fence changes mode mid-load, mid-code, with every lane fenced,
       and across both resets; three lanes must carry the peak.
     - A fenced lane finishes its block; the header waits while no lane is
       free and unfenced; a core reset clears the shadow, and the reload
       brings the fence back before ``coef_ready`` rises.
     - The fenced run of the revision's own bench on the RTL and on the
       synthesized and final netlists (section 10.7), and the fence
       testbench (``tests/fence``), with its throughput figures for each
       single fence.
   * - A header cuts a block in a fenced lane, with one lane or every lane
       fenced; the cut block's buffer must be freed without output.
     - ``fence_cut`` drops the block and raises ``load_done`` with no
       ``load_we``, and the lane frees the buffer; the header is then taken
       only by a free lane that is not fenced.
     - The cut runs of the fence testbench (section 10.6) and
       ``make test-fence-cut``.
   * - ``fence_hit`` starts at the shadow bank, clocked late through two
       buffers, and reaches the loader's take and ready logic at 1.111 ns.
     - Its gates take the bank's island first, ``loader_enable`` sits by
       the loads of ``cfg_enable``, and the chain leaves the bank through a
       spare buffer (section 10.5).
     - Sign-off setup at SS.
   * - A net found by signature carries another function on inputs that
       the samples missed.
     - The samples cover every mapped address.
     - Sign-off's equiv check of the routed netlist against the
       resynthesized RTL.

10.5 Spares used and layers changed
-----------------------------------

The fix uses 100 of the 460 spares of the layout of run meco4: 12
flip-flops, 31 gates for LANE_FENCE, 48 gates for the cut in a fenced lane,
four buffers behind ``pwdata[7:4]``, two buffers that clock the shadow bank,
one buffer that carries the scan chain out of it, and two hold delay cells.
The placement follows four rules:

1. Every long clock wire stands on a buffer that drives no flip-flop, and
   the shadow bank takes the four flip-flops of one island, the one nearest
   the loader's ``free_q`` registers (island 18).
2. The gates of ``fence_hit`` and of the cut take that island's spares
   before any other part of the fix, because ``fence_hit`` reaches the
   loader's take and ready logic through ``loader_enable`` and starts at
   the bank, whose clock arrives late through two buffers.
3. The chain leaves the bank through a spare buffer, so that the last bank
   flip-flop, an x1 driver, carries no long wire.
4. Each other gate takes the nearest free spare of its type to the register
   that it feeds, and AO21 and AO22 spares with their tied inputs count as
   ANDs.

The table gives each spare with its role, its place and its new
connections, and the second table every pin of a base cell that moved to a
new net. Both are generated by ``scripts/metal_spares_table.py`` from the
map report (``build/metal_eco/map/map.txt``). Nets named ``metal_eco_*``
are new.

====================  ==============================  ============  ============================================================
Spare                 Role                            Place (um)    Connections
====================  ==============================  ============  ============================================================
``spare_18_sdfh_0``   fence_shadow_q[0]               144.2, 105.8  SE=scan_en_6_leaf_288, CLK=metal_eco_fence_shadow_clk,
                                                                    QN=metal_eco_fence_shadow_qn_0,
                                                                    D=metal_eco_fence_shadow_d_0, SI=metal_eco_fence_shadow_si_1
``spare_18_sdfh_1``   fence_shadow_q[1]               145.5, 105.8  SE=scan_en_6_leaf_288, CLK=metal_eco_fence_shadow_clk,
                                                                    QN=metal_eco_fence_shadow_qn_1,
                                                                    D=metal_eco_fence_shadow_d_1, SI=metal_eco_fence_shadow_qn_0
``spare_18_sdfh_2``   fence_shadow_q[2]               147.6, 106.1  SE=scan_en_6_leaf_288, CLK=metal_eco_fence_shadow_clk,
                                                                    QN=metal_eco_fence_shadow_qn_2,
                                                                    D=metal_eco_fence_shadow_d_2, SI=metal_eco_fence_shadow_qn_1
``spare_18_sdfh_3``   fence_shadow_q[3]               149.0, 106.1  SE=scan_en_6_leaf_288, CLK=metal_eco_fence_shadow_clk,
                                                                    QN=metal_eco_fence_shadow_qn_3,
                                                                    D=metal_eco_fence_shadow_d_3, SI=metal_eco_fence_shadow_qn_2
``spare_17_sdfh_3``   fence_q[0]                      91.4, 140.4   CLK=_015195_, SE=scan_en_0_leaf_0, QN=metal_eco_fence_qn_0,
                                                                    D=metal_eco_fence_d_0, SI=_004519_
``spare_17_sdfh_2``   fence_q[1]                      90.1, 140.4   CLK=_015195_, SE=scan_en_0_leaf_0, QN=metal_eco_fence_qn_1,
                                                                    D=metal_eco_fence_d_1, SI=metal_eco_fence_qn_0
``spare_17_sdfh_1``   fence_q[2]                      88.7, 140.4   CLK=_015195_, SE=scan_en_0_leaf_0, QN=metal_eco_fence_qn_2,
                                                                    D=metal_eco_fence_d_2, SI=metal_eco_fence_qn_1
``spare_17_sdfh_0``   fence_q[3]                      87.4, 140.4   CLK=_015195_, SE=scan_en_0_leaf_0, QN=metal_eco_fence_qn_3,
                                                                    D=metal_eco_fence_d_3, SI=metal_eco_fence_qn_2
``spare_15_sdfh_0``   fence_hold_q[0]                 139.9, 158.5  CLK=clknet_leaf_5_pclk, SE=scan_en_0_leaf_0,
                                                                    QN=metal_eco_fence_hold_qn_0, D=metal_eco_fence_hold_d_0,
                                                                    SI=_005275_
``spare_15_sdfh_1``   fence_hold_q[1]                 141.2, 158.5  CLK=clknet_leaf_5_pclk, SE=scan_en_0_leaf_0,
                                                                    QN=metal_eco_fence_hold_qn_1, D=metal_eco_fence_hold_d_1,
                                                                    SI=metal_eco_fence_hold_qn_0
``spare_15_sdfh_2``   fence_hold_q[2]                 142.6, 158.5  CLK=clknet_leaf_5_pclk, SE=scan_en_0_leaf_0,
                                                                    QN=metal_eco_fence_hold_qn_2, D=metal_eco_fence_hold_d_2,
                                                                    SI=metal_eco_fence_hold_qn_1
``spare_15_sdfh_3``   fence_hold_q[3]                 143.9, 158.8  CLK=clknet_leaf_5_pclk, SE=scan_en_0_leaf_0,
                                                                    QN=metal_eco_fence_hold_qn_3, D=metal_eco_fence_hold_d_3,
                                                                    SI=metal_eco_fence_hold_qn_2
``spare_18_buf_0``    shadow bank clock, at the bank  148.2, 106.4  A=metal_eco_fence_shadow_clk_trunk,
                                                                    Y=metal_eco_fence_shadow_clk
``spare_17_buf_0``    shadow bank clock, at the gate  91.4, 140.7   A=_015204_, Y=metal_eco_fence_shadow_clk_trunk
``spare_18_nor2_1``   lane_q[2] fenced                145.4, 106.7  A=_001237_, B=metal_eco_fence_shadow_qn_2,
                                                                    Y=metal_eco_fence_term_2
``spare_18_nor2_0``   lane_q[3] fenced                144.7, 106.4  A=_001238_, B=metal_eco_fence_shadow_qn_3,
                                                                    Y=metal_eco_fence_term_3
``spare_18_or2_0``    lanes 2 and 3 fenced            146.1, 106.9  A=metal_eco_fence_term_2, B=metal_eco_fence_term_3,
                                                                    Y=metal_eco_fence_upper
``spare_18_inv_1``    fence_shadow_q[0] true output   145.0, 106.4  A=metal_eco_fence_shadow_qn_0, Y=metal_eco_fence_shadow_q_0
``spare_18_inv_0``    fence_shadow_q[1] true output   144.9, 106.7  A=metal_eco_fence_shadow_qn_1, Y=metal_eco_fence_shadow_q_1
``spare_18_ao22_0``   lanes 0 and 1 fenced            147.4, 106.4  A1=_019982_, A2=metal_eco_fence_shadow_q_0, B1=_027085_,
                                                                    B2=metal_eco_fence_shadow_q_1, Y=metal_eco_fence_lower
``spare_18_and2_1``   in block, lane 2 or 3 fenced    146.1, 106.7  A=_025949_, B=metal_eco_fence_upper,
                                                                    Y=metal_eco_fence_hit_upper
``spare_18_ao21_0``   fence_hit                       146.5, 106.1  A1=_025949_, A2=metal_eco_fence_lower,
                                                                    B=metal_eco_fence_hit_upper, Y=metal_eco_fence_hit
``spare_13_nor2_1``   header_beat                     30.6, 128.2   A=_005599_, B=_005598_, Y=metal_eco_header_beat
``spare_13_and2_0``   header_beat out of reset        31.2, 128.2   A=metal_eco_header_beat, B=net2861,
                                                                    Y=metal_eco_header_beat_run
``spare_18_and2_0``   fence_cut                       145.8, 106.7  A=metal_eco_header_beat_run, B=metal_eco_fence_hit,
                                                                    Y=metal_eco_fence_cut_run
``spare_18_nand2_0``  fence_cut, inverted             145.1, 106.7  A=metal_eco_header_beat, B=metal_eco_fence_hit,
                                                                    Y=metal_eco_fence_cut_n
``spare_17_or2_0``    loader_enable                   89.3, 140.7   A=_005277_, B=metal_eco_fence_hit,
                                                                    Y=metal_eco_loader_enable_n
``spare_18_ao21_1``   in_block_q cut                  147.1, 106.4  A1=_050490_, A2=metal_eco_fence_cut_n,
                                                                    Y=metal_eco_in_block_d
``spare_17_inv_1``    fence_q[0] true output          87.5, 140.7   A=metal_eco_fence_qn_0, Y=metal_eco_fence_q_0
``spare_15_inv_0``    fence_hold_q[0] true output     139.7, 158.5  A=metal_eco_fence_hold_qn_0, Y=metal_eco_fence_hold_q_0
``spare_17_inv_0``    fence_q[1] true output          87.3, 140.7   A=metal_eco_fence_qn_1, Y=metal_eco_fence_q_1
``spare_15_inv_1``    fence_hold_q[1] true output     139.6, 158.8  A=metal_eco_fence_hold_qn_1, Y=metal_eco_fence_hold_q_1
``spare_20_inv_1``    fence_q[2] true output          84.6, 102.9   A=metal_eco_fence_qn_2, Y=metal_eco_fence_q_2
``spare_16_inv_0``    fence_hold_q[2] true output     197.0, 122.6  A=metal_eco_fence_hold_qn_2, Y=metal_eco_fence_hold_q_2
``spare_20_inv_0``    fence_q[3] true output          84.5, 102.9   A=metal_eco_fence_qn_3, Y=metal_eco_fence_q_3
``spare_16_inv_1``    fence_hold_q[3] true output     197.2, 122.6  A=metal_eco_fence_hold_qn_3, Y=metal_eco_fence_hold_q_3
``spare_07_ao22_0``   fence_shadow_q[0] data          130.5, 66.2   A1=net2951, A2=metal_eco_fence_hold_q_0,
                                                                    Y=metal_eco_fence_shadow_d_0
``spare_08_and2_0``   fence_shadow_q[1] data          165.8, 71.8   A=net2951, B=metal_eco_fence_hold_q_1,
                                                                    Y=metal_eco_fence_shadow_d_1
``spare_08_and2_1``   fence_shadow_q[2] data          166.1, 71.8   A=net2951, B=metal_eco_fence_hold_q_2,
                                                                    Y=metal_eco_fence_shadow_d_2
``spare_08_ao21_0``   fence_shadow_q[3] data          166.8, 71.8   A1=net2951, A2=metal_eco_fence_hold_q_3,
                                                                    Y=metal_eco_fence_shadow_d_3
``spare_05_ao22_0``   free_q[0] fence mask            95.6, 62.4    A1=_046655_, A2=metal_eco_fence_shadow_qn_0,
                                                                    Y=metal_eco_free_d_0
``spare_07_ao21_1``   free_q[1] fence mask            130.1, 66.2   A1=_045063_, A2=metal_eco_fence_shadow_qn_1,
                                                                    Y=metal_eco_free_d_1
``spare_15_ao22_0``   free_q[2] fence mask            142.7, 158.8  A1=_046970_, A2=metal_eco_fence_shadow_qn_2,
                                                                    Y=metal_eco_free_d_2
``spare_08_ao21_1``   free_q[3] fence mask            167.1, 71.8   A1=_052236_, A2=metal_eco_fence_shadow_qn_3,
                                                                    Y=metal_eco_free_d_3
``spare_15_buf_0``    pwdata[4] port buffer           144.3, 158.5  A=pwdata[4], Y=metal_eco_pwdata_4
``spare_17_and2_1``   fence_q[0] data                 88.9, 140.7   A=metal_eco_pwdata_4, B=_036789_, Y=metal_eco_fence_d_0
``spare_20_buf_0``    pwdata[5] port buffer           88.7, 102.9   A=pwdata[5], Y=metal_eco_pwdata_5
``spare_17_and2_0``   fence_q[1] data                 88.6, 140.7   A=metal_eco_pwdata_5, B=_036789_, Y=metal_eco_fence_d_1
``spare_13_buf_0``    pwdata[6] port buffer           34.0, 128.2   A=pwdata[6], Y=metal_eco_pwdata_6
``spare_15_and2_0``   fence_q[2] data                 141.1, 158.8  A=metal_eco_pwdata_6, B=_036789_, Y=metal_eco_fence_d_2
``spare_05_buf_0``    pwdata[7] port buffer           97.2, 62.4    A=pwdata[7], Y=metal_eco_pwdata_7
``spare_15_and2_1``   fence_q[3] data                 141.4, 158.8  A=metal_eco_pwdata_7, B=_036789_, Y=metal_eco_fence_d_3
``spare_20_and2_1``   start&~prst                     86.9, 103.4   A=_045088_, B=_036789_, Y=metal_eco_hold_load
``spare_17_ao22_0``   fence_hold_q[0] data            89.9, 140.7   A1=metal_eco_hold_load, A2=metal_eco_fence_q_0,
                                                                    B1=_045087_, B2=metal_eco_fence_hold_q_0,
                                                                    Y=metal_eco_fence_hold_d_0
``spare_16_ao22_0``   fence_hold_q[1] data            199.1, 122.8  A1=metal_eco_hold_load, A2=metal_eco_fence_q_1,
                                                                    B1=_045087_, B2=metal_eco_fence_hold_q_1,
                                                                    Y=metal_eco_fence_hold_d_1
``spare_22_ao22_0``   fence_hold_q[2] data            205.0, 120.7  A1=metal_eco_hold_load, A2=metal_eco_fence_q_2,
                                                                    B1=_045087_, B2=metal_eco_fence_hold_q_2,
                                                                    Y=metal_eco_fence_hold_d_2
``spare_21_ao22_0``   fence_hold_q[3] data            204.2, 114.5  A1=metal_eco_hold_load, A2=metal_eco_fence_q_3,
                                                                    B1=_045087_, B2=metal_eco_fence_hold_q_3,
                                                                    Y=metal_eco_fence_hold_d_3
``spare_17_nand2_0``  CTRL read select                87.6, 140.7   A=_045108_, B=_026362_, Y=metal_eco_ctrl_read_n
``spare_17_nor2_1``   CTRL read, no write             88.3, 140.7   A=metal_eco_ctrl_read_n, B=net1238, Y=metal_eco_ctrl_read
``spare_17_ao21_1``   prdata_q[4] fence term          90.4, 140.7   A1=metal_eco_ctrl_read, A2=metal_eco_fence_q_0, B=_045129_,
                                                                    Y=metal_eco_prdata_d_4
``spare_17_ao21_0``   prdata_q[5] fence term          89.6, 140.7   A1=metal_eco_ctrl_read, A2=metal_eco_fence_q_1, B=_045066_,
                                                                    Y=metal_eco_prdata_d_5
``spare_15_ao21_0``   prdata_q[6] fence term          142.1, 158.8  A1=metal_eco_ctrl_read, A2=metal_eco_fence_q_2, B=_050552_,
                                                                    Y=metal_eco_prdata_d_6
``spare_15_ao21_1``   prdata_q[7] fence term          142.4, 158.8  A1=metal_eco_ctrl_read, A2=metal_eco_fence_q_3, B=_045133_,
                                                                    Y=metal_eco_prdata_d_7
``spare_05_ao21_0``   load_done_q[0] cut              95.3, 62.4    A1=metal_eco_fence_cut_run, A2=_019982_, B=_047448_,
                                                                    Y=metal_eco_load_done_d_0
``spare_05_ao21_1``   load_done_q[1] cut              94.9, 62.4    A1=metal_eco_fence_cut_run, A2=_027085_, B=_045060_,
                                                                    Y=metal_eco_load_done_d_1
``spare_21_ao21_1``   load_done_q[2] cut              203.7, 114.8  A1=metal_eco_fence_cut_run, A2=_019983_, B=_047108_,
                                                                    Y=metal_eco_load_done_d_2
``spare_07_ao21_0``   load_done_q[3] cut              129.4, 66.4   A1=metal_eco_fence_cut_run, A2=_027286_, B=_051886_,
                                                                    Y=metal_eco_load_done_d_3
``spare_06_ao21_0``   count_sync_error_q cut          133.4, 36.5   A1=metal_eco_fence_cut_run, A2=metal_eco_fence_cut_run,
                                                                    B=_050491_, Y=metal_eco_count_sync_error_d
``spare_20_nor2_0``   lane 0 cut load                 84.6, 103.4   A=_000727_, B=net1457, Y=metal_eco_cut_load_0
``spare_20_nand2_0``  lane 0 buffer 0 kept            84.9, 103.4   A=metal_eco_cut_load_0, B=_005970_,
                                                                    Y=metal_eco_buffer_keep_0_0
``spare_20_and2_0``   lane 0 buffer_state[0][0]       85.6, 103.4   A=_053750_, B=metal_eco_buffer_keep_0_0,
                                                                    Y=metal_eco_buffer_state_d_0_0_0
``spare_20_ao21_0``   lane 0 buffer_state[0][1]       85.9, 103.4   A1=_053751_, A2=metal_eco_buffer_keep_0_0,
                                                                    Y=metal_eco_buffer_state_d_0_0_1
``spare_05_nand2_0``  lane 0 buffer 1 kept            93.0, 62.4    A=metal_eco_cut_load_0, B=net1768,
                                                                    Y=metal_eco_buffer_keep_0_1
``spare_20_ao21_1``   lane 0 buffer_state[1][0]       86.6, 103.4   A1=_053667_, A2=metal_eco_buffer_keep_0_1,
                                                                    Y=metal_eco_buffer_state_d_0_1_0
``spare_20_ao22_0``   lane 0 buffer_state[1][1]       87.6, 103.1   A1=_053668_, A2=metal_eco_buffer_keep_0_1,
                                                                    Y=metal_eco_buffer_state_d_0_1_1
``spare_05_nor2_1``   lane 1 cut load                 93.6, 62.4    A=_000728_, B=_026837_, Y=metal_eco_cut_load_1
``spare_04_nand2_0``  lane 1 buffer 0 kept            67.8, 61.6    A=metal_eco_cut_load_1, B=_005969_,
                                                                    Y=metal_eco_buffer_keep_1_0
``spare_05_and2_1``   lane 1 buffer_state[0][0]       94.3, 62.4    A=_050569_, B=metal_eco_buffer_keep_1_0,
                                                                    Y=metal_eco_buffer_state_d_1_0_0
``spare_05_and2_0``   lane 1 buffer_state[0][1]       94.0, 62.4    A=_050570_, B=metal_eco_buffer_keep_1_0,
                                                                    Y=metal_eco_buffer_state_d_1_0_1
``spare_07_nand2_0``  lane 1 buffer 1 kept            127.8, 66.2   A=metal_eco_cut_load_1, B=_026850_,
                                                                    Y=metal_eco_buffer_keep_1_1
``spare_07_and2_0``   lane 1 buffer_state[1][0]       128.7, 66.2   A=_050563_, B=metal_eco_buffer_keep_1_1,
                                                                    Y=metal_eco_buffer_state_d_1_1_0
``spare_04_ao22_0``   lane 1 buffer_state[1][1]       70.4, 61.6    A1=_050564_, A2=metal_eco_buffer_keep_1_1,
                                                                    Y=metal_eco_buffer_state_d_1_1_1
``spare_15_nor2_1``   lane 2 cut load                 140.7, 158.8  A=_000729_, B=_018481_, Y=metal_eco_cut_load_2
``spare_21_nand2_0``  lane 2 buffer 0 kept            201.5, 114.5  A=metal_eco_cut_load_2, B=_005968_,
                                                                    Y=metal_eco_buffer_keep_2_0
``spare_21_and2_0``   lane 2 buffer_state[0][0]       202.2, 114.5  A=_053618_, B=metal_eco_buffer_keep_2_0,
                                                                    Y=metal_eco_buffer_state_d_2_0_0
``spare_21_and2_1``   lane 2 buffer_state[0][1]       203.3, 114.2  A=_053619_, B=metal_eco_buffer_keep_2_0,
                                                                    Y=metal_eco_buffer_state_d_2_0_1
``spare_15_nand2_0``  lane 2 buffer 1 kept            140.0, 158.8  A=metal_eco_cut_load_2, B=_018531_,
                                                                    Y=metal_eco_buffer_keep_2_1
``spare_21_ao21_0``   lane 2 buffer_state[1][0]       204.1, 114.2  A1=_053551_, A2=metal_eco_buffer_keep_2_1,
                                                                    Y=metal_eco_buffer_state_d_2_1_0
``spare_08_ao22_0``   lane 2 buffer_state[1][1]       167.2, 71.5   A1=_053731_, A2=metal_eco_buffer_keep_2_1,
                                                                    Y=metal_eco_buffer_state_d_2_1_1
``spare_10_inv_1``    load_we[3] true output          201.1, 58.3   A=_005250_, Y=metal_eco_load_we_3
``spare_10_nor2_0``   lane 3 cut load                 200.3, 58.6   A=_000730_, B=metal_eco_load_we_3, Y=metal_eco_cut_load_3
``spare_10_nand2_0``  lane 3 buffer 0 kept            200.8, 58.6   A=metal_eco_cut_load_3, B=_005967_,
                                                                    Y=metal_eco_buffer_keep_3_0
``spare_10_and2_0``   lane 3 buffer_state[0][0]       201.4, 58.6   A=_052358_, B=metal_eco_buffer_keep_3_0,
                                                                    Y=metal_eco_buffer_state_d_3_0_0
``spare_10_ao21_0``   lane 3 buffer_state[0][1]       201.5, 58.3   A1=_052359_, A2=metal_eco_buffer_keep_3_0,
                                                                    Y=metal_eco_buffer_state_d_3_0_1
``spare_16_nand2_0``  lane 3 buffer 1 kept            197.3, 122.8  A=metal_eco_cut_load_3, B=_028606_,
                                                                    Y=metal_eco_buffer_keep_3_1
``spare_10_ao21_1``   lane 3 buffer_state[1][0]       201.8, 58.3   A1=_052331_, A2=metal_eco_buffer_keep_3_1,
                                                                    Y=metal_eco_buffer_state_d_3_1_0
``spare_10_and2_1``   lane 3 buffer_state[1][1]       202.1, 58.6   A=_052332_, B=metal_eco_buffer_keep_3_1,
                                                                    Y=metal_eco_buffer_state_d_3_1_1
``spare_08_buf_0``    shadow bank scan output         168.3, 72.1   A=metal_eco_fence_shadow_qn_3,
                                                                    Y=metal_eco_fence_shadow_scan_out
``spare_18_hb1_0``    fence_shadow_q[0] scan hold 0   148.0, 106.4  A=_005277_, Y=metal_eco_fence_shadow_si_0
``spare_18_hb1_1``    fence_shadow_q[0] scan hold 1   149.3, 106.4  A=metal_eco_fence_shadow_si_0, Y=metal_eco_fence_shadow_si_1
====================  ==============================  ============  ============================================================

===================================================  ===============================
Base pin                                             New net
===================================================  ===============================
``_068281_/A``                                       metal_eco_loader_enable_n
``u_loader.in_block_q$_DFFE_PP_/D``                  metal_eco_in_block_d
``u_loader.free_q[0]$_DFF_P_/D``                     metal_eco_free_d_0
``u_loader.free_q[1]$_DFF_P_/D``                     metal_eco_free_d_1
``u_loader.free_q[2]$_DFF_P_/D``                     metal_eco_free_d_2
``u_loader.free_q[3]$_DFF_P_/D``                     metal_eco_free_d_3
``u_regs.prdata_q[4]$_DFFE_PP_/D``                   metal_eco_prdata_d_4
``u_regs.prdata_q[5]$_DFFE_PP_/D``                   metal_eco_prdata_d_5
``u_regs.prdata_q[6]$_DFFE_PP_/D``                   metal_eco_prdata_d_6
``u_regs.prdata_q[7]$_DFFE_PP_/D``                   metal_eco_prdata_d_7
``u_loader.load_done_q[0]$_DFF_P_/D``                metal_eco_load_done_d_0
``u_loader.load_done_q[1]$_DFF_P_/D``                metal_eco_load_done_d_1
``u_loader.load_done_q[2]$_DFF_P_/D``                metal_eco_load_done_d_2
``u_loader.load_done_q[3]$_DFF_P_/D``                metal_eco_load_done_d_3
``u_loader.count_sync_error_q$_DFF_P_/D``            metal_eco_count_sync_error_d
``g_lane[0].u_lane.buffer_state[0][0]$_DFFE_PP_/D``  metal_eco_buffer_state_d_0_0_0
``g_lane[0].u_lane.buffer_state[0][1]$_DFFE_PP_/D``  metal_eco_buffer_state_d_0_0_1
``g_lane[0].u_lane.buffer_state[1][0]$_DFFE_PP_/D``  metal_eco_buffer_state_d_0_1_0
``g_lane[0].u_lane.buffer_state[1][1]$_DFFE_PP_/D``  metal_eco_buffer_state_d_0_1_1
``g_lane[1].u_lane.buffer_state[0][0]$_DFFE_PP_/D``  metal_eco_buffer_state_d_1_0_0
``g_lane[1].u_lane.buffer_state[0][1]$_DFFE_PP_/D``  metal_eco_buffer_state_d_1_0_1
``g_lane[1].u_lane.buffer_state[1][0]$_DFFE_PP_/D``  metal_eco_buffer_state_d_1_1_0
``g_lane[1].u_lane.buffer_state[1][1]$_DFFE_PP_/D``  metal_eco_buffer_state_d_1_1_1
``g_lane[2].u_lane.buffer_state[0][0]$_DFFE_PP_/D``  metal_eco_buffer_state_d_2_0_0
``g_lane[2].u_lane.buffer_state[0][1]$_DFFE_PP_/D``  metal_eco_buffer_state_d_2_0_1
``g_lane[2].u_lane.buffer_state[1][0]$_DFFE_PP_/D``  metal_eco_buffer_state_d_2_1_0
``g_lane[2].u_lane.buffer_state[1][1]$_DFFE_PP_/D``  metal_eco_buffer_state_d_2_1_1
``g_lane[3].u_lane.buffer_state[0][0]$_DFFE_PP_/D``  metal_eco_buffer_state_d_3_0_0
``g_lane[3].u_lane.buffer_state[0][1]$_DFFE_PP_/D``  metal_eco_buffer_state_d_3_0_1
``g_lane[3].u_lane.buffer_state[1][0]$_DFFE_PP_/D``  metal_eco_buffer_state_d_3_1_0
``g_lane[3].u_lane.buffer_state[1][1]$_DFFE_PP_/D``  metal_eco_buffer_state_d_3_1_1
``hold4155/A``                                       metal_eco_fence_qn_3
``u_regs.ctrl_q[2]$_DFFE_PP_/SI``                    metal_eco_fence_hold_qn_3
``u_regs.shadow_q[1]$_DFFE_PP_/SI``                  metal_eco_fence_shadow_scan_out
===================================================  ===============================

The shapes of each layer that differ between the routed ECO revision and
the metal-only revision are counted below by ``make metal-wiring`` (run
meco4). A shape is a wire segment or a via of a signal net. The power grid,
the fill and every cell are unchanged, and so are M1, V7, M8 and M9.

=====  ==========  ==========  ====
Layer  Start only  Final only  Nets
=====  ==========  ==========  ====
M1              0           0     0
V1            359         455   202
M2            632         745   204
V2            473         725   201
M3            462         817   202
V3            177         580   185
M4            178         754   186
V4             78         565   166
M5            136         936   167
V5             54         410   136
M6             58         446   136
V6             34         411   102
M7             20         211   102
V7              0           0     0
M8              0           0     0
V8              0           0     0
M9              0           0     0
=====  ==========  ==========  ====

The changed layers are V1 to M7. Only the 101 nets whose pins changed lose
their wires, and the router lays them and the 100 new nets on M2 to M7, the
signal layers of the block. Nets that gain a pin lose their old wiring on
M5 to M7 as well, so a fix held to fewer layers would need the router to
keep the old wiring of a touched net and add only its new branch, which the
incremental router does not do.

10.6 Fence testbench
--------------------

The fence testbench (``tests/fence/lane_fence_tb.sv``) drives the whole
block through its ports with the sender, stream checker and APB master of
the top testbench. Every block is coded with ENABLE and BYPASS at 1 and
SLICE_CAUSAL at 0, and each of its words and its record are compared with
the reference model's expected file. The sign-off configuration of the
metal-only revision lists it as an extra bench, one run a test, and the
sign-off command runs it in its coverage and mutant checks. Its bench and
gatesim checks run the revision's own bench alone, so the figures of the
configuration's fence goals come from the fenced run of that bench
(section 10.7), and the FIGURE lines of the fence testbench reach no goal.

Only the ports show where a block went: ``strm_lane`` on every word of the
block, and LANE_BUSY in STATUS. The bench keeps for each block the lanes
that were fenced in the core when its header was accepted. While a new
value travels, and for a header still in the loader's input buffer when
CTRL is written, these are the lanes fenced in both the old and the new
value. The checks below follow from that.

* The first word of a block must come from a lane outside its fenced set.
* A lane that holds no block in flight must read 0 in LANE_BUSY once 60 ns
  have passed, which covers the four-cycle lag and the read.
* After a fence value arrives, each open lane that holds no earlier block
  must take one of the next ``NUM_LANES`` headers, counting the headers
  accepted while the value travelled. The round robin moves past the lane
  it claims, so each header brings it one lane nearer to every free lane.
* Every block sent comes out, and BLOCKS_IN, BLOCKS_OUT and SYNC_ERRORS
  match the traffic when it has drained.

The tests are listed in the table, in the order of the configuration. The
last two, the cut runs, stand in a bench of their own
(``tests/fence/fence_cut_tb.sv``) with the same sender and checks, which the
configuration lists as a second extra bench.

==============  ===============================================  ================================================
Test            Stimulus                                         Checks beyond every record
==============  ===============================================  ================================================
registers       each LANE_FENCE bit alone and all but one,       reset value 0, read-back, no change without
                writes without the strobe of byte 0, reserved    ``pstrb[0]``, reserved bits read 0, with one
                bits, two short blocks with each lane alone      lane open both blocks come out of it, every
                open, then the short case with no fence          lane takes one of the first four headers
single          the workload case twice over with each lane      no block in the fenced lane, the open lanes
                fenced alone, no stalls                          take the first headers, throughput figures
                                                                 at or above the goals
loading         a block stopped after 200 beats, its lane        LANE_BUSY names the loading lane, the block
                (from LANE_BUSY) fenced, then the rest sent      comes out of it, no other block goes there,
                                                                 the lane rejoins once opened
coding          the workload case, the lane of block 5 fenced    LANE_BUSY shows the lane busy, then 0 once
                on the first word of block 5                     drained, the lane rejoins once opened
two_lanes       lanes 1 and 3 fenced, moved to lanes 0 and 2 in  the fenced pair takes no block, each open
                mid-stream, then lifted, with input gaps and     lane takes one of the next headers
                output stalls
all_fenced      every lane fenced in mid-stream, then lane 2     blocks in the lanes finish, the next header
                opened, then all lanes opened                    waits with at most two beats taken and
                                                                 ``coef_ready`` low for 4,000 cycles, LANE_BUSY
                                                                 reads 0, the stream goes on once lane 2 opens
core_reset      lane 1 fenced, short core reset in mid-block,    CTRL kept, no block after the reset in a
                then lanes 0 and 3 fenced, long core reset       fenced lane (the reload brings the fence back)
apb_reset       lane 2 fenced, APB reset, then an APB reset      CTRL reads 0x3 at once after the reset, lane 2
                with lane 3 fenced in the first access           rejoins, lane 3 takes no later block
transfer        four rounds of two CTRL writes, STATUS read      CFG_BUSY reads 1 between the writes, CTRL and
                between them, each value the complement of the   the lanes used follow the second value
                other
cut_fenced      block A in lane 0, block B cut after 10 beats    C never in lane 1 and coded, B sends nothing,
                in lane 1, lane 1 fenced, then block C, whose    lane 1 reads free in LANE_BUSY within 1 us,
                header cuts B                                    SYNC_ERRORS counts the cut once
cut_all_fenced  as cut_fenced with every lane fenced, then       C's header waits with at most two beats taken
                one lane opened                                  and ``coef_ready`` low, B's lane drains while
                                                                 every lane is fenced, C is coded in the opened
                                                                 lane
==============  ===============================================  ================================================

The single-fence figures are measured on a stream of the workload case
sent twice over (32 blocks), from the first beat to the last block record,
as the top testbench measures its workload run. A stream of one case alone
(16 blocks) needs six rounds of three lanes against four rounds of four,
and its last round holds a single block, so it measured 5.86 decisions a
cycle and showed the end of the stream rather than the sustained rate. The
figure is the worst of the four fences.

The table compares like with like: every row is one measurement of the
same 32-block stream by the same method, in one run of the fenced test of
the revision's own bench with ``+unfenced`` (``make fence-figures``, RTL,
commit d91ce88), which measures the stream with no lane fenced before the
four single fences. The fill runs from the first beat to the first block
record, and the drain from the last header taken to the last record; their
share is of the cycles measured. The fill and the drain overlap the coding
of other blocks, so the share bounds what they take from the figure rather
than giving it.

===================  =======  ======  ======  ===========  ==========  =========
Lane fenced          Cycles   Fill    Drain   Fill and     Decisions   Samples
                                              drain share  a cycle     a cycle
===================  =======  ======  ======  ===========  ==========  =========
none                 114,359  14,917  27,348  37.0%        8.7043      0.5731
0                    155,505  14,913  27,322  27.2%        6.4012      0.4214
1                    155,499  14,913  27,316  27.2%        6.4015      0.4215
2                    155,499  14,913  27,316  27.2%        6.4015      0.4215
3                    155,499  14,913  27,316  27.2%        6.4015      0.4215
goal                                                       at least    at least
                                                           6.0         0.3334
===================  =======  ======  ======  ===========  ==========  =========

Three lanes give 0.735 of the rate of four on the same stream, in both
figures. Fill and drain are nearly the same length with and without a
fence, so they weigh more in the shorter unfenced measurement, and the
sustained ratio lies nearer to 3/4. The top testbench's workload run, one
case of 16 blocks with no fence, measures 8.5519 decisions and 0.5630
samples a cycle (the goal figures of every revision): its fill and drain
weigh more still. The run ``+test=single`` of the fence testbench measures
the same four fenced rows, and also checks the worst figures against the
goals itself; given ``+fenced_min_decisions=7.0`` it failed with "6.4012
decisions a cycle with one lane fenced, under 7.0000".

The nine runs before the two cut runs take 31.7 s together when built as
the bench check builds (``--binary --timing``), 18.2 s of it in
``+test=single``, and each cut run about 0.4 s. ``make test-fence-bench``
shows that the bench fails on bad inputs. It runs the
registers test on the metal-only revision, where it must pass, on the ECO
revision, where CTRL reads 0x00000003 after LANE_FENCE is written, and on a
copy whose loader ignores the fence (``tests/fence/no_fence_mask.patch``),
where a block comes out of a fenced lane. ``make test-fence-cut`` runs the
two cut runs on the metal-only revision and the grade, where they must
pass, and on a copy of the metal-only RTL without the cut
(``tests/fence/no_cut_fence.patch``), where both fail: the new block goes
to the fenced lane, and the cut block's lane stays busy.

10.7 Fenced run of the revision's own bench
-------------------------------------------

The sign-off command takes FIGURE lines, and runs gatesim, from the
design's own bench alone; an extra bench counts for coverage and mutants.
The metal-only revision's copy of the top testbench
(``eco/slope_t1_metal_eco_bench.patch``) therefore carries a run of its
own, ``+test=fenced``, which prints the two figures of the fence goals and
exercises the fence on the RTL and, through gatesim, on the synthesized
and the final netlist. The committed top testbench, its vectors and the
fence testbench are unchanged.

The bench has twelve runs at most, and the ECO revision's copy already
uses twelve. In the metal-only copy the two stalls runs share one,
``+test=stalls +seed=1 +seeds=2``, which sends the random case with seed 1
and then again with seed 2 after a reseed, without a reset between them;
the freed place takes ``+test=fenced``.

The copy keeps, for each block, the lanes that were fenced in the core
when its header was taken, as the fence testbench does: while a CTRL write
travels, the lanes fenced in both the old and the new value; once CFG_BUSY
has cleared, those of the new value. The first word of a block must come
from a lane outside that set. Every word and record is compared with the
model's expected files as in the other runs. The run has three parts:

1. Each lane fenced alone while the workload case streams twice over (32
   blocks). Every block must come out, the fenced lane must code none of
   them and each open lane some. The worst of the four measurements gives
   ``FIGURE fenced_decisions_per_cycle`` and ``FIGURE
   fenced_samples_per_cycle``, and each measurement prints its fill and
   drain (section 10.6). ``+unfenced`` measures the stream with no lane
   fenced first; sign-off does not pass it.
2. Every lane fenced and three blocks offered: after 3,000 cycles
   ``coef_ready`` must be low, no block may have come out, and LANE_BUSY
   must read 0. One lane is then opened, and it must code all three.
3. A fence raised on that lane while STATUS shows it busy: the lane must
   finish its block and take no later one. The fence is then lifted and
   the traffic drains, with BLOCKS_IN, BLOCKS_OUT and SYNC_ERRORS checked.

``make test-fence-bench`` builds the copy on two bad inputs and runs
``+test=fenced`` on each: on the ECO revision's RTL, which has no
LANE_FENCE, it fails with "CTRL with LANE_FENCE reads 00000003, expected
00000013"; on a copy whose loader ignores the fence
(``tests/fence/no_fence_mask.patch``) it fails with "block 0 (tag 202)
coded in lane 0, fenced since before its header was taken". In run meco3
the run took 6.1 s of simulation on the RTL, and the twelve runs 14.2 s
together; in gatesim it took 135 to 150 s on the synthesized netlist and
445 to 455 s on the final one, and passed from every start.

11. Speed grade at 1050 MHz
===========================

11.1 The grade
--------------

The level ``slope_t1_1050`` is the block at a core clock of 1050 MHz
(0.952 ns, 0.9524 rounded down), seven times the 150 MHz readout sample
clock. Its function is that of the metal-only revision (SLICE_CAUSAL, CTRL
bit 2; LANE_FENCE, CTRL bits 7 to 4), here in the RTL, synthesized and laid
out from the start. Its ports, clocks, modes and registers are the block's,
and every target of the block holds for it except the core clock.

Its sources are the metal-only revision's patched copy with
``grade/slope_t1_1050.patch`` on top (``make grade-src``). The patch sets
``clk`` to 0.952 ns and names the grade's flow settings and constraints in
the design description and changes no RTL file (section 11.4). The bench
is the metal-only revision's, unchanged: the locked top testbench with the
two locked bench patches, all twelve runs, and the fence testbench as the
extra bench. The grade's constraints, outline, pins, flow settings and
hooks are in ``grade/``, so that the base, ECO and metal-only revisions
keep their layout inputs. Its sign-off configuration,
``signoff/slope_t1_1050.toml``, includes the grade's locked limits.

=========  ======  ==========  ===================  ==========================
Clock      Mode    Period      Uncertainty (s / h)  Relation
=========  ======  ==========  ===================  ==========================
clk        func    0.952 ns    35 / 8 ps            core
pclk       func    10 ns       300 / 8 ps           asynchronous to clk
clk, pclk  shift   10 ns       35 / 8 ps            tester-driven
=========  ======  ==========  ===================  ==========================

At 1050 MHz, 6.0 decisions a cycle are 6.3 G decisions/s and 0.3334
samples a cycle are 350 MS/s, with no lane fenced and with the worst single
fence.

11.2 Margins
------------

The grade keeps every margin of the block; only the core period and what
is derived from it change.

* Setup at SS (0.63 V, 100 C) with 5% derates on cells and nets, 10% on the
  macros, and 35 ps of uncertainty: a register-to-register path has
  952 - 35 = 917 ps less its setup time, against 1,076 ps at 900 MHz, so
  every path of the block loses 159 ps.
* Hold at SS and FF in func and shift with 8 ps of uncertainty, unchanged.
  A shorter period makes no hold path easier, and SLVT cells on fast paths
  make hold harder, so hold is closed again with the flow's margin of 10 ps.
* Port budgets in ns as the block's (coefficient port 400 ps, stream port
  560 ps, APB 4.5 ns), since the neighbours do not get faster. A
  coefficient input therefore has 952 - 400 - 35 = 517 ps on the die,
  against 676 ps at 900 MHz, and a stream output 357 ps.
* The scan ports keep a loose budget of half a core period in func,
  476 ps. The bounds on the reset inputs and on the clock-domain crossings
  are one core period, 952 ps (``grade/constraints/slope_t1_func.sdc``).
  Shift mode is the block's (``constraints/slope_t1_shift.sdc``).
* The macros stay clocked 60 ps ahead of the registers (section 5.1): the
  lead is what lets their inputs meet hold at FF without buffers, and
  taking any of it for setup would cost hold (design review, G2).
* Macro power for the static drop scales with the clock by 1050 / 900, to
  3.5 and 1.75 mW.

11.3 Path classes
-----------------

At 900 MHz the worst paths of runs r5 and r6 had 90 to 135 ps of slack in
four classes, each of which loses 159 ps at 0.952 ns: the MQ coder's state
loop, its context clock-gate enables, the registers into the segment
buffers, and ``strm_ready`` into the packer queue and its gate. The grade's
layout reports the setup endpoints of ``clk`` by class on the built tree,
before and after the flow's repair (``grade/post_cts.tcl``), and on the
routed design at SS (``make grade-classes``, ``scripts/path_classes.tcl``).
A path from ``strm_ready`` or the coefficient port counts in that class
whatever its endpoint; other paths count by their endpoint. Each entry
gives the endpoints below 0 ps and the worst slack, where a class has an
endpoint within 100 ps.

Run g2, the grade's layout, in ps:

================  =====================  =====================  ==============
Class             tree built, before     tree built, after      routed, SS
                  repair                 repair
================  =====================  =====================  ==============
MQ state loop     858, -273.0            0, +12.3               0, +21.3
context gates     8, -150.5              0, +24.0               0, +38.9
segment inputs    0, +14.5               0, +16.9               0, +46.6
other macros      0, +33.9               0, over 100            0, over 100
strm_ready        0, +33.5               0, +24.3               0, +33.2
coefficient port  0, over 100            0, over 100            0, over 100
other             1,289, -236.2          0, +21.4               0, +29.7
================  =====================  =====================  ==============

Synthesis at 0.952 ns maps the four classes for the shorter period: its
estimate missed the clock by 8 ps, on the stream output path from
``u_packer.queue_q[125]`` to ``strm_dist[23]``. With the clock tree built
and placement parasitics, 2,155 endpoints failed: 858 in the MQ coders
(worst -273.0 ps at ``g_lane[3].u_lane.u_coder_cu.length_q[12]``), eight
lane and context clock-gate enables (worst -150.5 ps at lane 1's gate) and
1,289 others (worst -236.2 ps at ``g_lane[1].u_lane.u_queue_cu.state[1]``).
The flow's repair on the built tree (sizing, Vt swaps and buffers) closed
every class, and the routed design keeps 21.3 ps on the coders' loop. The
segment-buffer inputs and ``strm_ready`` never failed. No class needed an
RTL change. The trial layout g1, without the loader region, failed fewer
endpoints before the repair (461, worst -183.2 ps) and ended at +30.4 ps
on the coders' loop; the two differ by the placement of every unit,
which the loader region changes too.

The key paths of the routed grade (``make grade-classes``, run g2):

.. code-block:: text

   setup, SS, into a macro            closed_length_q[9] -> lane 2 segment buffer       +46.6 ps
   setup, SS, out of a macro          lane 1 coefficient buffer 0 -> next_window[3][4]  +363.3 ps
   setup, SS, memory gate enable      closed_length_q[7] -> lane 0 segment buffer gate  +122.7 ps
   setup, SS, coder context gate      u_coder_cu.stage0_ctx[0] -> clockgate$_698         +38.9 ps
   setup, SS, other gate enable       strm_ready -> clockgate$_24 (packer)               +39.4 ps
   setup, SS, out_ready gate enable   u_segment_writer.ready_q[0] -> clockgate$_343     +232.4 ps
   hold, FF, into a macro             u_modeler.turn_group[2] -> lane 0 flag array       +16.0 ps
   hold, FF, out of a macro           lane 1 flag array -> stage_ps_cu[0][3]            +140.7 ps
   hold, FF, memory gate enable       u_modeler.front_pos[3] -> lane 2 flag read gate   +135.7 ps
   hold, FF, coder context gate       u_coder_sp.stage0_ctx[1] -> clockgate$_419         +63.9 ps
   hold, FF, other gate enable        u_queue_mr.write_sel[0] -> clockgate$_717          +47.9 ps
   hold, FF, out_ready gate enable    u_segment_writer.ready_q[0] -> clockgate$_581      +52.4 ps

11.4 RTL and port behaviour
---------------------------

The grade has no RTL change of its own: its sources are the metal-only
revision's, with the reload after a core reset of section 5.2 and the cut
in a fenced lane of section 10.2. The locked bench's run ``slice_events``
at 0.952 ns calls for that reload. Without it, a transfer started during a
long core reset reaches the core in its first cycles after the release and
loads it before it has asked, and the run fails with "coef_ready rose
before the configuration could be reloaded". At 900 MHz the two clocks
stand almost in the ratio 9 : 1, and no run of the bench meets that timing.
At 0.952 ns the ratio is 10.5 : 1. ``make test-grade-reload`` shows the run
passing on the grade's RTL and failing on a copy without the mend.

Nothing else changes at the ports, and the interface specification holds
for the grade unchanged, section 1.2 included: ``strm_ready`` stays
combinational, and a word transfers on the edge where ``strm_valid`` and
``strm_ready`` are both high. Registering ``strm_ready`` ahead of the
packer would send a word twice and lose the next one when ready falls
(design review, G1). Every coder keeps one decision a cycle.

11.5 Drop-in floorplan
----------------------

The grade takes the slot of release 1.2. ``grade/outline.tcl`` fixes the
base revision's die (266.598 x 169.560 um, 45,204 um2) and core (264.438 x
167.40 um from 1.08 um), in place of the block's outline from the netlist.
The block's floorplan script then places the 18 macros as in the base,
because their places count from the core. Every signal pin takes its
layer and place in the routed base revision (``grade/base_pins.tcl``,
generated by ``scripts/pin_placement.py``, ``make grade-pins``), so the pin
order is the base's too. Sign-off's frozen check holds the ports, pin
shapes, pin order and outline to the routed base revision, and the
project's floorplan check compares every macro's master, place and
orientation with it (``make check-floorplan-grade``). The spare islands
follow the base revision's rules, placed by the same stage on the grade's
placement, and pass the spare cell check: 27 islands of 20 cells in run
g2, against 26 in the base, since the stage adds islands until every
register is within reach.

11.6 Loader and coder placement
-------------------------------

Section 4.2 places the loader at the west end of the middle band. In the
routed base revision (r6), and so in the ECO and metal-only revisions,
whose cells do not move, its 419 cells stand instead at the north end of
lane 1's north channel: centre 100.7, 158.4 um, the middle 90% within x 78
to 145 and y 142 to 167 um (``scripts/cell_boxes.py`` on the routed DEF),
about 90 um from the coefficient pins. The loader's 165 outputs (128 data
bits, address, write enables, claims and block information) fan out to all
four lanes and their eight coefficient buffers along the north row,
against 67 port wires, and nothing held it at the port, so the
wire-driven placer drew it towards the buffers. The coefficient paths met
all the same, with 676 ps on the die at 900 MHz.

The grade places the loader from the data flow: an inclusive region at the
west end of the middle band (x 1.08 to 25.08, y 45 to 75 um), beside the
coefficient pins, holds its cells (``grade/post_macro_place.tcl``), and
its write data cross to the buffers from there. In run g2 its 421 cells
centre on 15.1, 68.4 um. The coefficient inputs have +231.9 ps of setup
slack and ``coef_ready`` +292.4 ps, under the 400 ps budget. In the trial
g1 without the region the loader settled at 45.9, 116.4 um, in lane 0's
north channel, with +246.8 and +173.2 ps.

The cells of each MQ coder in run g2 (``make grade-classes``), centre and
the middle 90% in x and y, in um:

==========  ==============  ====================  ====================
Coder       Centre          x                     y
==========  ==============  ====================  ====================
lane 0 MRP  57.9, 67.8      47.6 - 69.1           55.1 - 78.6
lane 0 SP   36.6, 86.8      26.7 - 42.0           70.2 - 124.5
lane 0 CUP  33.6, 40.9      23.7 - 48.2           24.8 - 62.9
lane 1 MRP  83.7, 26.2      72.7 - 95.5           15.1 - 49.4
lane 1 SP   91.0, 76.2      83.6 - 97.5           57.2 - 89.6
lane 1 CUP  113.0, 69.2     104.1 - 121.1         53.2 - 81.3
lane 2 MRP  194.6, 18.3     185.2 - 203.7         2.4 - 51.8
lane 2 SP   143.7, 36.4     134.8 - 158.5         17.6 - 60.5
lane 2 CUP  163.9, 57.4     154.5 - 176.6         47.5 - 66.7
lane 3 MRP  238.9, 60.7     219.9 - 253.0         48.6 - 69.7
lane 3 SP   243.5, 37.0     218.4 - 258.2         23.2 - 66.2
lane 3 CUP  247.7, 49.2     221.5 - 260.4         34.8 - 58.3
==========  ==============  ====================  ====================

The timing-driven placer keeps each coder's 285 to 290 cells, its state
loop among them, in one cluster of its lane's column, most within 15 to
25 um in x; lane 0's SP coder and lane 2's MRP coder run 50 um in y along
their lanes' channels. No region holds a coder, since the loop met with
21.3 ps at SS once routed.

11.7 Sign-off of the grade
--------------------------

Run g2 passed the whole sign-off command on the grade at 0.952 ns with
``--record`` (``SIGNOFF PASS slope_t1_1050: 29 passed``). Its setup slack
at SS is +31.6 ps, on the MQ coder's state loop
(``g_lane[1].u_lane.u_coder_mr.stage0_ctx[1]`` to ``interval_q[6]``), so
the grade meets 0.952 ns with 3.3% of the period to spare, and its hold
slack is +8.9 ps at FF. Workload power at TT is 76.8 mW (goal of the
grade: at most 93 mW, the 80 mW goal of release 1.1 scaled by 1050 / 900),
and 64,086 cells are placed (goal of the grade: at most 65,000, the
block's 62,500 with room for the repair and hold buffers of the shorter
period). The throughput goals hold a cycle as at 900 MHz: 8.5519 decisions
and 0.563 samples with no fence, 6.4012 and 0.4214 with the worst single
fence, which at 1050 MHz are 8.98 G decisions/s and 591 MS/s, and 6.72 G
decisions/s and 442 MS/s. Run g2 (runs/g2.rst) gives every figure, the
growth of placed cells over r6 by cause, and the layout picture.
