# Perovskite-CTB

Perovskite-CTB is the camera transmit bridge of a dual-sensor automotive serializer. It takes two
CSI-2 RAW12 sensor streams, codes every pixel losslessly in four coder lanes (median edge predictor,
172 contexts, length-limited Golomb-Rice codes), and sends the coded lines as VLAN-tagged IEEE 1722
AVTP frames on one 64-bit AXI4-Stream to a 25GBASE-T1 MAC. It is built for ASAP7 at 800 MHz, as two
levels: the coder lane `ctb_lane`, hardened once and placed four times, and the top `ctb_top` with
the unpackers, frame builders, frame arbiter, AHB-Lite registers and two frame queues.

![ctb_top routed, cells coloured by unit](runs/final_ctb_top.png)

The picture is the routed top of run R12 (commit bc8fec6), drawn by flow/layout_map.py from its
final database: the four lane blocks along the north edge, the two frame queues in the east column
and the top's units in the south channel, each standard cell coloured by its unit, fill and taps
left out.

## State

**Release 1.0 is run R12, and it is not fully signed off: the layer RC share target is missed.**
Run R12 rebuilt both levels with `make signoff` from a clean clone of commit bc8fec6 and an empty
build folder; its sign-off and release runs ran at commit b8b031a on that build, which differs only
in the hand-off SDC check. Both levels give **SIGNOFF PASS** (`ctb_lane` 27 checks, `ctb_top` 29, recorded in
runs/signoff.csv), `signoff run --release` passes at both levels (28 and 30 checks), and every project check
passes except layer RC. The layer RC target (90% of nets over 20 um within 15% of extraction) was
missed by three different attempts (runs R08, R09, R11) and stands in signoff/pending with its best
figures and cause; its 5% total is met. make signoff stopped once, at the hand-off SDC check, which
took '$' in register names for a Tcl variable (corrected in b8b031a, no flow input changed); the
rest of its recipe ran by hand on the same build (runs/r12_release.rst).

Closed in this release: flat clock skew (56.2 ps at SS, 4.5% of the period; R08 re-measured 83.8 ps),
with the SRAMs held to a stated schedule; the clock wire estimate within 6% of extraction; the fixed
outline and die-area goal; timing exceptions narrowed to synchronisers and proven handshake data;
stand-alone hand-off SDC checked in OpenSTA. Open: the layer RC share; one lane mutant survives
(output FIFO entry 2, data bit 21 stuck at 0 on a pop, 29 of 30 caught, bar 85%) and needs a better
test; the top's Liberty views give clk_core a max_clock_tree_path below its min_clock_tree_path
(152.5 against 289.2 ps at SS), which is not explained, so the integration notes give the insertion
delay from the flat timing instead; the four-state reset check simulates the RTL, not the netlists;
figures resting on the SRAMs' typical-only views or the lane's abstract are estimates. make checks
failed once on the crossing proof's guard for its damaged copies, which looked for the build folder's
link path in the proof's log (corrected in 7ef620f; the three damaged copies then were rejected as
expected on the same build).

The table gives each target of the requirements against the figure that run R12 measured (records
in runs/, table in runs/index.rst, sign-off figures in runs/signoff.csv).

| Target | Requirement | Measured (R12) | Source | State |
| --- | --- | --- | --- | --- |
| Core clock | 800 MHz at SS, 35 ps setup and 8 ps hold uncertainty | lane +52.7 ps setup (SS), +8.8 ps hold (FF); top +84.5 ps setup (SS), +5.6 ps hold (FF); flat +81.0 ps setup, +5.6 ps hold | sign-off, flat timing check | met |
| Fabric clock | 200 MHz, asynchronous, 150 ps | crossings pass (80 crossing endpoints); exceptions end at synchronisers and proven handshake data (15 exceptions, 316 endpoints) | sign-off, exception check, crossing proof | met |
| Throughput | one pixel a cycle a lane (goal at least 1.95 a sensor) | 1.984 pixels a cycle a sensor | bench, gate-level runs | met on RTL and the netlists of both levels |
| Line-close latency | at most 20 cycles, MAC ready, other stream idle | 17 cycles on full-width lines; at most 18 on lines from a longest-code search | bench | met on RTL and the netlists of both levels |
| Context update | reaches the lane's next pixel in the following cycle | back-to-back images with one context on consecutive pixels decode exactly | bench | met |
| Modes | func, and scan shift at 100 MHz | both levels: setup and hold pass in both modes at SS, TT and FF | sign-off | met |
| Full scan and clock gating | all flops on 16 chains | 1,123 flops on 2 chains in each lane, 7,408 at the top on 8; shift simulation through all 16 chains of the final netlists, 0 mismatches | scan check | met |
| Port budgets | sensors 550 ps, gPTP 500 ps, MAC 600 ps, AHB-Lite 2.0 ns | at the registers' mean clock arrival; port skew 27.4 ps (top), 30.7 ps (lane) | sign-off | met |
| SLVT share | at most 28% of cells | 2.4% flat, 2.8% at the top | SLVT check | met |
| Utilization | 52%, 1.1 times as wide as tall | 51.9% flat (band 51.5% to 53.0%); die 255.2 by 232.2 um, 59,257 um2 (goal 58,400 to 59,600); lane box 66.9% (limit 70%) | utilization check, sign-off goals | met |
| Pin edges | sensors west, MAC east; AHB-Lite, time and scan south | all pins on their edges | floorplan check in CI | met |
| Signal layers | M1 to M7 | lane M2 to M5; top M2 to M7 | flow settings, sign-off routing | met |
| Static IR drop | 2% per rail (0.6% lane, 1.4% top) | lane 0.468%; top 0.371% (VDD), 0.425% (VSS) | sign-off | met (estimate: SRAM power from the requirement) |
| Layer RC | wire capacitance within 5%, 90% of nets over 20 um within 15% | totals +1.3% to +2.4% (met); share: lane 77.0% (placement), 61.6% (global route), top 64.0%, 55.8%; best of three attempts 85.4%, 83.6%, 81.6%, 76.7% (R11) | layer RC check | **missed**, pending |
| Stage margins | synthesis 190, floorplan 150, placement 75, CTS 50, global route 25, detailed route 10 ps | lane +383.0, +371.1, +198.0, +59.7, +69.8, +55.0; top +315.2, +315.2, +120.5, +52.6, +46.7, +86.2 | stage reports | met |
| Flat clock skew (own target) | registers of both levels within 5% of the period, SRAMs on schedule | 56.2 ps at SS, 34.1 ps at FF; every SRAM on schedule | clock skew check | met |
| Cells | about 50,000 | 56,167 after synthesis of the frozen RTL (lane 7,261 four times, top 27,123) | sign-off size | 12% over the estimate |
| Sign-off | SIGNOFF PASS at every level | lane PASS (27), top PASS (29) | sign-off | met |

## Tools

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS is
signed off. It also needs Yosys with read_slang, OpenROAD and OpenSTA, SymbiYosys with Yices,
Verilator, Icarus Verilog, KLayout and Python 3 with pytest. The ASAP7 kit and its platform are read
where they are installed.

## Test command

    bash .ci/run

It installs pytest and runs `make -j 3 ci LANE_STAGE=place`: the model's tests, sign-off's function
checks (lock, design, bench, coverage and mutants) at both levels, the flow through placement of both
levels with its landing checks and `signoff run --early` on each placed database (the top placed on
the placed lane's views, so its figures there are estimates), the project's own checks on
deliberately bad inputs, and the floorplan and scan target check. It took 15 min 48 s on commit
bc8fec6.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | Testbench of ctb_top, the crossing assertions, and the project's models of the three SRAM macros |
| model/ | Python reference model, decoder and case generator |
| tests/ | Model tests, generated bench cases, tests of the own checks |
| constraints/ | SDC per level and mode |
| formal/ | Proof of the handshake data across clk_core and hclk |
| flow/ | Technology set-up and one script per flow stage |
| scripts/ | The project's own checks beside sign-off |
| signoff/ | Sign-off configurations, the specification's limits, and the pending misses |
| doc/ | Specification, interface description, integration notes, flow baseline, design review |
| runs/ | Run table, run records, pictures and report excerpts |

## Make targets

| Target | What it builds |
| --- | --- |
| `make place` | Synthesis, floorplan and placement of both levels |
| `make gds` | Both levels to GDS |
| `make signoff` | From a clean build folder: every level to GDS, the hand-off views, the pictures, the sign-off runs of both levels and the project's own checks |
| `make views-handoff` | The hand-off views of the top: GDS, LEF, Liberty at SS, TT and FF, netlists and SPEF of both levels per corner, stand-alone SDC per mode and corner with its check |
| `make pictures` | runs/final_ctb_top.png and runs/final_ctb_lane.png |
| `make ci` | The landing checks |
| `make checks CHECK_STAGE=final` | The project's own checks on the final levels |
| `make size-report` | The sizing that gave the top's fixed outline |
