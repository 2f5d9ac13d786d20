.. ============================================================================
.. integration.rst : notes for chip integration
.. ============================================================================

=================================
SLOPE-T1 Integration Notes
=================================

1. Placement in the chip
========================

SLOPE-T1 is a hard block with its coefficient port on the west edge, facing
the transform partition that abuts it, and its coded stream on the east edge,
toward the packetizer across the die. Clocks, resets, APB and test pins are on
the north edge. Signal pins are on M4 (west and east) and M5 (north). The
block routes signals on M1 to M7; M8 and M9 carry only its power mesh, whose
straps are the block's supply pins ``VDD`` and ``VSS``.

2. Clocks and resets
====================

The table gives the clocks that the block expects.

=========  ==========  =========================================  ==========
Clock      Frequency   Relation                                   Modes
=========  ==========  =========================================  ==========
clk        900 MHz     six times the 150 MHz readout clock        func
pclk       100 MHz     asynchronous to clk                        func
clk, pclk  100 MHz     tester-driven                              shift
=========  ==========  =========================================  ==========

``rst_n`` and ``presetn`` are asynchronous inputs, synchronized inside the
block for assertion and release. Each must stay low for at least 4 cycles of
its running clock. Either may be applied alone; the interface specification
(section 4) gives what each does.

3. Port timing
==============

The budgets below hold in mode func and count from the mean clock arrival at
the block's port registers. The block's side of each budget is what remains
of the period.

==========  ============  =============  ==========  ==========
Ports       Input delay   Output delay   Driver      Load
==========  ============  =============  ==========  ==========
coef_*      400 ps        400 ps         BUFx4 LVT   4 fF
strm_*      560 ps        560 ps         BUFx4 LVT   10 fF
APB         4.5 ns        4.5 ns         BUFx4 LVT   10 fF
==========  ============  =============  ==========  ==========

4. Test
=======

Full scan uses 16 chains, ``scan_in[i]`` to ``scan_out[i]``, shifted with
``scan_en`` high and ``test_mode`` high at 100 MHz on both clock ports. In test
mode the reset synchronizers are bypassed, so ``rst_n`` and ``presetn`` act
directly. In functional operation ``scan_en``, ``test_mode`` and ``scan_in``
must be held low.
