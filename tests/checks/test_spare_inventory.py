# ---------------------------------------------------------------------------
# test_spare_inventory.py : spare-cell inventory on small databases
# ---------------------------------------------------------------------------
# make_database.py names each instance MASTER_INDEX, so masters named spare_00_KIND give the
# instances spare_00_KIND_0, spare_00_KIND_1 of one group.
import re

from conftest import OPENROAD_PY, ROOT, make_database, run

CORE = (41.148, 173.07)
MIX  = re.search(r"set spare\(cells\) \{(.*?)\}", (ROOT / "flow/settings.tcl").read_text(), re.S).group(1).split()
GROUP = [[f"spare_00_{MIX[i]}", 0.324, 0.27, "CORE", int(MIX[i + 2])] for i in range(0, len(MIX), 3)]
LOGIC = [["BUFx2_ASAP7_75t_R", 0.324, 0.27, "CORE", 20]]


def inventory(database):
    return run(OPENROAD_PY + ["scripts/spare_inventory.py", "--db", str(database), "--level", "ctb_lane"])


def test_whole_group_is_listed(tmp_path):
    result = inventory(make_database(tmp_path, "ctb_lane", CORE, LOGIC + GROUP))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "groups 1, cells 16" in result.stdout


def test_group_missing_a_kind_fails(tmp_path):
    result = inventory(make_database(tmp_path, "ctb_lane", CORE, LOGIC + [cell for cell in GROUP if not cell[0].endswith("_xor2")]))
    assert result.returncode != 0
    assert "group 0 holds 0 xor2" in result.stdout


def test_no_spares_fails(tmp_path):
    result = inventory(make_database(tmp_path, "ctb_lane", CORE, LOGIC))
    assert result.returncode != 0
    assert "no spare cell" in result.stdout
