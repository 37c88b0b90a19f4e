# ---------------------------------------------------------------------------
# eco.mk : releases 1.2 and 1.3, the metal-only change on release 1.1's routed top
# ---------------------------------------------------------------------------
# Included from the Makefile. The frozen RTL, bench, model and flow stay as they are; the change is
# the patches in eco/patches, applied in their numbered order to a copy under build/eco/src, which is
# resynthesised with the frozen synthesis script (specification, sections 14 and 15, releases 1.2 and
# 1.3). The ECO'd top of release 1.3 carries both changes.

ECO         := build/eco
ECO_SRC     := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/patches/*.patch))
ECO_COPY    := rtl tb model doc/specification.rst design.json

.PHONY: eco-src eco-synth

# The patched copy, laid anew on every call; a patch that does not apply stops it
eco-src: $(ECO_SRC)/design.json

$(ECO)/src.stamp: FORCE
	@mkdir -p $(ECO)
	@$(STAMP) $@ $(ECO_PATCHES) eco/design_json.py $(shell find $(filter-out design.json,$(ECO_COPY)) -type f | sort) design.json

$(ECO_SRC)/design.json: $(ECO)/src.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/doc
	cp -r rtl tb model $(ECO_SRC)/
	cp doc/specification.rst $(ECO_SRC)/doc/
	for patch in $(ECO_PATCHES); do \
	  echo "eco-src: $$patch"; \
	  patch -p1 -s -N --no-backup-if-mismatch -r - -d $(ECO_SRC) < $$patch || exit 1; \
	done
	$(PYTHON) eco/design_json.py --src $(ECO_SRC) --out $@

# Resynthesis of the patched RTL by flow/synth.tcl, in a work folder whose rtl/ is the patched copy
$(ECO)/synth.stamp: FORCE | $(ECO_SRC)/design.json $(B)/tech/tech.tcl
	@$(STAMP) $@ $(sort $(wildcard $(ECO_SRC)/rtl/*.sv)) flow/synth.tcl $(COMMON) LEVEL=ctb_top

$(ECO)/synth/build/ctb_top/synth.v: $(ECO)/synth.stamp
	rm -rf $(ECO)/synth
	mkdir -p $(ECO)/synth/build
	ln -s ../src/rtl $(ECO)/synth/rtl
	ln -s $(CURDIR)/flow $(ECO)/synth/flow
	ln -s ../../../tech $(ECO)/synth/build/tech
	cd $(ECO)/synth && LEVEL=ctb_top $(YOSYS) flow/synth.tcl > ../synth.log 2>&1 || \
	  { tail -40 $(ECO)/synth.log; echo "FAILED: see $(ECO)/synth.log"; exit 1; }

eco-synth: $(ECO)/synth/build/ctb_top/synth.v

# ===========================================================================
# ECO stage on release 1.1's final top
# ===========================================================================
# 1. release 1.1's final top compared with the committed base digest; a mismatch stops the stage
# 2. the netlist read for the decode nets, the patch (spares rewired), the patched DEF
# 3. the changed nets routed with every other net held (scratch session from the DEF)
# 4. their wiring spliced into the patched DEF; database, netlist, extraction and timing
# 5. layout, timing before and after in both modes at every corner, hand-off views
ECO_TOP  := $(B)/ctb_top_eco
ECO_ROOT := $(ECO)/top
OPENROAD_ECO = LEVEL=ctb_top $(OPENROAD)

.PHONY: eco eco-base eco-timing eco-views eco-checks eco-root

eco: $(ECO_TOP)/final.gds

eco-base: $(ECO_TOP)/base_check.txt

$(ECO_TOP)/base.stamp: FORCE | $(B)/ctb_top/final.odb
	@mkdir -p $(ECO_TOP)/reports
	@$(STAMP) $@ $(B)/ctb_top/final.odb runs/base/ctb_top.base.gz scripts/base_digest.py

$(ECO_TOP)/base_check.txt: $(ECO_TOP)/base.stamp
	$(OPENROAD_PY) scripts/base_digest.py --db $(B)/ctb_top/final.odb --compare runs/base/ctb_top.base.gz > $@.log 2>&1 || \
	  { tail -20 $@.log; echo "eco: release 1.1's final top differs from runs/base/ctb_top.base.gz; the ECO stops"; exit 1; }
	mv $@.log $@
	@tail -1 $@

$(ECO_TOP)/patch.stamp: FORCE | $(ECO_TOP)/base_check.txt
	@$(STAMP) $@ $(ECO_TOP)/base_check.txt $(B)/ctb_top/final.odb $(B)/ctb_top/final.v eco/netlist_read.py eco/patch.tcl \
	  eco/def_patches.py $(OPEN) $(LANE_VIEWS)

$(ECO_TOP)/patch.def $(ECO_TOP)/changed_nets.txt $(ECO_TOP)/held_patches.tcl &: $(ECO_TOP)/patch.stamp
	$(PYTHON) eco/netlist_read.py --netlist $(B)/ctb_top/final.v --report $(ECO_TOP)/reports/netlist_read.txt \
	  --tcl $(ECO_TOP)/decode_nets.tcl
	$(call run,$(OPENROAD_ECO) eco/patch.tcl,$(ECO_TOP)/patch.log)
	@grep "^patch:" $(ECO_TOP)/patch.log
	$(PYTHON) eco/def_patches.py --def $(ECO_TOP)/patch.def --skip $(ECO_TOP)/changed_nets.txt --out $(ECO_TOP)/held_patches.tcl

$(ECO_TOP)/route.stamp: FORCE | $(ECO_TOP)/patch.def
	@$(STAMP) $@ $(ECO_TOP)/patch.def $(ECO_TOP)/changed_nets.txt $(ECO_TOP)/held_patches.tcl eco/route.tcl \
	  eco/route_check.tcl $(ECO_ROUTE_SEED) eco/splice.py flow/route_repair.tcl $(OPEN)

# Each attempt is a session of its own: the route (eco/route.tcl), the splice into the patched DEF,
# and the router's check on the spliced top (eco/route_check.tcl). Exit status 3 of either session
# asks for another attempt with the answers in route_state.tcl. The first attempt starts from the
# answers of the last converged run (eco/route_seed.tcl, written by `make eco-route-seed RUN=name`);
# `make eco ECO_ROUTE_SEED=` starts it from no answers.
ECO_ROUTE_ATTEMPTS := 16
ECO_ROUTE_SEED     ?= eco/route_seed.tcl

$(ECO_TOP)/eco.def $(ECO_TOP)/routed_nets.txt &: $(ECO_TOP)/route.stamp
	rm -f $(ECO_TOP)/route_state.tcl $(ECO_TOP)/route_scratch.def $(ECO_TOP)/eco.def
	$(if $(ECO_ROUTE_SEED),cp $(ECO_ROUTE_SEED) $(ECO_TOP)/route_state.tcl,@echo "eco: the route starts from no answers")
	for attempt in $$(seq 1 $(ECO_ROUTE_ATTEMPTS)); do \
	  $(OPENROAD_ECO) eco/route.tcl > $(ECO_TOP)/route.$$attempt.log 2>&1; status=$$?; \
	  grep "^route:" $(ECO_TOP)/route.$$attempt.log; \
	  if [ $$status -eq 3 ]; then continue; fi; \
	  if [ $$status -ne 0 ]; then tail -20 $(ECO_TOP)/route.$$attempt.log; echo "FAILED: see $(ECO_TOP)/route.$$attempt.log"; exit 1; fi; \
	  $(PYTHON) eco/splice.py --patched $(ECO_TOP)/patch.def --routed $(ECO_TOP)/route_scratch.def \
	    --changed $(ECO_TOP)/routed_nets.txt --out $(ECO_TOP)/eco.def || exit 1; \
	  $(OPENROAD_ECO) eco/route_check.tcl > $(ECO_TOP)/route_check.$$attempt.log 2>&1; status=$$?; \
	  grep "^route_check:" $(ECO_TOP)/route_check.$$attempt.log | tail -3; \
	  if [ $$status -eq 0 ]; then exit 0; fi; \
	  if [ $$status -ne 3 ]; then tail -20 $(ECO_TOP)/route_check.$$attempt.log; echo "FAILED: see $(ECO_TOP)/route_check.$$attempt.log"; exit 1; fi; \
	  rm -f $(ECO_TOP)/eco.def; \
	done; \
	echo "eco: the ECO route still had violations after $(ECO_ROUTE_ATTEMPTS) attempts"; exit 1

# The answers of a converged route as the next build's first attempt: run after `make eco`
.PHONY: eco-route-seed
eco-route-seed:
	@test -n "$(RUN)" || { echo "eco-route-seed: name the run, RUN=name"; exit 1; }
	@test -f $(ECO_TOP)/eco.def || { echo "eco-route-seed: no converged route in $(ECO_TOP)"; exit 1; }
	{ sed -n '1,3p' eco/route_seed.tcl; \
	  echo "# Generated by the ECO route loop of eco/eco.mk (eco/route.tcl and eco/route_check.tcl write these"; \
	  echo "# answers into build/ctb_top_eco/route_state.tcl after each attempt) and copied here by"; \
	  echo "# \`make eco-route-seed\` from run $(RUN)'s state after its converged attempt $$(( $$(sed -n 's/^set attempt //p' $(ECO_TOP)/route_state.tcl) - 1 ))."; \
	  sed -n '7,12p' eco/route_seed.tcl; \
	  grep -v '^#\|^set attempt' $(ECO_TOP)/route_state.tcl; } > $(ECO_TOP)/route_seed.tcl
	mv $(ECO_TOP)/route_seed.tcl eco/route_seed.tcl

$(ECO_TOP)/final.stamp: FORCE | $(ECO_TOP)/eco.def
	@$(STAMP) $@ $(ECO_TOP)/eco.def eco/final.tcl $(OPEN) \
	  constraints/ctb_top.func.sdc $(LANE_VIEWS)

$(ECO_TOP)/final.odb: $(ECO_TOP)/final.stamp
	$(call run,$(OPENROAD_ECO) eco/final.tcl,$(ECO_TOP)/final.log)
	@grep "^stage\|^final:" $(ECO_TOP)/final.log
	cp $(B)/ctb_top/place.log $(ECO_TOP)/place.log
	$(OPENROAD_PY) scripts/base_digest.py --db $(ECO_TOP)/final.odb --compare runs/base/ctb_top.base.gz \
	  > $(ECO_TOP)/reports/base_check.txt 2>&1 || { tail -20 $(ECO_TOP)/reports/base_check.txt; exit 1; }
	@tail -1 $(ECO_TOP)/reports/base_check.txt

$(ECO_TOP)/final.gds: $(ECO_TOP)/final.odb $(B)/ctb_lane/final.gds $(LANE_VIEWS) flow/stream.py
	$(call run,$(STREAM) --def $(ECO_TOP)/final.def --top ctb_top --macros fakeram7_256x256 \
	  --block ctb_lane $(B)/ctb_lane/views/ctb_lane.lef $(B)/ctb_lane/final.gds \
	  --out $@ --png $(ECO_TOP)/final.png --png-width 500,$(ECO_TOP)/stream.log)
	@grep "^stream:" $(ECO_TOP)/stream.log

# Slack before and after, both modes, every corner: one session each
ECO_TIMING := $(foreach dir,ctb_top ctb_top_eco,$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),\
  $(B)/$(dir)/reports/timing.$(mode).$(corner).txt)))

eco-timing: $(ECO_TIMING)
	$(PYTHON) eco/timing_table.py --before $(B)/ctb_top/reports --after $(ECO_TOP)/reports | tee $(ECO_TOP)/reports/timing_table.txt

$(B)/%/reports/timing.func.SS.txt $(B)/%/reports/timing.func.TT.txt $(B)/%/reports/timing.func.FF.txt \
$(B)/%/reports/timing.shift.SS.txt $(B)/%/reports/timing.shift.TT.txt $(B)/%/reports/timing.shift.FF.txt &: \
  $(B)/%/final.odb eco/timing.tcl
	for mode in $(MODES); do for corner in $(CORNERS); do \
	  $(call run,CORNER=$$corner MODE=$$mode DIR=$(B)/$* $(OPENROAD_ECO) eco/timing.tcl,$(B)/$*/timing.$$mode.$$corner.log); \
	done; done

# ===========================================================================
# Views and own checks of the ECO'd top
# ===========================================================================
# The frozen flow and check scripts read build/ctb_top and build/ctb_lane. They run unchanged in a
# work folder whose rtl/ and design are the patched copy, whose build/ctb_top is the ECO'd top and
# whose build/ctb_lane is release 1.1's lane. Its design.json is the project's, whose paths (rtl/, tb/,
# model/, doc/) lead there to the patched copy. formal/ is a copy, laid anew for each run of the checks:
# the crossing proof names its sources relative to its own folder (../rtl), so through a link it would
# prove the frozen RTL and not the patched copy.
ECO_LINKS := flow scripts constraints tests eco signoff runs Makefile

eco-root: $(ECO_ROOT)/build/ctb_top

$(ECO_ROOT)/build/ctb_top: | $(ECO_SRC)/design.json
	rm -rf $(ECO_ROOT)
	mkdir -p $(ECO_ROOT)/build/checks $(ECO_TOP)
	for link in $(ECO_LINKS); do ln -s $(CURDIR)/$$link $(ECO_ROOT)/$$link; done
	for link in rtl tb model doc; do ln -s ../src/$$link $(ECO_ROOT)/$$link; done
	ln -s $(CURDIR)/design.json $(ECO_ROOT)/design.json
	ln -s ../../../tech $(ECO_ROOT)/build/tech
	ln -s ../../../ctb_lane $(ECO_ROOT)/build/ctb_lane
	ln -s ../../../ctb_top_eco $(ECO_ROOT)/build/ctb_top
	ln -s ../.. $(ECO_ROOT)/build/eco

ECO_HANDOFF := $(B)/handoff_eco

eco-views: $(ECO_TOP)/final.gds $(LANE_VIEWS) | $(ECO_ROOT)/build/ctb_top
	rm -rf $(ECO_HANDOFF)
	mkdir -p $(ECO_HANDOFF)
	for corner in $(CORNERS); do \
	  ( cd $(ECO_ROOT) && LEVEL=ctb_top CORNER=$$corner SOURCE=build/ctb_top/final.odb VIEWS=$(CURDIR)/$(ECO_HANDOFF) \
	    $(OPENROAD) flow/views.tcl > build/views_$$corner.log 2>&1 ) || { tail -20 $(ECO_ROOT)/build/views_$$corner.log; exit 1; }; \
	  cp $(ECO_TOP)/final.$$corner.spef $(ECO_HANDOFF)/ctb_top.$$corner.spef; \
	  cp $(B)/ctb_lane/final.$$corner.spef $(ECO_HANDOFF)/ctb_lane.$$corner.spef; \
	done
	cp $(ECO_TOP)/final.gds $(ECO_HANDOFF)/ctb_top.gds
	cp $(ECO_TOP)/final.v $(ECO_HANDOFF)/ctb_top.v
	cp $(B)/ctb_lane/final.v $(ECO_HANDOFF)/ctb_lane.v
	for mode in $(MODES); do for corner in $(CORNERS); do \
	  ( cd $(ECO_ROOT) && MODE=$$mode CORNER=$$corner HANDOFF=$(CURDIR)/$(ECO_HANDOFF) $(OPENROAD) flow/handoff_sdc.tcl \
	    > build/sdc_$$mode.$$corner.log 2>&1 ) || { tail -20 $(ECO_ROOT)/build/sdc_$$mode.$$corner.log; exit 1; }; \
	done; done
	cd $(ECO_ROOT) && HANDOFF=$(CURDIR)/$(ECO_HANDOFF) CHECK_OUT=build/checks/handoff_sdc sta -no_init -no_splash -exit \
	  scripts/handoff_sdc_check.tcl
	ls -l $(ECO_HANDOFF)

# The project's checks on the ECO'd top, in the work folder (results in $(ECO_ROOT)/build/checks)
ECO_CHECKS := check-utilization check-slvt check-clocks check-flat-timing check-scan check-reset check-spares \
              check-crossing-proof check-eco-stage-margins

# The ECO'd top writes one stage report, its final one (eco/final.tcl); its stages up to detailed route
# are those of the top it was made on (build/ctb_top), which checks-final reads
.PHONY: check-eco-stage-margins
check-eco-stage-margins:
	$(PYTHON) scripts/stage_margins.py --levels ctb_top --stages final

eco-checks: $(ECO_TOP)/final.odb | $(ECO_ROOT)/build/ctb_top
	rm -rf $(ECO_ROOT)/formal
	cp -r formal $(ECO_ROOT)/formal
	$(MAKE) -C $(ECO_ROOT) -k $(ECO_CHECKS) CHECK_STAGE=final > $(ECO)/checks.log 2>&1; \
	  status=$$?; grep "^CHECK\|FAIL" $(ECO)/checks.log; exit $$status

# Unit map of the ECO'd top
eco-picture: runs/final_ctb_top_eco.png

# Clock, port and hand-off tables of the integration notes (sections 2.2, 2.3, 5 and 12) for the
# ECO'd top, after make signoff: the clock check's figures, one flat session at TT, the sharp-edge
# sessions, the hand-off views and SDC headers, and the hand-off files' digests
.PHONY: integration-tables
integration-tables:
	@test -n "$(RUN)" || { echo "integration-tables: name the run, RUN=name"; exit 1; }
	$(PYTHON) scripts/integration_tables.py --checks $(ECO_ROOT)/build/checks --handoff $(ECO_HANDOFF) \
	  --logs $(ECO_ROOT)/build --root $(ECO_ROOT) --sessions $(ECO)/integration_sessions --run $(RUN) \
	  > $(ECO)/integration_tables.rst
	@echo "integration-tables: $(ECO)/integration_tables.rst"
