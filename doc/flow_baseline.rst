.. ---------------------------------------------------------------------------
.. flow_baseline.rst : ASAP7 flow set-up, layer RC and stage margins
.. ---------------------------------------------------------------------------

=============================
Perovskite-CTB flow baseline
=============================

The implementation flow of Perovskite-CTB runs on the installed ASAP7 kit and its OpenROAD platform.
Yosys synthesizes each level, one OpenROAD Tcl script per stage writes a database that the next stage
opens, make drives both levels and reruns a stage when its inputs change, and Python writes the
technology set-up, sizes the top and compares the wire estimates with extraction. A later block on
this kit starts from the set-up, the layer RC values and the stage margins given here, with the
figures that this block's runs measured.

Every figure carries the run that gave it (Perovskite-CTB runs). Run R08 built both levels from the
frozen RTL with the flow of commit 180f59a and gave SIGNOFF PASS at both. Run R09 rebuilt them with
layer values fitted to extraction, which are not in the flow. The release run will add its figures
in the columns left for it.

1. Stages
=========

The stages of each level are given in the following table. The top's stages from synthesis timing
on read the lane's LEF abstract and Liberty views, which are written from the routed lane, so the top
waits for the lane's final stage.

=================  ==============================  ======================  ==========================================
Stage              Scripts                         Writes                  Work
=================  ==============================  ======================  ==========================================
Set-up             flow/techsetup.py               build/tech              Layers, tracks, cell lists, Liberty by
                                                                           corner, layer RC (section 2)
Synthesis          flow/synth.tcl (Yosys)          synth.v                 Parallel-prefix adders, flops to DFFHQN,
                                                                           ABC from all three Vts, ties, port
                                                                           buffers
Synthesis timing   flow/synth_report.tcl           reports                 Netlist timing at SS against the margin
Floorplan          flow/floorplan.tcl and the      floorplan.odb           Outline, macros, pins, taps, scan flop
                   level's floorplan, pins and                             swap, power grid
                   pdn scripts
Placement          flow/place.tcl, flow/scan.tcl   place.odb               Placement, chains stitched by location,
                                                                           design and setup repair, SLVT cap
Clock tree         flow/cts.tcl (lane),            cts.odb                 Trees, SRAM clock pins, the top's lane
                   flow/cts_top.tcl (top),                                 trunk, SDC read again with the tree,
                   flow/cts_finish.tcl                                     setup and hold repair at SS and FF
Global route       flow/grt.tcl                    grt.odb                 Route, repair on route estimates,
                                                                           antennas
Detailed route     flow/drt.tcl                    route.odb, route.spef   Route, OpenRCX extraction
ECO                flow/eco.tcl                    eco.odb                 Repair of what the extracted route
                                                                           misses, clock network kept as routed
Final              flow/final.tcl                  final.odb, .def, .v,    Fill, netlist, extraction for each
                                                   final.CORNER.spef       corner
Views              flow/views.tcl                  LEF, Liberty            Abstract and one timing view per corner,
                                                                           one corner a session
Layout             flow/stream.py (KLayout)        final.gds               GDS from the DEF and the kit's cell
                                                                           layouts
=================  ==============================  ======================  ==========================================

2. Technology set-up
====================

flow/techsetup.py reads the kit's technology and cell LEFs, the platform's make settings, tracks and
RC figures, and its Liberty files, and writes the flow's technology settings into build/tech at
build time. It adds no cell, layer or rule to the kit. It leaves cells out and caps the SLVT share,
so the kit's DRC deck and extraction rules apply unchanged. It stops on anything it cannot find: a
missing view or cell, a don't-use pattern that matches no cell, a track pitch that differs from the
LEF's, or a cell that is both barred and listed for use.

2.1 Corners
-----------

The corners and the Liberty files read at each are given in the following table. Each corner reads
15 cell libraries: the five groups of the kit (AO, INVBUF, OA, SEQ, SIMPLE) in RVT, LVT and SLVT.

======  ==================  =======  ===========  ==============================================
Corner  Platform name       Voltage  Temperature  Use
======  ==================  =======  ===========  ==============================================
SS      WC                  0.63 V   100 C        Setup in every stage, and synthesis
TT      TC                  0.70 V   25 C         Views. Sign-off's power, IR drop and clock slew
FF      BC                  0.77 V   0 C          Hold in every repair from the tree on
======  ==================  =======  ===========  ==============================================

The SRAMs have one Liberty view at TT. OpenSTA reads a library name once, so the set-up copies that
view for each corner under a name of its own (fakeram7_256x256_SS and so on), and the SDC derates
the SRAMs by 10% where the cells take 5%. The corner table in flow/techsetup.py labels TT as 0 C and
FF as 25 C, the reverse of the kit's Liberty files. Only tech.json carries the labels, and no stage
reads them.

2.2 Layers and tracks
---------------------

The routing layers come from the technology LEF and their tracks from the platform's track script,
as the following table shows. The set-up checks each layer's track pitch against the LEF's.

=====  ==========  ===========  ===========  =================================================
Layer  Direction   Pitch (um)   Width (um)   Use
=====  ==========  ===========  ===========  =================================================
M1     vertical    0.036        0.018        Cell pins, rails
M2     horizontal  0.036        0.018        Signals, rails. Seven tracks in each 0.270 um row
M3     vertical    0.036        0.018        Signals
M4     horizontal  0.048        0.024        Signals, clock from here up, pins on the west and
                                             east edges, SRAM pins
M5     vertical    0.048        0.024        Signals, clock wire estimate, pins on the south
                                             edge, straps
M6     horizontal  0.064        0.032        Top signals, straps, lane supply pins
M7     vertical    0.064        0.032        Top signals, straps
M8     horizontal  0.080        0.040        Straps, top supply pins
M9     vertical    0.080        0.040        Not used
=====  ==========  ===========  ===========  =================================================

Signals are routed on M2 to M5 inside a lane and on M2 to M7 at the top. Macro origins and block
positions are put on the M4 or M5 pitch, so that their pins land on tracks.

2.3 Physical-only cells
-----------------------

The physical-only cells are taken from the cell LEFs by class, as the following table shows.

==========  ===================================  ===========================================================
Kind        Cells                                Use
==========  ===================================  ===========================================================
Tap         TAPCELL_ASAP7_75t_R                  Every 25 um in each row, and as endcap at every row end
Fill        FILLER_ASAP7_75t_R,                  Final stage, in the R, L and SL flavours, because each Vt's
            FILLERxp5_ASAP7_75t_R                cells need fill of their own implant beside them
Decap       DECAPx1 to DECAPx10, R               Listed, not placed. The kit's stock blocks carry none, and
                                                 its decks are held to theirs
Tie         TIEHIx1_ASAP7_75t_R,                 A tie cell of its own for each load, at 2 um from it
            TIELOx1_ASAP7_75t_R
==========  ===================================  ===========================================================

2.4 Don't-use list
------------------

The don't-use list joins the platform's patterns and the project's own, as the following table shows.
It bars 279 of the kit's 600 logic cells and leaves 321 (R08). Synthesis and every repair read it.

=========================  ==========  ====================================================================
Pattern                    Source      Reason
=========================  ==========  ====================================================================
\*x1p\*_ASAP7\*,           Platform    Fractional drive strengths (xp25 to xp67, x1p5)
\*xp\*_ASAP7\*
SDF\*                      Platform    Scan flops are swapped in by the project's scan script, not mapped
ICG\*                      Platform    Clock gates stand only in the ctb_clock_gate wrapper
DFFHQx4_ASAP7_75t\_\*      Own         No scan twin with Q. Flops map to DFFHQN and swap to SDFH
DFFLQ\*_ASAP7_75t\_\*      Own         Falling-edge flops. Every register clocks on the rising edge
DFFASRHQNx1_ASAP7_75t\_\*  Own         Asynchronous set and reset. No scan flop has them, and every reset
                                       is synchronous
DHLx\*, DLLx\*             Own         Latches. The design has none outside the clock gates
=========================  ==========  ====================================================================

2.5 Clock tree, port and Vt cells
---------------------------------

The cells that the set-up names for a role are given in the following table.

==================  ===============================================  ==========================================
Role                Cells                                            Use
==================  ===============================================  ==========================================
Clock tree          BUFx4, BUFx8 and BUFx12_ASAP7_75t_R, root        Both levels' trees, the top's lane trunk,
                    BUFx12_ASAP7_75t_R                               SRAM clock buffers (BUFx12), buffers of
                                                                     registers more than 40 um from their leaf
                                                                     (BUFx4)
Port driver         BUFx2_ASAP7_75t_R                                Input drive in ABC's constraints and in
                                                                     the SDC, and the buffers that synthesis
                                                                     inserts (insbuf)
Hold buffer         BUFx2_ASAP7_75t_R                                Written to the settings. Hold repair
                                                                     picks its own buffers
Vt order            RVT, LVT, SLVT (212 cells each)                  RVT first, for flops, clock tree and
                                                                     ties. LVT and SLVT for ABC and repair
SLVT cap            28% of cells                                     Section 2.6
==================  ===============================================  ==========================================

2.6 SLVT cap
------------

ABC maps from all three Vts, and repair takes SLVT freely. Each repair stage (placement, clock tree,
global route) ends by swapping the SLVT cells with the most setup slack back to LVT until the SLVT
share is at most 28% of the level's cells, and each stage report gives the share. The shares of R08
are given in the following table.

============  ==========  ==========  ==========  ============  ==========
Level         Synthesis   Placement   Clock tree  Global route  Final
============  ==========  ==========  ==========  ============  ==========
ctb_lane      6.3%        2.0%        2.0%        2.0%          2.0%
ctb_top       7.5%        2.9%        2.6%        2.6%          2.6%
Flat          \-          \-          \-          \-            2.3%
============  ==========  ==========  ==========  ============  ==========

The cap did not act in R08, since the shares stayed far below 28% from placement on.

3. Layer RC
===========

3.1 Values
----------

Placement and global-route estimates use the per-layer values in the following table. They are the
platform's correlation figures, which the set-up copies. M8 and M9 take the extraction rules'
resistance, because the platform gives them none and the power grid analysis then stops.

==========  ==========  ==========  =========================================================
Layer       R (ohm/um)  C (fF/um)   Note
==========  ==========  ==========  =========================================================
M1          70.4        0.000       The platform's capacitance is a placeholder
M2          46.2        0.185
M3          36.3        0.154
M4          20.3        0.189
M5          19.3        0.172
M6          11.9        0.176
M7          12.5        0.147
M8          8.4         \-          Supply only
M9          8.9         \-          Not used
Signal      32.3        0.173       Wires without a layer
Clock       19.3        0.172       M5's values, since clock nets are routed from M4 up
==========  ==========  ==========  =========================================================

Vias take 17.2 ohm (V1 to V3), 11.8 ohm (V4, V5), 8.2 ohm (V6, V7) and 6.3 ohm (V8) per cut. The
platform's own clock figure (51.4 ohm/um) is not used.

3.2 Correlation
---------------

The requirement holds each level's estimates to OpenRCX extraction of the routed block: total wire
capacitance within 5%, and 90% of the nets over 20 um within 15%. The project's correlation script
takes both estimates on the global-route database and the extraction of the routed one, and compares
ground and coupling capacitance without pin capacitance. Its figures are given in the following
table (total error, share of long nets within 15%).

============  ============  ==================  ==================  ==================
Level         Estimate      Long nets           R08 (flow values)   R09 (fitted)
============  ============  ==================  ==================  ==================
ctb_lane      Placement     535                 +5.5%, 72.1%        +1.5%, 76.2%
ctb_lane      Global route  535                 +24.6%, 60.0%       +1.2%, 58.7%
ctb_top       Placement     2,984               +5.9%, 61.1%        +1.8%, 64.0%
ctb_top       Global route  2,984               +21.9%, 52.6%       +1.2%, 57.2%
============  ============  ==================  ==================  ==================

The flow's values miss both targets (R08). The global-route estimate carries 1.88 times the routed M2
length on the lane and 1.58 times at the top, from pin stubs to the guides' cell centres, and 0.44
times the routed M4, where detailed routing moves wire up. The placement estimate's lengths are close
to the routed ones (median ratio 0.97 on the lane's long nets), so its misses lie in the capacitance
per um. Extracted, that runs from 0.138 to 0.184 fF/um on the lane's long nets and from 0.128 to 0.192
on the top's (10th to 90th percentile), because coupling, 55% of the total, follows the wires
alongside. Even each net's routed length times the best single value leaves only 82.6% (lane) and
70.3% (top) of the long nets within 15% (R08). The 90% share therefore needs an estimate that counts
the neighbouring wires, which this OpenROAD's estimate_parasitics does not offer.

3.3 Fitted values
-----------------

The values in the following table were fitted on R08's lane, with M4 held at its routed value because
the lane has too little M4 to fit it. R09 used them in a full rebuild.

==========  ==========  ==========  ==================================================
Layer       R (ohm/um)  C (fF/um)   Reason
==========  ==========  ==========  ==================================================
M2          46.2        0.130       Pin stubs that the global-route estimate carries
M3          36.3        0.150
M4          20.3        0.182       Routed value
M5          19.3        0.085       Sparse wires see little coupling
Signal      32.3        0.168
Clock       19.3        0.142
==========  ==========  ==========  ==================================================

They bring every total within 5% and leave the shares as they were (section 3.2). They lower the
estimated wire load by about 20%. The tree stage balanced the top's registers to the lanes on the
lower clock wire estimates, and they came about 26 ps later than in R08, so flat hold on a sensor
input missed by 5.5 ps at SS (R09). The values go into the flow only together with a hold margin on
the top's input ports, or with lane clock arrivals closer to the top's.

4. Stage setup margins
======================

Every stage from synthesis to detailed route must show a setup slack at SS, in functional mode, of
at least its margin (specification, section 9.7). A margin is what the later stages may still take
from the path, so it shrinks as each stage fixes more of what decides the path delay. Synthesis maps
for 1,250 - 190 = 1,060 ps, and each repair from placement on repairs to its stage's margin. The
margins and the slack each stage reached are given in the following table (ps).

==============  ======  ===========================================  ========  ========  ========  ========  =======
Stage           Margin  Not yet seen at this stage                   Lane R08  Top R08   Lane R09  Top R09   Release
==============  ======  ===========================================  ========  ========  ========  ========  =======
Synthesis       190     Cell places, wires, scan muxes, clock tree,  +383.0    +356.4    \-        \-
                        repair
Floorplan       150     Cell places and wires, with macros and       +371.1    +356.4    \-        \-
                        pins now fixed
Placement       75      Clock tree, hold buffers and routed lengths  +143.2    +111.4    +198.0    +117.2
Clock tree      50      Routed lengths and layer use                 +77.7     +59.3     +59.7     +63.6
Global route    25      Detailed wiring and extracted parasitics     +81.7     +52.9     +80.0     +27.1
Detailed route  10      Difference between the flow's extraction     +96.6     +83.3     +64.7     +85.2
                        and sign-off's
ECO             10      As detailed route                            +96.6     +83.3     \-        \-
Final           0                                                    +96.6     +83.3     \-        \-
Sign-off        0       Limit of the sign-off command                +89.5     +65.5     +53.7     \-
==============  ======  ===========================================  ========  ========  ========  ========  =======

Every stage met its margin in R08 and R09, the top's global route in R09 by 2.1 ps. In R08 the
top lost 245.0 ps in placement, 52.1 ps in the tree stage and 6.4 ps at global route, and gained
30.4 ps at detailed route, where extraction gives less than the estimates. Sign-off then read 17.8 ps
less than the route stage at the top and 7.1 ps less in the lane. At the top that difference is
larger than the detailed route margin of 10 ps, and did not show only because the stage kept
73.3 ps over its margin.

The margins are those of the specification, and none was lowered.

5. Hold margin
==============

Every hold repair from the clock tree on (clock tree, global route and ECO stages) keeps a hold
margin at FF: 10 ps in the lane and 15 ps at the top. The lane keeps more than it needs alone,
because its paths read a few ps worse when timed flat inside the top. The top's margin covers what
hold loses between the tree stage and the extracted route, where the clock arrivals change from the
tree stage's estimates to extraction. With 5 ps, run R07's top went from +1.4 ps after the tree to
-9.4 ps after detailed route. With 15 ps, R08's top lost 9.9 ps over the same stages. Hold at FF
after each stage is given in the following table (ps).

==============  ========  ========
Stage           Lane R08  Top R08
==============  ========  ========
Placement       +3.3      -4.9
Clock tree      +8.9      +13.5
Global route    +10.1     +10.4
Detailed route  +7.7      +3.6
Sign-off        +7.7      +4.4
Flat timing     \-        +4.4
==============  ========  ========

The top's tree stage inserted 3,818 hold buffers (R08). Detailed route left +3.6 ps, so the ECO
stage had nothing to repair at either level.

6. Settings by stage
====================

The settings of flow/settings.tcl and the level scripts are given in the following table.

==============  ========================================================================================
Stage           Settings
==============  ========================================================================================
Synthesis       ABC period 1,060 ps, load 3.9 fF, driver BUFx2_ASAP7_75t_R, all three Vts, flops from
                RVT, Kogge-Stone adders, no full-adder cells
Floorplan       Lane 42.024 by 174.15 um. Top core sized for 52% flat utilization, 1.1 times as wide as
                tall, 2.16 um between die and core. Macro halo 1.512 by 0.540 um, taps every 25 um
Placement       Density 0.62 (lane) and 0.55 (top), one site of padding each side, repair up to 70% (lane)
                and 85% (top) utilization, slew and capacitance margins 10%
Scan            Lane chains 0 and 1 on clk_core. Top chains 8 to 14 on clk_core and 15 on hclk. Chains
                stitched by location in bands of 8 um
Clock tree      SRAM clock pins off the tree during the build, registers over 40 um from their leaf on a
                buffer of their own, clock routing from M4 up, top registers balanced to the lanes within
                10 ps on the estimates
Global route    Capacity kept free for the detailed router 0.15 on M2 and 0.25 on M3 to M7. 50 congestion
                iterations. Antenna repair of 5 iterations at a 10% ratio margin
Detailed route  64 iterations at most. The stage fails on any DRC marker
ECO             Repair to the route margin, clock nets and their drivers untouched, only changed nets
                routed again
Every stage     8 threads a session. Setup reported at SS, corners SS and FF in every repair
==============  ========================================================================================

7. Threads and run times
========================

Every OpenROAD stage runs with 8 threads, set in flow/settings.tcl so that runs repeat. Yosys runs on
one, and make ran the two levels' synthesis side by side. The run time of each stage in R08 is given
in the following table. It is taken from each log's creation to the last write of the log or of the
stage's database, and the detailed router's own elapsed and CPU times are given beside it.

==================  =================================  =================================
Stage               ctb_lane (R08)                     ctb_top (R08)
==================  =================================  =================================
Synthesis           12 s                               22 s
Synthesis timing    14 s                               16 s
Floorplan           15 s                               21 s
Placement           56 s                               3 min 55 s
Clock tree          44 s                               2 min 57 s
Global route        1 min 8 s                          3 min 45 s
Detailed route      8 min 28 s                         49 min 26 s
Router alone        7 min 34 s, CPU 51 min 6 s         45 min 28 s, CPU 5 h 24 min 47 s
ECO                 24 s, nothing to repair            61 s, nothing to repair
Final               about 30 s                         1 min 34 s
Views               36 s, three corners                2 min 23 s, three corners
                                                       (hand-off)
GDS                 about 50 s                         about 35 s
Sum to GDS          about 14 min                       about 64 min
==================  =================================  =================================

Detailed routing takes 59% of the lane's time and 77% of the top's, and the router keeps about 7 of
its 8 threads busy (6.8 in the lane and 7.1 at the top). The top waits for the lane's views, so a
build from a clean checkout takes about 77 min of stage time. The sign-off runs of R08 took about
8.5 min for the lane (-j 8) and about 17 min for the top (-j 12).

8. Open points
==============

The following points of the baseline were open at R08.

- The layer RC share (90% of long nets within 15%) is missed at both levels, and cannot be met by
  per-layer values (section 3.2). The fitted values of section 3.3 are not in the flow.
- The top's tree stage balances its registers to each lane's clock pin plus the lane view's maximum
  clock tree path. That is the latest clock sink in the lane, its context table's clock pin (296.4 ps
  at SS), while the lane's registers average 235.0 ps (R08). The tree stage's estimates put the
  lanes' clock pins at 231.4 ps and the top's registers at 519.4 ps on the mean at SS, and
  extraction puts them at 184.6 and 463.9 ps (R08, with the SDC's port driver). Balanced so, the
  lanes' registers are clocked 44.9 ps before the top's on the mean at SS once extracted
  (Perovskite-CTB integration notes, section 2.2).
- The route-to-sign-off difference at the top (17.8 ps) exceeds the detailed route margin (section 4).
- The ECO's second routing attempt, after DRT-1231, has not yet run on a real stop.
