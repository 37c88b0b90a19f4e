# Perovskite-CTB

Perovskite-CTB is the camera transmit bridge of a dual-sensor automotive serializer. It takes two
CSI-2 RAW12 sensor streams, codes every pixel losslessly in four coder lanes (median edge predictor,
172 contexts, length-limited Golomb-Rice codes), and sends the coded lines as VLAN-tagged IEEE 1722
AVTP frames on one 64-bit AXI4-Stream to a 25GBASE-T1 MAC. It is built for ASAP7 at 800 MHz, as two
levels: the coder lane `ctb_lane`, hardened once and placed four times, and the top `ctb_top` with
the unpackers, frame builders, frame arbiter, AHB-Lite registers and two frame queues.

![ctb_top routed](runs/route_ctb_top.png)

The picture is the routed top of run R08 (flow of commit 180f59a, RTL of commit a900867), drawn
from its detailed-route stage: four lane blocks along the north edge, the two frame queues in the
east column and the top's logic in the south channel.

## State

Both levels give **SIGNOFF PASS** in run R08, which rebuilt them with make from the RTL frozen at
commit a900867 (flow of commit 180f59a, GDS of commit 6049559): `ctb_lane` with 27 checks and
`ctb_top` with 29, both recorded in runs/signoff.csv. The design is not yet complete. The layer RC
target of the requirements is missed, and so is the project's own flat clock skew target (107.9 ps
at SS against 5% of the period, set mostly by the frame queues' early clock); both stand in
signoff/pending. The one mutant that survived R08's first sign-off run at the top, in the frame
FIFO's full flag, is caught by the dense_lines run of commit 8227443. The table gives each target of the requirements against its
measured figure, with the run that measured it (runs/index.rst gives each run's commit); "bench" is
`signoff run --only design,bench` at ctb_top on commit 8227443.

| Target | Requirement | Measured | Source | State |
| --- | --- | --- | --- | --- |
| Core clock | 800 MHz at SS, 35 ps setup and 8 ps hold uncertainty | lane +89.5 ps setup (SS), +7.7 ps hold (FF); top +65.5 ps setup (SS), +4.4 ps hold (FF); flat +78.3 ps setup, +4.4 ps hold | R08, own check | met |
| Fabric clock | 200 MHz, asynchronous, 150 ps | top: crossings (6 of 6), sdc and slack pass, hclk port skew 2.0 ps | R08 | met |
| Throughput | one pixel a cycle a lane (goal at least 1.95 a sensor) | 1.984 pixels a cycle a sensor | bench, R08 | met on RTL and the netlists of both levels |
| Line-close latency | at most 20 cycles, MAC ready, other stream idle | 17 cycles on full-width lines; at most 18 on lines from a longest-code search | bench, R08 | met on RTL and the netlists of both levels |
| Context update | reaches the lane's next pixel in the following cycle | back-to-back images with one context on consecutive pixels decode exactly, on RTL and the netlists of both levels | bench, R08 | met |
| Modes | func, and scan shift at 100 MHz | both levels: setup and hold pass in both modes at SS, TT and FF | R08 | met |
| Full scan and clock gating | all flops on 16 chains | 1,123 flops on 2 chains in each lane, 7,408 at the top on 8 (7 on clk_core, 1 on hclk), 16 chains in all; shift simulation through all 16 chains of the final netlists, 0 mismatches | R08, own check | met |
| Port budgets | sensors 550 ps, gPTP 500 ps, MAC 600 ps, AHB-Lite 2.0 ns | written at mean clock arrival; sdc, constrained and port skew (44.0 ps, limit 62.5) pass at both levels | R08 | met |
| SLVT share | at most 28% of cells | lane 2.0%, top 2.6%, 2.3% flat | R08 | met |
| Utilization | 52%, 1.1 times as wide as tall | 52.2% flat; core 250.9 by 228.1 um (ratio 1.10); lane box 67.0% (limit 70%) | R08, own check | met |
| Pin edges | sensors west, MAC east; AHB-Lite, time and scan south | all pins on their edges | floorplan check in CI | met |
| Signal layers | M1 to M7 | lane M2 to M5; top M2 to M7 | R08 | met |
| Static IR drop | 2% per rail (0.6% lane, 1.4% top) | lane 0.468%; top 0.425% | R08 | met |
| Layer RC | wire capacitance within 5%, 90% of nets over 20 um within 15% | lane: placement +5.5% and 72.1%, global route +24.6% and 60.0%; top: placement +5.9% and 61.1%, global route +21.9% and 52.6%; layer values fitted on the lane gave totals of +1.2% to +1.8% in a full rebuild (shares 57.2% to 76.2%), but that run missed flat hold by 5.5 ps, so they are not in the flow | R08, R09, own check | missed, pending |
| Stage margins | synthesis 190, floorplan 150, placement 75, CTS 50, global route 25, detailed route 10 ps | lane +383.0, +371.1, +143.2, +77.7, +81.7, +96.6; top +356.4, +356.4, +111.4, +59.3, +52.9, +83.3 | R08 | met |
| Cells | about 50,000 | 56,279 after synthesis of the frozen RTL (lane 7,289 four times, top 27,123) | R08 | 13% over the estimate |
| Sign-off | SIGNOFF PASS at every level | lane PASS (27 checks), top PASS (29 checks) | R08 | met |

## Tools

The project needs the installed `signoff` command (its sign-off: only SIGNOFF PASS is signed off),
Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout and Python 3 with
pytest. The ASAP7 kit and its platform are read where they are installed.

## Test command

    bash .ci/run

It installs pytest and runs `make -j 3 ci LANE_STAGE=place`: the model's tests, sign-off's function checks (lock,
design, bench, coverage and mutants) at both levels, the flow through placement of both levels with
its landing checks and `signoff run --early` on each placed database (the top placed on the placed
lane's views, so its figures there are estimates), the project's own checks on
deliberately bad inputs, and the floorplan and scan target check.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | Testbench of ctb_top, and the project's models of the three SRAM macros |
| model/ | Python reference model, decoder and case generator |
| tests/ | Model tests, generated bench cases, tests of the own checks |
| constraints/ | SDC per level and mode |
| flow/ | Technology set-up and one script per flow stage |
| scripts/ | The project's own checks beside sign-off |
| signoff/ | Sign-off configurations and the specification's limits |
| doc/ | Specification, interface description, integration notes, design review |
| runs/ | Run table, run records, pictures and report excerpts |

## Make targets

| Target | What it builds |
| --- | --- |
| `make place` | Synthesis, floorplan and placement of both levels |
| `make signoff` | Every level to GDS, then the sign-off runs and the project's own checks |
| `make views-handoff` | The hand-off views of the top: GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF per corner, SDC per mode |
| `make ci` | The landing checks |
| `make checks CHECK_STAGE=place` | The project's own checks on the placed levels |
