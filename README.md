# Perovskite-CTB

Perovskite-CTB is the camera transmit bridge of a dual-sensor automotive serializer. It takes two
CSI-2 RAW12 sensor streams, codes every pixel losslessly in four coder lanes (median edge predictor,
172 contexts, length-limited Golomb-Rice codes), and sends the coded lines as VLAN-tagged IEEE 1722
AVTP frames on one 64-bit AXI4-Stream to a 25GBASE-T1 MAC. It is built for ASAP7 at 800 MHz, as two
levels: the coder lane `ctb_lane`, hardened once and placed four times, and the top `ctb_top` with
the unpackers, frame builders, frame arbiter, AHB-Lite registers and two frame queues.

![ctb_top of release 1.2, final, cells coloured by unit, spare cells in black](runs/final_ctb_top_eco.png)

The picture is the final top of release 1.2 (run R19, commit 50cb412), the ECO'd top, drawn by
flow/layout_map.py from its final database: the four lane blocks along the north edge, the two frame
queues in the east column and the top's units in the south channel, each standard cell coloured by
its unit, fill and taps left out. Its 35 spare groups are the short black marks, 25 of them in the
east third; the 16 spares that release 1.2 rewired lie in six of the register file's groups. R19's
picture equals R18's byte for byte. runs/final_ctb_top.png is release 1.1's top (R17, and R19's
rebuild of it, byte-equal), runs/final_ctb_lane.png the lane of R17 and R19, final, with its 7
groups, and runs/route_ctb_top.png the routed top of run R15 (build A, commit 7fa61fa brought to
f036d65).

## State

**Release 1.2 (run R19, commit 50cb412) is the signed-off release: SIGNOFF PASS at ctb_lane,
ctb_top and ctb_top_eco, each with --record and with --release, from one unattended `make signoff` on
a clean clone of its commit (169 min 58 s). It rebuilt release 1.1 byte for byte (both final databases
match runs/base), then made release 1.2 from it in metal only. The layer RC share target stays
missed and pending, so `make signoff` ends with that one failed own check, as releases 1.0 and 1.1
did.** Release 1.1 (run R17, commit 3b0e9f6) is the release before it; ctb_top is its top, and
ctb_top_eco release 1.2's.

Release 1.2 clears the image counters by a 32-bit register write and reads ID 0x43544202
(doc/interface.rst, section 3.4). It is made on release 1.1's routed top: the patches in eco/patches
are applied to a copy under build/eco and resynthesised, and the ECO stage of eco/eco.mk (`make
eco`) rewires spare cells, routes only the changed nets with every other wire held, and builds the
ECO'd top's views. In R19 (runs/r19_release_1_2.rst):

- Patch: 16 spares in six groups of the register file's region rewired (4 OAI22, 8 INVx2, 2 OR4,
  1 AND4, 1 NOR2), 34 ties lifted, 130 pins moved, 35 nets changed; no instance added, removed,
  resized or moved.
- Route: 66 nets routed (35 changed, 31 held signal nets again), converged at the first attempt from
  the answers of trial run R18 (eco/route_seed.tcl); 0 markers. The ECO stage took 9 min 2 s from
  the base check to the GDS.
- [frozen] 13 of 13: base layers, pins, pin order, outline, clock tree and V5 to M9 unchanged, 64
  nets rerouted; masks changed M1 to M5 and VIA12 to VIA45, M6 and up unchanged.
- Timing: setup +59.5 ps at SS and hold +5.0 ps at FF (1.1: +65.8, +5.1); the clear reaches the 128
  counter bits with +413.2 ps at SS and +116.3 ps of hold at FF; the ID patch leaves read data bits
  0 and 1 +303.7 ps at SS (-100.3 ps).
- Flat register skew 62.3 ps at SS, unchanged (no register moved by more than 0.41 ps); IR drop
  0.425%, power 61.88 mW, port skew 18.7 ps.
- The bench checks the clear, the refused byte and halfword writes and the new ID at RTL and on the
  ECO'd netlist (bench 16 of 16, gatesim 24 of 24). The own checks pass on the ECO'd top
  (utilization 52.2%, SLVT 2.3%, clock skew, flat timing +58.1/+5.0 ps, scan shift, four-state
  reset).

R19's ECO'd database, GDS and routed DEF are byte-equal to those of R18, the trial whose route took
18 attempts while its answers were being written.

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
instead of +69.8 ps, and detailed route ended with that marker (a Short on M4 between net279 and a
pin of the register file). The flow now mirrors cells by its own procedure in name order, and the
route stage's repair took that marker away in one round. R12's databases were not kept, so release
1.0 can be rebuilt only approximately (section "Release history").

Closed since release 1.1: the image counters' clear and revision 0x02 of the ID (release 1.2); an
ECO reroute on the routed top that keeps the clock wires (design review DR-24 and DR-26: clock nets
held as special wiring with blockages beside them, R19); design review DR-23 to DR-27
(doc/design_review.rst, section 4); the ECO'd top's hand-off views (`make eco-views`,
build/handoff_eco; hand-off SDC check 0.008 ps over 3,852 figures); the integration notes' clock,
port and hand-off tables at R19's figures (scripts/integration_tables.py). Closed since release 1.0,
at release 1.1: the top Liberty views' clock tree paths, the lane's surviving mutant proven
equivalent (`make check-mutant-proof`), the four-state reset check on both final netlists, the ECO
stage on planted misses (run R14), the cause of the lane's setup fall from +89.5 to +52.7 ps (R15
record, section 5), and the top's hold on its long port nets (run R16).

Open: the layer RC share (pending; R17 and R19: 55.6% to 76.1% against 90%, totals within 2.0%), so
`make signoff` ends with that one failed check; one-sided estimates where the SRAMs have
typical-only views. The flat register skew meets its own 5% limit by 0.2 ps (62.3 ps at SS, before
and after the ECO). From no answers the ECO route converged at its third attempt with 38 nets routed
and the top's worst setup path untouched (+66.0 ps at SS; run R20, by a script of the loop's steps,
SIGNOFF PASS at ctb_top_eco without --record, 31 checks); release 1.2's seeded route reroutes 31
held nets, one of them the last net of that path (-6.3 ps). A later release may take the smaller
route (`make eco ECO_ROUTE_SEED=`). The spares inventory counts the 16 spares that release 1.2 used
as free (R19 record, section 4). Power and IR drop tables of the integration notes (section 7) keep
R12's figures.

The table gives each target of the requirements against the figures of release 1.2 (run R19, commit
50cb412; its lanes and release 1.1's top repeat R17's figures exactly), with release 1.0's (run R12)
where they differ (records in runs/, table in runs/index.rst, sign-off figures in runs/signoff.csv).

| Target | Requirement | Measured (R19) | Source | State |
| --- | --- | --- | --- | --- |
| Core clock | 800 MHz at SS, 35 ps setup and 8 ps hold uncertainty | lane +43.2 ps setup (SS), +7.2 ps hold (FF); release 1.2's top (ctb_top_eco) +59.5 ps setup (SS), +5.0 ps hold (FF), flat +58.1 ps, +5.0 ps; release 1.1's top +65.8 ps, +5.1 ps, flat +64.7 ps, +5.1 ps (R12: lane +52.7, +8.8; top +84.5, +5.6) | sign-off, flat timing check | met |
| Fabric clock | 200 MHz, asynchronous, 150 ps | crossings pass; exceptions end at synchronisers and proven handshake data (15 exceptions, 316 endpoints) | sign-off, exception check, crossing proof | met |
| Throughput | one pixel a cycle a lane (goal at least 1.95 a sensor, over the lines of an image) | 1.984 pixels a cycle a sensor over two back-to-back images of three 3,840-pixel lines, one context reinitialisation (92 cycles) included | bench (workload run), gate-level runs | met on RTL and the netlists of both levels |
| Line-close latency | at most 20 cycles, MAC ready, other stream idle | 17 cycles on full-width lines (workload run); at most 18 on lines from a longest-code search (close_boundary run on the frozen RTL) | bench | met on RTL and the netlists of both levels for lines of at least 64 pixels; shorter lines sent back to back exceed it (specification, section 8.3) |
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
| Cells | about 50,000 | 56,167 after synthesis of the frozen RTL (lane 7,261 four times, top 27,123), 56,141 for release 1.2's patched RTL (top 27,097); 62,535 in the final stage reports, spares included (lane 7,793 four times, top 31,363) | sign-off size, stage reports | 12% over the estimate after synthesis |
| Sign-off | SIGNOFF PASS at every level | ctb_lane PASS (27 checks with --record, 28 with --release); ctb_top PASS (29 with --record, 30 with --release); ctb_top_eco PASS (30 with --record, 31 with --release) | sign-off | met (R19) |

## Release history

| Release | Commit | What changed | Signed off | How to rebuild |
| --- | --- | --- | --- | --- |
| 1.0 | e552f26 (built at bc8fec6, run R12) | First release: both levels at 800 MHz, hand-off views and notes | yes, SIGNOFF PASS at both levels, layer RC share pending | `git checkout e552f26`, link build/ to an empty folder, `make signoff`. It does not repeat exactly: optimize_mirroring in the tree stage varies from run to run, so a rebuild differs from R12's databases and may stop at the route stage on a marker (run R13); R12's databases were not kept |
| 1.1 | 3b0e9f6 (run R17) | Spare cells in both levels, mirror_cells in place of optimize_mirroring, marker repair, a second hold repair on the top's input port nets at global route, Liberty clock tree paths from the registers, reset check on the netlists, mutant proof, ECO shown on planted misses, base digest of both levels | yes, SIGNOFF PASS at both levels with --record and --release, layer RC share pending | `git checkout 3b0e9f6`, link build/ to an empty folder under /var/cache, `make signoff` (about 170 minutes on 15 cores); it ends by comparing both final databases with runs/base, which R17 matched |
| 1.2 | 50cb412 (run R19) | Image counters cleared by a 32-bit aligned write and ID 0x43544202 (interface revision 0x02), as a metal-only change on 1.1's routed top: patches in eco/patches, ECO stage in eco/eco.mk, sign-off configuration ctb_top_eco | yes, SIGNOFF PASS at ctb_lane, ctb_top and ctb_top_eco with --record and --release, layer RC share pending | `git checkout 50cb412`, link build/ to an empty folder under /var/cache, `make signoff` (169 min 58 s in R19): it builds 1.1 and compares it with runs/base, then makes the ECO'd top in build/ctb_top_eco (hand-off files in build/handoff_eco) and signs off all three configurations |

## Tools

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS is
signed off. It also needs Yosys with read_slang, OpenROAD and OpenSTA, SymbiYosys with Yices,
Verilator, Icarus Verilog, KLayout and Python 3 with pytest. The ASAP7 kit and its platform are read
where they are installed.

## Test command

    bash .ci/run

It installs pytest and docutils and runs `make -j 3 ci LANE_STAGE=place`: the model's tests,
sign-off's function checks (lock, design, bench, coverage and mutants) at both levels, sign-off's
lock, design and bench checks of release 1.2's patched copy (ctb_top_eco, after `make eco-src`), the
flow through placement of both levels with its landing checks and `signoff run --early` on each
placed database (the top placed on the placed lane's views, so its figures there are estimates), the
project's own checks on deliberately bad inputs, and the floorplan and scan target check. It took 12
min 5 s on commit 043c081 beside an ECO route run, 16 min 4 s on commit d9366dd beside the release
run of 1.2, 13 min 37 s on commit e584998 beside ECO
route attempts, 16 min 39 s on commit 5020c08 on an otherwise idle machine, 15 min 33 s on commit
ba96712 beside the release run of 1.1, 12 min 21 s on commit 1ba14cf beside one flow build, 25 min
46 s on commit ba0d281 beside three, and 15 min 48 s on commit bc8fec6.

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
| scripts/ | The project's own checks beside sign-off, and the generator of the integration notes' clock, port and hand-off tables (integration_tables.py) |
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
| `make eco` | The ECO stage on release 1.1's final top: base digest comparison, netlist reading, patch, ECO route with its check (one attempt a session, the first from the answers in eco/route_seed.tcl; `ECO_ROUTE_SEED=` starts from none), final database, extraction and GDS in build/ctb_top_eco |
| `make integration-tables RUN=name` | After `make signoff`: the integration notes' clock, port and hand-off tables of the ECO'd top (build/eco/integration_tables.rst), with one flat timing session at TT and the sharp-edge sessions |
| `make eco-route-seed RUN=name` | Writes eco/route_seed.tcl, the first route attempt's answers, from the state of a converged ECO route in build/ctb_top_eco |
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
