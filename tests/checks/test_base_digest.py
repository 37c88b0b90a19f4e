# ---------------------------------------------------------------------------
# test_base_digest.py : base-layer digest on small databases
# ---------------------------------------------------------------------------
import gzip
import json

import pytest

from conftest import OPENROAD_PY, ROOT, make_database, run, verdict

CORE  = (41.148, 173.07)
CELLS = [["fakeram7_2048x39", 20.33, 166.6, "BLOCK", 1], ["BUFx2_ASAP7_75t_R", 0.324, 0.27, "CORE", 20],
         ["TAPCELL_ASAP7_75t_R", 0.216, 0.27, "CORE_WELLTAP", 10], ["FILLER_ASAP7_75t_R", 0.108, 0.27, "CORE_SPACER", 30],
         ["TIELOx1_ASAP7_75t_R", 0.216, 0.27, "CORE_TIELOW", 2]]


def moved_database(folder, instance, dx_um, dy_um):
    spec = folder / "moved.json"
    spec.write_text(json.dumps(CELLS))
    out = folder / "moved.odb"
    result = run(OPENROAD_PY + [str(ROOT / "tests/checks/make_database.py"), str(out), "ctb_lane",
                                str(CORE[0]), str(CORE[1]), str(spec), instance, str(dx_um), str(dy_um)])
    assert result.returncode == 0 and out.is_file(), result.stdout + result.stderr
    return out


def digest(database, *mode):
    return run(OPENROAD_PY + ["scripts/base_digest.py", "--db", str(database)] + list(mode))


@pytest.fixture(scope="module")
def released(tmp_path_factory):
    folder = tmp_path_factory.mktemp("released")
    database = make_database(folder, "ctb_lane", CORE, CELLS)
    out = folder / "ctb_lane.base.gz"
    result = digest(database, "--out", str(out))
    assert result.returncode == 0 and out.is_file(), result.stdout + result.stderr
    return database, out


# Two writes give the same bytes, gzip header (mtime 0) included, and instances are sorted by name
def test_written_twice_identical(released, tmp_path):
    database, out = released
    again = tmp_path / "again.gz"
    assert digest(database, "--out", str(again)).returncode == 0
    assert again.read_bytes() == out.read_bytes()
    assert out.read_bytes()[4:8] == bytes(4)
    lines = gzip.decompress(out.read_bytes()).decode().splitlines()
    assert lines[0].startswith("# Base-layer digest of ctb_lane") and "scripts/base_digest.py" in lines[0]
    names = [line.split()[1] for line in lines if line.startswith("inst ")]
    assert len(names) == 63 and names == sorted(names)
    assert "inst FILLER_ASAP7_75t_R_7 FILLER_ASAP7_75t_R 0 0 R0 PLACED" in lines


# A second build of the same placement passes
def test_passes_on_unmoved_database(released, tmp_path):
    _, out = released
    rebuilt = make_database(tmp_path, "ctb_lane", CORE, CELLS)
    result = digest(rebuilt, "--compare", str(out))
    state, figure = verdict(result, "base_digest")
    assert state == "PASS" and figure.startswith("ctb_lane: 63 instances"), result.stdout
    assert result.returncode == 0


# One fill cell moved by one site fails and is named
def test_fails_on_moved_cell(released, tmp_path):
    _, out = released
    result = digest(moved_database(tmp_path, "FILLER_ASAP7_75t_R_7", 0.054, 0.0), "--compare", str(out))
    state, figure = verdict(result, "base_digest")
    assert state == "FAIL" and figure.startswith("ctb_lane: 0 added, 0 removed, 1 moved, 0 remastered"), result.stdout
    assert "moved: FILLER_ASAP7_75t_R_7 FILLER_ASAP7_75t_R at 0 0 R0 PLACED, now FILLER_ASAP7_75t_R at 54 0" in result.stdout
    assert result.returncode != 0


# A digest edited without its sha256 line cannot be trusted
def test_fails_on_edited_digest(released, tmp_path):
    database, out = released
    lines = gzip.decompress(out.read_bytes()).decode().splitlines()
    edited = tmp_path / "edited"
    edited.write_text("\n".join(line.replace(" 0 0 R0", " 54 0 R0", 1) if "FILLER_ASAP7_75t_R_7 " in line else line
                                for line in lines) + "\n")
    result = digest(database, "--compare", str(edited))
    assert verdict(result, "base_digest") == ("FAIL", "n/a")
    assert "does not match its sha256 line" in result.stdout
    assert result.returncode != 0


def test_fails_without_database(released, tmp_path):
    result = digest(tmp_path / "ctb_lane.odb", "--compare", str(released[1]))
    assert verdict(result, "base_digest") == ("FAIL", "n/a")
    assert "missing database" in result.stdout
    assert result.returncode != 0
