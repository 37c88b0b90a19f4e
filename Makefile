# ---------------------------------------------------------------------------
# Makefile : Perovskite-CTB implementation flow
# ---------------------------------------------------------------------------
# Each stage reruns when the content of one of its inputs changes. Its stamp holds a hash of the
# inputs and is rewritten only when that hash changes.

SHELL      := /bin/bash
PYTHON     := python3
OPENROAD   := openroad -no_init -no_splash -exit
YOSYS      := yosys -q -c
STAMP      := $(PYTHON) flow/stamp.py
B          := build
LEVELS     := ctb_lane ctb_top
CORNERS    := SS TT FF

RTL        := $(sort $(wildcard rtl/*.sv))
COMMON     := flow/settings.tcl $(B)/tech/tech.tcl
OPEN       := flow/open.tcl flow/layer_rc.tcl $(B)/tech/layer_rc.tcl $(COMMON)
LANE_VIEWS := $(B)/ctb_lane/views/ctb_lane.lef $(foreach corner,$(CORNERS),$(B)/ctb_lane/views/ctb_lane_$(corner).lib \
              $(B)/ctb_lane/views/ctb_lane_$(corner).clock.tcl)

# Run one tool with its log; on a failure the log's end is shown
run = mkdir -p $(dir $(2)) && { $(1) > $(2) 2>&1 || { tail -40 $(2); echo "FAILED: see $(2)"; exit 1; }; }

.PHONY: all tech synth floorplan place cts grt route eco final gds views views-handoff size-report pictures signoff ci-flow ci-check \
        checks-final eco-plant \
        early clean-flow FORCE
.SECONDARY:

all: gds

# ===========================================================================
# Technology set-up
# ===========================================================================
tech: $(B)/tech/tech.tcl

$(B)/tech/setup.stamp: FORCE
	@$(STAMP) $@ flow/techsetup.py PLATFORM=/opt/orfs/flow/platforms/asap7

$(B)/tech/tech.tcl $(B)/tech/layer_rc.tcl $(B)/tech/tracks.tcl &: $(B)/tech/setup.stamp
	$(PYTHON) flow/techsetup.py --out $(B)/tech

# ===========================================================================
# Synthesis
# ===========================================================================
synth: $(foreach level,$(LEVELS),$(B)/$(level)/synth.v)

$(B)/%/synth.stamp: FORCE | $(B)/tech/tech.tcl
	@$(STAMP) $@ $(RTL) flow/synth.tcl flow/cell_report.py $(COMMON) LEVEL=$*

$(B)/%/synth.v: $(B)/%/synth.stamp
	$(call run,LEVEL=$* $(YOSYS) flow/synth.tcl,$(B)/$*/synth.log)
	@mkdir -p $(B)/$*/reports
	$(PYTHON) flow/cell_report.py $(B)/$*/synth.stat.json --top $* --flat $(B)/$*/synth.flat.json \
	  --json $(B)/$*/synth.cells.json \
	  --macros fakeram7_2048x39 fakeregfile_128x64 fakeram7_256x256 ctb_lane | tee $(B)/$*/reports/synth.cells.txt

# Timing of the netlist; the top's needs the lane's views
$(B)/%/synth_report.stamp: FORCE | $(B)/%/synth.v
	@$(STAMP) $@ $(B)/$*/synth.v flow/synth_report.tcl $(OPEN) constraints/$*.func.sdc \
	  $(if $(filter ctb_top,$*),$(LANE_VIEWS)) LEVEL=$*

$(B)/ctb_top/synth_report.stamp: | $(LANE_VIEWS)

$(B)/%/reports/synth.txt: $(B)/%/synth_report.stamp
	$(call run,LEVEL=$* $(OPENROAD) flow/synth_report.tcl,$(B)/$*/synth_report.log)
	@grep "^stage" $(B)/$*/synth_report.log

# ===========================================================================
# Floorplan and placement
# ===========================================================================
floorplan: $(foreach level,$(LEVELS),$(B)/$(level)/floorplan.odb)
place: $(foreach level,$(LEVELS),$(B)/$(level)/place.odb) $(B)/ctb_top/reports/utilization.txt

$(B)/%/floorplan.stamp: FORCE | $(B)/%/synth.v $(B)/%/reports/synth.txt
	@$(STAMP) $@ $(B)/$*/synth.v flow/floorplan.tcl flow/scan.tcl $(wildcard flow/$*/*.tcl) $(OPEN) \
	  constraints/$*.func.sdc $(if $(filter ctb_top,$*),$(LANE_VIEWS)) LEVEL=$*

$(B)/ctb_top/floorplan.stamp: | $(LANE_VIEWS)

# The top's outline is fixed in flow/settings.tcl since the RTL freeze. This target shows the sizing
# that gave it, from the placed lane and the top's netlist.
size-report: $(B)/ctb_lane/place.odb $(B)/ctb_top/synth.v
	$(PYTHON) flow/size_top.py --lane-place $(B)/ctb_lane/reports/place.txt --lane-synth $(B)/ctb_lane/synth.stat.json \
	  --top-synth $(B)/ctb_top/synth.stat.json --out $(B)/ctb_top/size.tcl
	@cat $(B)/ctb_top/size.tcl

$(B)/%/floorplan.odb: $(B)/%/floorplan.stamp
	$(call run,LEVEL=$* $(OPENROAD) flow/floorplan.tcl,$(B)/$*/floorplan.log)
	@grep "^stage" $(B)/$*/floorplan.log

$(B)/%/place.stamp: FORCE | $(B)/%/floorplan.odb
	@$(STAMP) $@ $(B)/$*/floorplan.odb flow/place.tcl flow/scan.tcl flow/spares.tcl $(wildcard flow/$*/*.tcl) \
	  $(OPEN) constraints/$*.func.sdc LEVEL=$*

$(B)/%/place.odb: $(B)/%/place.stamp
	$(call run,LEVEL=$* $(OPENROAD) flow/place.tcl,$(B)/$*/place.log)
	@grep "^stage\|^vt_cap\|^scan_stitch\|^spares" $(B)/$*/place.log
	$(PYTHON) flow/picture.py $(B)/$*/reports/place.shapes $(B)/$*/place.png --width 300

# Flat utilization of both placed levels
$(B)/ctb_top/reports/utilization.txt: $(B)/ctb_lane/place.odb $(B)/ctb_top/place.odb flow/utilization.py
	$(PYTHON) flow/utilization.py $(B)/ctb_lane/reports/place.txt $(B)/ctb_top/reports/place.txt | tee $@

# ===========================================================================
# Clock tree and routing
# ===========================================================================
# Each stage opens the previous stage's database; the top's stages also read the lane's views.
cts:   $(foreach level,$(LEVELS),$(B)/$(level)/cts.odb)
grt:   $(foreach level,$(LEVELS),$(B)/$(level)/grt.odb)
route: $(foreach level,$(LEVELS),$(B)/$(level)/route.odb)
eco:   $(foreach level,$(LEVELS),$(B)/$(level)/eco.odb)
final: $(foreach level,$(LEVELS),$(B)/$(level)/final.odb)
gds:   $(foreach level,$(LEVELS),$(B)/$(level)/final.gds)

# The top's tree has a trunk of its own for the lanes
cts_script = $(if $(filter ctb_top,$(1)),flow/cts_top.tcl,flow/cts.tcl)

$(B)/%/cts.stamp: FORCE | $(B)/%/place.odb
	@$(STAMP) $@ $(B)/$*/place.odb $(call cts_script,$*) flow/cts_finish.tcl $(OPEN) constraints/$*.func.sdc LEVEL=$*

$(B)/%/cts.odb: $(B)/%/cts.stamp
	$(call run,LEVEL=$* $(OPENROAD) $(call cts_script,$*),$(B)/$*/cts.log)
	@grep "^stage\|^cts:\|^vt_cap" $(B)/$*/cts.log

$(B)/%/grt.stamp: FORCE | $(B)/%/cts.odb
	@$(STAMP) $@ $(B)/$*/cts.odb flow/grt.tcl $(OPEN) constraints/$*.func.sdc LEVEL=$*

$(B)/%/grt.odb: $(B)/%/grt.stamp
	$(call run,LEVEL=$* $(OPENROAD) flow/grt.tcl,$(B)/$*/grt.log)
	@grep "^stage\|^grt:\|^vt_cap" $(B)/$*/grt.log
	$(call run,LEVEL=$* QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash flow/congestion.tcl,$(B)/$*/congestion.log)
	$(PYTHON) flow/picture.py $(B)/$*/reports/grt.shapes $(B)/$*/grt.png --width 300 \
	  --heat $(B)/$*/reports/grt.congestion.csv

$(B)/%/route.stamp: FORCE | $(B)/%/grt.odb
	@$(STAMP) $@ $(B)/$*/grt.odb flow/drt.tcl flow/route_repair.tcl $(OPEN) constraints/$*.func.sdc LEVEL=$*

$(B)/%/route.odb: $(B)/%/route.stamp
	$(call run,LEVEL=$* $(OPENROAD) flow/drt.tcl,$(B)/$*/route.log)
	@grep "^stage\|^route:" $(B)/$*/route.log

$(B)/%/eco.stamp: FORCE | $(B)/%/route.odb
	@$(STAMP) $@ $(B)/$*/route.odb $(B)/$*/route.spef flow/eco.tcl flow/route_repair.tcl $(OPEN) constraints/$*.func.sdc LEVEL=$*

$(B)/%/eco.odb: $(B)/%/eco.stamp
	$(call run,LEVEL=$* $(OPENROAD) flow/eco.tcl,$(B)/$*/eco.log)
	@grep "^stage\|^eco:" $(B)/$*/eco.log

$(B)/%/final.stamp: FORCE | $(B)/%/eco.odb
	@$(STAMP) $@ $(B)/$*/eco.odb flow/final.tcl $(OPEN) constraints/$*.func.sdc LEVEL=$*

# The DEF and netlist are written with the database and stand behind it; as targets of their own in one
# pattern rule, make remade the lane's final stage on every run that also asked for its views
$(B)/%/final.odb: $(B)/%/final.stamp
	$(call run,LEVEL=$* $(OPENROAD) flow/final.tcl,$(B)/$*/final.log)
	@grep "^stage" $(B)/$*/final.log

# ===========================================================================
# Layout
# ===========================================================================
# Streamed from the DEF by KLayout with the platform's layer map. The SRAMs have no layout and
# stay empty cells; at the top each lane cell takes the lane's own GDS.
KLAYOUT_PYTHON := $(or $(PYTHON_EXE),python3)
STREAM = $(KLAYOUT_PYTHON) flow/stream.py --tech $(B)/tech/tech.json \
  --lyt /opt/orfs/flow/platforms/asap7/KLayout/asap7.lyt --lyp /opt/orfs/flow/platforms/asap7/KLayout/asap7.lyp \
  --allow-empty 'fake.*'

$(B)/ctb_lane/final.gds: $(B)/ctb_lane/final.odb flow/stream.py
	$(call run,$(STREAM) --def $(B)/ctb_lane/final.def --top ctb_lane --macros fakeram7_2048x39 fakeregfile_128x64 \
	  --out $@ --png $(B)/ctb_lane/final.png --png-width 200,$(B)/ctb_lane/stream.log)
	@grep "^stream:" $(B)/ctb_lane/stream.log

$(B)/ctb_top/final.gds: $(B)/ctb_top/final.odb $(B)/ctb_lane/final.gds $(LANE_VIEWS) flow/stream.py
	$(call run,$(STREAM) --def $(B)/ctb_top/final.def --top ctb_top --macros fakeram7_256x256 \
	  --block ctb_lane $(B)/ctb_lane/views/ctb_lane.lef $(B)/ctb_lane/final.gds \
	  --out $@ --png $(B)/ctb_top/final.png --png-width 500,$(B)/ctb_top/stream.log)
	@grep "^stream:" $(B)/ctb_top/stream.log

# ===========================================================================
# Pictures
# ===========================================================================
# Unit maps of the routed levels for the README and the run records
pictures: runs/final_ctb_lane.png runs/final_ctb_top.png

runs/final_%.png: $(B)/%/final.odb flow/layout_map.py
	$(call run,$(OPENROAD) -python flow/layout_map.py $(B)/$*/final.odb $@,$(B)/$*/layout_map.log)
	@grep "^layout_map:" $(B)/$*/layout_map.log

# ===========================================================================
# Lane views for the top
# ===========================================================================
# From the routed lane with its extraction, one corner a session. The landing run takes them from the
# placed lane instead (LANE_STAGE=place), so that the top is placed within minutes; figures that rest
# on such views are estimates.
LANE_STAGE ?= final
LANE_SPEF   = $(if $(filter final,$(LANE_STAGE)),$(foreach corner,$(CORNERS),$(B)/ctb_lane/final.$(corner).spef))

views: $(LANE_VIEWS)

$(B)/ctb_lane/views.stamp: FORCE | $(B)/ctb_lane/$(LANE_STAGE).odb
	@$(STAMP) $@ $(B)/ctb_lane/$(LANE_STAGE).odb $(LANE_SPEF) \
	  flow/views.tcl $(OPEN) constraints/ctb_lane.func.sdc

$(LANE_VIEWS) &: $(B)/ctb_lane/views.stamp
	for corner in $(CORNERS); do \
	  $(call run,LEVEL=ctb_lane CORNER=$$corner SOURCE=$(B)/ctb_lane/$(LANE_STAGE).odb VIEWS=$(B)/ctb_lane/views $(OPENROAD) flow/views.tcl,$(B)/ctb_lane/views_$$corner.log); \
	done

# ===========================================================================
# Hand-off views
# ===========================================================================
# The delivered block: layout, abstract, timing views at SS, TT and FF, netlists of both levels,
# parasitics of both levels per corner, and stand-alone constraints of each mode and corner, checked
# by timing them alone
HANDOFF := $(B)/handoff
MODES   := func shift

views-handoff: $(B)/ctb_top/final.gds $(B)/ctb_lane/final.gds $(LANE_VIEWS)
	mkdir -p $(HANDOFF)
	for corner in $(CORNERS); do \
	  $(call run,LEVEL=ctb_top CORNER=$$corner SOURCE=$(B)/ctb_top/final.odb VIEWS=$(HANDOFF) $(OPENROAD) flow/views.tcl,$(HANDOFF)/views_$$corner.log); \
	  for level in $(LEVELS); do cp $(B)/$$level/final.$$corner.spef $(HANDOFF)/$$level.$$corner.spef; done; \
	done
	cp $(B)/ctb_top/final.gds $(HANDOFF)/ctb_top.gds
	for level in $(LEVELS); do cp $(B)/$$level/final.v $(HANDOFF)/$$level.v; done
	rm -f $(HANDOFF)/ctb_top.*.sdc
	for mode in $(MODES); do \
	  for corner in $(CORNERS); do \
	    $(call run,MODE=$$mode CORNER=$$corner HANDOFF=$(HANDOFF) $(OPENROAD) flow/handoff_sdc.tcl,$(HANDOFF)/sdc_$$mode.$$corner.log); \
	  done; \
	done
	HANDOFF=$(HANDOFF) CHECK_OUT=$(B)/checks/handoff_sdc sta -no_init -no_splash -exit scripts/handoff_sdc_check.tcl
	ls -l $(HANDOFF)

# ===========================================================================
# ECO on planted misses
# ===========================================================================
# A copy of the lane's routed database with a setup and a hold miss planted (scripts/eco_plant.tcl),
# then the ECO stage as make runs it, in a work folder of its own
ECO_PLANT_SOURCE  ?= $(B)
ECO_PLANT_WORK    ?= $(B)/eco_plant
ECO_PLANT_THREADS ?=

eco-plant: $(ECO_PLANT_SOURCE)/ctb_lane/route.odb scripts/eco_plant.tcl scripts/eco_plant.sh
	rm -rf $(ECO_PLANT_WORK)
	THREADS=$(ECO_PLANT_THREADS) scripts/eco_plant.sh $(ECO_PLANT_SOURCE) $(ECO_PLANT_WORK) ctb_lane

# ===========================================================================
# Sign-off
# ===========================================================================
# Every level from a clean build to GDS, the hand-off views and pictures; then the current release's
# ECO stage on that top (eco/eco.mk), which stops if the rebuilt top differs from its base digest, with
# its views and timing; then sign-off: the lane's recorded run first, since the tops' levels checks
# read it; then both tops' recorded runs with the lane's release run; then both tops' release runs
# with the project's own checks on the final top of each release. Every step runs; the target fails
# if any of them failed.
SIGNOFF_RUN_JOBS := 6

signoff:
	$(MAKE) clean-flow
	$(MAKE) gds
	$(MAKE) views-handoff pictures
	$(MAKE) eco-src eco-synth
	$(MAKE) eco eco-root
	$(MAKE) -j 2 eco-views eco-timing eco-picture
	failed=0; \
	$(MAKE) check-base-digest || failed=1; \
	$(MAKE) signoff-record-ctb_lane || failed=1; \
	$(MAKE) -k -j 3 signoff-record-ctb_top signoff-record-ctb_top_eco signoff-release-ctb_lane || failed=1; \
	$(MAKE) -k -j 4 signoff-release-ctb_top signoff-release-ctb_top_eco checks-final eco-checks || failed=1; \
	exit $$failed

signoff-record-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_RUN_JOBS) --record --out $(B)/signoff/$* > $(B)/signoff-record-$*.log 2>&1; \
	  status=$$?; tail -3 $(B)/signoff-record-$*.log; exit $$status

signoff-release-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_RUN_JOBS) --release --out $(B)/signoff-release/$* > $(B)/signoff-release-$*.log 2>&1; \
	  status=$$?; tail -3 $(B)/signoff-release-$*.log; exit $$status

checks-final:
	$(MAKE) -k checks CHECK_STAGE=final > $(B)/checks-final.log 2>&1; \
	  status=$$?; grep "^CHECK\|FAIL" $(B)/checks-final.log; exit $$status

# ===========================================================================
# Continuous integration
# ===========================================================================
# The flow through placement of both levels, then the checks that stop a landing: unconstrained
# endpoints, constraints that match nothing, illegal macros and unconnected supplies; then signoff's
# early run on each placed level.
ci-flow: ci-check early

ci-check: $(B)/ctb_lane/place.odb $(B)/ctb_top/place.odb
	for level in $(LEVELS); do \
	  $(call run,LEVEL=$$level $(OPENROAD) flow/ci_check.tcl,$(B)/$$level/ci_check.log); \
	  grep "^ci_check" $(B)/$$level/ci_check.log; \
	  if grep -E "WARNING STA-[0-9]+\] (port|pin|instance|net|clock|cell) '.*' not found" $(B)/$$level/ci_check.log; then \
	    echo "ci_check constraints: FAIL, names that match nothing"; exit 1; \
	  fi; \
	  echo "ci_check constraints: pass"; \
	done

# signoff's early run on each level's placed database
early: $(B)/ctb_lane/place.odb $(B)/ctb_top/place.odb
	failed=0; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --early $(B)/$$level/place.odb --out $(B)/signoff-early/$$level || failed=1; \
	done; \
	exit $$failed

# ===========================================================================
# Function and landing
# ===========================================================================
# The test command of the repository: model tests, the project's own checks on bad inputs, sign-off's
# function checks at both levels, and the flow through placement with the early sign-off run and the
# stage margins of both levels up to placement.
SIGNOFF_JOBS := 4

.PHONY: ci test-model function-top function-lane function-eco

ci: test-model function-top function-lane function-eco ci-flow
	$(MAKE) checks-unit ci-floorplan
	$(MAKE) check-stage-margins CHECK_STAGE=place
	@echo "ci: all landing checks passed"

test-model:
	$(PYTHON) -m pytest -q tests/test_model.py

function-top:
	signoff run signoff/ctb_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(B)/signoff-function/ctb_top

function-lane:
	signoff run signoff/ctb_lane.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(B)/signoff-function/ctb_lane

# The current release's patched copy (eco/patches): lock, design and bench
function-eco: eco-src
	signoff run signoff/ctb_top_eco.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(B)/signoff-function/ctb_top_eco

include scripts/checks.mk
include eco/eco.mk

clean-flow:
	rm -rf $(foreach level,$(LEVELS),$(B)/$(level)) $(B)/tech $(B)/eco $(B)/ctb_top_eco $(B)/handoff_eco

FORCE:
