# Perovskite-CTB

Perovskite-CTB is the camera transmit bridge of a dual-sensor automotive serializer. It takes two
CSI-2 RAW12 sensor streams, codes every pixel losslessly in four coder lanes (median edge predictor,
172 contexts, length-limited Golomb-Rice codes), and sends the coded lines as VLAN-tagged IEEE 1722
AVTP frames on one 64-bit AXI4-Stream to a 25GBASE-T1 MAC. It is built for ASAP7 at 800 MHz, as two
levels: the coder lane `ctb_lane`, hardened once and placed four times, and the top `ctb_top` with
the unpackers, frame builders, frame arbiter, AHB-Lite registers and two frame queues.

![ctb_top routed](runs/route_ctb_top.png)

The picture is the routed top of run R07 (flow of commit f721945, RTL of commit 1e0c553), drawn
from its detailed-route stage: four lane blocks along the north edge, the two frame queues in the
east column and the top's logic in the south channel.

## State

The design is **not signed off**. The lane `ctb_lane` gives SIGNOFF PASS (run R06, commit 721d7a3).
The top `ctb_top` has been built by make through detailed route (run R07). Its ECO stage stopped on
331 DRC markers, so the routed database was taken to fill, extraction and GDS by hand, and a full
sign-off run on it gave SIGNOFF FAIL. 26 checks pass (DRC, LVS, gatesim, equiv, crossings and the
rest). Hold misses by up to 9.4 ps at FF, which the ECO was to repair. rtl fails because the frame FIFO held constant bits of the frame
length, which synthesis removed. The RTL was changed for that in commit a900867, at which the RTL is
frozen (specification, section 13), and the top has not yet been rebuilt from it.
The layer RC target is missed, and so are two of the project's own checks on the routed top: the
flat clock skew (107.9 ps at SS against 62.5 ps, set by the SRAMs' early clock) and flat timing
(hold -11.8 ps); all three stand in signoff/pending. The table gives each target of the
requirements against its measured figure, with the run that measured it (runs/index.rst gives each
run's commit); "bench" is `signoff run --only design,bench` at ctb_top on commit a900867.

| Target | Requirement | Measured | Source | State |
| --- | --- | --- | --- | --- |
| Core clock | 800 MHz at SS, 35 ps setup and 8 ps hold uncertainty | lane +89.5 ps setup (SS), +7.7 ps hold (FF); top +93.5 ps setup (SS), -9.4 ps hold (FF) on the routed top without its ECO | R06, R07 | lane met; top hold open |
| Fabric clock | 200 MHz, asynchronous, 150 ps | top: crossings (6 of 6) and sdc pass; hclk timed in the same slack check | R07 | open with the top's slack |
| Throughput | one pixel a cycle a lane (goal at least 1.95 a sensor) | 1.984 pixels a cycle a sensor | bench | met on RTL and, at the lane, on its netlists |
| Line-close latency | at most 20 cycles, MAC ready, other stream idle | 17 cycles on full-width lines; at most 18 on lines from a longest-code search | bench | met on RTL |
| Context update | reaches the lane's next pixel in the following cycle | back-to-back images with one context on consecutive pixels decode exactly, on RTL and the lane's netlists | bench, R06 | met |
| Modes | func, and scan shift at 100 MHz | lane: both modes pass slack at SS, TT and FF; top: setup passes in both modes at SS, TT and FF, hold misses in both | R06, R07 | lane met; top hold open |
| Full scan and clock gating | all flops on 16 chains | 1,123 flops on 2 chains in each lane, 7,408 at the top on 8 (7 on clk_core, 1 on hclk), 16 chains in all; shift simulation through all 16 chains of the final netlists, 0 mismatches | R07, own check | met |
| Port budgets | sensors 550 ps, gPTP 500 ps, MAC 600 ps, AHB-Lite 2.0 ns | written at mean clock arrival; sdc and constrained pass at both levels | R06, R07 | met |
| SLVT share | at most 28% of cells | lane 2.0%, top 3.7%, 2.8% flat | R06, R07 | met |
| Utilization | 52%, 1.1 times as wide as tall | 51.8% flat; core 250.8 by 227.9 um (ratio 1.10); lane box 67.0% (limit 70%) | R07 | met |
| Pin edges | sensors west, MAC east; AHB-Lite, time and scan south | all pins on their edges | floorplan check in CI | met |
| Signal layers | M1 to M7 | lane M2 to M5; top M2 to M7 | R06, R07 | met |
| Static IR drop | 2% per rail (0.6% lane, 1.4% top) | lane 0.468%; top 0.43% | R06, R07 | met |
| Layer RC | wire capacitance within 5%, 90% of nets over 20 um within 15% | lane: placement +4.6% and 74.0%, global route +24.6% and 60.0%; top: placement +5.1% and 62.9%, global route +20.7% and 53.1%; values fitted on the lane reach the total (-0.0%, -0.6%) but not the share (74.6%, 50.7%) | R06, R07 own check | missed, pending |
| Stage margins | synthesis 190, floorplan 150, placement 75, CTS 50, global route 25, detailed route 10 ps | lane +383.0, +371.1, +143.2, +77.7, +81.7, +96.6; top +356.4, +356.4, +115.4, +71.4, +41.2, +102.8 | R06, R07 | met |
| Cells | about 50,000 | 56,283 after synthesis (lane 7,289 four times, top 27,127) | specification section 10 | 13% over the estimate |
| Sign-off | SIGNOFF PASS at every level | lane PASS (27 checks); top FAIL, 26 checks pass, slack (hold) and rtl fail | R06, R07 | open |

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
| `make ci` | The landing checks |
| `make checks CHECK_STAGE=place` | The project's own checks on the placed levels |
