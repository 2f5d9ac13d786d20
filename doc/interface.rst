.. ============================================================================
.. interface.rst : ports, stream formats and registers
.. ============================================================================

==================================
SLOPE-T1 Interface Specification
==================================

1. Ports
========

All ports are registered at the block boundary. The table lists every port.

=================  =====  ======  =====  ======================================
Port               Dir    Width   Clock  Function
=================  =====  ======  =====  ======================================
clk                in     1              core clock, 900 MHz
rst_n              in     1       async  core reset, active low
coef_valid         in     1       clk    coefficient beat valid
coef_ready         out    1       clk    coefficient beat accepted
coef_sob           in     1       clk    beat is the header beat of a block
coef_data          in     64      clk    header or four coefficients
strm_valid         out    1       clk    stream word valid
strm_ready         in     1       clk    stream word accepted
strm_data          out    64      clk    segment bytes or block record
strm_kind          out    2       clk    word kind (1.3)
strm_lane          out    3       clk    lane that coded the block
strm_tag           out    8       clk    block tag from the header
strm_pass          out    6       clk    pass index
strm_bytes         out    4       clk    valid bytes in strm_data, 0 to 8
strm_len           out    15      clk    pass length in bytes (pass end)
strm_dist          out    26      clk    pass distortion estimate (pass end)
pclk               in     1              APB clock, 100 MHz, asynchronous
presetn            in     1       async  APB reset, active low
paddr              in     12      pclk   byte address
psel               in     1       pclk
penable            in     1       pclk
pwrite             in     1       pclk
pwdata             in     32      pclk
pstrb              in     4       pclk
pprot              in     3       pclk   accepted and ignored
pready             out    1       pclk
prdata             out    32      pclk
pslverr            out    1       pclk
scan_en            in     1              scan shift enable
test_mode          in     1              test mode, bypasses reset synchronizers
scan_in            in     16             scan chain inputs
scan_out           out    16             scan chain outputs
=================  =====  ======  =====  ======================================

1.1 Coefficient port
--------------------

A transfer takes place on a rising edge of ``clk`` with ``coef_valid`` and
``coef_ready`` both high. The sender may not withdraw or change a beat while
``coef_valid`` is high and ``coef_ready`` is low. A block is one header beat,
with ``coef_sob`` high, followed by 512 coefficient beats with ``coef_sob``
low.

The header beat carries these fields.

=============  =======  ====================================================
Field          Bits     Meaning
=============  =======  ====================================================
tag            7:0      block tag, returned on every word of the block
band           9:8      0 LL, 1 HL, 2 LH, 3 HH (selects the zero-coding table)
reserved       63:10    ignored
=============  =======  ====================================================

Coefficient beats arrive in coding order, one stripe column a beat: slice
``z``, then stripe ``s``, then column ``x``. Bits ``16j + 15`` to ``16j`` hold
the coefficient of row ``4s + j``, in sign-magnitude form (bit 15 is the
sign).

The loader holds ``coef_ready`` low while no lane has a free coefficient
buffer, while CTRL.ENABLE is 0 and a header is due, and after a core reset
until the configuration has been reloaded (section 3). A header beat
arriving where a coefficient beat is expected ends the partial block, which
is dropped without output, and starts a new block; SYNC_ERRORS counts it. A
header that cuts a partial block is accepted while ENABLE is 0 and waits in
the input buffer. A header in that buffer is taken only while ENABLE is 1 in
the core. A beat with
``coef_sob`` low arriving where a header is expected is accepted and
discarded, and SYNC_ERRORS counts it. After a core reset the loader expects a
header, so a sender that resumes in mid-block loses the rest of that block and
the coder resynchronizes at the next header beat.

1.2 Coded stream
----------------

A transfer takes place on a rising edge of ``clk`` with ``strm_valid`` and
``strm_ready`` both high. Once raised, ``strm_valid`` and the word stay until
the transfer, except during a core reset. While ``strm_valid`` is low the
fields carry no word; they hold the last word sent, or zero after a core
reset.

Each pass of a block sends its segment as words of up to eight bytes. The
first byte of a word is in bits 7 to 0. Every word of a pass but the last
holds eight bytes. The last word carries the pass record in ``strm_len`` and
``strm_dist``. A pass with an empty segment sends one record-only word. After
the last word of the last pass of a block, the block record follows. A block
with no pass (all magnitudes zero) sends only its block record.

Words of one pass are in order. Words of different passes, of one block or
of different blocks, may interleave in any order, and blocks may complete in
any order. Each block's record comes after every word of that block.

1.3 Word kinds and sideband
---------------------------

=========  =====  ===========================================================
strm_kind  Name   Word
=========  =====  ===========================================================
0          DATA   eight segment bytes, not the last of the pass
1          END    the last segment bytes of the pass (1 to 8) and the record
2          EMPTY  record of a pass with an empty segment, no bytes
3          BLOCK  block record
=========  =====  ===========================================================

``strm_lane`` and ``strm_tag`` are valid on every word. ``strm_pass`` and
``strm_bytes`` are valid on DATA, END and EMPTY words and 0 on BLOCK words.
``strm_len`` and ``strm_dist`` are valid on END and EMPTY words and 0
otherwise. ``strm_data`` bytes above ``strm_bytes`` are 0.

The block record holds these fields in ``strm_data``.

==============  =======  ===================================================
Field           Bits     Meaning
==============  =======  ===================================================
zero_planes     3:0      14 - t, or 15 for an all-zero block
pass_count      9:4      number of passes, 1 + 3t, or 0
band            11:10    band field of the header
bypass          12       BYPASS as sampled at the header beat
slice_causal    13       SLICE_CAUSAL as sampled at the header beat
reserved        63:14    0
==============  =======  ===================================================

2. Registers
============

The registers are 32 bits wide, on word addresses, in the ``pclk`` domain.
Every access completes with one wait state at most: ``pready`` is high in the
access phase. ``pslverr`` is raised for an address outside the map and for a
write to a read-only register; such a write changes nothing. An address with
``paddr[1:0]`` not 0 is outside the map. ``pstrb`` masks
writes by byte; ``pprot`` is ignored.

=======  ===========  ====  =============  ===================================
Offset   Name         Type  Reset          Fields
=======  ===========  ====  =============  ===================================
0x000    ID           RO    0x534C5431     block identifier
0x004    CTRL         RW    0x00000003     [0] ENABLE, [1] BYPASS,
                                           [2] SLICE_CAUSAL (see below),
                                           [3] reserved, read 0,
                                           [NUM_LANES+3:4] LANE_FENCE
                                           (see below),
                                           [31:NUM_LANES+4] reserved,
                                           read 0
0x008    STATUS       RO                   [0] CFG_BUSY, [1] CFG_LOADED,
                                           [12:8] LANE_BUSY
0x00C    BLOCKS_IN    RO    0              headers taken by the loader,
                                           modulo 2^16
0x010    BLOCKS_OUT   RO    0              block records sent, modulo 2^16
0x014    SYNC_ERRORS  RO    0              stray beats and headers that
                                           cut a partial block, one count
                                           each, modulo 2^16
0x018    LANES        RO    NUM_LANES      number of coding lanes
=======  ===========  ====  =============  ===================================

CTRL bit 2, SLICE_CAUSAL, exists in the ECO revision only. There it resets to
0, is written from ``pwdata[2]`` when ``pstrb[0]`` is 1 and reads back as
written, and it is sampled at each header beat like BYPASS. A block coded
with it set treats the next slice as insignificant (specification, section
2.5) and carries 1 in bit 13 of its BLOCK record. In the base revision the bit
is reserved: writes are ignored and it reads 0.

CTRL bits ``NUM_LANES+3`` to 4, LANE_FENCE, exist in the metal-only ECO
revision only (``slope_t1_metal_eco``, which also has SLICE_CAUSAL). Bit
``4 + i`` fences lane ``i``. The field resets to 0 on an APB reset, is
written from ``pwdata[NUM_LANES+3:4]`` when ``pstrb[0]`` is 1, and reads back
as written. It reaches the core by the configuration transfer with the other
CTRL bits (section 3). In the other revisions these bits are reserved:
writes are ignored and they read 0. Software that writes CTRL with its
reserved bits at 0 keeps every lane in service in every revision.

The loader offers a fenced lane no new block: the round robin (below)
passes over it. A block already claimed by a fenced lane, being loaded into
it or being coded in it completes there, and its records are sent as
before. A header that cuts a partial block in a fenced lane does not
restart it there. The partial block is dropped as soon as that header
reaches the loader, its buffer is freed and SYNC_ERRORS counts it, and the
header is then taken as a new block by the round robin. While a block is
loading into a fenced lane, the loader treats ENABLE as 0, so ``coef_ready``
can fall for a cycle or two at that block's end, when the next header is
due. A lane whose bit returns to 0 rejoins the round robin at the next
header. LANE_BUSY shows a fenced lane's state as for any other lane, so
software sees when a fenced lane has drained.

While every lane is fenced, or every lane that is not fenced is busy, the
loader takes no header beat: the header waits in the loader's two-beat
input buffer, ``coef_ready`` falls once that buffer is full, and no beat is
lost. Once a lane is unfenced and free, the waiting header is taken and
the stream goes on. A fence takes effect for the headers that the loader
takes after the transfer has arrived, as for BYPASS: a header accepted at
the port after a read of STATUS has returned CFG_BUSY at 0 with the new
value never goes to a lane fenced by it. A block in the window of section 3
can take its lane under one value and BYPASS and SLICE_CAUSAL under the
other.

With one lane fenced, three lanes carry the stream; the throughput with
each single lane fenced is measured by the fence bench and given in the
README.

The loader hands blocks to the lanes in round robin. At each new block it
takes the first free lane, from the one after the lane it claimed last (in
the metal-only revision and the grade, the first that is free and not
fenced). A lane is free while either of its two coefficient buffers is
free. After a core reset the round robin starts at lane 0. A header that
cuts a partial block is loaded into the cut block's lane and buffer, and
the round robin does not move (specification, section 3.3). In the
metal-only revision and the grade this holds only while that lane is not
fenced, as described above.

CTRL takes effect in the core through a transfer (section 3). CFG_BUSY is 1
while a transfer is due or in flight. CFG_LOADED is 1 once the core holds a
configuration. LANE_BUSY bit ``i`` is 1 while lane ``i`` holds a block. The
counters and status bits cross into ``pclk`` through synchronizers, so they
lag the core by up to four ``pclk`` cycles. The counters are Gray-coded
across the crossing and never read a value that they did not hold, except in
the four ``pclk`` cycles after a core reset takes effect, when a counter read
can return any value. A header is counted in BLOCKS_IN when the loader takes
it from its input buffer (section 3). A header that cuts a block is counted
in SYNC_ERRORS at the same time, or, in the metal-only revision and the
grade where the cut block's lane is fenced, when it reaches the loader.

3. Configuration transfer
=========================

A write to CTRL updates the register at once and starts a transfer of its
value to the core's shadow registers, through a request and acknowledge
handshake across the clock domains. A write during a transfer is sent by a
further transfer once the first ends. The loader samples the shadow at each
header beat, and the block is coded and reported under that sample, whatever
later writes do.

The loader samples the shadow as it takes the header beat out of its
two-beat input buffer, which can be later than the beat's acceptance at the
port while every lane is full. A block whose second coefficient beat was
accepted before the APB access that writes CTRL is coded with the old value,
and a block whose header is accepted after a read of STATUS has returned
CFG_BUSY at 0 with the new value. A block between the two may take either,
and its BLOCK record shows which (bit 12 for BYPASS, bit 13 for
SLICE_CAUSAL).

4. Resets
=========

Each domain has its own reset. Both ``rst_n`` and ``presetn`` are
synchronized to their clock, for assertion and for release, so a reset takes
effect on a clock edge and needs the clock running. ``presetn`` must be held
low for at least 4 ``pclk`` cycles, and ``rst_n`` for at least four ``pclk``
periods and four ``clk`` cycles (45 ns at the rated clocks).

The port registers are cleared one cycle before the logic behind them enters
reset. On the edge at which ``rst_n`` is seen low through its synchronizer,
``coef_ready`` and ``strm_valid`` fall; a transfer completed on that edge is
taken by the logic, which is still out of reset. The same holds for
``pready`` on ``presetn``.

A core reset alone drops every block in the lanes and in the output buffer,
clears the shadow configuration and the core counters, and leaves the APB
registers as they are. After its release the core requests a reload of the
configuration and holds ``coef_ready`` low until the transfer has arrived,
then expects a header beat. The APB side starts a transfer only while it
sees the core out of reset, so the core takes its configuration only from a
transfer started after its release, whatever started it: the reload, a CTRL
write or the release of an APB reset. A CTRL write while the core is in
reset is held, with CFG_BUSY at 1, and sent once the core is out of reset.
The minimum length of ``rst_n`` above lets the APB side see every core
reset, so that each transfer started before the release arrives within the
reset and is dropped.

An APB reset alone returns CTRL to its reset value, LANE_FENCE included, and
sends that value to the core by a transfer after the release. CFG_BUSY reads
1 from the release until that transfer has arrived. Until then the core
keeps the configuration that it holds, and blocks in flight keep the
configuration they were sampled with. While ``presetn`` is low, ``pready`` is
low.

In test mode (``test_mode`` high) both synchronizers are bypassed and the
reset inputs act directly, so that scan can control them.
