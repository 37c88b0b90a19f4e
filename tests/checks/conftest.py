# ---------------------------------------------------------------------------
# conftest.py : common fixtures of the check tests
# ---------------------------------------------------------------------------
import json
import os
import re
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
OPENROAD_PY = ["openroad", "-python", "-no_init", "-no_splash", "-exit"]


def run(command, environment=None, timeout=900):
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout,
                          env=dict(os.environ, **(environment or {})))


def verdict(result, name):
    lines = [line for line in result.stdout.splitlines() if line.startswith(f"CHECK {name}:")]
    assert len(lines) == 1, f"expected one CHECK line for {name}:\n{result.stdout}\n{result.stderr}"
    found = re.match(rf"CHECK {name}: (PASS|FAIL) (.+) \(limit (.+)\)$", lines[0])
    assert found, lines[0]
    return found.group(1), found.group(2)


def make_database(folder, name, core, cells):
    spec = folder / f"{name}.json"
    spec.write_text(json.dumps(cells))
    out = folder / f"{name}.odb"
    result = run(OPENROAD_PY + [str(ROOT / "tests/checks/make_database.py"), str(out), name,
                                str(core[0]), str(core[1]), str(spec)])
    assert result.returncode == 0 and out.is_file(), result.stdout + result.stderr
    return out


# Cell models from Liberty take seconds to build, so the tests share one folder
@pytest.fixture(scope="session")
def cells(tmp_path_factory):
    return str(tmp_path_factory.mktemp("cells"))


def require_built(*paths):
    missing = [path for path in paths if not (ROOT / path).exists()]
    if missing:
        pytest.skip(f"needs the built {', '.join(missing)}, which does not exist yet")


# ===========================================================================
# Small two-level design
# ===========================================================================
# ctb_top with its four lanes: a launch and a capture flop at the top and one flop in each lane, all
# on clk_core, beside a flop whose clock and scan pins a tie cell holds low. The lane's tied flop is
# named spare_00_dff0 unless a test names it; the top's is named as the test asks. With used_by the
# tied flop's output drives a buffer. Each level has a netlist and one SPEF a corner, and the top an
# SDC.
FLOP = "SDFHx1_ASAP7_75t_R"
TIE_LOW = "TIELOx1_ASAP7_75t_R"
OUTPUT_PINS = {"QN", "L", "Y", "lane_out"}


def tied_flop(name, used_by):
    pins = {"CLK": "spare_tie", "D": "spare_tie", "SE": "spare_tie", "SI": "spare_tie"}
    instances = [(TIE_LOW, "spare_tie_cell", {"L": "spare_tie"}), (FLOP, name, pins)]
    if used_by:
        pins["QN"] = "spare_q"
        instances.append(("BUFx2_ASAP7_75t_R", "spare_load", {"A": "spare_q"}))
    return instances


def lane_level(flop_name="spare_00_dff0", used_by=False):
    ports = {"clk_core": "I", "lane_in": "I", "lane_out": "O"}
    instances = [(TIE_LOW, "tie_cell", {"L": "tie"}),
                 (FLOP, "stage_reg", {"CLK": "clk_core", "D": "lane_in", "SE": "tie", "SI": "tie", "QN": "lane_out"})]
    return ports, instances + tied_flop(flop_name, used_by)


def top_level(flop_name):
    ports = {"clk_core": "I", "data_in": "I", "data_out": "O"}
    instances = [(TIE_LOW, "tie_cell", {"L": "tie"}),
                 (FLOP, "launch_reg", {"CLK": "clk_core", "D": "data_in", "SE": "tie", "SI": "tie", "QN": "lane_0"})]
    for lane in range(4):
        instances.append(("ctb_lane", f"u_lane{lane}",
                          {"clk_core": "clk_core", "lane_in": f"lane_{lane}", "lane_out": f"lane_{lane + 1}"}))
    instances.append((FLOP, "capture_reg", {"CLK": "clk_core", "D": "lane_4", "SE": "tie", "SI": "tie",
                                            "QN": "data_out"}))
    return ports, instances + tied_flop(flop_name, False)


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


def write_netlist(path, module, ports, instances):
    nets = sorted({net for _, _, pins in instances for net in pins.values()} - set(ports))
    lines = [f"module {module} ({', '.join(ports)});"]
    lines += [f" {'input' if direction == 'I' else 'output'} {port};" for port, direction in ports.items()]
    lines += [f" wire {net};" for net in nets]
    for master, name, pins in instances:
        connections = ", ".join(f".{pin}({net})" for pin, net in pins.items())
        lines.append(f" {master} {verilog_name(name)} ({connections});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


# Every net a star from its driver: 0.1 fF at the driver and 1 ohm to each load
def write_spef(path, module, ports, instances):
    nodes = {port: [(port, direction == "I")] for port, direction in ports.items()}
    for _, name, pins in instances:
        for pin, net in pins.items():
            escaped = re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)
            nodes.setdefault(net, []).append((f"{escaped}:{pin}", pin in OUTPUT_PINS))
    lines = ['*SPEF "IEEE 1481-1998"', f'*DESIGN "{module}"', '*DATE "-"', '*VENDOR "-"', '*PROGRAM "-"',
             '*VERSION "-"', '*DESIGN_FLOW "-"', "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER [ ]",
             "*T_UNIT 1 PS", "*C_UNIT 1 FF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", "", "*PORTS"]
    lines += [f"{port} {direction}" for port, direction in ports.items()]
    for net, members in nodes.items():
        driver = next(node for node, drives in members if drives)
        lines += ["", f"*D_NET {net} 0.1", "*CONN"]
        for node, drives in members:
            kind = "*P" if node in ports else "*I"
            direction = "O" if drives == (kind == "*I") else "I"
            lines.append(f"{kind} {node} {direction}")
        lines += ["*CAP", f"1 {driver} 0.1", "*RES"]
        loads = [node for node, drives in members if node != driver]
        lines += [f"{index} {driver} {node} 1" for index, node in enumerate(loads, 1)]
        lines.append("*END")
    path.write_text("\n".join(lines) + "\n")


SDC = """create_clock -name clk_core -period 1250 [get_ports clk_core]
set_input_delay 100 -clock clk_core [get_ports data_in]
set_output_delay 100 -clock clk_core [get_ports data_out]
"""


def flat_design(folder, flop_name, lanes_used_by=False):
    levels = {"ctb_lane": lane_level(used_by=lanes_used_by), "ctb_top": top_level(flop_name)}
    for module, (ports, instances) in levels.items():
        (folder / "build" / module).mkdir(parents=True)
        write_netlist(folder / "build" / module / "final.v", module, ports, instances)
        for corner in ("SS", "FF"):
            write_spef(folder / "build" / module / f"final.{corner}.spef", module, ports, instances)
    (folder / "sdc").mkdir()
    for mode in ("func", "shift"):
        (folder / "sdc" / f"ctb_top.{mode}.sdc").write_text(SDC)
    return {"CHECK_STAGE": "final", "CHECK_BUILD": str(folder / "build"), "CHECK_SDC": str(folder / "sdc"),
            "CHECK_OUT": str(folder / "out")}
