.. ---------------------------------------------------------------------------
.. r13_rebuild.rst : run R13, two builds of one commit, and the route stage's marker repair
.. ---------------------------------------------------------------------------

==================================================
R13: two builds of one commit, and marker repair
==================================================

Release 1.0 did not rebuild. `make signoff` from a clean clone of its commit e552f26, with an empty
build folder, stopped 28 minutes in at the lane's detailed route with one DRC marker (a Short on M4
between net279 and a pin of u_context_table.u_regfile at 8.629, 10.080 to 8.692, 10.104 um), which
drt.tcl stops on. No flow input differs between bc8fec6 (run R12's build) and e552f26. That build's
lane agreed with R12 to the tree stage and differed from global route on (+65.9 against +69.8 ps).
Run R13 finds the stage and the tool step that do not repeat, removes the step from the flow, shows
two builds of one commit equal stage by stage, and shows the route stage's new marker repair on the
real marker. Every build ran with the flow's pinned 8 threads, on a machine shared with other runs.

1. First stage that differs
===========================

Two lane builds of e552f26 (A and B) ran side by side from clean clones and were compared, database
by database, with R12's build (bc8fec6, the same flow inputs). Files were compared byte for byte;
where they differed, both were written as DEF and compared line by line.

==============  ==================  ==================  ==========================================
Stage output    A against R12       B against R12       Difference
==============  ==================  ==================  ==========================================
synth.v         equal               equal
floorplan.odb   equal               equal
place.odb       equal               equal
cts.odb         3 bytes differ      equal               u_output_fifo.entries[189]$_DFF_P_ placed
                                                        FN in A, N in R12, at the same origin
grt.odb         differs             equal               A: stage slack +65.9 ps, R12 and B +69.8
route.odb       1 DRC marker        not run             A: the marker of the failed rebuild
==============  ==================  ==================  ==========================================

The logs of the tree stage are equal in A and R12 up to the last mirroring step: DPL-0020 reports
2,723 cells mirrored in R12 and B, 2,724 in A, from the same half-perimeter before (35,389.9 um).
Build A then repeats the failed rebuild exactly: global route +65.9 ps, and detailed route ends with
the same single marker, net279 against the register file's pin at the same box. B was stopped after
its global route to free cores; its databases to that stage equal R12's.

2. The tool step: optimize_mirroring
====================================

The tree stage alone, from R12's placed database, was run six times in fresh build folders with the
flow of e552f26 (one session each, 8 threads). It gave four different databases:

=====  ==========================  ==================
Run    Cells mirrored (DPL-0020)   cts.odb
=====  ==========================  ==================
1      2,724                       a
2      2,723                       b
3      2,724                       c
4      2,723                       b
5      2,725                       d
6      2,724                       a
=====  ==========================  ==================

The public source of the step (OpenROAD, src/dpl/src/OptMirror.cpp) collects each net's box in a
map keyed by the net's address, sorts the boxes by half-perimeter with an unstable sort, and takes
mirror candidates in that order, each decided against the boxes as left by the ones before it. Nets
of equal half-perimeter are therefore taken in an order that follows memory addresses, which differ
from one session to the next. Twelve sessions that ran optimize_mirroring alone on a copy of the
tree stage's database (every cell unmirrored first, 1 thread) gave twelve equal results, so the
order changes only with what the session did before; which allocations decide it was not traced.

The flow no longer calls optimize_mirroring. Its place is taken by mirror_cells (flow/open.tcl),
which takes every placed standard cell in name order and mirrors it about its vertical axis where
that strictly shortens the half-perimeter of its nets, leaving out nets of more than 100 pins as the
tool does. On R12's tree-stage database, unmirrored, it mirrored 3,281 cells and saved 1,119 um of
half-perimeter in 5.2 s (optimize_mirroring: 3,537 cells, 884 um); two sessions gave equal results.
No other step of the flow was found to differ between builds (section 3).

3. Two builds of one commit
===========================

Two builds of the new flow (commit 7fa61fa, brought to f036d65 before the lane's views, which differ
only in the views script and the marker repair's argument) ran side by side from clean clones.

==============  =============================================================================
Level           Result
==============  =============================================================================
ctb_lane        synth.v, floorplan, place, cts, grt, route, eco and final databases, final.def,
                final.v and final.gds equal; the SPEF files differ only in their ``*DATE`` line
ctb_top         see the release record (run R15), whose second build is compared by the base
                digest
==============  =============================================================================

4. Marker repair
================

A marker left by detailed route no longer ends a build at once. After its route, the route stage
(and the ECO stage after its reroute) runs up to three rounds of repair (flow/route_repair.tcl): the
first round takes the wires off the nets that the markers name and routes them again on the kept
guides; later rounds also take the nets whose wires come within 2 um of a marker. The stage fails
only if markers remain after the last round. The count that the router gives must equal the markers
in its report, or the stage stops.

The repair was run on build A's routed database, which the route stage writes before it stops, with
scripts/route_repair_demo.tcl (the same procedure, in a session of its own):

    LEVEL=ctb_lane DB=build/ctb_lane/route.odb REPORT=build/ctb_lane/route.drc.rpt \
      OUT=build/ctb_lane/repaired.odb openroad -no_init -no_splash -exit scripts/route_repair_demo.tcl

===================================  =====================================================
Step                                 Result
===================================  =====================================================
Markers read                         1: Short on M4 at 8.629, 10.080 to 8.692, 10.104,
                                     sources net:net279 and inst:u_context_table.u_regfile
Round 1                              wires of 1 net (net279) removed, detailed route again:
                                     90 violations after its first pass, 0 at its end
Markers left                         0, in 11 minutes on the shared machine
===================================  =====================================================

Not run: the repaired database was not carried on through the ECO, final and sign-off stages, since
the flow of e552f26 that built it is replaced. The later rounds (nets near a marker) have not yet
been needed by any run.
