# ---------------------------------------------------------------------------
# test_flat_timing.py : flat timing check on missing parasitics and tied flops
# ---------------------------------------------------------------------------
from conftest import flat_design, require_built, run, verdict

STA = ["sta", "-no_init", "-no_splash", "-exit", "scripts/flat_timing.tcl"]


# Netlists without their SPEF files: the check cannot time them and fails
def test_fails_without_parasitics(tmp_path):
    require_built("build/tech/tech.tcl")
    for level in ("ctb_top", "ctb_lane"):
        (tmp_path / level).mkdir()
        (tmp_path / level / "final.v").write_text(f"module {level} ();\nendmodule\n")
    result = run(STA, {"CHECK_STAGE": "final", "CHECK_BUILD": str(tmp_path), "CHECK_OUT": str(tmp_path / "out")})
    assert verdict(result, "flat_timing") == ("FAIL", "n/a")
    assert f"missing {tmp_path}/ctb_top/final.SS.spef" in (tmp_path / "out" / "func.SS.log").read_text()
    assert result.returncode != 0


# Rows of the summary table by mode and corner
def table(folder):
    rows = {}
    for line in (folder / "out" / "report.txt").read_text().splitlines():
        fields = line.split()
        if len(fields) == 7 and fields[0] in ("func", "shift"):
            rows[fields[0], fields[1]] = fields[2:]
    return rows


# A tied-low flop at the top beside one in each lane, each named spare_00_dff0: all are left out
def test_passes_with_spare_flops(tmp_path):
    require_built("build/tech/tech.tcl")
    result = run(STA, flat_design(tmp_path, "spare_00_dff0"))
    state, figure = verdict(result, "flat_timing")
    assert state == "PASS" and figure.endswith(", 0 unclocked registers"), result.stdout
    assert "note: 5 spare flops (spare_*) left out: clock tied low until a metal-only change uses them" \
        in result.stdout
    assert result.returncode == 0


# The top's tied flop named below the top, and the lanes' spare flops with their outputs in use, are
# unclocked registers
def test_fails_on_unclocked_flops(tmp_path):
    require_built("build/tech/tech.tcl")
    result = run(STA, flat_design(tmp_path, "u_regs.spare_00_dff0", lanes_used_by=True))
    state, figure = verdict(result, "flat_timing")
    assert state == "FAIL" and figure.endswith(", 5 unclocked registers"), result.stdout
    assert "note: 0 spare flops" in result.stdout
    rows = table(tmp_path)
    assert len(rows) == 4 and all(row[3:] == ["0", "5"] for row in rows.values()), rows
    log = (tmp_path / "out" / "func.SS.log").read_text()
    for flop in ["u_regs.spare_00_dff0"] + [f"u_lane{lane}/spare_00_dff0" for lane in range(4)]:
        assert f"unclocked register clock pin {flop}/CLK" in log
    assert result.returncode != 0
