.. ---------------------------------------------------------------------------
.. flow_baseline.rst : ASAP7 flow set-up, layer RC and stage margins
.. ---------------------------------------------------------------------------

=============================
Perovskite-CTB flow baseline
=============================

The implementation flow of Perovskite-CTB runs on the installed ASAP7 kit and its OpenROAD platform.
Yosys synthesizes each level, one OpenROAD Tcl script per stage writes a database that the next stage
opens, make drives both levels and reruns a stage when its inputs change, and Python writes the
technology set-up and compares the wire estimates with extraction. A later block on this kit starts
from the set-up, the layer RC values, the clock tree method and the stage margins given here, with the
figures that this block's runs measured.

Every figure carries the run that gave it (Perovskite-CTB runs). Run R08 built both levels with the
flow of commit 180f59a and gave SIGNOFF PASS at both. The flow has changed since then. Run R09 tried
the layer values fitted to extraction, which are now in the flow. Run R10 correlated the clock wire
estimate and the clock arrivals with extraction and changed the top's tree and the hold margin. Run
R11 made a third layer RC attempt, which is not in the flow. This document describes the flow after
those changes. The release run R12 rebuilt both levels with it from commit bc8fec6, with make signoff
in a clean clone, and its figures are in the columns and rows marked R12.

1. Stages
=========

The stages of each level are given in the following table. The top's stages from synthesis timing
on read the lane's LEF abstract and Liberty views, and the top's tree stage also reads the lane's clock
files. All three are written from the routed lane, so the top waits for the lane's views.

=================  ==============================  ======================  ==========================================
Stage              Scripts                         Writes                  Work
=================  ==============================  ======================  ==========================================
Set-up             flow/techsetup.py               build/tech              Layers, tracks, cell lists, Liberty by
                                                                           corner, platform layer RC (section 4)
Synthesis          flow/synth.tcl (Yosys)          synth.v                 Parallel-prefix adders, flops to DFFHQN,
                                                                           ABC from all three Vts, ties, port
                                                                           buffers
Synthesis timing   flow/synth_report.tcl           reports                 Netlist timing at SS against the margin
Floorplan          flow/floorplan.tcl and the      floorplan.odb           Fixed outline, macros, pins, taps, scan
                   level's floorplan, pins and                             flop swap, power grid
                   pdn scripts
Placement          flow/place.tcl, flow/scan.tcl,  place.odb               Placement, chains stitched by location,
                   flow/spares.tcl                                         design repair, spare-cell groups, setup
                                                                           repair, SLVT cap, mirroring
Clock tree         flow/cts.tcl (lane),            cts.odb                 Trees, SRAM clock feeds, the top's lane
                   flow/cts_top.tcl (top),                                 trunk and its balancing to the lanes,
                   flow/cts_finish.tcl                                     SDC read again with the tree, setup and
                                                                           hold repair at SS and FF
Global route       flow/grt.tcl                    grt.odb                 Route, repair on route estimates,
                                                                           antennas
Detailed route     flow/drt.tcl,                   route.odb, route.spef   Route, repair of markers left by the
                   flow/route_repair.tcl                                   router, OpenRCX extraction, SDC read
                                                                           after it
ECO                flow/eco.tcl                    eco.odb                 Repair of what the extracted route
                                                                           misses, clock network kept as routed
Final              flow/final.tcl                  final.odb, .def, .v,    Fill, netlist, extraction for each
                                                   final.CORNER.spef       corner, SDC read after it
Views              flow/views.tcl                  LEF, Liberty, clock     Abstract, and for each corner a timing
                                                   file                    view and the registers' mean clock
                                                                           arrival, one corner a session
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
the SRAMs by 10% where the cells take 5%.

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
M5     vertical    0.048        0.024        Signals, pins on the south edge, straps
M6     horizontal  0.064        0.032        Top signals, straps, lane supply pins
M7     vertical    0.064        0.032        Top signals, straps, pitch of the top's outline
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

The cells named for a role, by the set-up or by flow/settings.tcl, are given in the following table.

==================  ===============================================  ==========================================
Role                Cells                                            Use
==================  ===============================================  ==========================================
Clock tree          BUFx4, BUFx8 and BUFx12_ASAP7_75t_R, root        Both levels' trees, the top's lane trunk,
                    BUFx12_ASAP7_75t_R                               SRAM clock buffers (BUFx12), buffers of
                                                                     registers more than 40 um from their leaf
                                                                     and the top's delay buffers (BUFx4)
Strong tree driver  BUFx24_ASAP7_75t_R (flow/settings.tcl)           Top tree buffers that drive more than 8
                                                                     buffers (section 5.1)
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
and R12 are given in the following table.

============  ==========  ==========  ==========  ============  ==========
Level         Synthesis   Placement   Clock tree  Global route  Final
============  ==========  ==========  ==========  ============  ==========
ctb_lane R08  6.3%        2.0%        2.0%        2.0%          2.0%
ctb_top R08   7.5%        2.9%        2.6%        2.6%          2.6%
Flat R08      \-          \-          \-          \-            2.3%
ctb_lane R12  6.3%        2.0%        2.0%        2.0%          2.0%
ctb_top R12   7.5%        2.9%        2.8%        2.8%          2.8%
Flat R12      \-          \-          \-          \-            2.4%
============  ==========  ==========  ==========  ============  ==========

The cap did not act in R08 or R12, since the shares stayed far below 28% from placement on.

3. Top outline and utilization
==============================

The top's core is fixed at 250.880 um by 227.880 um in flow/settings.tcl. That is the size that the
sizing script (flow/size_top.py, shown by make size-report) gave at the RTL freeze for 52% flat
utilization in a rectangle 1.1 times as wide as tall. The floorplan stops if the width is off the M7
pitch (0.064 um) or the height off the row height (0.270 um). With 2.16 um between die and core, the
die measures 255.200 um by 232.200 um. The outline does not follow the placed lane's area or the top's
netlist, so the flat utilization of a build moves only with its cell area.

Flat utilization counts all standard cells of both levels, taps included and fill and decap not, and
the ten SRAMs, over the top's core area. The project's utilization check holds it to a band of 51.5%
to 53% on the databases of both levels, and the lane's cells and SRAMs to 70% of the lane's core.
One point of the band is 572 um2 of cell area, so the band spans about 860 um2. The 1,512 hold
buffers that a 15 ps hold margin cost at the top in R10 (110 um2) move the figure by 0.2 points. The
measured figures are given in the following table.

=======  ============  ============  ==================================================
Run      Flat          Lane box      Note
=======  ============  ============  ==================================================
R08      52.2%         67.0%         Final databases. The check then allowed 49% to 55%
R09      52.1%         66.9%         Final databases
R12      51.9%         66.9%         Final databases, band 51.5% to 53%
=======  ============  ============  ==================================================

4. Layer RC
===========

4.1 Values
----------

Placement and global-route estimates use the per-layer values in the following table. The set-up
copies the platform's correlation figures into build/tech. flow/layer_rc.tcl then sets the
capacitance of M2 to M5 and of wires without a layer to the values fitted to OpenRCX on R08's routed
lane, which R09 tried in a full rebuild, and sets the clock wires to the value of section 4.2. Every
resistance stays at the platform's figure. M8 and M9 take the extraction rules' resistance, because
the platform gives them none and the power grid analysis then stops.

==========  ==========  ===========  ===========  ==================================================
Layer       R (ohm/um)  C, R08       C, flow      Source of the flow's capacitance
                        (fF/um)      (fF/um)
==========  ==========  ===========  ===========  ==================================================
M1          70.4        0.000        0.000        Platform. Its capacitance is a placeholder
M2          46.2        0.185        0.130        Fitted. Lowered for the pin stubs that the
                                                  global-route estimate carries to cell centres
M3          36.3        0.154        0.150        Fitted
M4          20.3        0.189        0.182        Routed value, since the lane has too little M4
                                                  to fit it
M5          19.3        0.172        0.085        Fitted. Its sparse wires see little coupling
M6          11.9        0.176        0.176        Platform
M7          12.5        0.147        0.147        Platform
M8          8.4         \-           \-           Supply only
M9          8.9         \-           \-           Not used
Signal      32.3        0.173        0.168        Fitted. Wires without a layer
Clock       19.3        0.172        0.142        Extracted capacitance per routed um of the lane's
                                                  clock nets (section 4.2)
==========  ==========  ===========  ===========  ==================================================

Vias take 17.2 ohm (V1 to V3), 11.8 ohm (V4, V5), 8.2 ohm (V6, V7) and 6.3 ohm (V8) per cut. The
platform's own clock figure (51.4 ohm/um) is not used.

The fitted values lower the estimated wire load by about 20%. In R09 they also lowered the clock wire
estimate, and the tree stage, which then balanced the top to the lane view's latest clock sink, clocked
the top's registers 26 ps later than in R08, as the clock check of that time read them on ideal
wires. Flat hold on a sensor input missed by 5.5 ps at SS (R09). The values are now in the flow
together with the balancing of section 5.2, which counts from the lanes' registers.

4.2 Clock wire value
--------------------

The tree stage balances and repairs on the clock wire estimate, so that value decides the insertion
delay the stage sees. R10 estimated the registers' mean late arrival at SS on R08's routed trees with
the placement estimate and several clock wire values, and compared each with R08's extraction. The
extraction gives 0.142 fF (lane) and 0.151 fF (top) per routed um of clock net, and 54.5 and 57.0 ohm
per routed um. The arrivals are given in the following table (ps).

================================================  ===============  ===============  ============
Clock wire value                                  Lane registers   Top registers    Lane pins
================================================  ===============  ===============  ============
Extracted (SPEF)                                  308.2            492.7            196.0
R08's: M5, 19.3 ohm and 0.172 fF per um           336.8 (+9.3%)    541.8 (+10.0%)   228.6 (+16.6%)
Extracted R and C, 55 ohm and 0.142 fF per um     340.2 (+10.4%)   \-               \-
The flow's: 19.3 ohm and 0.142 fF per um          319.4 (+3.6%)    512.8 (+4.1%)    210.7 (+7.5%)
================================================  ===============  ===============  ============

The flow takes the extracted capacitance per routed um and M5's resistance. The extracted resistance
counts the pin stubs on M2 and M3, which are 65% of the lane's clock wire, and the vias. The placement
estimate sees Steiner lengths without stubs or vias, and the stubs carry little of the load, so the
extracted resistance put the estimate 10.4% high. The lane's 0.142 fF/um serves both levels, which
puts the top's registers 4.1% high.

With R08's value the tree stage's insertion delay was 10% to 12% above extraction (top registers
519.4 ps against 464.4 ps, lane 314.4 ps against 284.8 ps). R08's record gave the estimate as about
twice the extracted insertion delay. That figure came from a clock check that read ideal wires
(section 5.3), and does not hold.

R12 built its trees with the flow's value. The tree stage's estimate of the registers' mean arrival
at SS and the extracted figures of the routed levels are given in the following table (ps, R12).

==========  ==================  =============================================  ==========
Level       Tree stage          Extracted                                      Estimate
                                                                               high by
==========  ==================  =============================================  ==========
ctb_lane    299.7               288.2, the lane alone, func SDC with its port  +4.0%
                                driver
ctb_top     454.3               428.6, flat clock check                        +6.0%
==========  ==================  =============================================  ==========

The lane's figure matches the 3.6% that R10 predicted. The top's lies 1.9 points above R10's 4.1%.

4.3 Correlation
---------------

The requirement holds each level's estimates to OpenRCX extraction of the routed block: total wire
capacitance within 5%, and 90% of the nets over 20 um within 15%. The project's layer RC check
takes both estimates on the global-route database and the extraction of the routed one, and compares
ground and coupling capacitance without pin capacitance. Its figures are given in the following table
(total error, share of long nets within 15%).

==========  ============  ==========  ===============  ===============  ===============  ==========
Level       Estimate      Long nets   R08 (R08's       R09 (the flow's  R11 (usage-      R12
                                      values)          values)          scaled, not in
                                                                        the flow)
==========  ============  ==========  ===============  ===============  ===============  ==========
ctb_lane    Placement     535         +5.5%, 72.1%     +1.5%, 76.2%     +0.2%, 85.4%     +1.8%, 77.0%
ctb_lane    Global route  535         +24.6%, 60.0%    +1.2%, 58.7%     +1.1%, 83.6%     +1.3%, 61.6%
ctb_top     Placement     2,984       +5.9%, 61.1%     +1.8%, 64.0%     -0.4%, 81.6%     +2.4%, 64.0%
ctb_top     Global route  2,984       +21.9%, 52.6%    +1.2%, 57.2%     +0.2%, 76.7%     +1.3%, 55.8%
==========  ============  ==========  ===============  ===============  ===============  ==========

The flow's values bring every total within 5% and leave the shares far below 90%. R11's figures were
measured on R09's databases, with the placement figures taken on the global-route database's routes.
The long nets column counts R08's nets. R12 counted 544 long nets in the lane and 2,994 at the top,
and its layer RC check failed on the shares alone (R12).

4.4 Third attempt
-----------------

R11 gave each net a ground part and a coupling part, and scaled the coupling by the global router's
usage of the net's own gcells on each layer (a trial global route at placement, the real one at
global route). The factors were fitted on R08 alone and measured on R09. The share rose by 9 to 25
points at both levels and every total stayed within 1.5%, but the target was still missed (section
4.3). The worst remaining class is a bus. A 100 um M4 sensor-input net with wires on both sides over
97% of its length, where the router showed 17% track usage, was estimated at 15.1 fF against 24.4 fF
extracted.

The attempt is not in the flow. Besides missing the target, it made the top's global-route timing
optimistic. On R08's global-route database the top's worst setup slack moved from +61.9 ps to
+102.2 ps against +83.3 ps extracted, and the mean endpoint error from +3.7 ps to +9.5 ps. It also
costs about 8 minutes at the top's placement and 4 minutes at its global route, on 4 threads.

4.5 Why the 90% share is not met
--------------------------------

Coupling is 52% to 55% of the extracted capacitance, and it follows how much of a net's length runs
beside another wire on an adjacent track. With R08's values, the nets with under 30% of their length
beside a neighbour held 65% to 78% of the misses. Length and fanout split the misses far less
sharply. The share of long nets within 15% that each kind of information can reach is given in the
following table. The rows that use routed lengths are upper bounds for an estimate, which has to
guess the lengths as well.

==================================================================  ===========================  =====
Information per net                                                 Share within 15%             Run
==================================================================  ===========================  =====
Placement estimate, the flow's values                               lane 76.2%, top 64.0%        R09
Routed length times the best single value                           lane 82.6%, top 70.3%        R08
Routed length per layer, best value for each layer                  lane 79.1%, top 73.0%        R08
Usage-scaled estimate, best of placement and global route           lane 85.4%, top 81.6%        R11
Routed length per layer, coupling scaled by the router's usage      lane 87% to 89%,             R11
                                                                    top 75% to 85%
Routed length per layer with the net's own neighbour share          96% to 99%                   R11
One detailed-route pass on the lane, extracted                      lane 99.4% (7.7 minutes)     R11
==================================================================  ===========================  =====

Only the neighbour share reaches 90%, and only the detailed router's track assignment decides it. The
global router's usage describes a gcell, not the tracks beside one net, and even with routed lengths
it leaves the top at 75% to 85%. The 90% share is therefore out of reach for an estimate made from
what OpenROAD gives at placement and global route. Three attempts missed it (R08 with the platform's
values, R09 with fitted values, R11 with usage-scaled coupling), and it stays open with R11's best
figures (lane 85.4% and 83.6%, top 81.6% and 76.7%) and this cause. The totals are met.

The per-net error shows up as timing error at global route. With the flow's values the lane's mean
absolute endpoint error at global route was 10.6 ps (R11), inside the 15 ps that the global route
margin keeps above the detailed route's (section 7).

5. Clock tree
=============

5.1 Structure
-------------

Each level builds its trees with the OpenROAD tree builder from BUFx4, BUFx8 and BUFx12, rooted at
BUFx12, with sink clustering, and routes clock nets from M4 up. The builder would put the SRAMs, and
at the top also the lane blocks, on one macro tree apart from the registers. Their clock pins
therefore leave the net for the build and are connected afterwards. The sinks that the scripts handle
after the build are given in the following table.

=======================  =====  ==================================================  ====================================
Sinks                    Level  Connection after the build                          Reason
=======================  =====  ==================================================  ====================================
Line buffer and context  Lane   BUFx12 beside the pin, fed from the net above the   A leaf driven straight across the
table                           nearest register leaf of the same clock             SRAM clocked it 120 ps after the
                                                                                    registers, with a 320 ps slew
Frame queues             Top    BUFx12 beside the pin, fed from the clock net of    Section 5.3
                                the nearest clock gate on the same clock
Lane clock pins          Top    Trunk of BUFx12: one beside the clock port, one     Every lane pin sees the same wire.
                                midway between the lane pairs, one between the      On the macro tree the lane pins
                                pins of each pair                                   came 300 ps after the port
Registers more than      Both   BUFx4 beside them, fed from the net above their     100 um of wire gave a 75 ps slew at
40 um from their leaf           leaf                                                TT, against the 60 ps allowed
Tree nets that drive     Top    Driver changed to BUFx24                            A 64 ps slew on a net with 23 leaf
more than 8 buffers                                                                 buffers (R08)
=======================  =====  ==================================================  ====================================

The builder hangs up to 23 leaf buffers on one net of the top's last tree level. In R08 the
extracted top read a 64 ps slew on such a net, and the header registers of frame builder 0 behind it
came 45 ps after the mean. A BUFx24 now drives every tree net with more than 8 buffers on it. On R08's
placement the stage changed 40 tree buffers (R10, variant B). Against variant A, which had the present
wire value and balancing without BUFx24, the top's register skew on the global-route estimate fell
from 53.2 ps to 51.0 ps (R08's tree 63.6 ps), and setup at global route rose from +29.3 ps to
+48.1 ps.

5.2 Balancing the top to the lanes
----------------------------------

A lane's registers are clocked at the arrival at its clock pin plus the lane's own insertion delay
behind the pin. The lane's views carry that delay for each corner in a clock file
(ctb_lane_CORNER.clock.tcl, written by flow/views.tcl). It is the registers' mean clock arrival behind
the pin, timed on the routed lane with its extraction, with the delay of the lane's own port driver
taken off, since a clock buffer of the top drives the pin. On R08's lane it reads 256.0 ps at SS and
135.5 ps at FF, against 254.6 ps and 139.3 ps measured flat behind the pins (R10).

Once the trees, the trunk and the SRAM feeds are built, the top's tree stage compares its registers'
mean arrival with the lane pins' mean arrival plus the clock file's figure, at SS and FF, on the
placement estimate. While the difference at SS is 10 ps or more, it adds a BUFx4 delay buffer ahead
of the lane trunk when the top's registers are late, or ahead of the top's trees when they are early.
It stops when the difference falls under 10 ps or changes sign, and fails after 20 buffers. The
difference at FF is reported. On R08's placement the stage added two delay buffers and ended at
+3.0 ps at SS and +3.4 ps at FF (R10). In R12 it added two delay buffers and ended at -1.5 ps at SS
and +0.6 ps at FF (R12).

Before R10 the stage balanced to the lane view's max_clock_tree_path (296.4 ps at SS in R08). That is
the lane's latest clock sink, an SRAM, 55 ps after the lane's registers. Extracted, the lanes'
registers then came 26 ps before the top's on the mean at SS (R08, re-measured in R10). With the
present balancing the flat clock check puts them 6.0 ps after the top's at SS and 1.9 ps after at FF
(R12).

5.3 SRAM clock schedule and clock check
---------------------------------------

The frame queues are clocked ahead of the top's registers on purpose. The registers that write and
read a queue sit behind the frame builder's clock gates, and a queue fed from the net of the nearest
gate is clocked about a gate and a buffer level ahead of them. That covers most of the 50 ps of hold
that its inputs need. Fed from the nearest register leaf, a queue was clocked 50 ps after the
registers, and its data inputs took most of the hold buffers. The lane's SRAMs come after the lane's
registers by the way they are fed, 55 ps to 59 ps at SS on R08. Their window states that position,
which was not designed (R10).

The project's clock check (scripts/clock_report.tcl) times the flat design of both final netlists with
each level's extraction, one corner a session, at SS and FF, as the flat timing check does. It holds
the registers of both levels together to 5% of each clock's period (62.5 ps for clk_core), and each
SRAM's clock pin to a window after the mean arrival of its own block's registers. The windows are
given in the following table (ps, midway between early and late arrival).

====================================  =====  ==============  ==============
SRAM                                  Level  SS              FF
====================================  =====  ==============  ==============
fakeram7_256x256 (frame queue)        Top    -130 to -40     -70 to -15
fakeram7_2048x39 (line buffer)        Lane   +30 to +80      +15 to +45
fakeregfile_128x64 (context table)    Lane   +30 to +80      +15 to +45
====================================  =====  ==============  ==============

Until R10 the check called extract_parasitics in one session with SS and FF loaded, which annotated
neither corner, so R08's clock figures were those of ideal wires. One lane register read
186.10:224.10 ps that way and 253.63:299.92 ps with read_spef for each corner. R08 re-measured with
the present check, and the release run, give the figures in the following table (ps).

==========================================  ============================  ============================
Pins                                        R08, re-measured (R10)        R12
==========================================  ============================  ============================
Lane clock pins, SS                         182.2 to 187.0                Not reported by the check
Lane registers, flat, SS                    425.8 to 472.6, mean 438.5    421.6 to 466.6, mean 434.6
Top registers, SS                           442.4 to 509.6, mean 464.4    410.4 to 456.4, mean 428.6
Flat register skew, SS                      83.8                          56.2
Flat register skew, FF                      60.1                          34.1
Frame queues after the top's registers, SS  -108.8, -58.4                 -105.7, -54.9
Lane SRAMs after the lane's registers, SS   +55 to +59                    +54.7 to +59.8
==========================================  ============================  ============================

R08 misses the skew limit at SS by 21.3 ps. The 26 ps between the levels and the tail of header
registers behind the wide tree net (section 5.1) are the two causes that the present tree addresses.
R12, built with that tree, keeps 6.3 ps under the limit at SS (56.2 ps, 4.5% of the period), and
every SRAM clock pin lies inside its window at SS and FF (R12).

6. Constraints and the reference register
=========================================

Each level's SDC gives every port budget from the registers' mean clock arrival, through the sign-off
command's SDC procedures (at_mean_arrival). Before the tree the budgets count from the clock itself.
Once the tree is built, the procedure takes the register nearest the registers' mean arrival as the
reference pin of every port delay, on the arrivals that the session has when the SDC is read. The
choice does not change when the parasitics change later. Sign-off extracts first and reads the SDC
after its extraction.

A stage that reads the SDC on wire estimates and the extraction after it counts its port budgets
from a register picked on estimated arrivals, whose extracted arrival lies off the extracted mean by
whatever the estimate got wrong for that register. The detailed route, ECO, final and views stages
therefore open their database without constraints and read the SDC after the extraction, as sign-off
does. The parasitics under which each stage reads the SDC are given in the following table.

============================================  ============================================================
Stage or check                                Parasitics when the SDC is read
============================================  ============================================================
Synthesis timing, floorplan, placement        Before the tree. Budgets count from the clock
Clock tree                                    Placement estimate with the built tree, before repair
Global route                                  Placement estimate, on opening the tree's database
Detailed route                                The stage's own OpenRCX extraction
ECO                                           The detailed route's extraction
Final                                         The final extraction of each corner
Views of a routed level                       The final extraction of the view's corner
Flat timing, clock check, exception report    The final extraction of both levels
============================================  ============================================================

The hand-off timing views carry the port budgets in their arcs. Each is written in a session of one
corner with that corner's final extraction, as sign-off times each corner. R12 is the first run
with this order. Its sign-off setup slack at SS lay 2.3 ps (lane) and 1.7 ps (top) below the route
stage's, against 17.8 ps at the top in R08 and 11.0 ps in the lane in R09 (section 7).

7. Stage setup margins
======================

7.1 Derivation
--------------

Every stage from synthesis to detailed route must show a setup slack at SS, in functional mode, of
at least its margin (specification, section 9.7). Sign-off needs 0 ps. The margins are built upward
from sign-off. Each stage keeps the next stage's margin plus an allowance for what it does not yet
see, as the following table shows. Synthesis maps for 1,250 - 190 = 1,060 ps, the floorplan stage
only reports, and each stage from placement on repairs setup to its own margin. The ECO repairs to
the detailed route's margin, and the final stage, which adds only fill, keeps 0 ps. The measured
columns give the change of worst slack at SS from the stage to the next (ps), after the next stage's
repair. The detailed route's row gives the change to sign-off.

==============  ======  =========  ========================================  ========  ========  ========  ========  ========  ========  ========
Stage           Margin  Allowance  Seen first at the next stage              Lane R08  Top R08   Lane R09  Top R09   Top R10   Lane R12  Top R12
==============  ======  =========  ========================================  ========  ========  ========  ========  ========  ========  ========
Synthesis       190     40         Scan muxes (flop swap at the floorplan)   -11.9     0.0       \-        \-        \-        -11.9     0.0
Floorplan       150     75         Cell places and wires                     -227.9    -245.0    \-        \-        \-        -173.1    -194.7
Placement       75      25         Clock tree and hold buffers               -65.5     -52.1     -138.3    -53.6     -47.7     -138.3    -67.9
Clock tree      50      25         Routed lengths and layer use              +4.0      -6.4      +20.3     -36.5     -15.6     +10.1     -5.9
Global route    25      15         Detailed wiring and extracted parasitics  +14.9     +30.4     -15.3     +58.1     \-        -14.8     +39.5
Detailed route  10      10         Sign-off's own extraction and timing      -7.1      -17.8     -11.0     \-        \-        -2.3      -1.7
==============  ======  =========  ========================================  ========  ========  ========  ========  ========  ========  ========

Where a change exceeds its allowance, the next stage's repair takes it back, as long as the stage
before kept enough slack. From placement to the tree the changes are far larger than 25 ps. Before its
own repair the tree stage read +25.0 ps in the lane and +48.2 ps at the top, and its repair brought
both above 50 ps (R08, the stage's log). From the tree to global route, R09's top lost 36.5 ps and
ended 2.1 ps over the global route margin. The global-route estimate shows a tail of late top
registers behind the wide tree nets, which the placement estimate does not (R10). With BUFx24 on those
nets the step was -15.6 ps, against -31.6 ps without (R10, variants B and A).

Two allowances are not backed by a later repair. Detailed route does not repair, and the ECO repairs
only below the detailed route margin, so the global route margin covers a loss of up to 15 ps into
detailed route. The lane lost 15.3 ps there in R09. After the ECO nothing repairs, and the detailed
route margin must cover the difference between the flow's extraction and timing and sign-off's own.
That difference was 17.8 ps at the top in R08 and 11.0 ps in the lane in R09, more than 10 ps. It did
not show, because the route stage kept 73.3 ps and 54.7 ps over its margin. In R12, whose route
stage reads the SDC after its extraction (section 6), the difference was 2.3 ps in the lane and 1.7 ps
at the top, inside the 10 ps. The lane lost 14.8 ps from global route into detailed route, inside the
15 ps allowance by 0.2 ps (R12). The margins are those of the specification, and none was lowered.

7.2 Slack by stage
------------------

The worst setup slack of each stage at SS is given in the following table (ps). R08 ran the flow of
commit 180f59a, R09 the flow of commit 076328a with the fitted layer values, and R10 the top's tree
stage and global route of commit 0dbd304 (variant B) on R08's placement. The R12 columns take the
release run's stage reports and its sign-off runs.

==============  ======  ========  ========  ========  ========  ========  ========  ========
Stage           Margin  Lane R08  Top R08   Lane R09  Top R09   Top R10   Lane R12  Top R12
==============  ======  ========  ========  ========  ========  ========  ========  ========
Synthesis       190     +383.0    +356.4    \-        \-        \-        +383.0    +315.2
Floorplan       150     +371.1    +356.4    \-        \-        \-        +371.1    +315.2
Placement       75      +143.2    +111.4    +198.0    +117.2    \-        +198.0    +120.5
Clock tree      50      +77.7     +59.3     +59.7     +63.6     +63.7     +59.7     +52.6
Global route    25      +81.7     +52.9     +80.0     +27.1     +48.1     +69.8     +46.7
Detailed route  10      +96.6     +83.3     +64.7     +85.2     \-        +55.0     +86.2
ECO             10      +96.6     +83.3     \-        \-        \-        +55.0     +86.2
Final           0       +96.6     +83.3     \-        \-        \-        +55.0     +86.2
Sign-off        0       +89.5     +65.5     +53.7     \-        \-        +52.7     +84.5
==============  ======  ========  ========  ========  ========  ========  ========  ========

Every stage met its margin in R08, R09, R10 and R12. R09's top did not complete sign-off. R12's
sign-off figures are the worst func setup slack at SS of the sign-off runs' timing tables, and the top
times its lanes by their views (R12).

8. Hold margin
==============

Every hold repair from the clock tree on (tree stage, global route and ECO) keeps a hold margin at
FF of 10 ps at both levels. The ECO repairs hold only when the extracted route shows a hold miss, and
then to the same margin. The lane keeps 10 ps because its paths read a few ps worse when timed flat
inside the top than alone.

The top's margin covers what hold loses between the tree stage and the extracted route. R07's top,
with 5 ps, went from +1.4 ps after the tree to -9.4 ps after detailed route. R08's top, with 15 ps,
lost 9.9 ps over the same stages, with a clock wire value that put the tree stage's insertion delay
10% to 12% above extraction (section 4.2). With the present value the estimate lies 3.6% to 4.1%
above extraction at the registers, and the top keeps the lane's 10 ps.

A larger margin bought 0.4 ps of hold at global route. On R08's placement with the present tree, 15 ps made
the tree stage insert 3,451 hold buffers against 1,939 with 10 ps, which is 1,512 more buffers and
110 um2. Global route then ended at +2.3 ps against +1.9 ps, because its repair stopped on the same
scan paths (RSZ-0064) in both (R10). Hold at FF after each stage is given in the following table (ps).

====================  ========  ========  ========  ========  ========
Stage                 Lane R08  Top R08   Top R10   Lane R12  Top R12
====================  ========  ========  ========  ========  ========
Hold margin           10        15        10        10        10
Placement             +3.3      -4.9      \-        +3.6      -4.8
Clock tree            +8.9      +13.5     +7.8      +9.0      +6.6
Global route          +10.1     +10.4     +1.9      +10.0     +10.0
Detailed route        +7.7      +3.6      \-        +8.8      +5.6
Sign-off              +7.7      +4.4      \-        +8.8      +5.6
Flat timing           \-        +4.4      \-        \-        +5.6
Hold buffers at tree  502       3,818     1,939     417       1,712
====================  ========  ========  ========  ========  ========

R08's lane figure of 502 hold buffers is from the tree stage's log. Detailed route left +3.6 ps at
the top in R08, so the ECO stage had nothing to repair at either level.

In R12 global route repaired hold to the margin at both levels, with 37 more hold buffers in the lane
and 453 at the top. Detailed route then lost 1.2 ps in the lane and 4.4 ps at the top, less than the
9.9 ps of R08, and the ECO stage again had nothing to repair at either level. The top's tree stage
inserted 1,712 hold buffers against 3,818 in R08, and its cell area after the tree was 4,974.3 um2
against 5,140.5 um2 (R12, R08).

The top's input ports are the exception to the margin. In run R15 the global-route estimate read the
net from scan_in[8]'s buffer on the south edge to the head of chain 8 at 35.4 ps against 14.4 ps
extracted; the path stood at +20.8 ps at global route and -4.9 ps after detailed route, and the
other scan ports lost 4 to 15 ps over the same step, data ports up to 10 ps. No margin for every
path covers 26 ps. Global route therefore repairs hold a second time at the top with the early delay
of the input ports' nets, and of their buffers' output nets, at 0.4 of the estimate (the extracted
share of that net), then reads the SDC again. In run R16 (R15's tree-stage database, flow of
8f3a5bf) that repair found 38 endpoints under the margin and added 34 cells; the same path then read
+32.0 ps at global route and +6.6 ps after detailed route, where the worst hold was +5.1 ps, on a
scan path between two top registers, and the ECO stage had nothing to repair.

9. Settings by stage
====================

The settings of flow/settings.tcl and the level scripts are given in the following table.

==============  ========================================================================================
Stage           Settings
==============  ========================================================================================
Synthesis       ABC period 1,060 ps, load 3.9 fF, driver BUFx2_ASAP7_75t_R, all three Vts, flops from
                RVT, Kogge-Stone adders, no full-adder cells
Floorplan       Lane 42.024 by 174.15 um. Top core fixed at 250.880 by 227.880 um, 2.16 um between die
                and core. Macro halo 1.512 by 0.540 um, taps every 25 um
Placement       Density 0.62 (lane) and 0.55 (top), one site of padding each side, repair up to 70% (lane)
                and 85% (top) utilization, slew and capacitance margins 10%
Scan            Lane chains 0 and 1 on clk_core. Top chains 8 to 14 on clk_core and 15 on hclk. Chains
                stitched by location in bands of 8 um
Clock tree      SRAM and lane clock pins off the tree during the build and fed after it, BUFx24 on top tree
                nets that drive more than 8 buffers, registers over 40 um from their leaf on a buffer of
                their own, clock routing from M4 up. The top's registers balanced to the lanes' mean
                register arrival within 10 ps at SS, with at most 20 delay buffers. Hold margin 10 ps at
                both levels
Global route    Capacity kept free for the detailed router 0.15 on M2 and 0.25 on M3 to M7. 50 congestion
                iterations. Antenna repair of 5 iterations at a 10% ratio margin. Hold margin 10 ps
Placement, 1.1  Spare groups after scan stitching and tie repair, before detailed placement: 7 in the lane,
                35 in the top, at least 20 of them in its east third (specification, section 9.9). Cells are
                mirrored by mirror_cells (flow/open.tcl) in place, tree and global route stages, in name
                order, in place of optimize_mirroring, which does not repeat (run R13)
Detailed route  64 iterations at most. Markers left by the router get up to 3 rounds of rip-up and reroute,
                the first on the markers' nets, the later ones also on nets within 2 um (run R13); the stage
                fails on any marker left after them. SDC read after the extraction
ECO             Repair to the detailed route margin and the hold margin, clock nets and their drivers
                untouched, only changed nets routed again. SDC read after the route's extraction
Final           Fill in all three Vt flavours, extraction for SS, TT and FF. SDC read after the extraction
Views           One corner a session, SDC without port drivers, read after the corner's extraction
Every stage     8 threads a session. Setup reported at SS, corners SS and FF in every repair
==============  ========================================================================================

10. Threads and run times
=========================

Every OpenROAD stage runs with 8 threads, set in flow/settings.tcl so that runs repeat. Yosys runs on
one, and make ran the two levels' synthesis side by side. The run time of each stage is given in the
following table. It is taken from each log's creation to the last write of the log or of the stage's
database, and the detailed router's own elapsed and CPU times are given beside it. The R12 columns
take the time from the end of each stage's log to the end of the next one's, in the release run's
serial make signoff, started at 16:22:10. The machine was shared with other runs during R12, so its
times are longer than the flow alone needs.

==================  =================================  =================================  =================================  =================================
Stage               ctb_lane (R08)                     ctb_top (R08)                      ctb_lane (R12)                     ctb_top (R12)
==================  =================================  =================================  =================================  =================================
Synthesis           12 s                               22 s                               18 s                               about 39 s
Synthesis timing    14 s                               16 s                               19 s                               1 min 20 s
Floorplan           15 s                               21 s                               19 s                               28 s
Placement           56 s                               3 min 55 s                         1 min 47 s                         5 min 12 s
Clock tree          44 s                               2 min 57 s                         52 s                               2 min 52 s
Global route        1 min 8 s                          3 min 45 s                         1 min 48 s                         2 min 42 s
Detailed route      8 min 28 s                         49 min 26 s                        16 min 16 s                        41 min 4 s
Router alone        7 min 34 s, CPU 51 min 6 s         45 min 28 s, CPU 5 h 24 min 47 s   15 min 12 s, CPU 1 h 34 min 49 s   37 min 49 s, CPU 4 h 33 min 52 s
ECO                 24 s, nothing to repair            61 s, nothing to repair            31 s, nothing to repair            1 min 9 s, nothing to repair
Final               about 30 s                         1 min 34 s                         32 s                               2 min 0 s
Views               36 s, three corners                2 min 23 s, three corners          1 min 25 s, three corners          Written after the serial run,
                                                       (hand-off)                                                            not timed
GDS                 about 50 s                         about 35 s                         5 s                                48 s
Sum to GDS          about 14 min                       about 64 min                       about 24 min                       about 58 min without views
==================  =================================  =================================  =================================  =================================

In R08 detailed routing took 59% of the lane's time and 77% of the top's, and the router kept about 7
of its 8 threads busy (6.8 in the lane and 7.1 at the top). The top waits for the lane's views, so a
build from a clean checkout took about 77 min of stage time. The sign-off runs of R08 took about
8.5 min for the lane (-j 8) and about 17 min for the top (-j 12). In R12, on the shared machine, the
lane's sign-off checks ended after 551 s and the top's after 1,608 s, both with SIGNOFF PASS.

In R12 the router kept 6.2 of its 8 threads busy in the lane and 7.2 at the top, and detailed routing
took 67% of the lane's time and 71% of the top's stage time. The GDS of both levels was written
81 min after the start (R12).

11. Open points
===============

R12 settled three points that were open before it. The route stage's setup slack lay 2.3 ps (lane)
and 1.7 ps (top) above sign-off's, inside the 10 ps detailed route margin (section 7.1). Global route
ended at +10.0 ps of hold at both levels (section 8). The flat register skew at SS was 56.2 ps against
the 62.5 ps limit, on a tree built with the balancing of section 5.2 and BUFx24 (section 5.3). The
following points stay open after R12.

- The layer RC share (90% of long nets within 15%) is missed at both levels after three attempts, and
  cannot be met by an estimate before detailed routing (section 4.5). In R12 the shares were 55.8% to
  77.0% and the worst total +2.4%, so the totals are met and the layer RC check fails (R12).
- The ECO stage has not yet repaired hold on a real build. Detailed route lost 4.4 ps of hold at the
  top in R12 and left +5.6 ps, so the ECO had nothing to repair, and its second routing attempt after
  DRT-1231 has still not run on a real stop.
- The top's tree stage ends below the 10 ps hold margin (+6.6 ps in R12, +7.8 ps in R10), and global
  route repairs the rest with 453 more hold buffers at the top (R12).
- The flat register skew of R12 keeps 6.3 ps under its limit at SS. The lanes' registers came 6.0 ps
  after the top's on the mean, where the tree stage ended at -1.5 ps (section 5.2).
- The lane lost 14.8 ps of setup from global route into detailed route, 0.2 ps inside the 15 ps
  allowance that no repair backs (section 7.1, R12).
- The window of the lane SRAMs follows from their feed and was not designed (section 5.3). R12 put
  them +54.7 ps to +59.8 ps after the lane's registers at SS, inside the window.
- The top's clock wires use the lane's extracted 0.142 fF/um, where the top's own extraction gives
  0.151 fF/um (section 4.2). The tree stage's estimate of the top's registers lay 6.0% above
  extraction in R12, against 4.0% in the lane.

12. Metal-only ECO (release 1.2)
================================

Release 1.2 changes the top's function on release 1.1's routed top, in metal only: spare cells are
rewired and no cell is added, removed, resized or moved (architecture plan, section 10.2). The ECO
stage is eco/eco.mk, run by make after release 1.1's build. Its steps are given in the following
table.

=====  ==========================  ================================================================
Step   Script                      What it does
=====  ==========================  ================================================================
1      scripts/base_digest.py      Release 1.1's final top as make built it, against the committed
                                   digest runs/base/ctb_top.base.gz. A mismatch stops the stage
2      eco/netlist_read.py         Truth tables of the nets behind the register file's 12 access
                                   registers (Liberty functions), and the nets that carry the write
                                   and read decodes the patch needs. A decode that no net carries
                                   stops the stage
3      eco/patch.tcl               The patch on the final database, by query: the counters' reset
                                   pins, the spares nearest their loads, the ties lifted, the pins
                                   moved. Every net whose pins changed loses its wires. Writes the
                                   patched database and DEF, and the state that a DEF does not carry
4      eco/def_patches.py          The router's patch rectangles of every held net, from the DEF
5      eco/route.tcl               A scratch session from the patched DEF. Every other net is made
                                   special, its wires, vias and patches special wiring. Blockages
                                   of one track beside and beyond every held clock wire in the
                                   change's region (DR-26). Global and detailed route of the changed
                                   nets on M2 to M5. One attempt a session (below)
6      eco/splice.py               The routed nets' wiring put in place of theirs in the patched DEF
7      eco/final.tcl               The spliced DEF read back, placement status and dont_touch
                                   restored; database, DEF, netlist, extraction written for each
                                   corner, stage report. The final top is compared with the base
                                   digest again
8      flow/stream.py              GDS, with the lanes' layout, as for the top
9      eco/timing.tcl              Slack of release 1.1's top and of the ECO'd top in each mode at
                                   each corner, one session each; eco/timing_table.py tabulates them
10     flow/views.tcl,             Hand-off views of the ECO'd top (build/handoff_eco), with the
       flow/handoff_sdc.tcl        frozen scripts run in a work folder whose build/ctb_top is the
                                   ECO'd top
=====  ==========================  ================================================================

Three choices in step 5 were taken over the alternatives that the following table lists.

==============================  =================================  ==========================================
Choice                          Alternative set aside              Why
==============================  =================================  ==========================================
Held nets as special wiring     Route the changed nets on the      The router rips up and reroutes
in a scratch session            routed database, other wires       neighbouring nets and clock trunks; wire
                                FIXED and dont_touch               type FIXED and dont_touch do not stop it
Scratch session from the DEF    From the database                  The database carries release 1.1's
                                                                   global-route guides, some on M6, which
                                                                   stop a route limited to M5 (DRT-0155)
One attempt a session, make     Several detailed routes in one     A second route in one session kept the
runs the next                   session                            router's first view of the nets: nets
                                                                   taken off the held set had no guide at
                                                                   their pins (DRT-0218)
==============================  =================================  ==========================================

Each attempt is three steps: the route of step 5, the splice of step 6, and eco/route_check.tcl,
which reads the spliced DEF with every net regular again and runs the router's own DRC check
(drt::check_drc) over the change's region. The check is needed because the router does not hold its
new wires to the corner spacing of special wiring: the first spliced top of run R18 had 20 corner
spacing errors between new and held wires (M2.S.6 and M3.S.6 in sign-off's deck) that the route had
not reported. From then on, every held wire on M2 and M3 that meets a routed net's guide is also
copied as a blockage of its own shape, which the router does hold its wires to.

A step that finds something to answer writes the answer to route_state.tcl and exits with status 3,
and make runs the next attempt from the DEF, 16 attempts at most. The answers are given in the
following table. A held net is routed again only if it is a signal net with no wire or via above M5,
so that M6 and the layers above keep release 1.1's shapes, and clock nets are never routed again.

=========================================  ===================================================
Found                                      Answer in the next attempt
=========================================  ===================================================
DRT-1231 (a pin without access point)      The DR-26 blockages beside the pin's cell are taken
                                           off
Route marker against a DR-26 blockage      The blockages within 1 um are taken off
Route marker against a copied held wire    That held net is routed again
Route marker against a held wire at a      The held signal nets on that cell are routed again,
routed net's cell                          so that the router picks the access points of all
                                           the cell's pins together, as at release 1.1
Check violation, routed and held net, at   The held net is routed again, or, for a clock net,
a routed pin                               the pin's track is blocked on the side away from the
                                           violation, so that the wire leaves towards the held
                                           wire and runs past its corner as release 1.1's did
Check violation, routed and held net,      A blockage over the violation, widened by the
away from pins                             layer's corner spacing
Check violation on one routed net, away    A blockage as above
from pins
=========================================  ===================================================

Any other marker, or violations left after the last attempt, stop the stage. The answers follow from
the databases and the router's reports alone. In run R18 they were still being written between
attempts, and its route converged at attempt 18 (runs/r18_eco_trial.rst).

The first attempt starts from the answers that the last converged route ended with: 11 places
cleared of blockages, 31 held nets routed again and 29 places blocked for the routed nets, in
eco/route_seed.tcl, which `make eco-route-seed RUN=name` writes from the state after a converged
route (R18's in the committed file). Starting from no answers was set aside: a rebuild of release
1.1's top is the same database, so the answers of a converged route apply again, and each attempt
costs about 7 to 12 minutes. Seeded, on run R18's patched DEF of R17's build, the first attempt
routed the same 66 nets and gave R18's spliced DEF byte for byte in 7 minutes (commit 50cb412), and
the release run R19 of a clean clone did the same at its first attempt (5 min 7 s). Any marker that
remains is answered by further attempts as before. From no answers (`make eco ECO_ROUTE_SEED=`), run
R20 converged at its third attempt in 19 minutes with 38 nets routed: R18's answers release 28 held
nets more than that route needs, one of them the last net of the top's worst setup path, which
loses 6.3 ps when routed again (runs/r20_route_from_no_answers.rst). Release 1.2 keeps the seeded
route that it was signed off with.
