# ---------------------------------------------------------------------------
# test_stage_margins.py : stage margin check on written stage reports
# ---------------------------------------------------------------------------
import filecmp
import sys

import pytest

from conftest import ROOT, run, verdict

CASES = ROOT / "tests/cases/stage_margins"
LIMIT = "setup slack at SS at least the stage margin: synth 190, floorplan 150, place 75, cts 50, grt 25, route 10 ps"


def check(case, *extra):
    return run([sys.executable, "scripts/stage_margins.py", "--build", str(CASES / case), *extra])


def rows(result):
    return [line.split(None, 5) for line in result.stdout.splitlines()[1:-1]]


def failed_rows(result):
    return [row for row in rows(result) if row[5].startswith("FAIL")]


def copy_edited(source, folder, old, new):
    text = (ROOT / source).read_text()
    assert text.count(old) == 1, f"{old!r} is not once in {source}"
    path = folder / source.replace("/", "_")
    path.write_text(text.replace(old, new))
    return str(path)


# The committed cases are the generator's output
def test_cases_are_generated(tmp_path):
    result = run([sys.executable, str(CASES / "write_cases.py"), str(tmp_path)])
    assert result.returncode == 0, result.stderr
    written = sorted(path.relative_to(tmp_path) for path in tmp_path.rglob("*.txt"))
    committed = sorted(path.relative_to(CASES) for path in CASES.rglob("*.txt"))
    assert written == committed and len(written) == 115
    assert all(filecmp.cmp(tmp_path / path, CASES / path, shallow=False) for path in written)


# R19's figures at both levels, the top's global route exactly at its margin
def test_passes_on_good_build():
    result = check("good")
    assert verdict(result, "stage_margins") == ("PASS", "12 of 12 stages met, least headroom +0.0 ps (ctb_top grt)")
    assert result.returncode == 0
    assert [row[:2] for row in rows(result)] == [[level, stage] for level in ("ctb_lane", "ctb_top")
                                                 for stage in ("synth", "floorplan", "place", "cts", "grt", "route")]
    assert all(row[4:] == ["MET", "ok"] for row in rows(result)), result.stdout
    assert rows(result)[3][2:4] == ["+51.3", "50"]
    assert f"(limit {LIMIT})" in result.stdout


# Each bad case fails on its one stage, with the reason
BAD = {
    "missed":           ("ctb_top", "cts", "FAIL margin MISSED; slack +49.0 ps below the margin of 50 ps"),
    "below_margin_met": ("ctb_lane", "grt", "FAIL slack +24.9 ps below the margin of 25 ps"),
    "wrong_margin":     ("ctb_top", "route", "FAIL report's margin 5 ps, expected 10 ps"),
    "missing_report":   ("ctb_lane", "route", "FAIL missing report "),
    "missing_field":    ("ctb_lane", "place", "FAIL report {path} lacks setup_wns_ss_ps"),
    "truncated":        ("ctb_top", "place", "FAIL truncated report {path}: its last line has no end"),
    "unparsed_line":    ("ctb_lane", "floorplan",
                         "FAIL unparsed line 9 of {path}: note: repair stopped at the utilization limit"),
    "misfiled":         ("ctb_top", "floorplan", "FAIL report {path} is of level ctb_lane, stage floorplan"),
}


@pytest.mark.parametrize("case", sorted(BAD))
def test_fails_on_bad_case(case):
    level, stage, reason = BAD[case]
    path = CASES / case / level / "reports" / f"{stage}.txt"
    result = check(case)
    state, figure = verdict(result, "stage_margins")
    assert state == "FAIL" and figure.startswith("11 of 12 stages met"), result.stdout
    assert result.returncode == 1
    failed = failed_rows(result)
    assert [row[:2] for row in failed] == [[level, stage]], result.stdout
    assert failed[0][5].startswith(reason.format(path=path)), failed[0][5]


# CI's stages: placement is the last built, and a missing one of those fails
def test_through_placement():
    result = check("through_place", "--through", "place")
    assert verdict(result, "stage_margins")[0] == "PASS", result.stdout
    assert [row[1] for row in rows(result)] == ["synth", "floorplan", "place"] * 2

    result = check("missing_report", "--through", "place")
    assert verdict(result, "stage_margins")[0] == "PASS", result.stdout

    result = check("truncated", "--through", "place")
    assert verdict(result, "stage_margins")[0] == "FAIL", result.stdout
    assert [row[:2] for row in failed_rows(result)] == [["ctb_top", "place"]]


def test_fails_on_stages_not_built():
    result = check("through_place", "--through", "final")
    assert verdict(result, "stage_margins") == ("FAIL", "6 of 12 stages met, least headroom +46.7 ps (ctb_top place)")
    assert result.returncode == 1
    assert [row[:2] for row in failed_rows(result)] == [[level, stage] for level in ("ctb_lane", "ctb_top")
                                                        for stage in ("cts", "grt", "route")]


# The ECO'd top's one stage report, held to the final stage's margin of flow/settings.tcl
def test_eco_top_final():
    result = check("eco_top", "--levels", "ctb_top", "--stages", "final")
    assert verdict(result, "stage_margins") == ("PASS", "1 of 1 stages met, least headroom +59.5 ps (ctb_top final)")
    result = check("eco_top_missed", "--levels", "ctb_top", "--stages", "final")
    assert verdict(result, "stage_margins")[0] == "FAIL"
    assert result.returncode == 1
    assert failed_rows(result)[0][5] == "FAIL margin MISSED; slack -2.3 ps below the margin of 0 ps"


# flow/settings.tcl and section 9.7 must agree
def test_fails_when_settings_differ(tmp_path):
    settings = copy_edited("flow/settings.tcl", tmp_path, "set margin(cts)          50", "set margin(cts)          40")
    result = check("good", "--settings", settings)
    assert verdict(result, "stage_margins")[0] == "FAIL"
    assert result.returncode == 1
    failed = failed_rows(result)
    assert [row[:2] for row in failed] == [["ctb_lane", "cts"], ["ctb_top", "cts"]]
    assert failed[0][5] == f"FAIL {settings} sets margin(cts) 40, section 9.7 gives 50"


def test_fails_when_table_differs(tmp_path):
    spec = copy_edited("doc/specification.rst", tmp_path, "Clock tree            50 ps", "Clock tree            55 ps")
    result = check("good", "--spec", spec)
    assert verdict(result, "stage_margins")[0] == "FAIL"
    failed = failed_rows(result)
    assert [row[:2] for row in failed] == [["ctb_lane", "cts"], ["ctb_top", "cts"]]
    assert failed[0][5] == ("FAIL flow/settings.tcl sets margin(cts) 50, section 9.7 gives 55; report's margin 50 ps, "
                            "expected 55 ps; slack +51.3 ps below the margin of 55 ps")


@pytest.mark.parametrize("old, new, message", [
    ("Detailed route        10 ps", "Detailed route        ten", "unparsed row of the margin table"),
    ("Global route          25 ps     Detailed wiring and extracted parasitics\n", "",
     "the margin table has no row for Global route"),
    ("9.7 Stage setup margins", "9.7 Stage margins", "0 sections titled 'Stage setup margins'"),
])
def test_cannot_run_without_table(tmp_path, old, new, message):
    spec = copy_edited("doc/specification.rst", tmp_path, old, new)
    result = check("good", "--spec", spec)
    assert verdict(result, "stage_margins") == ("FAIL", "n/a")
    assert result.returncode == 1
    assert "stage_margins: cannot run: " in result.stdout and message in result.stdout, result.stdout


def test_cannot_run_without_settings(tmp_path):
    settings = copy_edited("flow/settings.tcl", tmp_path, "set margin(grt)          25", "set margin(grt)          2x5")
    result = check("good", "--settings", settings)
    assert verdict(result, "stage_margins") == ("FAIL", "n/a")
    assert "unparsed margin line" in result.stdout

    result = check("good", "--settings", str(tmp_path / "none.tcl"))
    assert verdict(result, "stage_margins") == ("FAIL", "n/a")
    assert "missing settings" in result.stdout


def test_cannot_run_on_unknown_stage():
    result = check("good", "--through", "signoff")
    assert verdict(result, "stage_margins") == ("FAIL", "n/a")
    assert result.returncode == 1

