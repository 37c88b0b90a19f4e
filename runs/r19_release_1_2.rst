.. ---------------------------------------------------------------------------
.. r19_release_1_2.rst : run R19, release 1.2
.. ---------------------------------------------------------------------------

======================
R19: release 1.2
======================

Run R19 is the release run of release 1.2, commit 50cb412. It started at 13:26:31 from a clean clone
of that commit with an empty build folder (build/ a link to a new folder under /var/cache), and ran
`make signoff` unattended, with no step by hand: release 1.1's lane and top from synthesis to GDS
with the flow's 8 threads, their hand-off views and pictures; then release 1.2's patched copy and
its resynthesis, the ECO stage on release 1.1's final top (eco/eco.mk), the ECO'd top's hand-off
views, timing before and after, and picture; then the comparison of both final databases with
runs/base, `signoff run --record` at ctb_lane, then `--record` at ctb_top and ctb_top_eco and
`--release` at ctb_lane side by side, then `--release` at ctb_top and ctb_top_eco with the project's
own checks on both final tops side by side. The machine was shared with one CI run (14:20 to 14:36).

make signoff ran to its end in 169 min 58 s (ended 16:16:29). Every level gives SIGNOFF PASS, with
the --record bars and with the --release bars: ctb_lane, ctb_top (release 1.1) and ctb_top_eco
(release 1.2). Both final databases of release 1.1 match the committed base digests, and so does
the ECO'd top. The target's exit status is a failure, for one step: the project's own layer RC check
on release 1.1's final levels, whose share target is missed (signoff/pending), as at releases 1.0
and 1.1. Release 1.2 is signed off by the sign-off command at ctb_top_eco, and release 1.1 again at
ctb_lane and ctb_top.

Report excerpts: runs/r19_reports.txt (netlist reading, patch, masks, route, timing, skew, own
checks) and the summary lines of the six sign-off runs in runs/r19_signoff.txt.

1. Release 1.1 rebuilt
======================

Both levels of release 1.1 were built again from the clean clone. Every stage figure equals run
R17's (release 1.1), which the following table gives (setup WNS at SS and hold WNS at FF, ps;
standard-cell area, um2).

==============  ======  ========================  ========================
Stage           Margin  ctb_lane, R19 (= R17)     ctb_top, R19 (= R17)
==============  ======  ========================  ========================
Synthesis       190     +383.0                    +318.2
Floorplan       150     +371.1                    +318.2
Placement       75      +197.7, +3.6              +121.7, -17.0
Clock tree      50      +51.3, +9.4               +53.9, +7.2
Global route    25      +60.8, +9.4               +50.9, +6.7
Detailed route  10      +43.2, +7.2               +64.2, +5.1
Final           0       +43.2, +7.2               +64.2, +5.1
Cell area               1,118.1                   5,096.6
==============  ======  ========================  ========================

Global and detailed routing ended with no overflow and no DRC marker at either level. The final
databases, GDS files and the top's final netlist are byte-equal to R17's (compared by MD5 against
R17's kept build folder), and make check-base-digest passed at both levels: ctb_lane, 79,253
instances and 93 pins unchanged; ctb_top, 604,520 instances and 317 pins unchanged.

Stage end times (file times): the lane's GDS at 13:42:37 (16 min after the start); the top's GDS at
14:44:34 (78 min); release 1.1's hand-off views, hand-off SDC checks and pictures by 14:53:47.

2. The ECO stage
================

The stage ran by make from release 1.1's final top, in this order (file times):

=====================================  ===========  ==========
Step                                   Ended        Took
=====================================  ===========  ==========
Patched copy and its resynthesis       14:54:15     28 s
Base digest of release 1.1's top       14:54:30     10 s
Netlist reading and patch              14:55:30     1 min 0 s
ECO route, attempt 1                   15:00:37     5 min 7 s
Route check on the spliced top         15:01:35     58 s
Final database, extraction, netlist    15:02:57     1 min 22 s
GDS                                    15:03:22     25 s
Views, timing, picture (side by side)  15:12:46     9 min 11 s
=====================================  ===========  ==========

From the base check to the GDS the stage took 9 min 2 s, and with the resynthesis, views, timing
and picture 18 min 59 s.

2.1 Reading of release 1.1's netlist
------------------------------------

eco/netlist_read.py gave the same reading as in run R18 (runs/r18_eco_trial.rst, section 1): each of
the four 32-bit counters has the core reset as a distinct pin of one gate of each bit's next-state
logic, 32 pins a counter on two or three reset buffer nets; all six decodes that the patch needs
exist as nets (n_stream_write_0 and _1, n_offset_sent, n_offset_aborted, n_read, read_not_id), so no
spare is spent on decoding.

2.2 The patch
-------------

eco/patch.tcl used 16 spares in six groups of the register file's region (groups 00, 01, 05, 06, 07
and 12): 4 OAI22x1, 8 INVx2, 2 OR4x1, 1 AND4x1 and 1 NOR2x1, 2.1 to 21.2 um from the centre of their
loads. Each counter takes one OAI22x1 (write decode, offset decode, reset, reset) and two INVx2 of
16 reset pins each; ID bits 0 and 1 take two gates each. It lifted 34 spare inputs from their ties,
moved 130 load pins, created 16 nets and changed the connections of 35; it added, removed, resized
and moved no instance. The patched DEF is byte-equal to R18's.

2.3 Route and masks
-------------------

The ECO route started from the answers in eco/route_seed.tcl (R18's converged state: 11 places
cleared of blockages, 31 held nets routed again, 29 places blocked for the routed nets) and
converged at its first attempt: 31,036 nets held as special wiring (1,089 of them clock nets), 9,743
blockages beside held clock wires in the change's region, 65,969 held wires on M2 and M3 copied as
blockages, 66 nets routed (the 35 changed nets and the 31 held nets, none a clock net, none with a
wire above M5), 0 DRC markers. The router's check on the spliced top found no violation between a
routed and a held net; it reports 4 on one routed net each at a pin and 50 that name no routed net,
as in R18. The spliced DEF is byte-equal to R18's, and so are the ECO'd final database and GDS.

eco/masks.py, run by hand on R19's final DEFs after make signoff (release 1.1's against the ECO'd):
components, special nets and pins unchanged; 16 new nets, 35 with changed connections, 65 with
changed wiring; wiring statements changed on M1 to M5 and VIA12 to VIA45 only. M6, VIA56 and the
layers above are unchanged.

2.4 Slack before and after
--------------------------

eco/timing.tcl, one session a mode and corner on each top's own extraction (ps; every corner in
runs/r19_reports.txt):

============  ====================================  ============  ==========  ========
Mode, corner  Figure                                Release 1.1   ECO'd top   Change
============  ====================================  ============  ==========  ========
func SS       worst setup                           +65.8         +59.5       -6.3
func FF       worst hold                            +5.1          +5.0        -0.1
func SS       setup into the 128 counter bits       +407.9        +412.5      +4.6
func FF       hold into the 128 counter bits        +49.2         +49.2       0.0
func SS       setup into the read data bits 0, 1    +404.0        +303.7      -100.3
func FF       hold into the read data bits 0, 1     +39.0         +60.2       +21.2
func SS       the clear's path, setup               \-            +413.2
func FF       the clear's path, hold                \-            +116.3
shift SS      worst setup                           +1,025.9      +1,025.9    0.0
shift FF      worst hold                            +6.6          +6.6        0.0
============  ====================================  ============  ==========  ========

3. Sign-off
===========

All six runs give SIGNOFF PASS. The figures of the --record runs are given in the following table.

========================  ======================  ======================  ======================
Figure                    ctb_lane                ctb_top (1.1)           ctb_top_eco (1.2)
========================  ======================  ======================  ======================
Checks, --record          27 passed               29 passed               30 passed
Checks, --release         28 passed               30 passed               31 passed
Setup slack, func, SS     +43.2 ps                +65.8 ps                +59.5 ps
Hold slack, func, FF      +7.2 ps                 +5.1 ps (+16.4 at SS)   +5.0 ps (+14.4 at SS)
Shift mode                pass                    pass                    pass
Port skew                 38.0 ps                 18.7 ps                 18.7 ps
Clock skew                56.3 ps                 47.4 ps                 47.4 ps
IR drop, worst rail       0.468% (limit 0.6%)     0.425% (limit 1.4%)     0.425% (limit 1.4%)
Power, estimate           11.15 mW                61.89 mW                61.88 mW
Cell area (sign-off)      1,080.4 um2             5,008.4 um2             5,008.4 um2
Synthesis cells           7,261                   27,123                  27,097
Bench cycles              24,500                  24,500                  24,612
Exceptions                4, 0 endpoints          15, 316 endpoints       15, 316 endpoints
Die area                  7,318 um2               59,257 um2              59,257 um2
Frozen                    \-                      \-                      13 of 13, 64 nets
                                                                          rerouted
========================  ======================  ======================  ======================

ctb_top_eco's [frozen] check passed all 13 items against release 1.1's final top: base_layers, pins,
pin_order, outline and clock_tree unchanged, no wire or via changed on V5 to M9, 0 cells added,
removed, resized or moved, 64 nets rerouted. equiv compared the ECO'd netlist with the resynthesised
patched RTL and rtl the patched Verilog (6 of 6 each); bench passed 16 of 16 on the patched RTL and
gatesim 24 of 24 on the ECO'd netlist: the twelve runs check the clear, the refused byte, halfword
and unaligned writes and ID 0x43544202. The resynthesised patched RTL has 27,097 cells against
27,123, and the patched bench runs 24,612 cycles against 24,500 (the added clear and ID accesses).
The --record runs wrote the same figures as runs/signoff.csv already held (the rows of R17 and R18),
so the file is unchanged. `signoff run --release` passed at ctb_lane with 28 checks, ctb_top with 30
and ctb_top_eco with 31: each adds the record check, which compared the run's figures with
runs/signoff.csv (17, 18 and 18 items), and counts mutants and coverage by the design's own bench.

Run times (from the sign-off folders' first files and the logs' times): the digest comparison
15:12:46 to 15:13:51; the lane's --record run 6 min 44 s (to 15:20:35); the --record runs of both
tops and the lane's --release run side by side 28 min 22 s (15:20:38 to 15:49:00, each top's drc
check the longest, 28 min); the --release runs of both tops and the own checks side by side
27 min 22 s (15:49:07 to 16:16:29; each top's drc check 27 min).

4. The project's own checks
===========================

make signoff ran `make -k checks CHECK_STAGE=final` on release 1.1's final levels and the checks of
the ECO'd top in its work folder (make eco-checks), side by side.

====================  ============================  ============================  =====================
Check                 Release 1.1 (ctb_top)         Release 1.2 (ctb_top_eco)     Limit
====================  ============================  ============================  =====================
Utilization           PASS 52.2%, lane box 67.2%    PASS 52.2%, lane box 67.2%    51.5% to 53%; 70%
SLVT share            PASS 2.3% flat, 2.7% worst    PASS 2.3% flat, 2.7% worst    28%
                      level                         level
Clock skew, flat      PASS 62.3 ps at SS            PASS 62.3 ps at SS            62.5 ps (5%)
Flat timing           PASS +64.7 ps, +5.1 ps        PASS +58.1 ps, +5.0 ps        0 ps
Scan shift            PASS 16 chains, 0             PASS 16 chains, 0             0 mismatches
                      mismatches                    mismatches
Reset, four-state     PASS 0 of 81 and 0 of 1,357   PASS 0 of 81 and 0 of 1,357   0 registers
                      registers without reset       registers without reset
Spares inventory      35 groups, 560 cells, 25      35 groups, 560 cells, 25      report, no limit
                      groups in the east third      groups in the east third
Timing exceptions     PASS 15, 316 endpoints, none  not run (same constraints)    none unproven
                      unproven
Crossing proof        PASS, 12 of 12 bench runs     not run (RTL of the crossing  \-
                                                    unchanged)
Layer RC              FAIL share 55.6% (totals      not run                       pending
                      within 2.0%)
====================  ============================  ============================  =====================

eco/skew_diff.py, run by hand on R19's clock check arrivals after make signoff: the flat register
skew of clk_core is 62.3 ps at SS and 37.1 ps at FF before and after the ECO (11,810 registers of
both levels). At SS no register moved by more than 0.41 ps (min -0.41, max +0.29 ps; 1,000 registers
by 0.05 ps or more), at FF by more than 0.22 ps. The leaf nets that moved most at SS are
clknet_leaf_163_clk_core_regs (-0.39 ps on the mean of its 8 registers), three leaves behind
u_regs.g_stream[1].u_pending's clock gate (-0.34 to -0.35 ps) and three behind u_slot's of stream 1
slot 1 (+0.28 to +0.29 ps), beside the changed nets, as in R18.

The spares inventory (scripts/spare_inventory.py) finds spares by name and does not leave out the
16 cells that the patch used, so on the ECO'd top it reports the same 560 cells as on release 1.1's.
Its figures there overstate the free spares by those 16; the patch report
(build/ctb_top_eco/reports/patch.txt) lists them.

5. Against the release's bars
=============================

- Unattended make signoff from a clean clone: ran to its end with no step by hand; its only failed
  step is the layer RC check of release 1.1's levels (pending).
- SIGNOFF PASS with --record and --release at ctb_lane, ctb_top and ctb_top_eco.
- [frozen] shows a metal-only change: no instance added, removed, resized or moved; masks M1 to M5
  and VIA12 to VIA45 changed, M6 and up unchanged.
- The bench checks the clear and the ID on the ECO'd netlist (gatesim, 24 of 24).
- Base digest: both levels of release 1.1 match, and the ECO'd top keeps the top's digest.

6. What failed or was not run
=============================

- The layer RC share target is missed at both levels of release 1.1 (signoff/pending); the check
  was not run on the ECO'd top.
- The flat register skew meets its own limit by 0.2 ps, as at release 1.1.
- The route converged at its first attempt because it started from R18's answers
  (eco/route_seed.tcl). From no answers it was not run in R19; run R20 did so afterwards on R18's
  build and converged at its third attempt with 38 nets routed (runs/r20_route_from_no_answers.rst).
  R18's answers reroute 28 held nets more than that, one of them the last net of the top's worst
  setup path, which explains R19's -6.3 ps there.
- eco/masks.py and eco/skew_diff.py are not steps of make signoff; they were run by hand on R19's
  build after it ended, and so was `make integration-tables RUN=R19` (49 s, from a later commit
  that adds the target), which printed the integration notes' clock, port and hand-off tables.
- The router's check leaves 4 violations on one routed net each at a pin (section 2.3); sign-off's
  routing and drc checks passed the ECO'd top.
- Figures that rest on the SRAMs' typical-only views, or on the lane's abstract at the top, are
  estimates: the SRAMs' timing and power, and the tops' own timing of the lanes.
