.. ---------------------------------------------------------------------------
.. r17_release_1_1.rst : run R17, release 1.1
.. ---------------------------------------------------------------------------

======================
R17: release 1.1
======================

Run R17 is the release run of release 1.1, commit 3b0e9f6. It started at 01:41:00 from a clean clone
of that commit with an empty build folder (build/ a link to a new folder under /var/cache), and ran
`make signoff` unattended, with no step by hand: both levels from synthesis to GDS with the flow's
8 threads, the hand-off views and pictures, `signoff run --record` at ctb_lane, then `--record` at
ctb_top, `--release` at ctb_lane and the project's own checks side by side, then `--release` at
ctb_top, then the comparison of both final databases with runs/base. The machine was shared with a
CI run (02:36 to 02:52) and, until 02:35, with a sign-off run and an ECO trial of run R16.

make signoff ran to its end in 167 min 1 s (ended 04:28:00). Both levels give SIGNOFF PASS with
--record and with --release, and both final databases match the base digests in runs/base. The
target's exit status is a failure, for one step: the project's own layer RC check, whose share
target is missed at both levels (signoff/pending), as at release 1.0. Release 1.1 is signed off by
the sign-off command at both levels; the layer RC share stays pending.

1. Flow stages
==============

Setup slack at SS, hold slack at FF and standard-cell area at each stage, against release 1.0 (run
R12) (ps, um2). Every stage met its margin at both levels.

==============  ======  ===============  ===============  ===============  ===============
Stage           Margin  ctb_lane, R17    ctb_lane, R12    ctb_top, R17     ctb_top, R12
==============  ======  ===============  ===============  ===============  ===============
Synthesis       190     +383.0           +383.0           +318.2           +315.2
Floorplan       150     +371.1           +371.1           +318.2           +315.2
Placement       75      +197.7, +3.6     +198.0, +3.6     +121.7, -17.0    +120.5, -4.8
Clock tree      50      +51.3, +9.4      +59.7, +9.0      +53.9, +7.2      +52.6, +6.6
Global route    25      +60.8, +9.4      +69.8, +10.0     +50.9, +6.7      +46.7, +10.0
Detailed route  10      +43.2, +7.2      +55.0, +8.8      +64.2, +5.1      +86.2, +5.6
ECO             10      nothing to       nothing to       nothing to       nothing to
                        repair           repair           repair           repair
Final           0       +43.2, +7.2      +55.0, +8.8      +64.2, +5.1      +86.2, +5.6
Cell area               1,118.1          1,095.8          5,096.6          5,007.3
Cells (final)           7,793            \-               31,363           \-
Hold buffers,           506              417              1,769            1,712
tree stage
==============  ======  ===============  ===============  ===============  ===============

Global and detailed routing ended with no overflow and no DRC marker at either level; detailed
route's marker repair had nothing to do. Each level carries its spare groups (lane 7, top 35) through
GDS. The top's global-route stage repaired hold a second time on its input port nets (run R16), and
its one endpoint under the margin there (+6.7 ps, a scan input in frame builder 1, as in R15) is met
after detailed route. The lane's figures equal R15's: its databases are byte-equal to R15's build C
at every stage. The top's databases equal R16's at every stage from floorplan to final, and its GDS
equals R16's.

Stage end times (log times, from the start at 01:41:00): the lane from start to GDS and views,
19 min 12 s (detailed route 12 min 51 s); the top's floorplan 02:00:48, placement 6 min 0 s, tree
3 min 14 s, global route 3 min 46 s, detailed route 49 min 3 s, ECO 55 s, final 1 min 29 s, GDS 37 s
(GDS at 03:05:56, 85 minutes after the start); hand-off views, hand-off SDC checks and pictures
9 min 49 s; the lane's --record run 7 min 56 s; the top's --record run, the lane's --release run and
the own checks side by side 32 min 18 s (the top's run the longest: its drc check 32 min 14 s, its
mutants 28 min 4 s); the top's --release run 31 min 33 s (its drc check 31 min 21 s); the digest comparison
about half a minute.

2. Sign-off
===========

Both levels give SIGNOFF PASS with --record: ctb_lane with 27 checks, ctb_top with 29 checks. The
figures, against R12, are given in the following table.

========================  ======================  ======================  ======================  ======================
Figure                    ctb_lane, R17           ctb_lane, R12           ctb_top, R17            ctb_top, R12
========================  ======================  ======================  ======================  ======================
Setup slack, func, SS     +43.2 ps                +52.7 ps                +65.8 ps                +84.5 ps
Hold slack, func, FF      +7.2 ps                 +8.8 ps                 +5.1 ps (+16.4 at SS)   +5.6 ps (+7.1 at SS)
Shift mode                pass                    pass                    pass                    pass
Port skew                 38.0 ps                 30.7 ps                 18.7 ps                 27.4 ps
Clock skew                56.3 ps                 \-                      47.4 ps                 \-
Clock slew                25.4 ps                 27.7 ps                 25.6 ps                 25.9 ps
IR drop, worst rail       0.468% (limit 0.6%)     0.468% (limit 0.6%)     0.425% (limit 1.4%)     0.425% (limit 1.4%)
Power, estimate           11.15 mW                11.15 mW                61.89 mW                61.86 mW
Cell area (sign-off)      1,080.4 um2             1,058.1 um2             5,008.4 um2             4,919.1 um2
Coverage, lines           100%                    100%                    99.8%                   99.8%
Coverage, branches        100%                    100%                    99.5%                   99.5%
Mutants, all              29 of 30                29 of 30                30 of 30                30 of 30
Mutants, control          20 of 20                20 of 20                20 of 20                20 of 20
Exceptions                4, 0 endpoints          4, 0 endpoints          15, 316 endpoints       15, 316 endpoints
Die area                  7,318 um2               7,318 um2               59,257 um2              59,257 um2
DRC, LVS                  pass                    pass                    pass                    pass
========================  ======================  ======================  ======================  ======================

The top's worst setup path at sign-off is sen1_frame_start to the clock gate of u_regs' pending
register for stream 1 (+65.8 ps); its worst hold at SS is scan_in[8] to the head of chain 8, the
path that missed in R15. The lane's worst setup path is cw_ready to the output FIFO's entry 1 clock
gate, as in R12 and R15 (R15 record, section 5). The power is an estimate, since the SRAMs have
typical-only views: 54.15 mW of the top's 61.89 mW lies in its macros. The die area lies inside the
goal of 58,400 to 59,600 um2. The mutant figures are of all benches; by the design's own bench
alone, which binds at a release, the lane kills 96.7% of all mutants and 95.0% of the control
mutants. The lane's one surviving mutant of all benches is the one proven equivalent (specification,
section 11.4). Port skew and clock skew are sign-off's clocks figures.

`signoff run --release` passed at ctb_lane with 28 checks (the record compared with runs/signoff.csv,
the mutants and coverage counted by the design's own bench alone). It passed at ctb_top with 30 checks (the record compared with the rows that the
--record run had just written; drc, mutants and the rest run again). The summary lines of the four
runs are in runs/r17_lane_signoff.txt, runs/r17_top_signoff.txt, runs/r17_lane_release.txt and
runs/r17_top_release.txt.

runs/signoff.csv holds the rows of the two --record runs (cell area and slack changed against
release 1.0's rows; the rest as before or as given above).

3. The project's own checks
===========================

make -k checks CHECK_STAGE=final, run by make signoff, gave the following results.

====================  ======  ===================================================================
Check                 Result  Figure
====================  ======  ===================================================================
Utilization           PASS    52.2% flat (limit 51.5% to 53.0%), lane box 67.2% (limit 70%)
SLVT share            PASS    2.3% flat, 2.7% at the worst level (limit 28%)
Clock skew            PASS    62.3 ps flat register skew of clk_core at SS, 5.0% of the period
                              (limit 5%, 62.5 ps); every SRAM on its schedule
Flat timing           PASS    setup +64.7 ps, hold +5.1 ps, func and shift at SS and FF, 0
                              unclocked registers
Scan shift            PASS    16 chains, 0 mismatches, 0 flops on no chain
Reset, four-state     PASS    RTL: 0 unknown samples; lane netlist: 0 of 81 registers without
                              reset; top netlist: 0 of 1,357 registers without reset (2 unknown in
                              four states, both frame builders' write_pointer[0], clocked at the
                              first reset edge with D proven 0 under reset), 0 unknown control
                              samples
Timing exceptions     PASS    15 exceptions, 316 endpoints, none unproven
Crossing proof        PASS    12 of 12 bench runs pass with the crossing checks; damaged copies
                              rejected
Layer RC              FAIL    totals within 2.0% (met); share within 15%: worst 55.6% (pending)
====================  ======  ===================================================================

The flat register skew of 62.3 ps lies 0.2 ps inside its limit (R12: 56.2 ps). make signoff
therefore ends with a failure, as release 1.0's recipe did: the layer RC share is missed at both
levels (signoff/pending, with R15's figures, which this build repeats).

4. Base digest
==============

make check-base-digest, the last step of make signoff, compared both final databases with runs/base:
ctb_lane PASS (79,253 instances and 93 pins unchanged; the digest was written from R15's build A and
matched by builds B and C), ctb_top PASS (604,520 instances, fill included, and 317 pins unchanged;
the digest was written from run R16's final database, commit 3b0e9f6). The release run is
therefore the second clean build of each level that matches its committed digest, and no kept
database is needed: no flow step was seen not to repeat once optimize_mirroring was replaced (run
R13).

5. Against the release's bars
=============================

- Unattended make signoff from a clean clone: ran to its end with no step by hand; its only failed
  step is the layer RC check (pending).
- SIGNOFF PASS with --record at both levels (27 and 29 checks) and with --release (28 and 30).
- Stage margins met at every stage of both levels; utilization 52.2% in its band; lane box 67.2%;
  die area 59,257 um2 inside its goal.
- Base digest: both levels match (section 4).

6. What failed or was not run
=============================

- The layer RC share target is missed at both levels and both estimates (signoff/pending).
- The flat register skew meets its own limit by 0.2 ps.
- The ECO stage had nothing to repair at either level, so its reroute, which stopped on a second
  DRT-1231 on R15's routed top (run R16), was not exercised; an ECO reroute that keeps the clock
  wires is left to release 1.2 (design review, DR-24).
- Figures that rest on the SRAMs' typical-only views, or on the lane's abstract at the top, are
  estimates: the SRAMs' timing (derated twice) and power, and the top's own timing of the lanes.
