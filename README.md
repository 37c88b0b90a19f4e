# Perovskite-CTB

Perovskite-CTB is the camera transmit bridge of a dual-sensor automotive serializer. It takes two
CSI-2 RAW12 sensor streams, codes every pixel losslessly in four coder lanes (median edge predictor,
172 contexts, length-limited Golomb-Rice codes), and sends the coded lines as VLAN-tagged IEEE 1722
AVTP frames on one 64-bit AXI4-Stream to a 25GBASE-T1 MAC. It is built for ASAP7 at 800 MHz, as two
levels: the coder lane `ctb_lane`, hardened once and placed four times, and the top `ctb_top` with
the unpackers, frame builders, frame arbiter, AHB-Lite registers and two frame queues.

![ctb_top of release 1.3, final, cells coloured by unit, spare cells in black](runs/final_ctb_top_eco.png)

The picture is the final top of release 1.3 (run R22, commit c7eb1a1), the ECO'd top, drawn by
flow/layout_map.py from its final database: the four lane blocks along the north edge, the two frame
queues in the east column and the top's units in the south channel, each standard cell coloured by
its unit, fill and taps left out. Its 35 spare groups are the short black marks, 25 of them in the
east third; the 18 spares that releases 1.2 and 1.3 rewired lie in six groups beside the register
file and the AHB bridge. runs/final_ctb_top.png is release 1.1's top (R17, and R22's rebuild of
it), runs/final_ctb_lane.png the lane of R17 and R22, final, with its 7 groups, and
runs/route_ctb_top.png the routed top of run R15 (build A, commit 7fa61fa brought to f036d65).

## State

**Release 1.3 (run R22, commit c7eb1a1) is the signed-off release: SIGNOFF PASS at ctb_lane,
ctb_top and ctb_top_eco, each with --record and with --release, from one unattended `make signoff` on
a clean clone of its commit (145 min 23 s). It rebuilt release 1.1 (both final databases match
runs/base), then made release 1.3 from it in metal only, with release 1.2's change and its own. The
layer RC share target stays missed and pending, so `make signoff` ends with that one failed own
check, as at releases 1.0 to 1.2.** Release 1.2 (run R19, commit 50cb412) is the release before it.
ctb_top is release 1.1's top, and ctb_top_eco release 1.3's.

Release 1.3 holds ahb_readyout at 1 and ahb_resp at 0 in every cycle of the hclk reset (interface
description, section 4.2, IF-RS-02), which releases 1.1 and 1.2 broke for two cycles after an
address phase taken during that reset. An address phase taken while the bridge is in reset ends
with OKAY at the next edge and has no effect; one taken at the edge at which the bridge leaves
reset is held and served (specification, sections 7 and 15). The bridge learns that edge from its
synchronised reset in the cycle after it, so no synchroniser stage but the last is read. Release
1.3 also puts the stage margin check into `make signoff` and CI (scripts/stage_margins.py). It is
made on release 1.1's routed top like release 1.2: the patches in eco/patches (10 to 40 for 1.2, 50
to 70 for 1.3) are applied to a copy under build/eco and resynthesised, and the ECO stage of
eco/eco.mk rewires spare cells and routes only the changed nets with every other wire held. In R22
(runs/r22_release_1_3.rst):

- Patch: 18 spares in six groups (release 1.2's 16, and a NOR2 and an INVx2 in group 00 that take
  over the bridge's hold and its inverse); early_second, left without function, takes a tie-low
  net as its next state; 39 nets changed; no instance added, removed, resized or moved.
- Route: 70 nets routed (39 changed, 31 held signal nets again), converged at the second attempt
  from the answers in eco/route_seed.tcl; 0 markers.
- [frozen] 13 of 13: base layers, pins, pin order, outline, clock tree and V5 to M9 unchanged,
  69 nets rerouted; masks changed M1 to M5 and VIA12 to VIA45 against release 1.1, and the
  same masks against release 1.2 (6 nets with changed connections, 33 with changed wiring).
- Timing: setup +59.5 ps at SS and hold +5.0 ps at FF (1.2: +59.5, +5.0); the bridge's
  paths through the two spares +2,420.7 ps setup at SS and +101.7 ps hold at FF, and to
  ahb_readyout +85.4 ps of hold at FF (eco/bridge_timing.tcl).
- The bench checks the reset behaviour at RTL and on the ECO'd netlist (bench 16 of 16, gatesim 24
  of 24): a write presented at each of edges 5 to 16 of a 30-cycle hclk reset, with ahb_readyout 1
  and ahb_resp 0 in every cycle of the reset (it fails 12 times on release 1.2's RTL), and writes at
  the first and the second edge after hresetn rises. The crossing proof now runs on the patched RTL.
- Own checks on the ECO'd top: utilization 52.2%, SLVT 2.3%, clock skew 62.3 ps at SS, flat timing
  +57.9/+5.0 ps, scan shift, four-state reset 0 of 1,358 registers without reset, crossing proof and
  bench, stage margin of the final stage.

R22's patched DEF, routed DEF, ECO'd final database and netlist are byte-equal to those of the trial
R21, and its rebuild of release 1.1 to R21's build of commit 2017a67.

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

Closed since release 1.2, at release 1.3: ahb_readyout and ahb_resp during the hclk reset (design
review DR-28, doc/design_review.rst, section 5; R22); the stage margin check that the specification
lists (DR-29: scripts/stage_margins.py in `make signoff`, eco-checks and CI, with tests on written
bad inputs; 12 of 12 stages met in R22, the ECO'd top's final stage too); the crossing proof on the
patched RTL of the ECO'd top; the documents' line-close bound and stage table, the arbiter's
decision time, the ERROR window after the clk_core reset, the code table, the neighbour past the
end of row y-2, the line number field, the wait bound, the first access after hresetn and the
context reinitialisation time at the ports (specification, interface description and integration
notes); the integration notes' tables at release 1.3's figures. Closed since release 1.1, at release
1.2: the image counters' clear and revision 0x02 of the ID; an ECO reroute on the routed top that
keeps the clock wires (DR-24, DR-26); DR-23 to DR-27; the ECO'd top's hand-off views. Closed since
release 1.0, at release 1.1: the top Liberty views' clock tree paths, the lane's surviving mutant
proven equivalent (`make check-mutant-proof`), the four-state reset check on both final netlists,
the ECO stage on planted misses (run R14), the cause of the lane's setup fall from +89.5 to +52.7 ps
(R15 record, section 5), and the top's hold on its long port nets (run R16).

Open:
- The layer RC share (pending; R22: 55.6% to 76.1% against 90%, totals within 2.0%), so `make signoff`
  ends with that one failed check.
- The requirement's line-close bound of 20 cycles is met for lines of at least 64 pixels and not
  for shorter lines sent back to back, since each line needs a frame of 7 + n0 + n1 beats
  (specification, section 8.3). No committed bench run drives such lines; a bench run outside the
  repository's runs saw up to 95 cycles at 2 pixels a line.
- The flat register skew meets its own 5% limit by 0.2 ps (62.3 ps at SS), and the lane's clock
  tree stage its 50 ps margin by 1.3 ps (+51.3 ps).
- The ECO'd top keeps cells without function: early_second (its next state on a tie-low net), its
  old next-state NOR2 and the two gates whose outputs the 1.3 patch left open; a metal-only change
  cannot remove them.
- The ECO route starts from R18's answers (eco/route_seed.tcl) and reroutes 31 held nets; from no
  answers 1.2's change routed with 38 nets and +66.0 ps at SS (run R20). A later release may take
  the smaller route (`make eco ECO_ROUTE_SEED=`).
- The spares inventory counts the 18 spares that releases 1.2 and 1.3 used as free
  (scripts/spare_inventory.py finds spares by name).
- One-sided estimates where the SRAMs have typical-only views; the integration notes' power and IR
  drop tables (section 7) keep R12's figures.

The table gives each target of the requirements against the figures of release 1.3 (run R22, commit
c7eb1a1; its lanes and release 1.1's top repeat the figures of R17 and R19 exactly), with release
1.0's (run R12) where they differ (records in runs/, table in runs/index.rst, sign-off figures in
runs/signoff.csv).

| Target | Requirement | Measured (R22) | Source | State |
| --- | --- | --- | --- | --- |
| Core clock | 800 MHz at SS, 35 ps setup and 8 ps hold uncertainty | lane +43.2 ps setup (SS), +7.2 ps hold (FF); release 1.3's top (ctb_top_eco) +59.5 ps setup (SS), +5.0 ps hold (FF), flat +57.9 ps, +5.0 ps; release 1.1's top +65.8 ps, +5.1 ps, flat +64.7 ps, +5.1 ps (R12: lane +52.7, +8.8; top +84.5, +5.6) | sign-off, flat timing check | met |
| Fabric clock | 200 MHz, asynchronous, 150 ps | crossings pass; exceptions end at synchronisers and proven handshake data (15 exceptions, 316 endpoints); crossing proof on the frozen and on the patched RTL; ahb_readyout 1 and ahb_resp 0 in every cycle of the hclk reset (bench, 336 of 336 cycles) | sign-off, exception check, crossing proof, bench | met |
| Throughput | one pixel a cycle a lane (goal at least 1.95 a sensor, over the lines of an image) | 1.984 pixels a cycle a sensor over two back-to-back images of three 3,840-pixel lines, one context reinitialisation (92 cycles) included | bench (workload run), gate-level runs | met on RTL and the netlists of both levels |
| Line-close latency | at most 20 cycles, MAC ready, other stream idle | 17 cycles on full-width lines (workload run); at most 18 on lines from a longest-code search (close_boundary run on the frozen RTL) | bench | met on RTL and the netlists of both levels for lines of at least 64 pixels; **not met** for shorter lines sent back to back (specification, section 8.3; open) |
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
| Stage margins | synthesis 190, floorplan 150, placement 75, CTS 50, global route 25, detailed route 10 ps | lane +383.0, +371.1, +197.7, +51.3, +60.8, +43.2; top +318.2, +318.2, +121.7, +53.9, +50.9, +64.2; ECO'd top's final stage +59.8 (margin 0) | stage margin check (scripts/stage_margins.py) in make signoff, and through placement in CI | met, 12 of 12 and the ECO'd top's final stage; least headroom +1.3 ps (lane clock tree) |
| Flat clock skew (own target) | registers of both levels within 5% of the period, SRAMs on schedule | 62.3 ps at SS (limit 62.5 ps), 37.1 ps at FF; every SRAM on schedule (R12: 56.2 ps at SS) | clock skew check | met, by 0.2 ps |
| Cells | about 50,000 | 56,167 after synthesis of the frozen RTL (lane 7,261 four times, top 27,123), 56,142 for release 1.3's patched RTL (top 27,098); 62,535 in the final stage reports, spares included (lane 7,793 four times, top 31,363) | sign-off size, stage reports | 12% over the estimate after synthesis |
| Sign-off | SIGNOFF PASS at every level | ctb_lane PASS (27 checks with --record, 28 with --release); ctb_top PASS (29 with --record, 30 with --release); ctb_top_eco PASS (30 with --record, 31 with --release) | sign-off | met (R22) |

## Release history

| Release | Commit | What changed | Signed off | How to rebuild |
| --- | --- | --- | --- | --- |
| 1.0 | e552f26 (built at bc8fec6, run R12) | First release: both levels at 800 MHz, hand-off views and notes | yes, SIGNOFF PASS at both levels, layer RC share pending | `git checkout e552f26`, link build/ to an empty folder, `make signoff`. It does not repeat exactly: optimize_mirroring in the tree stage varies from run to run, so a rebuild differs from R12's databases and may stop at the route stage on a marker (run R13); R12's databases were not kept |
| 1.1 | 3b0e9f6 (run R17) | Spare cells in both levels, mirror_cells in place of optimize_mirroring, marker repair, a second hold repair on the top's input port nets at global route, Liberty clock tree paths from the registers, reset check on the netlists, mutant proof, ECO shown on planted misses, base digest of both levels | yes, SIGNOFF PASS at both levels with --record and --release, layer RC share pending | `git checkout 3b0e9f6`, link build/ to an empty folder under /var/cache, `make signoff` (about 170 minutes on 15 cores); it ends by comparing both final databases with runs/base, which R17 matched |
| 1.2 | 50cb412 (run R19) | Image counters cleared by a 32-bit aligned write and ID 0x43544202 (interface revision 0x02), as a metal-only change on 1.1's routed top: patches in eco/patches, ECO stage in eco/eco.mk, sign-off configuration ctb_top_eco | yes, SIGNOFF PASS at ctb_lane, ctb_top and ctb_top_eco with --record and --release, layer RC share pending | `git checkout 50cb412`, link build/ to an empty folder under /var/cache, `make signoff` (169 min 58 s in R19): it builds 1.1 and compares it with runs/base, then makes the ECO'd top in build/ctb_top_eco (hand-off files in build/handoff_eco) and signs off all three configurations |
| 1.3 | c7eb1a1 (run R22) | ahb_readyout 1 and ahb_resp 0 in every cycle of the hclk reset (IF-RS-02), with release 1.2's change, as a metal-only change on 1.1's routed top (patches 50 to 70, two more spares, early_second's next state tied low); the stage margin check in make signoff and CI | yes, SIGNOFF PASS at ctb_lane, ctb_top and ctb_top_eco with --record and --release, layer RC share pending | `git checkout c7eb1a1`, link build/ to an empty folder under /var/cache, `make signoff` (145 min 23 s in R22): as for 1.2, with the ECO'd top of release 1.3 in build/ctb_top_eco |

## Tools

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS is
signed off. It also needs Yosys with read_slang, OpenROAD and OpenSTA, SymbiYosys with Yices,
Verilator, Icarus Verilog, KLayout and Python 3 with pytest. The ASAP7 kit and its platform are read
where they are installed.

## Test command

    bash .ci/run

It installs pytest and docutils and runs `make -j 3 ci LANE_STAGE=place`: the model's tests,
sign-off's function checks (lock, design, bench, coverage and mutants) at both levels, sign-off's
lock, design and bench checks of the current release's patched copy (ctb_top_eco, after `make
eco-src`), the flow through placement of both levels with its landing checks and `signoff run
--early` on each placed database (the top placed on the placed lane's views, so its figures there
are estimates), the stage margins of both levels through placement, the project's own checks on
deliberately bad inputs, and the floorplan and scan target check. It took 9 min 1 s on commit
7bef5bb on an otherwise idle machine, 11 min 50 s on commit c7eb1a1 beside the release run of 1.3
and a trial ECO route, 12 min 5 s on commit 043c081 beside an
ECO route run, 16 min 4 s on commit d9366dd beside the release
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
| eco/ | Releases 1.2 and 1.3: the patches to the frozen RTL, bench, model and specification (eco/patches, 10 to 40 for 1.2 and 50 to 70 for 1.3), and the ECO stage's scripts (netlist reading, patch, route, route check, splice, final, timing, masks, skew change, the bridge paths' timing) |
| scripts/ | The project's own checks beside sign-off, and the generator of the integration notes' clock, port and hand-off tables (integration_tables.py) |
| signoff/ | Sign-off configurations, the specification's limits, and the pending misses |
| doc/ | Specification, interface description, integration notes, flow baseline, design review |
| runs/ | Run table, run records, pictures, report excerpts, and the base digests (runs/base, written by scripts/base_digest.py) |

## Make targets

| Target | What it builds |
| --- | --- |
| `make place` | Synthesis, floorplan and placement of both levels |
| `make gds` | Both levels to GDS |
| `make signoff` | From a clean build folder: every level to GDS, the hand-off views, the pictures, the current release's ECO stage with its views and timing, the base digest comparison, the sign-off runs of ctb_lane, ctb_top and ctb_top_eco (recorded, then with the release bars) and the project's own checks on release 1.1's final levels and on the ECO'd top, the stage margins among them |
| `make eco-src` | The current release's patched copy under build/eco/src (eco/patches applied in order) and its design description |
| `make eco-synth` | The patched RTL resynthesised by flow/synth.tcl (files.synth of ctb_top_eco) |
| `make eco` | The ECO stage on release 1.1's final top: base digest comparison, netlist reading, patch, ECO route with its check (one attempt a session, the first from the answers in eco/route_seed.tcl; `ECO_ROUTE_SEED=` starts from none), final database, extraction and GDS in build/ctb_top_eco |
| `make integration-tables RUN=name` | After `make signoff`: the integration notes' clock, port and hand-off tables of the ECO'd top (build/eco/integration_tables.rst), with one flat timing session at TT and the sharp-edge sessions |
| `make eco-route-seed RUN=name` | Writes eco/route_seed.tcl, the first route attempt's answers, from the state of a converged ECO route in build/ctb_top_eco |
| `make eco-views eco-timing eco-checks` | The ECO'd top's hand-off views (build/handoff_eco), slack before and after in both modes at every corner, and the own checks on it (the crossing proof on the patched RTL and the final stage's margin among them) |
| `make views-handoff` | The hand-off views of the top: GDS, LEF, Liberty at SS, TT and FF, netlists and SPEF of both levels per corner, stand-alone SDC per mode and corner with its check |
| `make pictures` | runs/final_ctb_top.png and runs/final_ctb_lane.png |
| `make ci` | The landing checks |
| `make checks CHECK_STAGE=final` | The project's own checks on the final levels, the stage margins of every stage from synthesis to detailed route among them (`make check-stage-margins CHECK_STAGE=place` checks the stages up to placement) |
| `make size-report` | The sizing that gave the top's fixed outline |
| `make base-digest` | Writes runs/base/LEVEL.base.gz from both final databases (at a release) |
| `make check-base-digest` | Compares both final databases with runs/base |
| `make check-mutant-proof` | Proves the lane's surviving sign-off mutant equivalent, and fails its two bad cases |
| `make eco-plant ECO_PLANT_SOURCE=BUILD` | Plants a setup and a hold miss in a copy of the lane's routed database and runs the ECO stage on it |
