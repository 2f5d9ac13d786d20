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
straps are the block's supply pins ``VDD`` and ``VSS``. From release 1.1 the
outline is 266.60 by 169.56 um (45,204 um2), against 274.27 by 171.72 um in
release 1.0, with the pins on the same edges and in the same order.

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
block for assertion and release. Each must stay low for at least the time
given in the interface specification (section 4). Either may be applied
alone; the interface specification (section 4) gives what each does.

The chip balances its clock tree against the block's insertion delay at each
clock port, which the table gives from the project's clock check on run r5
(SS, extracted parasitics). The port budgets of section 3 count from the
mean arrival at the port registers. The ECO revision moves no clock cell, and
its figures differ by under 1 ps.

=========  ==================  ====================  ======================
Clock      Mean insertion      Port registers        Skew at port registers
=========  ==================  ====================  ======================
clk        352.2 ps            346.7 ps (403)        16.2 ps
pclk       101.1 ps            101.2 ps (37)         0.9 ps
=========  ==================  ====================  ======================

Inside the block every register's clock passes its lane gate and the clock
gate of its bank, and every memory's clock passes a gate of its own that
opens only on an access (specification, sections 5.1 and 8). This is why the
mean insertion of ``clk`` stands at 352 ps, against 306.6 ps in release 1.0.
The memories are clocked about 50 to 60 ps ahead of the registers on purpose,
so their clock pins arrive at 286 to 302 ps. All the gates pass the clock
while ``scan_en`` is high.

The block is delivered in two revisions with the same outline, pins, ports
and timing views: ``slope_t1`` (base) and ``slope_t1_eco``, which adds the
SLICE_CAUSAL bit (CTRL bit 2). A chip that will never set the bit can take
either. The ECO revision with the bit clear codes every block exactly as the
base does.

The speed grade ``slope_t1_1050`` (release 1.3) takes the same slot at a
core clock of 1050 MHz: the same die, outline, ports, pin shapes, pin order
and macro places, the function of the metal-only revision (SLICE_CAUSAL and
LANE_FENCE), and the port budgets of this section in ns. Its clock
arrivals and timing views are its own (``make views-grade``).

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

The table gives each chain's length in flip-flops (runs r5 and eco2). Every chain inverts at
each flip-flop, because the scan flip-flops have only an inverted output, so
a chain passes data true or inverted by its length. Chain 0 begins with the
41 ``pclk`` flip-flops (43 in the ECO revision), followed by a lockup latch (``scan_lockup``, a
DLLx1 on ``pclk``) and the ``clk`` flip-flops, so both clocks must pulse in
shift. The others hold ``clk`` flip-flops only.

=========  ==========================  ===============  ===============
Chain      Ports                       Base (r5)        ECO revision
=========  ==========================  ===============  ===============
0          scan_in[0], scan_out[0]     838              840
1          scan_in[1], scan_out[1]     838              838
2 to 8     scan_in[i], scan_out[i]     837              837
9          scan_in[9], scan_out[9]     837              839
10         scan_in[10], scan_out[10]   837              838
11 to 15   scan_in[i], scan_out[i]     837              837
=========  ==========================  ===============  ===============

5. Power
========

The block's supply pins are its M9 straps of ``VDD`` and ``VSS`` (1.6 um
wide, 10.8 um apart) and the M8 straps beneath them. The static drop of the
sign-off analysis is fed over the whole length of every M9 strap, so it is the
block's own drop from its pins to the cells, with the workload's power at the
typical corner and the specification's macro power added. Run r5 gave 0.55%
on the worst rail, with 65.6 mW on the workload (118.4 mW in release 1.0,
run r4); the memories draw clock power only in the cycles in which they are
accessed, so the block's current follows its traffic more closely than before.

The drops of the block and of the chip's grid add. Of the 3% a rail, the
block is given 1.0%, and the chip's grid, from its bumps to the block's M9
straps, must stay within the remaining 2.0% at the straps' ends and between
bumps. A chip whose bumps feed the straps only at a few points should check
its own share with those points as sources, since a narrow M9 strap carries
the current of every row beneath it.

6. Hand-off views
=================

6.1 Views
---------

Each routed revision of the block is handed over as the views in the table
below. All of them are written from the revision's final database.

==================  ===============================================  ==========
File                Made by                                          Corner or
                                                                     mode
==================  ===============================================  ==========
slope_t1.gds        copy of the merged GDS of the layout flow
slope_t1.lef        write_abstract_lef -bloat_occupied_layers
slope_t1.v          write_verilog, without supply pins
slope_t1_ss.lib     write_timing_model                               SS
slope_t1_ff.lib     write_timing_model                               FF
slope_t1_ss.spef    extract_parasitics with the platform's rules     SS
slope_t1_ff.spef    extract_parasitics with the platform's rules     FF
slope_t1_func.sdc   write_sdc after the mode's constraints are read  func
slope_t1_shift.sdc  write_sdc after the mode's constraints are read  shift
manifest.txt        size and MD5 sum of each view, MD5 sum of the
                    database
==================  ===============================================  ==========

The abstract blocks every layer that the block uses, M1 to M9, over the whole
outline, so the top routes no wire across the block. The netlist contains the
scan chains and the memories. Fill, decap and tap cells carry no logic and are
left out of it, as in the final netlist of the layout flow.

The platform's extraction rules hold a single process corner. The SS and FF
parasitics therefore have the same resistance and capacitance and differ only
in rounding. Both files are given so that the top can read one for each
corner.

Each timing model is written in a session that has read only its own
corner's libraries, so that the FF model carries fast-corner delays in every
arc, its clock-to-output included; with both corners loaded, a fast model can
take the slow corner's clock-to-output and hide hold misses at the top. The
models are written from a copy of the functional constraints without
``set_driving_cell``, which would otherwise add the clock port's driving cell
to every arc. The block leaves +2.9 ps of hold slack at FF inside it (run
r5; +3.5 ps on the ECO revision, run eco2). A chip that times the block flat,
with its netlist and parasitics, sees it under the chip's own clock tree and
should confirm hold inside the block at FF in that analysis.

The constraint files of the block source a procedure file of the sign-off
installation, which picks the register nearest the mean clock arrival as the
reference pin of each port budget when the file is read. The SDC views are
written instead by the session that has read the mode's constraint file on
the routed database, with the parasitics of both corners. They name the
reference registers of this revision and need no such file. Their times are in
ps and their loads in fF, the units of the ASAP7 libraries.

6.2 Building the views
----------------------

``make views`` writes the views of the base revision into
``build/flow/views``. The variables in the table select another revision.

==============  ==================================  ===========================
Variable        Default                             Meaning
==============  ==================================  ===========================
VIEW_DB         $(RESULTS)/6_final.odb              final database
VIEW_GDS        6_final.gds beside VIEW_DB          merged GDS
VIEW_SDC_FUNC   constraints/slope_t1_func.sdc       func constraints
VIEW_SDC_SHIFT  constraints/slope_t1_shift.sdc      shift constraints
VIEW_OUT        $(FLOW_BUILD)/views                 folder of the views
==============  ==================================  ===========================

RESULTS is the results folder of the flow build folder FLOW_BUILD, so
``make views FLOW_BUILD=DIR`` serves a revision laid out in DIR. A database
elsewhere is named directly, as in this example. ``make views-metal`` writes
the views of the metal-only revision into ``build/metal_eco/views``; it ran
on the layout of run meco2, and its abstract holds VDD, VSS and the 323
signal pins of the other revisions. ``make views-grade`` writes the views
of the 1050 MHz grade into ``build/grade/views``, from its own functional
constraints (``grade/constraints/slope_t1_func.sdc``); it ran on the layout
of run g2 (3 minutes), and its abstract holds VDD, VSS and the same 323
signal pins.

.. code-block:: text

   make views VIEW_DB=FOLDER/6_final.odb VIEW_OUT=FOLDER/views

Every view is written by a separate layout session with 4 threads, and
``make -j 4`` runs these sessions side by side. The target stops with an error
if the GDS is older than the database, if the copy of the functional
constraints still holds ``set_driving_cell``, or if the abstract, read back,
lacks VDD as a power pin or VSS as a ground pin or has a signal pin away from
its edge.

6.3 Timing models
-----------------

Each corner's model is written by a session that reads that corner's
libraries only. A session with both corners loaded can give the fast model
the slow corner's clock-to-output, which would hide hold misses at the top.
The table gives the libraries and conditions of the two models.

======  ==============================================  =======  ===========
Corner  Libraries                                       Voltage  Temperature
======  ==============================================  =======  ===========
SS      SS views of the LVT and SLVT cells, typical     0.63 V   100 C
        views of the memories
FF      FF views of the LVT and SLVT cells, typical     0.77 V   0 C
        views of the memories
======  ==============================================  =======  ===========

The session extracts the parasitics, writes them as the corner's SPEF file and
reads them back. It then reads the functional constraints on the built tree,
propagates the clocks and writes the model. The constraints are a copy of the
functional constraint file without its ``set_driving_cell`` line, derived by
make at each build, because write_timing_model can count the driving cell of
the clock port into every arc. ``scan_en`` and ``test_mode`` are held at 0 by
case analysis, as in sign-off.

The clock pin of each model carries the insertion delay of the tree
(``min_clock_tree_path`` and ``max_clock_tree_path``), and the clock-to-output
arcs include it. The arcs carry no timing derate, so the derates of the top
apply to them as to any other cell of the top.

7. Channels and SRAM pins
=========================

Global routing of both revisions ends with no overflow in any channel between
macros, and the router's checker finds no violation at any SRAM pin. The
table gives the project's per-channel check on run r5 and on the ECO
revision laid out on it, which gave the same figures.

=====================  ===============  ===============  ======  ========  =======
Channel                x (um)           y (um)           Gcells  Overflow  Markers
=====================  ===============  ===============  ======  ========  =======
east                   230.68 - 248.76  84.48 - 168.48   4588    0         0
lane0_north            17.81 - 41.78    84.48 - 168.48   6216    0         0
lane0_south            9.46 - 41.78     1.08 - 34.68     3304    0         0
lane1_north            75.22 - 99.18    84.48 - 168.48   6216    0         0
lane1_south            66.86 - 99.19    1.08 - 34.68     3363    0         0
lane2_north            132.62 - 156.59  84.48 - 168.48   6216    0         0
lane2_south            124.27 - 156.60  1.08 - 34.68     3363    0         0
lane3_north            190.03 - 213.96  84.48 - 168.48   6216    0         0
lane3_south            181.68 - 213.96  1.08 - 34.68     3304    0         0
lane3_south_east_edge  230.68 - 265.52  1.08 - 43.08     4514    0         0
=====================  ===============  ===============  ======  ========  =======

8. Spare cells
==============

From release 1.2 every revision carries the spare cells of the base layers
(specification, section 9), so that a late fix can be wired in metal
alone. They stand in 26 islands of 20 cells in the logic of every unit,
each island with four SDFHx1 flip-flops, 13 gates and buffers of nine types,
two HB1xp67 hold delay cells and one TIELOx1 that ties every spare input.
Every design register lies within 45 um of an island. Each spare flip-flop
is clocked from a nearby leaf of ``clk`` that clocks no port register and no
macro. ``make check-spares`` lists the
islands of a layout, and the run record of the base layout gives their
places.

A fix that uses spares is written as a list of gates in the form of
``eco/slope_t1_metal_eco_fix.py`` and mapped by ``eco/metal_map.py``. The
map takes, for each new gate, the nearest free spare of its type to the
logic it joins, and for each new register the nearest free spare flip-flop,
whose clock pin then leaves its ``clk`` leaf for the net of the gate that
clocks the register's bank. New flip-flops are stitched into the scan chain
beside that bank. The connections are made on the routed database of the
revision that the fix starts from, only the touched nets are routed again,
and no cell is added, moved or resized. The wiring comparison
(``make compare-wiring``) then gives the metal and via layers that changed.
The 51 spares that LANE_FENCE used are listed in the specification, section
10.5. Islands 14, 19 and 21 have no free flip-flop left, and with the fix
in place 577 registers lie more than 45 um from an island that still has
one, the farthest ``u_loader.load_info_q[5]`` at 80.6 um (``make
check-spares-metal``, run meco2), so a later fix near the register block or
the loader must reach farther. A new register far from the gate of its bank
takes its island's buffer for its clock pins, fed from a spare buffer
beside the gate, as the shadow bank of LANE_FENCE does; one spare buffer
that drove clock pins in two islands broke the clock slew limit
(specification, section 10.5).

9. Programming LANE_FENCE
=========================

LANE_FENCE (CTRL bits 7 to 4) exists in the metal-only revision
``slope_t1_metal_eco`` only. Software takes a lane out of service in these
steps:

1. Read CTRL, set the lane's bit and write CTRL back, with ENABLE, BYPASS
   and SLICE_CAUSAL as before and the other reserved bits at 0.
2. Wait until STATUS reads CFG_BUSY at 0. From then on, no header accepted
   at the port goes to the fenced lane.
3. Wait until the lane's LANE_BUSY bit reads 0. The blocks that it held
   have then been coded, and their words and records have entered the
   output buffer, which sends them as the stream takes them. The read of
   step 2 can be the first read of this step. A block that was loading
   into the lane when a header cut it is dropped, and its buffer is freed.

A lane rejoins the round robin at the next header once its bit is written
back to 0 and the transfer has arrived. With every lane fenced, the block
stops taking header beats and ``coef_ready`` falls once its two-beat input
buffer is full. No beat is lost, and the stream resumes when a lane is
unfenced.

An APB reset returns CTRL to its reset value, which clears LANE_FENCE and
returns every lane to service. After an APB reset, software must write
CTRL again with the fence before the stream resumes. A core reset alone
keeps CTRL, and the reload after its release brings the fence back to the
core before ``coef_ready`` rises.

With one lane fenced, the other three lanes carried 6.40 decisions and
0.421 samples a cycle on the workload case sent twice over (fence
testbench, run ``+test=single``), against the instrument's peak of 6.0
decisions a cycle.

