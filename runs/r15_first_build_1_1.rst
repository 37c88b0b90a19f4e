.. ---------------------------------------------------------------------------
.. r15_first_build_1_1.rst : run R15, first builds of the release 1.1 flow
.. ---------------------------------------------------------------------------

=============================================
R15: first builds of the release 1.1 flow
=============================================

Run R15 built both levels with the flow of release 1.1: spare-cell groups (specification, section
9.9), mirror_cells in place of optimize_mirroring, the route stage's marker repair, and the Liberty
views' clock tree paths from the registers. It is not the release run: the lane closed and repeats
exactly, and the top stopped in its ECO stage with 333 DRC markers. Release 1.1 is therefore not
released, and `make signoff` was not run unattended at a release commit.

Three builds ran from clean clones with empty build folders, each `make gds` with the flow's 8 threads,
side by side on a machine shared with other runs:

=====  ====================================  ==============================================
Build  Commit                                Reached
=====  ====================================  ==============================================
A      7fa61fa, brought to f036d65 before    lane: GDS and views; top: route, then the ECO
       the lane's views                      stage stopped (section 3)
B      the same as A                         lane: final; top: global route (stopped to free
                                             cores)
C      5faadb9                               lane: GDS and views; top: detailed route, then
                                             the ECO stage (still running when this record
                                             was written)
=====  ====================================  ==============================================

Between 7fa61fa and 5faadb9 the flow inputs differ only in the ECO stage's message on rerouted nets,
the marker repair's reading of the router's sources and its argument, and the views script (taken
into A before its views were written).

1. Stages
=========

Setup slack at SS, hold slack at FF and standard-cell area at each stage, against R12 (ps, um2):

==============  ======  ===============  ===============  ===============  ===============
Stage           Margin  ctb_lane, R15    ctb_lane, R12    ctb_top, R15     ctb_top, R12
==============  ======  ===============  ===============  ===============  ===============
Synthesis       190     +383.0           +383.0           +318.2           +315.2
Floorplan       150     +371.1           +371.1           +318.2           +315.2
Placement       75      +197.7, +3.6     +198.0, +3.6     +121.7, -17.0    +120.5, -4.8
Clock tree      50      +51.3, +9.4      +59.7, +9.0      +53.9, +7.2      +52.6, +6.6
Global route    25      +60.8, +9.4      +69.8, +10.0     +44.1, +6.7      +46.7, +10.0
Detailed route  10      +43.2, +7.2      +55.0, +8.8      +59.4, -4.9      +86.2, +5.6
ECO             10      nothing to       nothing to       stopped, 333     nothing to
                        repair           repair           markers          repair
Final           0       +43.2, +7.2      +55.0, +8.8      not reached      +86.2, +5.6
Cell area               1,118.1          1,095.8          5,094.1 (route)  5,007.3
Cells                   7,793            \-               31,329 (route)   \-
==============  ======  ===============  ===============  ===============  ===============

Every stage that ran met its setup margin; detailed route left 0 markers at both levels and global
route no overflow. The top's tree stage inserted 1,769 hold buffers (R12: 1,712). The lane's worst
path at every stage from the tree on is cw_ready to the output FIFO's entry 1 clock gate, the path
whose slack section 5 explains. Stage end times in build A, from a start at 20:08:46: lane placement
20:19:37, tree 20:20:47, global route 20:23:31, detailed route 20:48:35 (25 min), final and GDS
20:49:42, views 20:51:09; top placement 20:56:31, tree 21:00:21, global route 21:03:39, detailed route
22:02:40 (59 min), ECO stopped 23:11:47 (69 min).

2. Builds compared
==================

Each stage's database of build A was compared byte for byte with builds B and C (and, where a file
differed, as DEF, line by line):

==========================================  ===========================================================
Output                                      Result
==========================================  ===========================================================
Lane: synth.v, floorplan, place, cts, grt,  equal in A, B and C; A and C also in final.def, final.v,
route, eco, final                           final.gds and the lane's views (LEF, Liberty and clock
                                            files at SS, TT and FF)
Lane: SPEF                                  equal but for the ``*DATE`` line
Top: synth.v, floorplan, place, cts, grt    equal in A, B and C
Top: route.odb and route.spef               equal in A and C (the SPEF but for its ``*DATE`` line)
Lane base digest (runs/base)                written from A's final database; B and C compared with it:
                                            PASS, 79,253 instances and 93 pins unchanged
==========================================  ===========================================================

The top's digest is not written, since no build has a final top.

3. The top's ECO stage
======================

Extracted hold at FF after detailed route was -4.9 ps on one endpoint (the next was +5.8 ps):
scan_in[8] to the scan input of g_stream[1].u_frame_builder.u_events.entries[1][17], the first flop
of chain 8: the port's input delay
counts from the reference register (222.8 ps), and the flop is clocked at 252.8 ps. At global route the
estimate of the same paths had left hold at +6.7 ps worst. The ECO stage found 147 endpoints under the
10 ps margin and inserted 146 hold buffers; its reroute then ran the detailed router over the whole
top for 64 iterations and 49 minutes and ended with 333 markers:

======================  ======
Marker                  Number
======================  ======
Metal Spacing           262
Short                   43
Lef58EolKeepOut         22
Lef58SpacingEndOfLine   4
Cut Short               2
======================  ======

By layer they lie on M1 (94), M2 (199), M3 (36), M4 (2) and V2 (2). Each of the markers read lies
between a gated clock's root net (clknet_0_* or a gated_clk net of the register file and the frame
builders) and VDD or VSS.

These are the markers that the first top ECO met in run R07 (331, between the roots' wide-spaced
wires and the rails), which led the ECO stage to keep the clock network as routed; keeping the clock
cells and nets dont_touch does not prevent them. Build A's marker repair, of commit f036d65, then
stopped with "no signal net in the 333 markers", since it did not read the router's net: prefix
(corrected in ba0d281, run R13). Whether rip-up and reroute of those clock nets removes the markers
was not run: one round is a full detailed route of the top, about 50 minutes.

The global-route stage left hold at +6.7 ps, under its 10 ps margin, on one endpoint:
g_stream[1].u_frame_builder.header[205] (scan input, driven by
u_regs.g_stream[0].g_slot[0].u_slot.d[71], whose output has a second load). Its hold repair found 457 endpoints under the margin and repaired all
others (the stage added 461 cells to the tree stage's 30,868); it ends with RSZ-0064 for that one, and
its closing line "Inserted 1 hold buffers" counts its last pass only, as a rerun with -verbose showed
(133 buffers in the first pass alone). In R12 the same stage ended at +10.0 ps. The endpoint that
missed at detailed route, scan_in[8] to the head of chain 8, was not under the margin at global route
and got no buffer there: the port path lost at least 15 ps between the global-route estimate and the
extraction.

A trial on a copy of build A's tree-stage database, outside the flow, added two hold repairs to the
global-route stage: one at a 6 ps margin, then one with the top's data ports' minimum input delay
lowered by 15 ps (72 buffers inserted). Its detailed route gave +61.7 ps setup and the same miss,
-4.6 ps on scan_in[8], which had taken no buffer. Timed on the trial's global-route database, that
path reads +24.0 ps:

=====================================  ====================  ====================
Part of the hold path at FF (ps)       Global-route          Extraction (route)
                                       estimate
=====================================  ====================  ====================
Reference register (port delay)        232.1                 222.7
Port buffer input2091 (BUFx2, LVT)     23.2                  16.8
Wire to the chain head's scan input    35.4                  14.4
Capture clock                          266.2                 252.4
Library hold time                      -6.2                  -0.7
Slack                                  +24.0                 -4.6
=====================================  ====================  ====================

The estimate puts 2.5 times the extracted delay on the long net from the south-edge port buffer to
the head of chain 8 in the frame builder: the wire and the port buffer read 27.4 ps slower, and the
slower slew lowers the flop's hold time by 5.5 ps; the two clocks give back 4.4 ps, which leaves the
28.6 ps between +24.0 and -4.6 ps (0.1 ps at the port). No hold margin at global route that the flow
could afford covers that. The next step is the chain head: stitch each chain to start
at the flop nearest its scan_in port, or put the hold repair of port paths after the extraction.

Open for the top, in the order they are to be taken: hold on the long port nets into the chain heads
(above), and an ECO reroute that holds the clock wires, as the plan for release 1.2
already requires (design review, DR-24). Until then a hold miss after detailed route ends the top's
build.

4. Spares
=========

Both levels carry their spares through detailed route (the lane through GDS). The lane has 7 groups
along its logic column, the top 35, 25 of them in its east third (check-spares, runs/r15_checks_route.txt):

==================  ==============================================================================
Level               Groups by unit region (the unit with most named cells within 20 um)
==================  ==============================================================================
ctb_lane            Window 3, Context 2, Output FIFO 2
ctb_top             Register file 14, Frame builder 0 9, Frame builder 1 9, Unpacker 0 2,
                    Unpacker 1 1
==================  ==============================================================================

Spares within 40 um (Manhattan, centre to centre) of the top's logic that release 1.2 changes:

=====================================  ====  =====  ====  =====  ====  ====  ===  =====  =====  ====  ===  ===
Cells near                             INV   NAND2  NOR2  NAND3  NOR3  AND4  OR4  AOI22  OAI22  XOR2  BUF  DFF
=====================================  ====  =====  ====  =====  ====  ====  ===  =====  =====  ====  ===  ===
IMAGES_SENT and IMAGES_ABORTED flops   32    32     32    16     16    15    15   14     14     16    16   31
Register file read data (xfer_rdata)   16    16     16    8      8     8     8    8      8      8     8    16
=====================================  ====  =====  ====  =====  ====  ====  ===  =====  =====  ====  ===  ===

On the routed levels, utilization is 52.2% flat (band 51.5% to 53.0%), the lane box 67.2% (limit 70%)
and SLVT 2.3% flat (runs/r15_checks_route.txt). The lane's sign-off run on build A passed 27 checks and
failed only its record check, whose cell area (1,080.4 um2) is 2.1% above R12's row (runs/r15_lane_signoff.txt):
the spares and the rebuilt tree. Run again with --record in a scratch clone, on the same database,
it gave SIGNOFF PASS with 27 checks (that run's runs/signoff.csv is not committed: the table still
holds release 1.0's rows until the 1.1 release run renews it). Its mutants check still names the
survivor that the project's mutant proof shows equivalent (specification, section 11.4).

5. Lane setup, R08 to R12
=========================

Lane setup at sign-off fell from +89.5 ps (R08) to +52.7 ps (R12) when the fitted layer values went
into the flow. The worst SS path of both runs is the same: the input cw_ready to the enable of the
output FIFO's entry 3 clock gate, a clock-gating check. Timed again on each final database and
extraction (one corner a session), the sign-off figures repeat exactly:

=========================================  ======  ======  ======
Part of the path (ps)                      R08     R12     Change
=========================================  ======  ======  ======
Budget reference, register CLK, late       307.4   312.7   +5.3
Gate CLK, early, less the gate setup time  96.6    99.9    +3.3
Port to ENA: cells                         258.5   318.7   +60.2
Port to ENA: wires, port drive             56.0    30.8    -25.2
Slack                                      +89.5   +52.7   -36.8
=========================================  ======  ======  ======

Skew adds 3.6 ps. The cells explain the rest: a hold buffer on the path (hold847, +31.2 ps), the AND
gate _08087_ at RVT where R08 had SLVT (+47.6 ps), and a smaller buffer. The tree stage repairs setup
only below its 50 ps margin. R08's tree stage read +33.5 ps on this path and its repair made _08087_
SLVT (+77.7 ps); R12's read +91.8 ps, so no setup repair ran, and its hold repair then added hold847
(cw_ready to valid[2], +6.7 ps at FF against the 10 ps margin), which left +59.7 ps, above every later
margin. The placement decides between the two, and its only changed input is the fitted layer values
(placement slack +143.2 to +198.0 ps). R09, with those values and none of the tree changes, had R12's
stage figures and signed off at +53.7 ps. _08087_ at SLVT on R12 would give +85.2 ps (timed, not
built). No path among the 20 worst touches an SRAM.

For a faster speed grade the lane's limits are, timed on R12's netlist with the period and port
budget scaled (48% of the period) and nothing repaired: at 900 MHz two endpoints fail, both cw_ready
to the FIFO's gates (+13.2 ps with _08087_ at SLVT); at 1,000 MHz 39 fail, cw_ready needs 77.3 ps
(44.8 with SLVT), u_context.l5_index[0] to l6_context[23] (15 cells, 9 endpoints) needs 54.8 ps and
u_packer.fill[6] to the entry 2 gate 26.2 ps. The lane's minimum period on that netlist is 1,054.8 ps.
The cw_ready fan-out to the four entry gates sets the lane's speed; a registered cw_ready inside the
lane, or a port budget that gives the lane more than 650 ps of the period, is what a faster grade
needs first.

6. Not run
==========

- `make signoff` at a release commit, views-handoff of the top, the top's sign-off, the --release
  runs, and the project's own checks on final databases: the top has no final database.
- The layer RC check ran on build A's global-route and routed databases (runs/r15_checks_route.txt):
  totals +1.3% to +2.0% (met), shares 76.1% and 55.6% (lane), 65.1% and 57.1% (top), against 90%;
  the pending row carries these figures.
- The marker repair of commit ba0d281 on the top's ECO markers (section 3).
