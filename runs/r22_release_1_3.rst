.. ---------------------------------------------------------------------------
.. r22_release_1_3.rst : runs R21 and R22, release 1.3
.. ---------------------------------------------------------------------------

======================
R22: release 1.3
======================

Run R22 is the release run of release 1.3, commit c7eb1a1. It started at 01:19:59 from a clean clone
of that commit with an empty build folder (build/ a link to a new folder under /var/cache), and ran
`make signoff` unattended, with no step by hand: release 1.1's lane and top from synthesis to GDS
with the flow's 8 threads, their hand-off views and pictures; then the patched copy (eco/patches 10
to 70) and its resynthesis, the ECO stage on release 1.1's final top, the ECO'd top's hand-off views,
timing before and after, and picture; then the comparison of both final databases with runs/base,
`signoff run --record` at ctb_lane, then `--record` at ctb_top and ctb_top_eco and `--release` at
ctb_lane side by side, then `--release` at ctb_top and ctb_top_eco with the project's own checks on
both final tops side by side. The machine was shared with the trial R21 (its sign-off and own
checks, to 02:00), one CI run (01:25 to 01:37) and a rebuild of release 1.2's ECO'd top (01:42 to
02:00).

make signoff ran to its end in 145 min 23 s (ended 03:45:22). Every level gives SIGNOFF PASS, with
the --record bars and with the --release bars: ctb_lane, ctb_top (release 1.1) and ctb_top_eco
(release 1.3). Both final databases of release 1.1 match the committed base digests, and so does the
ECO'd top. The target's exit status is a failure, for one step: the project's own layer RC check on
release 1.1's final levels, whose share target is missed (signoff/pending), as at releases 1.0 to
1.2. Release 1.3 is signed off by the sign-off command at ctb_top_eco, and release 1.1 again at
ctb_lane and ctb_top.

Report excerpts: runs/r22_reports.txt (patch, route, masks, timing, bridge paths, own checks, stage
margins) and the summary lines of the six sign-off runs in runs/r22_signoff.txt.

Run R21 was the trial. It built release 1.1 from a clean clone of commit 2017a67 with `make gds` in
53 min 25 s (23:51:12 to 00:44:37), and ran the ECO stage of release 1.3 by make on a copy of that
build in a working copy with the release 1.3 changes. In its first round the patch left early_second
with its old next-state gate; the route converged at its third attempt, and the project's
four-state reset check failed on the ECO'd top: early_second's D input, NOR2(NOT early_first,
hrst_n), is not constant under reset, and the flop is not in the patched RTL, so the check held it
to a reset (1 of 1,358 registers without reset). The patch now ties early_second's next state low
(commit c7eb1a1). In the second round the route converged at its second attempt with 70 nets; the
ECO'd top gave SIGNOFF PASS at ctb_top_eco in a plain run (30 checks; lock not applicable in the
working copy, which has no lock to compare) and every own check of the ECO'd top passed. A first
release run, started at 01:00:17 from commit aad3a2f before that change, was stopped at the top's
placement.

1. Release 1.1 rebuilt
======================

Both levels of release 1.1 were built again from the clean clone. Every stage figure equals those of
runs R17 and R19, which the following table gives (setup WNS at SS and hold WNS at FF, ps; standard
-cell area, um2), and which the stage margin check read from the stage reports.

==============  ======  ========================  ========================
Stage           Margin  ctb_lane, R22 (= R19)     ctb_top, R22 (= R19)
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

Global and detailed routing ended with no overflow and no DRC marker at either level. Both final
databases, both GDS files and both final netlists are byte-equal to R21's build of commit 2017a67
(MD5); the builds of R17 and R19 were on an earlier machine and were not kept, so they were compared
by figures and by the base digests only. make check-base-digest passed at both levels: ctb_lane,
79,253 instances and 93 pins unchanged; ctb_top, 604,520 instances and 317 pins unchanged.

Stage end times (file times): the lane's GDS at 01:31:51 (12 min after the start); the top's GDS at
02:16:44 (57 min); release 1.1's hand-off views and hand-off SDC checks by 02:24:47, and the pictures
by 02:25:37.

2. The ECO stage
================

The stage ran by make from release 1.1's final top, in this order (file times):

=====================================  ===========  ==========
Step                                   Ended        Took
=====================================  ===========  ==========
Patched copy and its resynthesis       02:26:06     29 s
Base digest of release 1.1's top       02:26:20     14 s
Netlist reading and patch              02:27:18     58 s
ECO route, attempt 1                   02:32:04     4 min 46 s
Route check on the spliced top         02:33:00     56 s
ECO route, attempt 2                   02:38:30     5 min 30 s
Route check on the spliced top         02:39:23     53 s
Final database, extraction, netlist    02:39:51     28 s
GDS                                    02:41:13     1 min 22 s
Views, timing, picture (side by side)  02:51:07     9 min 54 s
=====================================  ===========  ==========

From the end of the resynthesis to the GDS the stage took 15 min 7 s, of which 12 min 5 s were the
two route attempts with their checks, and with the resynthesis, views, timing and picture 25 min
30 s (02:25:37 to 02:51:07).

2.1 The patch
-------------

eco/netlist_read.py gave the same reading as in runs R18 and R19. eco/patch.tcl made release 1.2's
change exactly as in R19 (16 spares: 4 OAI22x1, 8 INVx2, 2 OR4x1, 1 AND4x1, 1 NOR2x1 in groups 00,
01, 05, 06, 07 and 12) and then release 1.3's, by query on the database:

- The bridge reset net is hrst_n, the output of the test-mode mux of u_ahb_reset (the one logic
  cell that hresetn reaches). The inverter that feeds early_first's next state gives NOT hrst_n
  (_19534_).
- Two gates read both early flops' inverted outputs: a NAND2 (_39030_, the net early, _19434_) and
  an AND2 (_39026_, NOT early, _19431_).
- spare_00_nor2_0 (NOR2x1, 8.8 um from the loads of both nets) takes NOT early_first and NOT
  hrst_n and drives _19434_; spare_00_inv_1 (INVx2, 0.9 um from the NOR2) drives _19431_. The
  outputs of _39030_ and _39026_ are left open.
- early_second's D input moves to spare_00_tie_lo (the tie cell 9.7 um from the flop), and its old
  next-state net _19246_, whose only load it was, is removed; its NOR2 (_39236_) is left open.

The same pattern, a reset level used as a data term that reaches a port while the domain is in
reset, was searched for in the RTL (every use of rst_n, rst_core_n and hrst_n outside a synchronous
reset branch and a port connection). Besides the bridge's early_first there are three, all clock-gate
enables that open during the reset so that the reset is taken: ctb_gated_register's (enable | RESET
& ~rst_n) and the lane's input and pipeline gates (room | ~rst_core_n, step | ~rst_core_n). None
reaches a port.

In all, 18 spares in six groups (release 1.2's 16, and a NOR2x1 and an INVx2 in group 00), 39 nets
changed, and no instance added, removed, resized or moved. The patched DEF, the routed DEF, the
ECO'd final database and netlist are byte-equal to those of R21's second round.

2.2 Route and masks
-------------------

The ECO route started from the answers in eco/route_seed.tcl (R18's: 11 places cleared of
blockages, 31 held nets routed again, 29 places blocked for the routed nets): 31,031 nets held as
special wiring (1,089 of them clock nets), 9,771 blockages beside held clock wires in the change's
region, 66,901 held wires on M2 and M3 copied as blockages, 70 nets routed (the 39 changed nets and
31 held nets, none a clock net, none with a wire above M5), 0 DRC markers. The router's check on the
spliced top found one violation between a routed and a held net, answered by one more blockage; the
second attempt converged with 0 such violations, 4 on one routed net each at a pin and 50 that name
no routed net, as in R19.

eco/masks.py, run by hand on R22's final DEFs after make signoff:

==================  ======================================  ======================================
Against             Release 1.1's top (R22's rebuild)       Release 1.2's ECO'd top (rebuilt)
==================  ======================================  ======================================
Components          unchanged                               unchanged
Special nets, pins  unchanged                               unchanged
Nets                16 new, 40 with changed connections,    0 new, 6 with changed connections, 33
                    69 with changed wiring                  with changed wiring
Masks changed       M1 to M5, VIA12 to VIA45                M1 to M5, VIA12 to VIA45
==================  ======================================  ======================================

Release 1.2's ECO'd top was rebuilt for this comparison by `make eco` at commit 2017a67 on R21's
build (route converged at its first attempt with 66 nets, as in R19); R19's own files were on an
earlier machine and were not kept. M6, VIA56 and the layers above are unchanged against both.

2.3 Slack before and after
--------------------------

eco/timing.tcl, one session a mode and corner on each top's own extraction (ps; every corner in
runs/r22_reports.txt):

============  ====================================  ============  ==========  ========
Mode, corner  Figure                                Release 1.1   ECO'd top   Change
============  ====================================  ============  ==========  ========
func SS       worst setup                           +65.8         +59.5       -6.3
func FF       worst hold                            +5.1          +5.0        -0.1
func SS       setup into the 128 counter bits       +407.9        +412.5      +4.6
func FF       hold into the 128 counter bits        +49.2         +49.2       0.0
func SS       setup into the read data bits 0, 1    +404.0        +303.7      -100.3
func FF       hold into the read data bits 0, 1     +39.0         +60.2       +21.2
func SS       the clear's path, setup               \-            +415.0
func FF       the clear's path, hold                \-            +116.0
shift SS      worst setup                           +1,025.9      +1,025.8    -0.1
shift FF      worst hold                            +6.6          +6.6        0.0
============  ====================================  ============  ==========  ========

eco/bridge_timing.tcl, run by hand after make signoff, one session a corner in the func mode: the
worst slack through the two nets that the NOR2 and the INVx2 drive, and to the port ahb_readyout
(ps). The worst setup path runs from u_ahb_reset's second flop through the reset mux, the inverter,
both spares, the OA211 of ahb_readyout and the output buffer to the port, against the 2.0 ns output
budget.

======  =========================  ========================  ======================  ======================
Corner  Through both nets, setup   Through both nets, hold   To ahb_readyout, setup  To ahb_readyout, hold
======  =========================  ========================  ======================  ======================
SS      +2,420.7                   +222.6                    +2,420.7                +184.4
TT      +2,566.0                   +143.5                    +2,566.0                +121.6
FF      +2,645.6                   +101.7                    +2,645.6                +85.4
======  =========================  ========================  ======================  ======================

3. Sign-off
===========

All six runs give SIGNOFF PASS. The figures of the --record runs are given in the following table.

========================  ======================  ======================  ======================
Figure                    ctb_lane                ctb_top (1.1)           ctb_top_eco (1.3)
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
Synthesis cells           7,261                   27,123                  27,098
Bench cycles              24,500                  24,500                  24,612
Exceptions                4, 0 endpoints          15, 316 endpoints       15, 316 endpoints
Die area                  7,318 um2               59,257 um2              59,257 um2
Frozen                    \-                      \-                      13 of 13, 69 nets
                                                                          rerouted
========================  ======================  ======================  ======================

ctb_top_eco's [frozen] check passed all 13 items against release 1.1's final top: base_layers, pins,
pin_order, outline and clock_tree unchanged, no wire or via changed on V5 to M9, 0 cells added,
removed, resized or moved, 69 nets rerouted. equiv compared the ECO'd netlist with the resynthesised
patched RTL and rtl the patched Verilog (6 of 6 each): early_second, which the patched RTL does not
have, is read by no register or port in the ECO'd netlist. bench passed 16 of 16 on the patched RTL
and gatesim 24 of 24 (the twelve runs on the resynthesised and on the ECO'd netlist); the hclk_reset
run checks ahb_readyout 1 and ahb_resp 0 in 336 of 336 cycles of twelve 30-cycle resets, the write
at the first edge after hresetn rises ending with OKAY and no effect, and the write at the second
edge held and applied. The resynthesised patched RTL has 27,098 cells (release 1.2's 27,097). The
--record run at ctb_top_eco wrote its figures into runs/signoff.csv, whose ctb_top_eco rows change
from R19's: setup 0.059489 ns (was 0.059485), hold 0.005023 ns (0.005024), 27,098 synthesis cells
(27,097), 31,159 timed endpoints (31,160, early_second's next state now a constant) and the wire
length (248,233 um, was 248,188); the lane's and ctb_top's rows are unchanged. `signoff run
--release` passed at ctb_lane with 28 checks, ctb_top with 30 and ctb_top_eco with 31: each adds the
record check, which compared the run's figures with runs/signoff.csv (17, 18 and 18 items).

Run times (from the sign-off folders' first files and their reports): the lane's --record run 6 min
20 s (02:51:24 to 02:57:44); the --record runs of both tops and the lane's --release run side by
side 23 min 59 s (02:57:47 to 03:21:46); the --release runs of both tops and the own checks side by
side 23 min 23 s (03:21:52 to 03:45:15; the own checks of release 1.1 ended at 03:29:03 and those
of the ECO'd top at 03:33:46).


4. The project's own checks
===========================

make signoff ran `make -k checks CHECK_STAGE=final` on release 1.1's final levels and the checks of
the ECO'd top in its work folder (make eco-checks), side by side. The ECO'd top's checks now include
the crossing proof, on the patched RTL (formal/ is copied into the work folder, whose rtl/ is the
patched copy), and the stage margin of its final stage.

====================  ============================  ============================  =====================
Check                 Release 1.1 (ctb_top)         Release 1.3 (ctb_top_eco)     Limit
====================  ============================  ============================  =====================
Utilization           PASS 52.2%, lane box 67.2%    PASS 52.2%, lane box 67.2%    51.5% to 53%; 70%
SLVT share            PASS 2.3% flat, 2.7% worst    PASS 2.3% flat, 2.7% worst    28%
                      level                         level
Clock skew, flat      PASS 62.3 ps at SS            PASS 62.3 ps at SS            62.5 ps (5%)
Flat timing           PASS +64.7 ps, +5.1 ps        PASS +57.9 ps, +5.0 ps        0 ps
Scan shift            PASS 16 chains, 0             PASS 16 chains, 0             0 mismatches
                      mismatches                    mismatches
Reset, four-state     PASS 0 of 81 and 0 of 1,357   PASS 0 of 81 and 0 of 1,358   0 registers
                      registers without reset       registers without reset
Spares inventory      35 groups, 560 cells, 25      35 groups, 560 cells, 25      report, no limit
                      groups in the east third      groups in the east third
Timing exceptions     PASS 15, 316 endpoints, none  not run (same constraints)    none unproven
                      unproven
Crossing proof        PASS on the frozen RTL, 12    PASS on the patched RTL, 12   \-
                      of 12 bench runs, 3 damaged   of 12 bench runs, 3 damaged
                      copies rejected               copies rejected
Stage margins         PASS 12 of 12 stages met,     PASS the final stage, +59.8   section 9.7
                      least headroom +1.3 ps        ps (margin 0)
                      (lane, clock tree)
Layer RC              FAIL share 55.6% (totals      not run                       pending
                      within 2.0%)
====================  ============================  ============================  =====================

The four-state reset check counts 1,358 registers with reset on the ECO'd top: the 1,357 of the
RTL and early_second, which the patched RTL does not have and which the check holds to a reset. Its
next state is a constant since the patch ties it low, so the flop is known from its first clock edge
in reset.

eco/skew_diff.py, run by hand on R22's clock check arrivals after make signoff: the flat register
skew of clk_core is 62.3 ps at SS and 37.1 ps at FF before and after the ECO (11,810 registers of
both levels). At SS no register moved by more than 0.41 ps (min -0.41, max +0.31 ps; 1,047
registers by 0.05 ps or more), at FF by more than 0.22 ps. The leaf nets that moved most at SS are
clknet_leaf_163_clk_core_regs (-0.39 ps on the mean of its 8 registers), clknet_leaf_171 (-0.34
ps), three leaves behind u_regs.g_stream[1].u_pending's clock gate (-0.32 to -0.33 ps) and one
behind u_slot's of stream 1 slot 1 (+0.30 ps), beside the changed nets, as in R19.

The spares inventory (scripts/spare_inventory.py) finds spares by name and does not leave out the
18 cells that the patch used, so on the ECO'd top it reports the same 560 cells as on release 1.1's.
The patch report (build/ctb_top_eco/reports/patch.txt) lists the 18.

5. Against the release's bars
=============================

- Unattended make signoff from a clean clone: ran to its end with no step by hand; its only failed
  step is the layer RC check of release 1.1's levels (pending).
- SIGNOFF PASS with --record and --release at ctb_lane, ctb_top and ctb_top_eco.
- [frozen] shows a metal-only change: no instance added, removed, resized or moved; masks M1 to M5
  and VIA12 to VIA45 changed, M6 and up unchanged, against release 1.1 and against release 1.2.
- The bench checks ahb_readyout and ahb_resp through the hclk reset on the patched RTL and the ECO'd
  netlist (bench 16 of 16, gatesim 24 of 24), and its new case fails on release 1.2's RTL (12
  errors, one for each reset).
- Every stage of both levels meets its margin, and make signoff now checks it.
- Base digest: both levels of release 1.1 match, and the ECO'd top keeps the top's digest.

6. What failed or was not run
=============================

- The layer RC share target is missed at both levels of release 1.1 (signoff/pending); the check
  was not run on the ECO'd top.
- The flat register skew meets its own limit by 0.2 ps, and the lane's clock-tree stage its margin
  by 1.3 ps, as at release 1.1.
- The route started from R18's answers (eco/route_seed.tcl) and reroutes 31 held nets; it was not
  run from no answers in R22.
- The ECO'd top keeps early_second (next state tied low), its old next-state NOR2 and the two gates
  whose outputs the patch left open; a metal-only change cannot remove cells.
- eco/masks.py, eco/skew_diff.py, eco/bridge_timing.tcl and `make integration-tables RUN=R22` are
  not steps of make signoff; they were run by hand on R22's build after it ended (the tables while
  the last sign-off runs were still running, from files those runs do not write).
- The router's check leaves 4 violations on one routed net each at a pin (section 2.2); sign-off's
  routing and drc checks passed the ECO'd top.
- Figures that rest on the SRAMs' typical-only views, or on the lane's abstract at the top, are
  estimates: the SRAMs' timing and power, and the tops' own timing of the lanes.
