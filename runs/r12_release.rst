.. ---------------------------------------------------------------------------
.. r12_release.rst : run R12, release 1.0
.. ---------------------------------------------------------------------------

======================
R12: release 1.0
======================

Run R12 is the release run. It started from a clean clone of commit bc8fec6 with an empty build
folder and ran `make signoff` as a new user would: both levels from synthesis to GDS, then the
hand-off views. make stopped there, at the stand-alone SDC check, which took the '$' in register
names such as u_regs.access_address[0]$_DFFE_PP_/D for a Tcl variable. The check was corrected in
commit b8b031a, which changes no input of any flow stage, and the clone was brought to that commit.
The rest of make signoff's recipe was then run by hand in the same build folder: make
views-handoff pictures, the sign-off run of ctb_lane and of ctb_top (the top's with --record), and
make -k checks CHECK_STAGE=final. Then `signoff run --release` ran at both levels. The lane's
--record run was made before the hand-off step, on the same databases.

The crossing proof's damaged copies failed the proof as they must, but the make target's guard that
the copy was read looked for the copy's path as given, where the proof's log gives it resolved
through the build folder's link. Commit 7ef620f corrects the guard; its three damaged copies were
then rejected as expected on the same build.

1. Flow stages
==============

Setup slack at SS, hold slack at FF and standard-cell area at each stage are given in the following
table (ps, um2). Every stage met its margin.

==============  ======  ===============  ===============  ===============
Stage           Margin  ctb_lane         ctb_top          Top, R08
==============  ======  ===============  ===============  ===============
Synthesis       190     +383.0           +315.2           +356.4
Floorplan       150     +371.1           +315.2           +356.4
Placement       75      +198.0, +3.6     +120.5, -4.8     +111.4, -4.9
Clock tree      50      +59.7, +9.0      +52.6, +6.6      +59.3, +13.5
Global route    25      +69.8, +10.0     +46.7, +10.0     +52.9, +10.4
Detailed route  10      +55.0, +8.8      +86.2, +5.6      +83.3, +3.6
ECO             10      nothing to       nothing to       nothing to
                        repair           repair           repair
Final           0       +55.0, +8.8      +86.2, +5.6      +83.3, +3.6
Cell area               1,095.8          5,007.3          5,161.5
==============  ======  ===============  ===============  ===============

The top's synthesis and floorplan slack fell from +356.4 to +315.2 ps, on the path from the lane's
scan output to scan_out[1], whose timing comes from the lane's new views. Global and detailed
routing ended with no overflow and no DRC marker at either level. The top's tree stage inserted
1,712 hold buffers (R08: 3,818) and balanced the top's registers to the lanes' at -1.5 ps (SS) and
+0.6 ps (FF) with two delay buffers. Its estimated mean register arrival at SS was 454.3 ps against
428.6 ps extracted (+6.0%); the lane's was 299.7 ps against 288.2 ps (+4.0%).

Stage run times (end of each stage's log, on a machine shared with a CI run and other sessions):
lane synthesis to placement 2 min 45 s, tree 52 s, global route 1 min 48 s, detailed route 16 min
16 s, ECO and final 1 min 3 s, views 1 min 25 s; top synthesis to floorplan 2 min 27 s, placement
5 min 12 s, tree 2 min 52 s, global route 2 min 42 s, detailed route 41 min 4 s, ECO and final
3 min 9 s, GDS 48 s. Both levels reached GDS 81 min after the start.

2. Sign-off
===========

Both levels give SIGNOFF PASS: ctb_lane with 27 checks (its --record run; 28 in the runs that
compare the record) and ctb_top with 29 checks, recorded in runs/signoff.csv. The main figures are
given in the following table.

========================  ======================  ======================  ============
Figure                    ctb_lane                ctb_top                 Top, R08
========================  ======================  ======================  ============
Setup slack, func, SS     +52.7 ps                +84.5 ps                +65.5 ps
Hold slack, func, FF      +8.8 ps                 +5.6 ps (+7.1 at SS)    +4.4 ps
Shift mode                pass                    pass                    pass
Port skew                 30.7 ps                 27.4 ps                 44.0 ps
Clock slew                27.7 ps                 25.9 ps                 22.6 ps
IR drop, worst rail       0.468% (limit 0.6%)     0.425% (limit 1.4%)     0.425%
Power, estimate           11.15 mW                61.86 mW                62.0 mW
Coverage, lines           100%                    99.8%                   99.8%
Coverage, branches        100%                    99.5%                   99.5%
Mutants, all              29 of 30                30 of 30                30 of 30
Mutants, control          20 of 20                20 of 20                20 of 20
Exceptions                4, 0 endpoints          15, 316 endpoints       16, 2,434
Die area                  7,318 um2               59,257 um2              59,257 um2
DRC, LVS                  pass                    pass                    pass
========================  ======================  ======================  ============

The power is an estimate, since the SRAMs have typical-only views and take the requirement's
figures: 54.16 mW of the top's 61.86 mW lies in the lanes and frame queues. The die area lies inside
the goal of 58,400 to 59,600 um2. The lane's one surviving mutant (rtl/ctb_lane_output_fifo.sv:100,
bit 21 of entry 2's data stuck at 0 on a pop) passes the bar of 85% but needs a better test.

The top's sign-off setup slack (+84.5 ps) now lies 1.7 ps below the final stage's report (+86.2 ps);
in R08 it lay 17.8 ps below, because the final stage had read the SDC before the extraction.

`signoff run --release` passed at ctb_lane (28 checks, the mutants counted by the design's own bench
alone) and at ctb_top (30 checks, the record compared with runs/signoff.csv). The
sign-off command's release bars are therefore met at both levels; the project's own layer RC check
is not, so the design is not signed off on that target.

3. The project's own checks
===========================

make -k checks CHECK_STAGE=final gave the following results.

====================  ======  ===================================================================
Check                 Result  Figure
====================  ======  ===================================================================
Utilization           PASS    51.9% flat (limit 51.5% to 53.0%), lane box 66.9% (limit 70%)
SLVT share            PASS    2.4% flat, 2.8% at the worst level (limit 28%)
Clock skew            PASS    56.2 ps flat register skew at SS (4.5% of the period), 34.1 ps at
                              FF; every SRAM on its schedule
Flat timing           PASS    setup +81.0 ps, hold +5.6 ps, func and shift at SS and FF
Scan shift            PASS    16 chains, 0 mismatches
Reset, four-state     PASS    0 unknown samples
Timing exceptions     PASS    15 exceptions, 316 endpoints, none unproven
Crossing proof        PASS    proof and cover pass, the 2:1 clock ratio fails as it must, 12 of 12
                              bench runs pass with the assertions; damaged copies: see above
Layer RC              FAIL    totals +1.3% to +2.4% (met); share within 15%: lane 77.0%
                              (placement) and 61.6% (global route), top 64.0% and 55.8%
Hand-off SDC          PASS    largest difference 0.001 ps over 3,852 figures; final stage's worst
                              path within 0.09 ps after its reference shift
====================  ======  ===================================================================

The flat clock arrivals at SS were, in ps: top registers 410.4 to 456.4 (mean 428.6), the lanes'
registers 421.6 to 466.6 (means 431.4 to 436.4), frame queues 54.9 and 105.7 before the top's
registers, the lanes' SRAMs 54.7 to 59.8 after their own registers. R08, re-measured the same way,
gave 83.8 ps of flat register skew.

4. What failed or was not run
=============================

- make signoff stopped at the hand-off SDC check (a fault of the project's check, corrected in
  b8b031a); the steps after it were run by hand as its recipe gives them.
- The crossing proof's guard on its damaged copies failed on the build folder's link (corrected in
  7ef620f, then passed on the same build).
- The layer RC share target is missed at both levels and both estimates, after three attempts
  (runs R08, R09, R11). It stands in signoff/pending.
- The four-state reset check simulates the RTL, not the final netlists.
- Figures that rest on the SRAMs' typical-only views, or on the lane's abstract at the top, are
  estimates: the SRAMs' timing (derated twice) and power, and the top's own timing of the lanes.
