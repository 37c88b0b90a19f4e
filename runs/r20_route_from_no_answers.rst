.. ---------------------------------------------------------------------------
.. r20_route_from_no_answers.rst : run R20, the ECO route of release 1.2 from no answers
.. ---------------------------------------------------------------------------

==============================================
R20: the ECO route from no answers
==============================================

Release 1.2's route (run R19) started from the answers that trial run R18 had ended with
(eco/route_seed.tcl) and converged at its first attempt. Whether the loop converges from no answers,
with the scripts as they now stand, had not been measured: R18 took 18 attempts while the answers
were still being written. Run R20 measures it. It is not a release and was not recorded in
runs/signoff.csv.

R20 ran on R18's build folder, a copy of R17's build, whose patched DEF is byte-equal to R19's, with
the route scripts of commit 043c081 (eco/route.tcl, eco/route_check.tcl and eco/splice.py as at
50cb412). A shell script ran the loop's steps in eco.mk's order with no state file, one session an
attempt on 8 threads; `make eco ECO_ROUTE_SEED=` runs the same since the commit that follows R20.
eco/final.tcl, the base digest check, flow/stream.py, eco/masks.py and eco/timing.tcl (func at SS
and FF) were then run by hand, and `signoff run signoff/ctb_top_eco.toml -j 8` (no --record) on the
result.

1. The attempts
===============

=======  ==============================================  ===============================================
Attempt  Found                                           Answer
=======  ==============================================  ===============================================
1        35 changed nets routed; 18 route markers        9 answers: blockages taken off at 6 places, 3
                                                         held nets (_20378_, _20380_, _19850_) routed
                                                         again
2        38 nets routed, 0 route markers; the router's   8 places blocked for the routed nets; the one
         check on the spliced top: 8 violations between  violation on one routed net at a pin (a minimum
         routed and held nets, 1 on one routed net       width on spare_01_tie_lo) is left, as the check
                                                         leaves such violations
3        38 nets routed, 0 markers; the check: 0         Converged
         violations between routed and held nets, 0 on
         one routed net
=======  ==============================================  ===============================================

The loop converged at its third attempt, 19 min 18 s from its start (16:22:18 to 16:41:36), beside
a CI run. The check reports 48 violations that name no routed net, release 1.1's own (R19: 50).

2. Against release 1.2 (R19)
============================

==================================  ======================  ======================  ====================
Figure                              Release 1.1 (R17)       Release 1.2 (R19,       R20 (no answers)
                                                            seeded)
==================================  ======================  ======================  ====================
Attempts                            \-                      1                       3
Nets routed                         \-                      66 (35 changed, 31      38 (35 changed, 3
                                                            held)                   held)
Nets with changed wiring            \-                      65                      37
Wiring statements of those nets,    \-                      5,972 before, 7,445     3,304 before, 4,302
M1 to M5                                                    after                   after
Masks changed                       \-                      M1 to M5, VIA12 to      M1 to M5, VIA12 to
                                                            VIA45                   VIA45
Worst setup, func SS (timing.tcl)   +65.8                   +59.5                   +66.0
Worst hold, func FF                 +5.1                    +5.0                    +5.0
Clear path, setup SS / hold FF      \-                      +413.2 / +116.3         +416.7 / +115.8
Read data bits 0, 1, setup SS       +404.0                  +303.7                  +307.0
Final stage, setup WNS at SS        +64.2                   +59.8                   +65.7
Base digest on the final database   PASS                    PASS                    PASS
Sign-off                            PASS                    PASS                    PASS, 31 checks
==================================  ======================  ======================  ====================

The seed routes 28 more held nets than a route from no answers needs, since R18 released them while
its answers were being corrected. One of them, u_regs.g_stream[1].u_pending.enable, is the last net
of the top's worst setup path (sen1_frame_start to the enable of u_pending's clock gate of stream 1):
routed again in R19, it cost that path 6.3 ps; R20 keeps its wires and the path's slack (+66.0
against +65.8 ps at release 1.1).

`signoff run signoff/ctb_top_eco.toml -j 8`, neither --record nor --release, gave SIGNOFF PASS
ctb_top_eco, 31 checks passed (19 min 28 s), among them frozen 13 of 13 (37 nets rerouted, against
64 in R19), routing 5 of 5, drc 3 of 3, equiv and rtl 6 of 6, bench 16 of 16, gatesim 24 of 24,
slack 36 of 36 (setup +66.0 ps at SS, hold +5.0 ps at FF, +14.9 ps at SS), IR drop 0.425%, power
61.88 mW, port skew 18.7 ps, and record 18 of 18 (its figures within the bounds of the ctb_top_eco
rows of runs/signoff.csv, which it did not change).

3. What follows, and what was not run
=====================================

- Release 1.2 stays R19's top: it is signed off, and R20's top is a different layout of the same
  netlist. A later release may take R20's route: `make eco ECO_ROUTE_SEED=`, then
  `make eco-route-seed RUN=name` to commit its answers as the seed.
- R20's top was signed off without --record or --release, and no own check, hand-off view, or
  timing at TT or in shift mode by eco/timing.tcl was run on it. Its database is kept only in this
  machine's build folder.
- The loop's steps were run by a shell script, not by make.
