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

![ctb_top of run R15 after detailed route, spare cells in black](runs/route_ctb_top.png)

The second picture is the top of run R15 (build A, commit 7fa61fa brought to f036d65) after detailed
route, drawn the same way: its 35 spare groups are the short black marks, 25 of them in the east third.
runs/final_ctb_lane.png is the lane of the same build, final, with its 7 groups.

## State

**Release 1.0 (run R12, commit e552f26) is the last signed-off release. Release 1.1 is not released:
its top level does not close yet.** This commit carries the flow of release 1.1: spare-cell groups in
both levels (specification, section 9.9), a flow that repeats build for build, repair of DRC markers
left by the detailed router, Liberty views whose clock tree paths are the registers' insertion delay,
the four-state reset check on the final netlists, the lane's surviving mutant proven equivalent, the
ECO stage shown repairing planted misses, and a base-layer digest with its check. Run R15 built both
levels with it three times from clean clones. The lane closes: every stage met its margin (detailed
route +43.2 ps setup, +7.2 ps hold), its sign-off passed 27 checks (SIGNOFF PASS when run with --record;
against R12's row the record check fails), and all its databases, GDS and views were equal in every build; its base
digest is committed in runs/base. The top stopped in its ECO stage: detailed route left one hold miss
of -4.9 ps at FF (scan_in[8] to the head of chain 8), the ECO inserted 146 hold buffers, and its
reroute ended with 333 DRC markers between gated clocks' root nets and the rails
(runs/r15_first_build_1_1.rst). Its databases were equal in two builds up to detailed route. The
release run, `make signoff` unattended from a clean clone of the release commit, has not been made.

Release 1.0 did not rebuild unattended at its commit. `make signoff` from a clean clone of e552f26
with an empty build folder stopped 28 minutes in at the lane's detailed route with one DRC marker.
Run R13 found the cause (runs/r13_rebuild.rst): optimize_mirroring, run in the tree stage, does not
repeat. Six runs of the tree stage alone from one placed database gave four different databases
(2,723 to 2,725 cells mirrored); a rebuild that mirrored one more flop reached global route at +65.9
instead of +69.8 ps, and detailed route ended with that marker (a Short on M4 between net279 and a pin
of the register file). The flow now mirrors cells by its own procedure in name order, and the route
stage's repair took that marker away in one round. R12's databases were not kept, so release 1.0 can
be rebuilt only approximately (section "Release history").

Closed since release 1.0: the top Liberty views' clock tree paths (max below min in R12; now the
registers' earliest and latest arrival, within 3.4 ps of the clock check at SS, TT and FF on R12's
databases, integration notes section 2.3); the lane's surviving mutant, proven equivalent under every
input the packer can drive (`make check-mutant-proof`), so no test can kill it; the four-state reset
check on both final netlists (R12's: 0 registers unknown); the ECO stage on planted misses (run R14:
-58.7 ps setup and -12.4 ps hold repaired to +50.9 and +9.6 ps, 0 markers); the cause of the lane's
setup fall from +89.5 to +52.7 ps (a hold buffer and an RVT gate on cw_ready to the output FIFO's
clock gates, decided by placement; R15 record, section 5).

Open: hold on the long net from scan_in[8]'s port buffer to the head of chain 8, which the
global-route estimate reads 28.6 ps more favourably than the extraction (+24.0 against -4.9 ps), and
an ECO reroute that keeps the clock wires, which together stop the top; the release run of 1.1 and the top's base digest;
the layer RC share (pending; R15: 55.6% to 76.1% against 90%, totals within 2.0%); one-sided estimates where the SRAMs have typical-only
views.

The table gives each target of the requirements against the figures of release 1.0 (run R12), with
run R15's where the 1.1 flow has measured them (records in runs/, table in runs/index.rst, sign-off
figures in runs/signoff.csv).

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
| SLVT share | at most 28% of cells | 2.4% flat, 2.8% at the top; R15 (routed): 2.3% flat, 2.7% at the top | SLVT check | met |
| Utilization | 52%, 1.1 times as wide as tall | 51.9% flat (band 51.5% to 53.0%); die 255.2 by 232.2 um, 59,257 um2 (goal 58,400 to 59,600); lane box 66.9% (limit 70%); R15 with spares (routed): 52.2% flat, lane box 67.2% | utilization check, sign-off goals | met |
| Pin edges | sensors west, MAC east; AHB-Lite, time and scan south | all pins on their edges | floorplan check in CI | met |
| Signal layers | M1 to M7 | lane M2 to M5; top M2 to M7 | flow settings, sign-off routing | met |
| Static IR drop | 2% per rail (0.6% lane, 1.4% top) | lane 0.468%; top 0.371% (VDD), 0.425% (VSS) | sign-off | met (estimate: SRAM power from the requirement) |
| Layer RC | wire capacitance within 5%, 90% of nets over 20 um within 15% | totals +1.3% to +2.4% (met); share: lane 77.0% (placement), 61.6% (global route), top 64.0%, 55.8%; best of three attempts 85.4%, 83.6%, 81.6%, 76.7% (R11); R15: lane 76.1%, 55.6%, top 65.1%, 57.1% | layer RC check | **missed**, pending |
| Stage margins | synthesis 190, floorplan 150, placement 75, CTS 50, global route 25, detailed route 10 ps | lane +383.0, +371.1, +198.0, +59.7, +69.8, +55.0; top +315.2, +315.2, +120.5, +52.6, +46.7, +86.2; R15: lane +383.0, +371.1, +197.7, +51.3, +60.8, +43.2; top +318.2, +318.2, +121.7, +53.9, +44.1, +59.4 (hold -4.9 ps at FF, ECO stopped) | stage reports | met in R12; R15's top not closed |
| Flat clock skew (own target) | registers of both levels within 5% of the period, SRAMs on schedule | 56.2 ps at SS, 34.1 ps at FF; every SRAM on schedule | clock skew check | met |
| Cells | about 50,000 | 56,167 after synthesis of the frozen RTL (lane 7,261 four times, top 27,123) | sign-off size | 12% over the estimate |
| Sign-off | SIGNOFF PASS at every level | lane PASS (27), top PASS (29); R15: lane 27 passed, record check failed against R12's row (cell area +2.1% with the spares), top not run | sign-off | met in R12 |

## Release history

| Release | Commit | What changed | Signed off | How to rebuild |
| --- | --- | --- | --- | --- |
| 1.0 | e552f26 (built at bc8fec6, run R12) | First release: both levels at 800 MHz, hand-off views and notes | yes, SIGNOFF PASS at both levels, layer RC share pending | `git checkout e552f26`, link build/ to an empty folder, `make signoff`. It does not repeat exactly: optimize_mirroring in the tree stage varies from run to run, so a rebuild differs from R12's databases and may stop at the route stage on a marker (run R13); R12's databases were not kept |
| 1.1 | not released | Spare cells in both levels, mirror_cells in place of optimize_mirroring, marker repair, Liberty clock tree paths from the registers, reset check on the netlists, mutant proof, ECO shown on planted misses, base digest | no: the top does not close (run R15) | when released: clone its commit, link build/ to an empty folder, `make signoff`, which ends by comparing both final databases with runs/base |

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
bc8fec6, 25 min 46 s on commit ba0d281 on a machine running three flow builds beside it, and
12 min 21 s on commit 1ba14cf beside one.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | Testbench of ctb_top, the crossing assertions, and the project's models of the three SRAM macros |
| model/ | Python reference model, decoder and case generator |
| tests/ | Model tests, generated bench cases, tests of the own checks |
| constraints/ | SDC per level and mode |
| formal/ | Proof of the handshake data across clk_core and hclk, and of the lane mutant's equivalence |
| flow/ | Technology set-up and one script per flow stage |
| scripts/ | The project's own checks beside sign-off |
| signoff/ | Sign-off configurations, the specification's limits, and the pending misses |
| doc/ | Specification, interface description, integration notes, flow baseline, design review |
| runs/ | Run table, run records, pictures, report excerpts, and the base digests (runs/base, written by scripts/base_digest.py) |

## Make targets

| Target | What it builds |
| --- | --- |
| `make place` | Synthesis, floorplan and placement of both levels |
| `make gds` | Both levels to GDS |
| `make signoff` | From a clean build folder: every level to GDS, the hand-off views, the pictures, the sign-off runs of both levels (recorded, then with the release bars), the project's own checks and the base digest comparison |
| `make views-handoff` | The hand-off views of the top: GDS, LEF, Liberty at SS, TT and FF, netlists and SPEF of both levels per corner, stand-alone SDC per mode and corner with its check |
| `make pictures` | runs/final_ctb_top.png and runs/final_ctb_lane.png |
| `make ci` | The landing checks |
| `make checks CHECK_STAGE=final` | The project's own checks on the final levels |
| `make size-report` | The sizing that gave the top's fixed outline |
| `make base-digest` | Writes runs/base/LEVEL.base.gz from both final databases (at a release) |
| `make check-base-digest` | Compares both final databases with runs/base |
| `make check-mutant-proof` | Proves the lane's surviving sign-off mutant equivalent, and fails its two bad cases |
| `make eco-plant ECO_PLANT_SOURCE=BUILD` | Plants a setup and a hold miss in a copy of the lane's routed database and runs the ECO stage on it |
