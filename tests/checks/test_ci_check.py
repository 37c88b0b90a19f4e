# ---------------------------------------------------------------------------
# test_ci_check.py : landing check's unclocked endpoints with a tied flop
# ---------------------------------------------------------------------------
import os
import subprocess

import pytest

from conftest import ROOT, lane_level, require_built, write_netlist

OPENROAD_TCL = ["openroad", "-no_init", "-no_splash", "-exit"]

# The lane alone, placed in a small core with its supply pins connected, without a power grid
PLACE = """source build/tech/tech.tcl
read_lef $tech(tech_lef)
foreach lef $tech(cell_lefs) {
  read_lef $lef
}
read_verilog ctb_lane.v
link_design ctb_lane
initialize_floorplan -site $tech(site) -die_area {0 0 20 20} -core_area {2 2 18 18}
set core [[ord::get_db_block] getCoreArea]
foreach inst [[ord::get_db_block] getInsts] {
  $inst setLocation [$core xMin] [$core yMin]
  $inst setPlacementStatus PLACED
}
detailed_placement
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
write_db build/ctb_lane/place.odb
"""

SDC = """create_clock -name clk_core -period 1250 [get_ports clk_core]
set_input_delay 100 -clock clk_core [get_ports lane_in]
set_output_delay 100 -clock clk_core [get_ports lane_out]
"""

# The lane's tied flop: its name, and whether its output drives a buffer
CASES = {"spare": ("spare_00_dff0", False),
         "not_spare": ("u_regs.spare_00_dff0", False),
         "spare_in_use": ("spare_00_dff0", True)}


# A tree of the repository's flow and technology set-up with the case's lane database and SDC, since
# the check reads build/LEVEL/place.odb and constraints/LEVEL.func.sdc
def start(folder, flop_name, used_by):
    (folder / "build" / "ctb_lane").mkdir(parents=True)
    (folder / "build" / "tech").symlink_to((ROOT / "build" / "tech").resolve())
    (folder / "flow").symlink_to(ROOT / "flow")
    (folder / "constraints").mkdir()
    (folder / "constraints" / "ctb_lane.func.sdc").write_text(SDC)
    write_netlist(folder / "ctb_lane.v", "ctb_lane", *lane_level(flop_name, used_by))
    (folder / "place.tcl").write_text(PLACE)
    placed = subprocess.run(OPENROAD_TCL + ["place.tcl"], cwd=folder, capture_output=True, text=True, timeout=300)
    assert placed.returncode == 0, placed.stdout[-2000:] + placed.stderr
    return subprocess.Popen(OPENROAD_TCL + ["flow/ci_check.tcl"], cwd=folder, stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True, env=dict(os.environ, LEVEL="ctb_lane"))


# The three cases run side by side, since each spends its time reading the Liberty files
@pytest.fixture(scope="module")
def landing_checks(tmp_path_factory):
    require_built("build/tech/tech.tcl")
    sessions = {case: start(tmp_path_factory.mktemp(case), *spec) for case, spec in CASES.items()}
    results = {}
    for case, session in sessions.items():
        output, _ = session.communicate(timeout=300)
        results[case] = (session.returncode, output)
    return results


# The small database has no power grid, so only the endpoint lines are judged
def endpoint_lines(output):
    return [line for line in output.splitlines() if line.startswith("ci_check unconstrained_endpoints:")]


def test_passes_with_spare_flop(landing_checks):
    _, output = landing_checks["spare"]
    assert endpoint_lines(output) == [
        "ci_check unconstrained_endpoints: note: 1 spare flops (spare_*) left out: clock tied low until a "
        "metal-only change uses them",
        "ci_check unconstrained_endpoints: pass"], output[-3000:]
    assert "  spare_00_dff0/CLK: spare flop" in output


@pytest.mark.parametrize("case", ["not_spare", "spare_in_use"])
def test_fails_on_unclocked_flop(landing_checks, case):
    code, output = landing_checks[case]
    lines = endpoint_lines(output)
    assert lines == [
        "ci_check unconstrained_endpoints: note: 0 spare flops (spare_*) left out: clock tied low until a "
        "metal-only change uses them",
        "ci_check unconstrained_endpoints: FAIL, 1 unclocked or unconstrained endpoints"], output[-3000:]
    assert f"  {CASES[case][0]}/CLK\n" in output
    assert code != 0
