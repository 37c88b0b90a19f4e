# ---------------------------------------------------------------------------
# test_exception_report.py : exception endpoint check without its inputs
# ---------------------------------------------------------------------------
from conftest import run, verdict

OPENROAD_TCL = ["openroad", "-no_init", "-no_splash", "-exit", "scripts/exception_report.tcl"]


def test_fails_without_database(tmp_path):
    result = run(OPENROAD_TCL, {"CHECK_STAGE": "final", "CHECK_BUILD": str(tmp_path), "CHECK_OUT": str(tmp_path / "out")})
    assert verdict(result, "exception_endpoints") == ("FAIL", "n/a")
    assert result.returncode != 0
