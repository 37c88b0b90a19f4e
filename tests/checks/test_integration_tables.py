# ---------------------------------------------------------------------------
# test_integration_tables.py : clock, port and hand-off tables generator
# ---------------------------------------------------------------------------
import hashlib
import io
import re
import shutil
import sys

import docutils.core

from conftest import ROOT, run

CASE = ROOT / "tests/cases/integration_tables"
SCRIPT = [sys.executable, "scripts/integration_tables.py"]


def tables(folder, *extra):
    return run(SCRIPT + ["--checks", str(folder / "checks"), "--handoff", str(folder / "handoff"),
                         "--sessions", str(folder / "sessions"), "--reuse-sessions", "--run", "R99", *extra])


def row(text, label):
    lines = [line for line in text.splitlines() if line.startswith(label)]
    assert len(lines) == 1, f"expected one row {label!r}:\n{text}"
    return re.split(r"\s{2,}", lines[0])


def copy_case(tmp_path):
    folder = tmp_path / "case"
    shutil.copytree(CASE, folder)
    return folder


def assert_fails(result, message):
    assert result.returncode == 1, result.stdout + result.stderr
    assert result.stdout == "", "no table may be printed on a failure"
    assert message in result.stderr, result.stderr


def edit(path, old, new, every=False):
    text = path.read_text()
    assert old in text, f"{old!r} not in {path}"
    path.write_text(text.replace(old, new, -1 if every else 1))


# ===========================================================================
# The small build
# ===========================================================================
def test_tables_of_small_build():
    result = tables(CASE)
    assert result.returncode == 0, result.stderr
    text = result.stdout

    # Section 2.2
    assert row(text, "Top registers (2), min to max") == ["Top registers (2), min to max", "400.0 to 440.0",
                                                           "300.0 to 330.0", "230.0 to 250.0"]
    assert row(text, "Lane registers (4 x 1), min to max")[1:] == ["410.0 to 450.0", "305.0 to 335.0", "232.0 to 252.0"]
    assert row(text, "Lane registers, mean")[1:] == ["427.5", "316.2", "240.0"]
    assert row(text, "All registers of both levels, mean")[1:] == ["425.0", "315.8", "240.0"]
    assert row(text, "All registers of both levels, spread")[1:] == ["50.0", "35.0", "22.0"]
    assert row(text, "Frame queue clock pins (estimate)")[1:] == ["330.0, 370.0", "230.0, 260.0", "180.0, 200.0"]
    assert row(text, "Lane SRAM clock pins (estimate)")[1:] == ["480.0 to 490.0", "345.0 to 350.0", "268.0 to 270.0"]
    lines = [re.split(r"\s{2,}", line) for line in text.splitlines() if line.startswith(("clk_core    The", "hclk        The"))]
    assert lines == [["clk_core", "The clock pin", "405.0", "305.0", "233.0"],
                     ["clk_core", "The port driver's input", "420.0", "315.0", "240.0"],
                     ["hclk", "The clock pin", "80.0", "58.5", "43.5"],
                     ["hclk", "The port driver's input", "92.0", "66.5", "49.5"]]
    assert row(text, "hclk registers, min to max")[1:] == ["90.0 to 94.0", "65.0 to 68.0", "48.0 to 51.0"]
    assert row(text, "clk_core, sharp edge, earlier by")[1:] == ["13.0", "7.5", "4.5"]
    assert row(text, "Lane registers after the top's, on the mean")[1:] == ["7.5", "1.2", "0.0"]

    # Section 2.3
    assert row(text, "clk_core    SS      400.0") == ["clk_core", "SS", "400.0 to 450.0", "15.0", "385.0 to 437.0",
                                                   "0.0, +2.0"]
    assert row(text, "hclk        FF      48.0") == ["hclk", "FF", "48.0 to 51.0", "6.0", "42.0 to 45.0", "0.0, 0.0"]

    # Section 5
    assert row(text, "Sensor 0 and 1")[2:] == ["clk_core", "550, 0", "550, 0", "3,000, 0"]
    assert row(text, "gPTP time")[2:] == ["clk_core", "500, 0", "\\-", "3,000, 0"]
    assert row(text, "AHB-Lite")[2:] == ["hclk", "2,000, 0", "2,000, 0", "3,000, 0"]
    assert row(text, "Scan chain 15")[2:] == ["hclk", "600, 0", "600, 0", "3,000, 0"]
    assert row(text, "Mode                 scan_en")[2:] == ["\\-", "held at 0", "\\-", "held at 1"]
    assert row(text, "Resets")[2:] == ["\\-", "max delay", "\\-", "held at 1"]

    # Section 12
    for name in ("ctb_top.gds", "ctb_lane.FF.spef", "sdc_shift.TT.log"):
        digest = hashlib.sha256((CASE / "handoff" / name).read_bytes()).hexdigest()[:12]
        assert row(text, name)[-2:] == ["R99", digest]

    # Every table parses as reStructuredText
    warnings = io.StringIO()
    docutils.core.publish_doctree(text, settings_overrides={"warning_stream": warnings, "report_level": 1})
    assert warnings.getvalue() == ""


# ===========================================================================
# Bad inputs
# ===========================================================================
def test_fails_on_missing_clock_file(tmp_path):
    folder = copy_case(tmp_path)
    (folder / "handoff/ctb_top_TT.clock.tcl").unlink()
    assert_fails(tables(folder), "missing file")


def test_fails_on_missing_log(tmp_path):
    folder = copy_case(tmp_path)
    (folder / "handoff/sdc_shift.FF.log").unlink()
    assert_fails(tables(folder, "--only", "12"), "sdc_shift.FF.log")


def test_fails_on_missing_report_section(tmp_path):
    folder = copy_case(tmp_path)
    report = folder / "checks/clock_report/report.txt"
    report.write_text("\n".join(line for line in report.read_text().splitlines()
                                if not line.startswith("clk_core FF        u_lane2")) + "\n")
    assert_fails(tables(folder), "missing report section 'clk_core FF u_lane2 registers'")


def test_fails_on_report_of_other_arrivals(tmp_path):
    folder = copy_case(tmp_path)
    edit(folder / "checks/clock_report/arrivals.SS", "u_frame_arbiter.grant/CLK 440.0", "u_frame_arbiter.grant/CLK 441.0")
    assert_fails(tables(folder), "its arrivals file")


def test_fails_on_damaged_arrival_line(tmp_path):
    folder = copy_case(tmp_path)
    edit(folder / "sessions/arrivals.TT", "u_frame_arbiter.grant/CLK 330.0", "u_frame_arbiter.grant/CLK 33O.0")
    assert_fails(tables(folder), "unparsed line")


def test_fails_on_unclocked_register(tmp_path):
    folder = copy_case(tmp_path)
    path = folder / "sessions/arrivals.TT"
    path.write_text(path.read_text() + "unclocked u_regs.lost/CLK\n")
    assert_fails(tables(folder), "has no clock")


def test_fails_on_other_registers_at_tt(tmp_path):
    folder = copy_case(tmp_path)
    edit(folder / "sessions/arrivals.TT", "u_frame_arbiter.grant/CLK", "u_frame_arbiter.other/CLK")
    assert_fails(tables(folder), "are not those of SS")


def test_fails_on_sharp_edge_of_other_database(tmp_path):
    folder = copy_case(tmp_path)
    edit(folder / "sessions/sharp.FF.log", "port_driver clk_core FF 240.000", "port_driver clk_core FF 240.013")
    assert_fails(tables(folder), "did not read the hand-off's database")


def test_fails_on_missing_sharp_edge_figure(tmp_path):
    folder = copy_case(tmp_path)
    edit(folder / "sessions/sharp.SS.log", "sharp_edge hclk SS", "sharp edge hclk SS")
    assert_fails(tables(folder), "missing report section 'sharp_edge hclk'")


def test_fails_on_missing_clock_tree_path(tmp_path):
    folder = copy_case(tmp_path)
    edit(folder / "handoff/ctb_top_FF.lib", "max_clock_tree_path", "combinational")
    assert_fails(tables(folder), "no max_clock_tree_path of clk_core")


def test_fails_on_port_delay_against_its_budget(tmp_path):
    folder = copy_case(tmp_path)
    edit(folder / "handoff/ctb_top.func.TT.sdc", "-max 928.000 [get_ports {mac_tready}]",
         "-max 929.000 [get_ports {mac_tready}]")
    assert_fails(tables(folder, "--only", "5"), "does not give the budget")


def test_fails_on_damaged_port_delay(tmp_path):
    folder = copy_case(tmp_path)
    edit(folder / "handoff/ctb_top.shift.FF.sdc", "set_output_delay -clock hclk -max", "set_output_delay -clock hclk -maximum")
    assert_fails(tables(folder, "--only", "5"), "unparsed line")


def test_fails_on_missing_header(tmp_path):
    folder = copy_case(tmp_path)
    edit(folder / "handoff/ctb_top.func.FF.sdc", "# Clock      Mean arrival", "# Clock Mean arrival")
    assert_fails(tables(folder, "--only", "5"), "missing report section")


def test_fails_on_port_without_budget(tmp_path):
    folder = copy_case(tmp_path)
    edit(folder / "handoff/ctb_top.shift.SS.sdc", "{mac_tready ptp_time_ns", "{ptp_time_ns", every=True)
    assert_fails(tables(folder, "--only", "5"), "no input delay of mac_tready")


def test_fails_without_session_inputs(tmp_path):
    result = run(SCRIPT + ["--checks", str(CASE / "checks"), "--handoff", str(CASE / "handoff"), "--root", str(tmp_path),
                           "--sessions", str(tmp_path / "sessions"), "--only", "2.2"])
    assert_fails(result, "missing file")
