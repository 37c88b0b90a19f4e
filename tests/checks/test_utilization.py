# ---------------------------------------------------------------------------
# test_utilization.py : flat utilization check on small databases
# ---------------------------------------------------------------------------
from conftest import OPENROAD_PY, make_database, run, verdict

LANE_SRAMS   = [["fakeram7_2048x39", 20.33, 166.6, "BLOCK", 1], ["fakeregfile_128x64", 8.36, 33.6, "BLOCK", 1]]
TOP_MACROS   = [["ctb_lane", 42.024, 174.15, "BLOCK", 4], ["fakeram7_256x256", 33.25, 84.0, "BLOCK", 2]]
LANE_CELLS   = [["BUFx2_ASAP7_75t_R", 10.0, 0.27, "CORE", 100], ["TAPCELL_ASAP7_75t_R", 0.216, 0.27, "CORE_WELLTAP", 50],
                ["FILLER_ASAP7_75t_R", 100.0, 0.27, "CORE_SPACER", 20]]


def databases(folder, top_cells):
    lane = make_database(folder, "ctb_lane", (41.148, 173.07), LANE_SRAMS + LANE_CELLS)
    top = make_database(folder, "ctb_top", (250.72, 227.88),
                        TOP_MACROS + [["BUFx2_ASAP7_75t_R", 27.0, 0.27, "CORE", top_cells]])
    return top, lane


def check(top, lane):
    return run(OPENROAD_PY + ["scripts/utilization.py", "--top", str(top), "--lane", str(lane)])


# Cells of 8,200 um2 beside the SRAMs fill the core to about 52%
def test_passes_near_target(tmp_path):
    result = check(*databases(tmp_path, 1130))
    assert verdict(result, "utilization")[0] == "PASS", result.stdout
    assert result.returncode == 0


def test_fails_below_band(tmp_path):
    result = check(*databases(tmp_path, 100))
    state, figure = verdict(result, "utilization")
    assert state == "FAIL" and figure.startswith("38."), result.stdout
    assert result.returncode != 0


def test_fails_without_database(tmp_path):
    result = check(tmp_path / "ctb_top.odb", tmp_path / "ctb_lane.odb")
    assert verdict(result, "utilization") == ("FAIL", "n/a")
    assert "missing database" in result.stdout
    assert result.returncode != 0
