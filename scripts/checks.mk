# ---------------------------------------------------------------------------
# checks.mk : the project's own checks beside sign-off
# ---------------------------------------------------------------------------
# Included from the Makefile. Each check prints one 'CHECK name: PASS|FAIL figure (limit ...)' line
# and fails on a miss or when its inputs are missing. CHECK_STAGE picks the databases and netlists
# (build/LEVEL/CHECK_STAGE.odb and .v); the clock check needs a tree, the layer RC check reads the
# global-route and routed databases, and the stage margin check reads the stage reports up to
# CHECK_STAGE.

CHECK_STAGE    ?= final
PYTHON         ?= python3
CHECK_OUT      := build/checks
OPENROAD_PY    := openroad -python -no_init -no_splash -exit
OPENROAD_TCL   := openroad -no_init -no_splash -exit
LEVEL_DBS       = --top build/ctb_top/$(CHECK_STAGE).odb --lane build/ctb_lane/$(CHECK_STAGE).odb

.PHONY: ci-floorplan checks checks-unit check-utilization check-slvt check-clocks check-layer-rc check-flat-timing \
        check-scan check-reset check-reset-rtl check-reset-lane check-reset-top check-exceptions check-crossing-proof \
        check-mutant-proof check-spares check-stage-margins base-digest check-base-digest

checks: check-utilization check-slvt check-clocks check-layer-rc check-flat-timing check-scan check-reset \
        check-exceptions check-crossing-proof check-mutant-proof check-spares check-stage-margins

check-utilization:
	$(OPENROAD_PY) scripts/utilization.py $(LEVEL_DBS)

check-slvt:
	$(OPENROAD_PY) scripts/slvt_share.py $(LEVEL_DBS)

check-clocks:
	CHECK_STAGE=$(CHECK_STAGE) CHECK_OUT=$(CHECK_OUT)/clock_report tclsh scripts/clock_report.tcl

check-layer-rc:
	$(PYTHON) scripts/layer_rc.py --out $(CHECK_OUT)/layer_rc

check-flat-timing:
	CHECK_STAGE=$(CHECK_STAGE) CHECK_OUT=$(CHECK_OUT)/flat_timing sta -no_init -no_splash -exit scripts/flat_timing.tcl

check-scan:
	$(PYTHON) scripts/scan_shift_sim.py --level ctb_top --stage $(CHECK_STAGE) --out $(CHECK_OUT)/scan_shift

# The RTL, then each level's netlist; the top's lane blocks are the lane's netlist
check-reset: check-reset-rtl check-reset-lane check-reset-top

check-reset-rtl:
	$(PYTHON) scripts/reset_xcheck.py --out $(CHECK_OUT)/reset_xcheck

check-reset-lane:
	$(PYTHON) scripts/reset_xcheck.py --level ctb_lane --stage $(CHECK_STAGE) --out $(CHECK_OUT)/reset_xcheck_ctb_lane

check-reset-top:
	$(PYTHON) scripts/reset_xcheck.py --level ctb_top --stage $(CHECK_STAGE) --out $(CHECK_OUT)/reset_xcheck_ctb_top

check-exceptions:
	CHECK_STAGE=$(CHECK_STAGE) CHECK_OUT=$(CHECK_OUT)/exception_report $(OPENROAD_TCL) scripts/exception_report.tcl

# The crossing proof, its cover, the clock ratio it needs, its bench run and its damaged copies
check-crossing-proof:
	$(MAKE) -C formal all OUT=../$(CHECK_OUT)/formal

# Spare-cell groups of both levels: whole groups, regions, and spares near the top's counters and
# read-data register (specification, section 9.9)
check-spares:
	mkdir -p $(CHECK_OUT)
	for level in ctb_lane ctb_top; do \
	  $(OPENROAD_PY) scripts/spare_inventory.py --db build/$$level/$(CHECK_STAGE).odb --level $$level \
	    --out $(CHECK_OUT)/spare_inventory_$$level.txt || exit 1; \
	done

# Setup slack of each stage report of both levels, synthesis up to CHECK_STAGE or detailed route,
# against its margin (specification, section 9.7)
check-stage-margins:
	$(PYTHON) scripts/stage_margins.py --through $(CHECK_STAGE)

# The lane's surviving sign-off mutant proven equivalent, with its two bad cases that must fail
check-mutant-proof:
	$(MAKE) -C formal mutant OUT=../$(CHECK_OUT)/formal

# Each check seen to fail on a bad input
checks-unit:
	$(PYTHON) -m pytest -q tests/checks

# Floorplan and scan targets on the placed levels, then on a damaged copy, which must fail
ci-floorplan: build/ctb_top/place.odb build/ctb_lane/place.odb
	mkdir -p $(CHECK_OUT)
	cd scripts && $(OPENROAD_PY) floorplan_check.py --top ../build/ctb_top/place.odb \
	  --lane ../build/ctb_lane/place.odb --settings ../flow/settings.tcl
	cd scripts && $(OPENROAD_PY) floorplan_fault.py ../build/ctb_top/place.odb ../$(CHECK_OUT)/floorplan_fault.odb
	cd scripts && ! $(OPENROAD_PY) floorplan_check.py --top ../$(CHECK_OUT)/floorplan_fault.odb \
	  --lane ../build/ctb_lane/place.odb --settings ../flow/settings.tcl > ../$(CHECK_OUT)/floorplan_fault.log
	grep -q "u_lane1 in R0" $(CHECK_OUT)/floorplan_fault.log
	grep -q "chain 8 ends" $(CHECK_OUT)/floorplan_fault.log
	@echo "ci-floorplan: targets met, damaged copy rejected"

# ===========================================================================
# Base digest
# ===========================================================================
# Each level's base layers (die, core, pins, every instance with master, origin, orientation and
# status, fill and spares included), written at a release with their generator and committed in
# runs/base; a later build of the release commit is compared with them.
BASE_DIGESTS := runs/base

base-digest: build/ctb_lane/final.odb build/ctb_top/final.odb
	mkdir -p $(BASE_DIGESTS)
	for level in ctb_lane ctb_top; do \
	  $(OPENROAD_PY) scripts/base_digest.py --db build/$$level/final.odb --out $(BASE_DIGESTS)/$$level.base.gz || exit 1; \
	done

check-base-digest:
	failed=0; \
	for level in ctb_lane ctb_top; do \
	  $(OPENROAD_PY) scripts/base_digest.py --db build/$$level/final.odb --compare $(BASE_DIGESTS)/$$level.base.gz || failed=1; \
	done; \
	exit $$failed
