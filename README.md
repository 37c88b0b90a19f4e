# Perovskite-CTB

Perovskite-CTB is the camera transmit bridge of a dual-sensor automotive serializer. It takes two
CSI-2 RAW12 sensor streams, codes every pixel losslessly in four coder lanes (median edge predictor,
172 contexts, length-limited Golomb-Rice codes), and sends the coded lines as VLAN-tagged IEEE 1722
AVTP frames on one 64-bit AXI4-Stream to a 25GBASE-T1 MAC. It is built for ASAP7 at 800 MHz, as two
levels: the coder lane `ctb_lane`, hardened once and placed four times, and the top `ctb_top` with
the unpackers, frame builders, frame arbiter, AHB-Lite registers and two frame queues.

![ctb_top final, cells coloured by unit, spare cells in black](runs/final_ctb_top.png)

The picture is the final top of release 1.1 (run R17, commit 3b0e9f6), drawn by flow/layout_map.py
from its final database: the four lane blocks along the north edge, the two frame queues in the east
column and the top's units in the south channel, each standard cell coloured by its unit, fill and
taps left out. Its 35 spare groups are the short black marks, 25 of them in the east third.
runs/final_ctb_top_eco.png is the ECO'd top of trial run R18 (release 1.2 in progress, scripts at
commit e584998), drawn the same way. runs/final_ctb_lane.png is the lane of R17, final, with its 7 groups, and
runs/route_ctb_top.png the routed top of run R15 (build A, commit 7fa61fa brought to f036d65).

## State

**Release 1.1 (run R17, commit 3b0e9f6) is the signed-off release: SIGNOFF PASS at ctb_lane and
ctb_top, with --record and with --release, from one unattended `make signoff` on a clean clone of its
commit (167 minutes); both final databases match the committed base digests. The layer RC share
target stays missed and pending, so `make signoff` ends with that one failed own check, as release
1.0's recipe did.** Release 1.0 (run R12, commit e552f26) is the release before it.

**Release 1.2 is in progress and not released.** It clears the image counters by a 32-bit register
write and reads ID 0x43544202 (doc/interface.rst, section 3.4), made as a metal-only change on
release 1.1's routed top: patches in eco/patches applied to a copy under build/eco, and the ECO stage
of eco/eco.mk (`make eco`), which rewires 16 spare cells, routes only the changed nets with every
other wire held, and builds the ECO'd top's views. Its trial, run R18 on a copy of R17's build
(runs/r18_eco_trial.rst, scripts at commit e584998), gives SIGNOFF PASS at ctb_top_eco with --record (30
checks, 20 min 41 s):
16 spares in six groups of the register file's region rewired, 130 pins moved, no instance added,
removed, resized or moved, base layers, pins, outline, clock tree and V5 to M9 unchanged, masks
changed M1 to M5 and VIA12 to VIA45. The ECO route converged in its 18th attempt, with 31 held nets
routed again beside the 35 changed ones. Setup +59.5 ps at SS and hold +5.0 ps at FF (1.1: +65.8,
+5.1); the clear reaches the 128 counter bits with +413.2 ps at SS and +116.3 ps of hold at FF; the
flat register skew stays 62.3 ps at SS; IR drop 0.425%, power 61.88 mW. The own checks pass on the
ECO'd top (utilization, SLVT, clock skew, flat timing +58.1/+5.0 ps, scan shift, four-state reset).
R18 is a trial: its route attempts were run by a shell loop
while the route's answers were still being written, and the release run of 1.2 (`make signoff`
from a clean clone, --release at every configuration) was not run, so release 1.2 is not signed off.

Release 1.1 carries spare-cell groups in both levels (specification, section 9.9), a flow that
repeats build for build, repair of DRC markers left by the detailed router, a second hold repair at
the top's global route on its input port nets, Liberty views whose clock tree paths are the
registers' insertion delay, the four-state reset check on the final netlists, the lane's surviving
mutant proven equivalent, the ECO stage shown repairing planted misses, and a base-layer digest of
both levels with its check (runs/base). Every stage of both levels met its margin: the lane's
detailed route +43.2 ps setup and +7.2 ps hold, the top's +64.2 ps and +5.1 ps, 0 DRC markers, and
the ECO stage had nothing to repair (runs/r17_release_1_1.rst). The top's hold miss of run R15
(-4.9 ps on scan_in[8] to the head of chain 8, a port net whose global-route estimate read 2.5
times its extracted delay) is closed by that repair (run R16: +6.6 ps on that path after detailed
route). Every database of the release run equals those of the builds before it at every stage
(lane: R15's build C; top: run R16 from floorplan to GDS).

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
check on both final netlists (R17's: 0 registers without reset); the ECO stage on planted misses (run
R14: -58.7 ps setup and -12.4 ps hold repaired to +50.9 and +9.6 ps, 0 markers); the cause of the
lane's setup fall from +89.5 to +52.7 ps (a hold buffer and an RVT gate on cw_ready to the output
FIFO's clock gates, decided by placement; R15 record, section 5); the top's hold on its long port
nets (run R16).

Open: the layer RC share (pending; R17: 55.6% to 76.1% against 90%, totals within 2.0%), so `make
signoff` ends with that one failed check, as at release 1.0; an ECO reroute on the routed top that
keeps the clock wires (on R15's routed top the ECO stage's reroute stopped twice on DRT-1231 at scan
enable pins, run R16; left to release 1.2, design review DR-24); one-sided estimates where the SRAMs
have typical-only views. The flat register skew meets its own 5% limit by 0.2 ps (62.3 ps at SS).
Release 1.2: the release run (make signoff from a clean clone, which also shows how many route
attempts a build from scratch takes), ctb_top_eco with --release, the ECO'd top's hand-off views,
and the integration notes' clock and port tables at the release's figures (still R12's).

The table gives each target of the requirements against the figures of release 1.1 (run R17, commit
3b0e9f6), with release 1.0's (run R12) where they differ (records in runs/, table in runs/index.rst,
sign-off figures in runs/signoff.csv).

| Target | Requirement | Measured (R17) | Source | State |
| --- | --- | --- | --- | --- |
| Core clock | 800 MHz at SS, 35 ps setup and 8 ps hold uncertainty | lane +43.2 ps setup (SS), +7.2 ps hold (FF); top +65.8 ps setup (SS), +5.1 ps hold (FF); flat +64.7 ps setup, +5.1 ps hold (R12: lane +52.7, +8.8; top +84.5, +5.6) | sign-off, flat timing check | met |
| Fabric clock | 200 MHz, asynchronous, 150 ps | crossings pass; exceptions end at synchronisers and proven handshake data (15 exceptions, 316 endpoints) | sign-off, exception check, crossing proof | met |
| Throughput | one pixel a cycle a lane (goal at least 1.95 a sensor) | 1.984 pixels a cycle a sensor | bench, gate-level runs | met on RTL and the netlists of both levels |
| Line-close latency | at most 20 cycles, MAC ready, other stream idle | 17 cycles on full-width lines; at most 18 on lines from a longest-code search (R12) | bench | met on RTL and the netlists of both levels |
| Context update | reaches the lane's next pixel in the following cycle | back-to-back images with one context on consecutive pixels decode exactly | bench | met |
| Modes | func, and scan shift at 100 MHz | both levels: setup and hold pass in both modes at SS, TT and FF | sign-off | met |
| Full scan and clock gating | all flops on 16 chains | 11,900 flops on 16 chains (1,123 in each lane on 2 chains, the rest at the top on 8), spare flops on none; shift simulation through all 16 chains of the final netlists, 0 mismatches | scan check | met |
| Port budgets | sensors 550 ps, gPTP 500 ps, MAC 600 ps, AHB-Lite 2.0 ns | at the registers' mean clock arrival; port skew 18.7 ps (top), 38.0 ps (lane) | sign-off | met |
| SLVT share | at most 28% of cells | 2.3% flat, 2.7% at the top | SLVT check | met |
| Utilization | 52%, 1.1 times as wide as tall | 52.2% flat with the spares (band 51.5% to 53.0%); die 255.2 by 232.2 um, 59,257 um2 (goal 58,400 to 59,600); lane box 67.2% (limit 70%) | utilization check, sign-off goals | met |
| Pin edges | sensors west, MAC east; AHB-Lite, time and scan south | all pins on their edges | floorplan check in CI | met |
| Signal layers | M1 to M7 | lane M2 to M5; top M2 to M7 | flow settings, sign-off routing | met |
| Static IR drop | 2% per rail (0.6% lane, 1.4% top) | lane 0.468%; top 0.370% (VDD), 0.425% (VSS) | sign-off | met (estimate: SRAM power from the requirement) |
| Layer RC | wire capacitance within 5%, 90% of nets over 20 um within 15% | totals +1.3% to +2.0% (met); share: lane 76.1% (placement), 55.6% (global route), top 64.8%, 56.8%; best of three attempts 85.4%, 83.6%, 81.6%, 76.7% (R11) | layer RC check | **missed**, pending |
| Stage margins | synthesis 190, floorplan 150, placement 75, CTS 50, global route 25, detailed route 10 ps | lane +383.0, +371.1, +197.7, +51.3, +60.8, +43.2; top +318.2, +318.2, +121.7, +53.9, +50.9, +64.2 | stage reports | met |
| Flat clock skew (own target) | registers of both levels within 5% of the period, SRAMs on schedule | 62.3 ps at SS (limit 62.5 ps), 37.1 ps at FF; every SRAM on schedule (R12: 56.2 ps at SS) | clock skew check | met, by 0.2 ps |
| Cells | about 50,000 | 56,167 after synthesis of the frozen RTL (lane 7,261 four times, top 27,123); 62,535 in the final stage reports, spares included (lane 7,793 four times, top 31,363) | sign-off size, stage reports | 12% over the estimate after synthesis |
| Sign-off | SIGNOFF PASS at every level | lane PASS (27 checks with --record, 28 with --release); top PASS (29 with --record, 30 with --release) | sign-off | met (R17) |

## Release history

| Release | Commit | What changed | Signed off | How to rebuild |
| --- | --- | --- | --- | --- |
| 1.0 | e552f26 (built at bc8fec6, run R12) | First release: both levels at 800 MHz, hand-off views and notes | yes, SIGNOFF PASS at both levels, layer RC share pending | `git checkout e552f26`, link build/ to an empty folder, `make signoff`. It does not repeat exactly: optimize_mirroring in the tree stage varies from run to run, so a rebuild differs from R12's databases and may stop at the route stage on a marker (run R13); R12's databases were not kept |
| 1.1 | 3b0e9f6 (run R17) | Spare cells in both levels, mirror_cells in place of optimize_mirroring, marker repair, a second hold repair on the top's input port nets at global route, Liberty clock tree paths from the registers, reset check on the netlists, mutant proof, ECO shown on planted misses, base digest of both levels | yes, SIGNOFF PASS at both levels with --record and --release, layer RC share pending | `git checkout 3b0e9f6`, link build/ to an empty folder under /var/cache, `make signoff` (about 170 minutes on 15 cores); it ends by comparing both final databases with runs/base, which R17 matched |
| 1.2 | not released | Image counters cleared by a 32-bit write and ID 0x43544202, as a metal-only change on 1.1's routed top (eco/) | no: trial run R18 only (ctb_top_eco with --record); release run not run | will be `make signoff` from a clean clone of the release commit: 1.1 first, then the ECO stage |

## Tools

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS is
signed off. It also needs Yosys with read_slang, OpenROAD and OpenSTA, SymbiYosys with Yices,
Verilator, Icarus Verilog, KLayout and Python 3 with pytest. The ASAP7 kit and its platform are read
where they are installed.

## Test command

    bash .ci/run

It installs pytest and runs `make -j 3 ci LANE_STAGE=place`: the model's tests, sign-off's function
checks (lock, design, bench, coverage and mutants) at both levels, sign-off's lock, design and bench
checks of release 1.2's patched copy (ctb_top_eco, after `make eco-src`), the flow through placement of both
levels with its landing checks and `signoff run --early` on each placed database (the top placed on
the placed lane's views, so its figures there are estimates), the project's own checks on
deliberately bad inputs, and the floorplan and scan target check. It took 13 min 37 s on commit
e584998 beside ECO route attempts, 16 min 39 s on commit 5020c08 on an otherwise idle machine, 15 min 33 s on commit ba96712 beside the release run of 1.1,
12 min 21 s on commit 1ba14cf beside one flow build, 25 min 46 s on commit ba0d281 beside three, and
15 min 48 s on commit bc8fec6.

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
| eco/ | Release 1.2: the patches to the frozen RTL, bench, model and specification (eco/patches), and the ECO stage's scripts (netlist reading, patch, route, route check, splice, final, timing, masks, skew change) |
| scripts/ | The project's own checks beside sign-off |
| signoff/ | Sign-off configurations, the specification's limits, and the pending misses |
| doc/ | Specification, interface description, integration notes, flow baseline, design review |
| runs/ | Run table, run records, pictures, report excerpts, and the base digests (runs/base, written by scripts/base_digest.py) |

## Make targets

| Target | What it builds |
| --- | --- |
| `make place` | Synthesis, floorplan and placement of both levels |
| `make gds` | Both levels to GDS |
| `make signoff` | From a clean build folder: every level to GDS, the hand-off views, the pictures, release 1.2's ECO stage with its views and timing, the base digest comparison, the sign-off runs of ctb_lane, ctb_top and ctb_top_eco (recorded, then with the release bars) and the project's own checks on each release's final top |
| `make eco-src` | Release 1.2's patched copy under build/eco/src (eco/patches applied in order) and its design description |
| `make eco-synth` | The patched RTL resynthesised by flow/synth.tcl (files.synth of ctb_top_eco) |
| `make eco` | The ECO stage on release 1.1's final top: base digest comparison, netlist reading, patch, ECO route with its check (one attempt a session), final database, extraction and GDS in build/ctb_top_eco |
| `make eco-views eco-timing eco-checks` | The ECO'd top's hand-off views (build/handoff_eco), slack before and after in both modes at every corner, and the own checks on it |
| `make views-handoff` | The hand-off views of the top: GDS, LEF, Liberty at SS, TT and FF, netlists and SPEF of both levels per corner, stand-alone SDC per mode and corner with its check |
| `make pictures` | runs/final_ctb_top.png and runs/final_ctb_lane.png |
| `make ci` | The landing checks |
| `make checks CHECK_STAGE=final` | The project's own checks on the final levels |
| `make size-report` | The sizing that gave the top's fixed outline |
| `make base-digest` | Writes runs/base/LEVEL.base.gz from both final databases (at a release) |
| `make check-base-digest` | Compares both final databases with runs/base |
| `make check-mutant-proof` | Proves the lane's surviving sign-off mutant equivalent, and fails its two bad cases |
| `make eco-plant ECO_PLANT_SOURCE=BUILD` | Plants a setup and a hold miss in a copy of the lane's routed database and runs the ECO stage on it |
