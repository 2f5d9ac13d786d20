.. ============================================================================
.. design_review.rst : review findings against the plan
.. ============================================================================

=========================
SLOPE-T1 Design Review
=========================

1. Scope
========

The plan was reviewed twice before design work, the plan of the
functional ECO (specification section 7) once before its patch was written,
the plan of release 1.1 (specification section 8) once before its RTL
change, and the plan of release 1.2 (specification sections 9 and 10, spare
cells and LANE_FENCE) once, by reviewers who had only the requirements and
the plan, and the plan of the 1050 MHz grade (specification section 11)
once, before design work, against the budgets, with the requirements, the
plan and the grade's limits. The LANE_FENCE patch had already been written when the release 1.2
review ran, so its findings were applied to the patch, the mapping and the
documents afterwards. Each finding below is a concrete failing case
worked through the plan, with its fix in the specification and the test or
run that covers it. Severity is Serious where the case breaks a requirement
and Minor otherwise.

2. Findings
===========

The table lists every finding of the five rounds. Findings 16 to 26 are those
of the ECO plan, findings 27 to 32 those of release 1.1, and findings 33 to
44 those of release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The MQ probability-state loop left out the interval A. Two MPS
       decisions back to back in context 0 (Qe 0x5601) move the state at
       A = 0x8000 and keep it at A = 0xF000, so stage 1 cannot pick the next
       state without A.
     - Serious
     - Stage 1 of the coder is the joint state and A loop: the context's state
       is read, its Qe looked up, A and the state updated and written back in
       one cycle.
     - Bench run ``directed`` (long same-context MPS and LPS runs, bit-exact);
       stage 1 timed at the first synthesis.
   * - 2
     - All passes of a bit-plane share one front, and raw low bit-planes put
       nearly every decision on the refinement coder. Four lanes then reach
       4.0 to 5.0 decisions a cycle against the 6.0 needed.
     - Serious
     - Raw passes take a whole stripe column a cycle; arithmetic coding stays
       at one decision a cycle (spec 6).
     - Bench run ``workload`` prints decisions and samples a cycle against
       the goals.
   * - 3
     - A goal of 18 decisions a sample cannot be met: one magnitude decision a
       bit-plane, one sign and half a run-length decision cap 15 bit-planes at
       16.5.
     - Serious
     - Goal removed from the limits; both throughput goals are held on a
       workload near the ceiling (spec 2.15).
     - Bench run ``workload`` prints decisions_per_sample.
   * - 4
     - A pass with no bytes, and a block with no pass, had no word to carry a
       record. Magnitudes of 0x7FFF give 11 empty significance passes; an
       all-zero block put nothing on the stream.
     - Serious
     - An empty pass sends a record-only word (EMPTY); every block ends with
       a block record (interface 1.2, 1.3).
     - Bench run ``directed`` (all-zero and full-magnitude blocks).
   * - 5
     - Synchronous resets could not reach registers behind a closed clock
       gate, so CTRL and lane state kept random values after power-up, and
       the flag array kept an earlier block's flags.
     - Serious
     - Every functional gate enable is ORed with its domain's reset, with a
       minimum reset length of 4 cycles; the top bit-plane reads the flags of
       the current and next slice as zero (spec 2.13, interface 4).
     - Four-state reset simulation; gate-level bench runs from random and
       all-ones starts.
   * - 6
     - A port could complete a transfer in the cycle a reset arrived, so a
       beat counted upstream was dropped.
     - Serious
     - Resets are synchronized for assertion as well as release, and the
       ready and valid port registers clear one cycle before the logic
       behind them enters reset (interface 4; see also finding 14).
     - Bench runs ``core_reset`` and ``apb_reset``.
   * - 7
     - Configuration could change under blocks in flight, and a reset of one
       domain split the copies of CTRL.
     - Serious
     - The loader samples the configuration at each header beat, the block
       record reports it, and a core reset requests a reload and holds
       ``coef_ready`` low until it arrives (interface 3, 4).
     - Bench runs ``apb``, ``core_reset`` and ``apb_reset``.
   * - 8
     - The asynchronous reset inputs had no bound, and the test modes bypass
       the synchronizers.
     - Minor
     - ``set_max_delay`` and ``set_false_path -hold`` on ``rst_n`` and
       ``presetn``, one reset crossing for func and one for the test mode.
     - ``signoff run --early`` in CI; whole sign-off runs.
   * - 9
     - The output FIFO macros had an 11.5 um channel, under the 14 um that
       taps need, for 278 pins.
     - Serious
     - North channels about 22 um, east channel at least 15 um.
     - Floorplan check in CI; the tap rule of ``signoff run --early``.
   * - 10
     - A cell ceiling of 96,000 lets synthesis hold 144,000 cells.
     - Serious as raised
     - Not adopted: the ceiling is twice the estimate because synthesis
       settings alone move the count by half. The size is held by
       ``NUM_LANES`` and the placed count in the README.
     - Cell counts in the run table.
   * - 11
     - The macro inputs need about 55 ps of hold each at FF, 2,000 to 6,000
       buffers that the cell budget left out; 22 macro clock pins, not 18.
     - Minor
     - Hold buffers are part of the budget and the channels leave room for
       them.
     - Cell count and hold slack after the first clock tree.
   * - 12
     - A goal of 0.3334 samples a cycle is stricter than 300/900.
     - Minor
     - Not adopted: the goal rounds the requirement up.
     - Bench run ``workload``.
   * - 13
     - Byte-out feeds back into C and CT. From a last byte of 0xFE with
       CT = 1, a one-bit shift that carries makes the byte 0xFF, so CT must
       reload with 7; the next decision may already be shifting. An LPS at
       Qe = 0x0025 shifts by 10 and needs two byte-outs in one decision.
     - Serious
     - C, CT, the carry and the 0xFF test form one single-cycle loop that
       handles two byte-outs, with both CT reloads prepared and selected
       late; the loop is timed beside stage 1.
     - Coder unit bench (carry into 0xFF, two byte-outs per decision) and
       bench run ``directed``.
   * - 14
     - Ready and valid outputs ANDed with an asynchronously asserted reset
       fall at any phase of ``clk``, inside the neighbors' setup windows, so
       the transform partition can retire a beat that the loader loses.
     - Serious
     - Reset assertion is synchronized too; ``coef_ready``, ``strm_valid``
       and ``pready`` clear on a clock edge one cycle before the logic, and
       the AND gates are gone (interface 4).
     - Bench runs ``core_reset`` and ``apb_reset``.
   * - 15
     - After a core reset in mid-block, the loader took a middle beat held by
       the transform partition as the next header, and every later block
       mixed two blocks.
     - Serious
     - A start-of-block marker ``coef_sob`` marks header beats; after a core
       reset the loader discards beats until a header (interface 1.1).
     - Bench run ``resync``.
   * - 16
     - Copying each changed register's whole fan-in cone adds every cone
       cell again: 17 flip-flops with their reset and enable gates, two
       cells for each of the 64 masked bits, the shared load conditions
       of each lane and the read-data decode come to 167 cells before any
       repair, over the 150 allowed.
     - Serious
     - The changed register inputs are found by function (74 of them),
       not by structure, and only their new logic is added, reusing every
       base net that holds a needed function: about 94 gates and five
       flip-flops, against a limit of 120 before repair. Trial synthesis
       showed that the mask takes one AND2 a bit in either RTL form.
     - ECO run record, cells_added goal of the ECO sign-off.
   * - 17
     - The routed base has fill in every free site, so new cells can't be
       legalized near the flag arrays, and fill that is removed and
       inserted again gets new names that count as added cells. Taps and
       fill drive nothing and would be swept as dead logic.
     - Serious
     - Fill is removed only under the new cells and the gaps they leave
       are filled again. Physical-only cells are never swept. The added
       and moved counts name what sign-off counts.
     - ECO run record, [frozen] placement of the ECO sign-off.
   * - 18
     - Repair on the touched paths may resize, clone or remove base
       cells, which then move or vanish without being counted.
     - Minor
     - Base cells are held (dont_touch) during repair, which may only
       insert buffers on touched nets. A resized cell counts as moved.
     - [frozen] placement and cells_moved goal.
   * - 19
     - A changed cone that ends at a macro data pin or an output port,
       such as bit 13 of a block record on its way to the output FIFO, is
       not found when only register inputs are compared.
     - Minor
     - Register inputs, macro inputs and output ports are all compared.
     - Sign-off equiv and rtl of the ECO netlist against the patched RTL.
   * - 20
     - The workload case makes every coefficient significant after three
       bit-planes, so a mask that missed the refinement context or the
       run-length entry would still pass. An in-flight test that compares
       each block with its own record bit cannot tell sampling at the
       header from sampling at load_done.
     - Minor
     - Sparse directed blocks whose only significant neighbour is in
       slice z + 1 (membership, zero-coding tables, first refinement,
       run-length entry, slices 0 and 7) reach every lane. The in-flight
       run writes CTRL while a block's beats stream, and accepts the new
       value only for headers after CFG_BUSY reads 0.
     - ECO bench runs.
   * - 21
     - The interface specification still marks CTRL bit 2 reserved, and
       no test covers its reset value, read-back, byte strobe or a read
       right after an APB reset.
     - Minor
     - The interface specification gives the ECO revision's CTRL row. The
       ECO bench checks the four cases.
     - ECO bench run ``apb``.
   * - 22
     - Section 7.5 lists no layout-side check of the ECO: scan shift
       through the changed chains, channel overflow and SRAM-pin markers,
       the four-state reset check, the counts and the netlist that
       equivalence reads.
     - Minor
     - Added to section 7.5. Equivalence reads the netlist of the final
       ECO database.
     - ECO run record.
   * - 23
     - The nearest clk flip-flop to the new shadow bit can be a
       synchronizer's first stage, whose output would then drive a scan
       input. All pclk additions go to chain 0.
     - Minor
     - Synchronizer stages are never taken as predecessors. Among chains
       with a flip-flop of the same clock nearby, the shortest is chosen,
       and chain lengths are reported before and after.
     - Scan shift simulation and floorplan check on the ECO database.
   * - 24
     - The table lists 18 flip-flops and the text 19. ``prdata_q[2]`` is
       not constant in the base (LANES reads 4), so it is a changed cone,
       not a new register. 17 flip-flops are new.
     - Minor
     - Corrected in section 7.3. The synthesis of the patched RTL has
       five new registers, since the slice-causal fields of each lane
       already exist in the base netlist with a constant input.
     - Synthesis of the patched RTL.
   * - 25
     - The frozen clock tree gets new sinks, which a comparison of sinks
       would fail, and a new flip-flop far from its leaf adds skew.
     - Minor
     - New flip-flops are excepted by name from the clock-tree
       comparison, and join the leaf net of the same clock whose sinks
       lie nearest.
     - [frozen] clock_tree of the ECO sign-off, project clock check.
   * - 26
     - The new held bit from ``hold_q[2]`` to ``shadow_q[2]`` might
       escape the crossing constraints.
     - Minor
     - None needed: the crossing constraints name the clocks, not the
       bits, so the new path is bounded like the others.
     - Sign-off crossings and slack of the ECO revision.
   * - 27
     - The ECO re-applied to the 1.1 base puts its new loader flip-flops on
       the wrong clock. ``slice_causal_q`` loads at the header beside
       ``bypass_q``, whose bank is now behind a synthesis gate, so its D pin
       has no hold multiplexer. Joined to the free-running clock, it follows
       CTRL bit 2 every cycle, and a block whose header was taken before a
       CTRL write is coded slice-causal. Unpaired inferred gates, whose test
       enables the base ties to ``scan_en``, would count as added cells.
     - Serious
     - Specification 7.3 and 7.4: each new flip-flop joins the subtree of the
       base gate that its own gate pairs with (``slice_causal_q`` that of
       ``bypass_q``, ``load_info_q[16]`` that of ``load_info_q``); inferred
       gates pair by clock and enable, and their test enables and tie cells
       are scan structure of the base, like SI and SE. The ECO script
       checks each new flip-flop's clock net.
     - The bench run with CTRL written while a block streams, on the ECO
       netlist; sign-off equivalence of the ECO netlist with the patched RTL;
       the ECO script's clock-net check; sign-off's added-cell goal.
   * - 28
     - The expected placed cells do not follow from the census: one AO32
       saved for each gated bit gives about 60,000 synthesis cells and
       65,100 placed, above the goal of 62,500.
     - Minor
     - Specification 8.5 gives the synthesis result by cell type, where the
       inverters that fed each register's output back into its multiplexer
       and the shared enable logic go too (56,240 cells), and the trial
       layout r5 (61,400 placed).
     - Run r5 and sign-off's ``placed_cells`` goal.
   * - 29
     - The FIFO term of the macro saving uses 2.42 mW where the plan states
       2.34 mW a clock pin, and 2.3 mW of the macro group is not assigned.
     - Minor
     - Specification 8.1 and 8.4: 2.42 mW on the free-running clock, 2.34 mW
       behind the lane gates, and 2.3 mW of macro leakage.
     - Sign-off power of run r5 by group.
   * - 30
     - Synthesis keeps a multiplexer for a late enable only by ideal-clock
       timing, so it cannot see a gate's early clock; the memory gates' enable
       budget is not derived.
     - Minor
     - Specification 8.6: the layout times and repairs gate enables once the
       tree exists; the coder's loop enables come from registers only; the
       memory gate's budget is stated.
     - Sign-off gating checks; the run record's worst memory-gate,
       coder-context-gate and ``out_ready`` gate enable paths.
   * - 31
     - The census puts ``ctrl_q`` and ``shadow_q`` on the free-running clock,
       and nothing states that ``u_ctrl_gate`` and ``u_shadow_gate`` open in
       reset; ``stage0_ctx`` loses its reset but reaches gate enables.
     - Minor
     - Census rows name the RTL gates with their enables, which include
       ``prst`` and ``rst``; specification 8.2 states the rule for enables
       qualified by a kept valid bit.
     - The bench's apb_reset and core_reset runs on the RTL and both
       netlists, from random and all-ones starts.
   * - 32
     - ``scan_out`` is unknown after reset in a four-state simulation of the
       routed netlist, because chain ends need no reset.
     - Minor
     - None needed: the four-state check already leaves the scan outputs of a
       routed netlist out, with that reason, and checks them on the RTL.
     - The four-state reset check on the RTL and on the routed netlist.
   * - 33
     - The registers of ``apb_regs`` and the loader lie in the narrow logic
       between the top macro columns, where the island rules leave little
       room. Twelve new flip-flops and their gates need more spares near
       ``ctrl_q``, ``hold_q`` and ``shadow_q`` than one island holds.
     - Serious
     - Rule 2 puts an island at the centre of the register block, and rule 3
       adds islands in the free points nearest the loader's registers. The
       mapping takes the nearest free spare of each type and reports its
       distance, and a flip-flop bank may span two islands.
     - The metal map report and the slack of every new connection in the
       run record of the metal-only revision.
   * - 34
     - The hazard table quoted the shadow-to-loader slack of release 1.1,
       not of the layout that the fix is wired into.
     - Minor
     - The figures are taken from the 1.2 layouts and name their runs.
     - Run record of the metal-only revision.
   * - 35
     - Software that fences a lane and then waits on LANE_BUSY alone can see
       the lane idle before the transfer has arrived, and a new block can
       still go to it.
     - Serious
     - The interface specification orders the steps: write CTRL, wait for
       CFG_BUSY at 0, then wait for the lane's LANE_BUSY bit at 0. The
       integration notes repeat it.
     - Fence testbench, fence raised while the lane loads and while it codes.
   * - 36
     - An APB reset during a transfer clears ``fence_hold_q`` while the core
       may still load the shadow from it.
     - Minor
     - The shadow loads only on the synchronized request toggle, which the
       reset also clears. After the release the core receives the reset
       value by a new transfer, and every lane is back in service.
     - Fence testbench, fence across an APB reset.
   * - 37
     - An APB reset alone unfences every lane, so a lane with a damaged
       memory takes blocks again.
     - Serious
     - Stated in the interface specification (section 4). The integration
       notes tell software to write CTRL again after an APB reset before
       the stream resumes.
     - Fence testbench, fence across an APB reset (LANE_FENCE reads 0
       after it).
   * - 38
     - Rerouting every touched net whole can move wires of untouched nets in
       the channels, whose global-route cells are already at full use.
     - Minor
     - Only the touched nets lose their wires. The per-channel overflow and
       SRAM pin check runs on the metal-only layout, and the wiring
       comparison reports each layer's changed shapes.
     - Channel check and wiring comparison on the metal-only revision.
   * - 39
     - A net found by its simulated signature may carry another function on
       input patterns that the samples missed.
     - Minor
     - Every mapped address is among the sampled ``paddr`` words, and the
       seed is fixed.
     - Equivalence of the routed netlist with the resynthesized RTL.
   * - 40
     - Spare flip-flops with a tied clock pin are unclocked registers, and a
       tie cell serving 23 pins may break the fanout limit.
     - Minor
     - Spare flip-flops are clocked from ``clk`` (specification 9.5). The tie
       fanout stays within the library's limits.
     - Sign-off structure, constrained and electrical checks on every
       revision; the spare cell check.
   * - 41
     - Rule 5 moves an island up to 8 um from its point, toward a macro
       halo or a channel, after rule 4 has cleared the point.
     - Minor
     - Rule 4 is applied to every place that rule 5 tries, and to the whole
       island rather than its centre.
     - The spare cell check, halo and channel rules, on every revision.
   * - 42
     - The interface left open CTRL writes while CFG_BUSY is 1, a core reset
       with every lane fenced, and ``pstrb`` for a field wider than a byte.
     - Minor
     - The interface specification states each: a write during a transfer
       is sent by a further transfer, a core reset reloads the fence before
       ``coef_ready`` rises, and with four lanes the field lies in byte 0.
     - Fence testbench, CTRL written during a transfer and fence across a
       core reset.
   * - 43
     - The top testbench writes 0xFC and 0xFFFFFFFB into CTRL byte 0 and
       expects bits 7 to 4 to read 0. On the metal-only revision these
       writes fence every lane, and the reads return 0xF4 and 0xF3.
     - Serious
     - The locked testbench cannot pass unchanged on the metal-only
       revision, as it could not on the ECO revision for SLICE_CAUSAL. The
       revision's copy takes a patch (``eco/slope_t1_metal_eco_bench.patch``)
       that changes only those expected values. The committed testbench
       stays byte-identical and passes unchanged on the base.
     - Sign-off bench and gate-level runs on all three revisions (the
       unpatched copy failed runs ``apb`` and ``next_slice``).
   * - 44
     - Nothing showed that the metal-only revision changes only metal and
       via layers, or which ones.
     - Minor
     - The wiring comparison reports the shapes of each metal and via layer
       that differ from the start and fails on any change to M8, M9, the
       power grid or the cells.
     - Wiring comparison of the metal-only revision, and the sign-off
       frozen check of the base layers.

3. Findings on the 1050 MHz grade
=================================

Findings G1 to G5 are those of the review of the grade's plan. G1 to G4 are
adopted; G5 is recorded and not adopted.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The plan registered ``strm_ready`` before any logic. With ready high
       at edges 1 and 2 and low at 3, the sink takes word A at edge 1, the
       block pops only at edge 2 on the ready it saw at edge 1, so A goes
       out twice and B is lost. The path itself was estimated at -38 ps at
       0.952 ns (r6: +121.0 ps).
     - Serious
     - ``strm_ready`` stays combinational at the output stage, as interface
       section 1.2 requires. The grade's RTL leaves the packer unchanged
       (specification, section 11.4).
     - The locked bench's stall runs on the grade's RTL and in gatesim on
       its synthesized and final netlists (sign-off of the grade), and the
       setup slack of the ``strm_ready`` class at SS in the grade's run
       records.
   * - G2
     - The plan allowed useful skew for the macro inputs. Taking 24 ps of
       the 60 ps macro clock lead at SS costs about 13 ps at FF, leaving a
       register that feeds a macro pin directly at about -2 ps of hold, and
       296 segment-buffer inputs would need hold buffers in south channels
       already in full use.
     - Serious
     - The macro clock lead stays (the block's -60 ps planned at the memory
       clock pins). The segment-buffer inputs met at 0.952 ns without an
       earlier launch (specification, section 11.3).
     - The grade's clock check (macro offset at least 40 ps), hold at FF
       into every macro in sign-off, and the channel check's overflow and
       SRAM-pin markers per channel, in the grade's run records.
   * - G3
     - The locked die goal was the 1.0 outline (at most 47,100 um2), so a
       grade laid out 7.67 um wider than the 1.2 slot would pass.
     - Serious
     - Locked die goal of at most 45,205 um2; the grade's outline script
       fixes the base revision's die and core, and sign-off holds the ports,
       pins, pin order and outline to the routed base revision.
     - Sign-off of the grade: die_area_um2 and the frozen check; the
       floorplan check compares every macro's place with the routed base.
   * - G4
     - The fenced throughput goals stood only in a project configuration,
       so a grade with 5.9 decisions a cycle under one fence would pass
       every locked limit.
     - Serious
     - Both fenced goals are in the grade's locked limits (at least 6.0 and
       0.3334).
     - The fenced run of the locked bench on the grade, measured by
       sign-off.
   * - G5
     - ``cells = 96000`` with the command's size ratio of 1.5 allows 144,000
       synthesized cells.
     - Minor as raised
     - Not adopted, as finding 10: the setting is a ceiling at twice the
       estimate. The grade's configuration caps placed cells at 65,000.
     - Synthesized and placed cell counts in the grade's run table.

