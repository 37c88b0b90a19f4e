.. ---------------------------------------------------------------------------
.. index.rst : table of runs
.. ---------------------------------------------------------------------------

===================
Perovskite-CTB runs
===================

Each run that decided something has a record in this folder. The table gives the stage each run
reached and its figures at that stage: worst setup slack (WNS) and total negative slack (TNS) at SS,
worst hold slack at FF, global-route overflow, DRC markers and standard-cell area (um2, macros and
lane blocks aside). A dash marks a figure the run did not produce. Run R09 ran with an uncommitted change
to the layer values, which its record gives in full. Runs R10 and R11 ran on copies of R08's databases:
R10's rows are the top's tree and global route on R08's placement (variant B of its record), and R11
measured estimates only. Run R12 is release 1.0. Run R13 rebuilt release 1.0's lane twice and found
the step that does not repeat; its rows are build A, which repeated the failed rebuild. Run R14 ran on
a copy of R12's routed lane with planted misses. Run R15 is the first build of the release 1.1 flow
(build A of its record). Run R16 took R15's tree-stage top (build C) on to GDS with the global-route
stage of 8f3a5bf, in a scratch clone. Run R17 is release 1.1. Run R18 is the trial of release 1.2's ECO
stage on a copy of R17's build: its first routed ECO top (scripts of 4ecbec4, 20 corner spacing errors
in sign-off's drc) and its converged one (route of e584998). Run R19 is release 1.2: release 1.1
rebuilt (the same figures as R17) and the ECO'd top, whose sign-off configuration is ctb_top_eco. Run
R20 routed release 1.2's change from no answers on R18's build; its top is not a release. Run R21
rebuilt release 1.1 at commit 2017a67 and was the trial of release 1.3's ECO stage on a copy of that
build, with the scripts of commit c7eb1a1 in its second round. Run R22 is release 1.3.

=====  ========  ===========  ==========  ==========  =========  ========  ========  =====  =========  =====================================
Run    Commit    Level        Stage       WNS (ps)    TNS (ps)   Hold      Overflow  DRC    Area       Record
=====  ========  ===========  ==========  ==========  =========  ========  ========  =====  =========  =====================================
R01    3947944   ctb_lane     synthesis   +383.2      0          \-        \-        \-     \-         r01_first_synthesis.rst
R01    5452d08   ctb_top      floorplan   -97.4       -20,666.5  -9.8      \-        \-     4,385.9    r01_first_synthesis.rst
R02    db87fd9   ctb_lane     placement   +195.1      0          +2.6      \-        \-     1,070.8    r02_trial_placement.rst
R02    db87fd9   ctb_top      placement   +79.9       0          -4.6      \-        \-     4,695.7    r02_trial_placement.rst
R03    9906f86   ctb_top      placement   +90.8       0          \-        \-        \-     \-         r03_top_rtl_timing.rst
R04    eb55bc2   ctb_lane     route       +81.3       0          -2.9      0         0      1,166.6    r04_lane_first_pass.rst
R04    eb55bc2   ctb_lane     final       +75.9       0          +9.8      0         0      1,169.1    r04_lane_first_pass.rst
R05    eb55bc2   ctb_top      cts         +53.8       0          +0.6      \-        \-     5,439.3    r05_top_tree_and_global_route.rst
R05    eb55bc2   ctb_top      grt         +38.2       0          +4.6      0         \-     5,467.2    r05_top_tree_and_global_route.rst
R06    721d7a3   ctb_lane     placement   +143.2      0          +3.3      \-        \-     1,021.8    r06_lane_signoff.rst
R06    721d7a3   ctb_lane     route       +96.6       0          +7.7      0         0      1,102.8    r06_lane_signoff.rst
R06    721d7a3   ctb_lane     sign-off    +89.5       0          +7.7      0         0      1,065.1    r06_lane_signoff.rst
R07    f721945   ctb_top      placement   +115.4      0          -4.5      \-        \-     4,554.6    r07_top_first_pass.rst
R07    f721945   ctb_top      cts         +71.4       0          +1.4      \-        \-     4,921.4    r07_top_first_pass.rst
R07    f721945   ctb_top      grt         +41.2       0          -4.4      0         \-     4,933.8    r07_top_first_pass.rst
R07    f721945   ctb_top      route       +102.8      0          -9.4      0         0      4,933.8    r07_top_first_pass.rst
R07    f721945   ctb_top      eco         \-          \-         \-        \-        331    \-         r07_top_first_pass.rst
R07    f721945   ctb_top      sign-off    +93.5       0          -9.4      0         0      4,845.6    r07_top_first_pass.rst
R08    180f59a   ctb_lane     route       +96.6       0          +7.7      0         0      1,102.8    r08_signoff_both_levels.rst
R08    180f59a   ctb_top      placement   +111.4      0          -4.9      \-        \-     4,556.7    r08_signoff_both_levels.rst
R08    180f59a   ctb_top      cts         +59.3       0          +13.5     \-        \-     5,140.5    r08_signoff_both_levels.rst
R08    180f59a   ctb_top      grt         +52.9       0          +10.4     0         \-     5,161.5    r08_signoff_both_levels.rst
R08    180f59a   ctb_top      route       +83.3       0          +3.6      0         0      5,161.5    r08_signoff_both_levels.rst
R08    180f59a   ctb_lane     sign-off    +89.5       0          +7.7      0         0      1,065.1    r08_signoff_both_levels.rst
R08    180f59a   ctb_top      sign-off    +65.5       0          +4.4      0         0      5,073.2    r08_signoff_both_levels.rst
R09    076328a   ctb_lane     route       +64.7       0          +8.3      0         0      1,096.6    r09_fitted_layer_rc.rst
R09    076328a   ctb_lane     sign-off    +53.7       0          +8.3      0         0      1,058.9    r09_fitted_layer_rc.rst
R09    076328a   ctb_top      grt         +27.1       0          +5.3      0         \-     5,124.0    r09_fitted_layer_rc.rst
R09    076328a   ctb_top      route       +85.2       0          +7.5      0         0      5,124.0    r09_fitted_layer_rc.rst
R10    0dbd304   ctb_top      cts         +63.7       0          +7.8      \-        \-     4,995.3    r10_clock_correlation.rst
R10    0dbd304   ctb_top      grt         +48.1       0          +1.9      0         \-     5,027.4    r10_clock_correlation.rst
R11    0dbd304   both         grt         \-          \-         \-        \-        \-     \-         r11_layer_rc_usage.rst
R12    bc8fec6   ctb_lane     route       +55.0       0          +8.8      0         0      1,095.8    r12_release.rst
R12    bc8fec6   ctb_lane     sign-off    +52.7       0          +8.8      0         0      1,058.1    r12_release.rst
R12    bc8fec6   ctb_top      placement   +120.5      0          -4.8      \-        \-     4,552.8    r12_release.rst
R12    bc8fec6   ctb_top      cts         +52.6       0          +6.6      \-        \-     4,974.3    r12_release.rst
R12    bc8fec6   ctb_top      grt         +46.7       0          +10.0     0         \-     5,007.3    r12_release.rst
R12    bc8fec6   ctb_top      route       +86.2       0          +5.6      0         0      5,007.3    r12_release.rst
R12    bc8fec6   ctb_top      sign-off    +84.5       0          +5.6      0         0      4,919.1    r12_release.rst
R13    e552f26   ctb_lane     grt         +65.9       0          \-        0         \-     \-         r13_rebuild.rst
R13    e552f26   ctb_lane     route       +49.3       0          \-        0         1      \-         r13_rebuild.rst
R14    e552f26   ctb_lane     eco         +50.9       0          +9.6      \-        0      \-         r14_eco_plant.rst
R15    f036d65   ctb_lane     placement   +197.7      0          +3.6      \-        \-     1,037.8    r15_first_build_1_1.rst
R15    f036d65   ctb_lane     cts         +51.3       0          +9.4      \-        \-     1,115.5    r15_first_build_1_1.rst
R15    f036d65   ctb_lane     grt         +60.8       0          +9.4      0         \-     1,118.1    r15_first_build_1_1.rst
R15    f036d65   ctb_lane     route       +43.2       0          +7.2      0         0      1,118.1    r15_first_build_1_1.rst
R15    f036d65   ctb_lane     sign-off    +43.2       0          +7.2      0         0      1,080.4    r15_first_build_1_1.rst
R15    f036d65   ctb_top      placement   +121.7      0          -17.0     \-        \-     4,636.0    r15_first_build_1_1.rst
R15    f036d65   ctb_top      cts         +53.9       0          +7.2      \-        \-     5,060.5    r15_first_build_1_1.rst
R15    f036d65   ctb_top      grt         +44.1       0          +6.7      0         \-     5,094.1    r15_first_build_1_1.rst
R15    f036d65   ctb_top      route       +59.4       0          -4.9      0         0      5,094.1    r15_first_build_1_1.rst
R15    f036d65   ctb_top      eco         \-          \-         \-        \-        333    \-         r15_first_build_1_1.rst
R16    8f3a5bf   ctb_top      grt         +50.9       0          +6.7      0         \-     5,096.6    r16_port_hold.rst
R16    8f3a5bf   ctb_top      route       +64.2       0          +5.1      0         0      5,096.6    r16_port_hold.rst
R16    8f3a5bf   ctb_top      sign-off    +65.8       0          +5.1      0         0      5,008.4    r16_port_hold.rst
R17    3b0e9f6   ctb_lane     route       +43.2       0          +7.2      0         0      1,118.1    r17_release_1_1.rst
R17    3b0e9f6   ctb_lane     sign-off    +43.2       0          +7.2      0         0      1,080.4    r17_release_1_1.rst
R17    3b0e9f6   ctb_top      grt         +50.9       0          +6.7      0         \-     5,096.6    r17_release_1_1.rst
R17    3b0e9f6   ctb_top      route       +64.2       0          +5.1      0         0      5,096.6    r17_release_1_1.rst
R17    3b0e9f6   ctb_top      sign-off    +65.8       0          +5.1      0         0      5,008.4    r17_release_1_1.rst
R18    4ecbec4   ctb_top      eco route   \-          \-         \-        \-        0      \-         r18_eco_trial.rst
R18    4ecbec4   ctb_top      sign-off    +67.4       0          +5.0      0         20     5,008.4    r18_eco_trial.rst
R18    e584998   ctb_top      eco route   \-          \-         \-        \-        0      \-         r18_eco_trial.rst
R18    e584998   ctb_top      sign-off    +59.5       0          +5.0      0         0      5,008.4    r18_eco_trial.rst
R19    50cb412   ctb_lane     route       +43.2       0          +7.2      0         0      1,118.1    r19_release_1_2.rst
R19    50cb412   ctb_lane     sign-off    +43.2       0          +7.2      0         0      1,080.4    r19_release_1_2.rst
R19    50cb412   ctb_top      grt         +50.9       0          +6.7      0         \-     5,096.6    r19_release_1_2.rst
R19    50cb412   ctb_top      route       +64.2       0          +5.1      0         0      5,096.6    r19_release_1_2.rst
R19    50cb412   ctb_top      sign-off    +65.8       0          +5.1      0         0      5,008.4    r19_release_1_2.rst
R19    50cb412   ctb_top_eco  eco route   \-          \-         \-        \-        0      \-         r19_release_1_2.rst
R19    50cb412   ctb_top_eco  sign-off    +59.5       0          +5.0      0         0      5,008.4    r19_release_1_2.rst
R20    043c081   ctb_top_eco  eco route   \-          \-         \-        \-        0      \-         r20_route_from_no_answers.rst
R20    043c081   ctb_top_eco  sign-off    +66.0       0          +5.0      0         0      5,008.4    r20_route_from_no_answers.rst
R21    2017a67   ctb_lane     route       +43.2       0          +7.2      0         0      1,118.1    r22_release_1_3.rst
R21    2017a67   ctb_top      route       +64.2       0          +5.1      0         0      5,096.6    r22_release_1_3.rst
R21    c7eb1a1   ctb_top_eco  eco route   \-          \-         \-        \-        0      \-         r22_release_1_3.rst
R21    c7eb1a1   ctb_top_eco  sign-off    +59.5       0          +5.0      0         0      5,008.4    r22_release_1_3.rst
R22    c7eb1a1   ctb_lane     route       +43.2       0          +7.2      0         0      1,118.1    r22_release_1_3.rst
R22    c7eb1a1   ctb_lane     sign-off    +43.2       0          +7.2      0         0      1,080.4    r22_release_1_3.rst
R22    c7eb1a1   ctb_top      grt         +50.9       0          +6.7      0         \-     5,096.6    r22_release_1_3.rst
R22    c7eb1a1   ctb_top      route       +64.2       0          +5.1      0         0      5,096.6    r22_release_1_3.rst
R22    c7eb1a1   ctb_top      sign-off    +65.8       0          +5.1      0         0      5,008.4    r22_release_1_3.rst
R22    c7eb1a1   ctb_top_eco  eco route   \-          \-         \-        \-        0      \-         r22_release_1_3.rst
R22    c7eb1a1   ctb_top_eco  sign-off    +59.5       0          +5.0      0         0      5,008.4    r22_release_1_3.rst
=====  ========  ===========  ==========  ==========  =========  ========  ========  =====  =========  =====================================
