#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# integration_tables.py : clock, port and hand-off tables of the integration notes
# ---------------------------------------------------------------------------
import argparse
import hashlib
import math
import os
import re
import subprocess
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
LANES = ("u_lane0", "u_lane1", "u_lane2", "u_lane3")
CLOCKS = ("clk_core", "hclk")
MODES = ("func", "shift")
SECTIONS = ("2.2", "2.3", "5", "12")
HERE = Path(__file__).resolve().parent


class TableError(Exception):
    pass


def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise TableError(f"missing file {path}")
    return path.read_text()


# ===========================================================================
# Number formats
# ===========================================================================
def ps(value):
    return f"{value:.1f}"


def signed(value):
    text = f"{value:+.1f}"
    return "0.0" if text in ("+0.0", "-0.0") else text


def budget(value):
    if abs(value - round(value)) < 0.0005:
        return f"{int(round(value)):,}"
    return f"{value:,.1f}"


def count(value):
    return f"{value:,}"


# ===========================================================================
# Simple reStructuredText tables
# ===========================================================================
# A cell is a string or a list of lines; widths are the current text's, widened to fit
def rst_table(widths, header, rows):
    def lines_of(cell):
        return cell if isinstance(cell, list) else [cell]

    widths = list(widths)
    for row in [header] + rows:
        for index, cell in enumerate(row):
            widths[index] = max([widths[index]] + [len(line) for line in lines_of(cell)])
    rule = "  ".join("=" * width for width in widths)

    def render(row):
        cells = [lines_of(cell) for cell in row]
        height = max(len(cell) for cell in cells)
        out = []
        for number in range(height):
            parts = [(cell[number] if number < len(cell) else "").ljust(width) for cell, width in zip(cells, widths)]
            out.append("  ".join(parts).rstrip())
        return out

    lines = [rule] + render(header) + [rule]
    for row in rows:
        if not lines_of(row[0])[0]:
            raise TableError("internal: a table row needs text in its first column")
        lines += render(row)
    lines.append(rule)
    return "\n".join(lines)


# ===========================================================================
# Clock arrivals of the flat timing script
# ===========================================================================
ARRIVAL = re.compile(r"^(\S+) (\S+) (\S+) (\{[^{}]*\}|[^\s{}\\]+) (\S+)$")


def block_of(pin):
    first = pin.split("/")[0]
    return first if first in LANES else "ctb_top"


def read_arrivals(path, corner):
    """{'registers': {clock: {pin: ps}}, 'srams': {clock: [(master, block, pin, ps)]}, 'period': {}}"""
    data = {"registers": {}, "srams": {}, "period": {}, "spares": None}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        where = f"{path}:{number}"
        if not words:
            raise TableError(f"unparsed line {where}: empty line")
        if words[0] == "spare" and len(words) == 2 and words[1].isdigit():
            data["spares"] = int(words[1])
            continue
        if words[0] == "unclocked":
            raise TableError(f"{where}: register clock pin {' '.join(words[1:])} has no clock, so the table "
                             "would leave it out")
        if words[0] == "period" and len(words) == 3:
            data["period"][words[1]] = float(words[2])
            continue
        found = ARRIVAL.match(line)
        if not found:
            raise TableError(f"unparsed line {where}: {line}")
        scene, clock, kind, pin, time = found.groups()
        try:
            time = float(time)
        except ValueError:
            raise TableError(f"unparsed line {where}: {line}") from None
        if scene != corner:
            raise TableError(f"{where}: an arrival of corner {scene} in the file of corner {corner}")
        pin = pin.strip("{}")
        if kind == "register":
            data["registers"].setdefault(clock, {})[pin] = time
        elif kind.startswith("sram:"):
            data["srams"].setdefault(clock, []).append((kind[5:], block_of(pin), pin, time))
        else:
            raise TableError(f"unparsed line {where}: unknown kind {kind}")
    if data["spares"] is None:
        raise TableError(f"{path}: no spare flop count, so the file is not a whole arrivals file")
    for clock in CLOCKS:
        if not data["registers"].get(clock):
            raise TableError(f"{path}: no register arrivals of {clock}")
        if clock not in data["period"]:
            raise TableError(f"{path}: no period of {clock}")
    return data


def summary(values):
    values = list(values)
    return {"min": min(values), "max": max(values), "mean": math.fsum(values) / len(values), "count": len(values)}


def register_groups(arrivals, clock):
    registers = arrivals["registers"][clock]
    groups = {"all": summary(registers.values())}
    by_block = {}
    for pin, time in registers.items():
        by_block.setdefault(block_of(pin), []).append(time)
    for block, values in by_block.items():
        groups[block] = summary(values)
    lane_values = [time for pin, time in registers.items() if block_of(pin) != "ctb_top"]
    if lane_values:
        groups["lanes"] = summary(lane_values)
    return groups


# The clock check's own summary of the same arrivals, so the table shows what the check judged
REPORT_LINE = re.compile(r"^(\S+)\s+(SS|FF)\s+(ctb_top registers|u_lane\d+ registers|all registers, flat)\s+"
                         r"([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+(\d+)$")


def compare_with_report(report_path, corner, clock, groups):
    found = {}
    for line in read_text(report_path).splitlines():
        match = REPORT_LINE.match(line)
        if match and match.group(2) == corner and match.group(1) == clock:
            found[match.group(3)] = [float(value) for value in match.groups()[3:7]] + [int(match.group(8))]
    for block, figures in groups.items():
        if block == "lanes":
            continue
        label = "all registers, flat" if block == "all" else f"{block} registers"
        if label not in found:
            raise TableError(f"{report_path}: missing report section '{clock} {corner} {label}'")
        low, mean, high, skew, number = found[label]
        mine = [figures["min"], figures["mean"], figures["max"], figures["max"] - figures["min"]]
        if number != figures["count"] or any(abs(a - b) > 0.051 for a, b in zip(mine, [low, mean, high, skew])):
            raise TableError(f"{report_path}: '{clock} {corner} {label}' gives {low} {mean} {high} {skew} "
                             f"{number}, its arrivals file {[round(value, 1) for value in mine]} {figures['count']}")


# ===========================================================================
# Hand-off files
# ===========================================================================
def read_clock_file(path, corner):
    values = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = re.match(r"^set register_arrival\((\w+),(\w+)\) ([-\d.]+)$", line)
        if not match:
            raise TableError(f"unparsed line {path}:{number}: {line}")
        clock, file_corner, value = match.groups()
        if file_corner != corner:
            raise TableError(f"{path}:{number}: corner {file_corner} in the clock file of {corner}")
        values[clock] = float(value)
    for clock in CLOCKS:
        if clock not in values:
            raise TableError(f"{path}: no register arrival of {clock}")
    return values


def read_liberty_paths(path, pin):
    """{'min': {'rise': ps, 'fall': ps}, 'max': {...}} of a clock pin's clock tree paths"""
    text = read_text(path)
    unit = re.search(r'time_unit\s*:\s*"([^"]+)"', text)
    if not unit or unit.group(1) != "1ps":
        raise TableError(f"{path}: time_unit is not 1ps")
    paths = {}
    current = None
    side = None
    edge = None
    for number, line in enumerate(text.splitlines(), 1):
        group = re.match(r'^\s*(?:pin|bus)\("?([^")]+)"?\)', line)
        if group:
            current = group.group(1)
            side = None
            continue
        if current != pin:
            continue
        if re.match(r"^\s*timing\(", line):
            side = None
        elif re.search(r"timing_type\s*:", line):
            match = re.search(r"timing_type\s*:\s*(min|max)_clock_tree_path\s*;", line)
            side = match.group(1) if match else None
        elif side and re.search(r"cell_(rise|fall)\(", line):
            edge = re.search(r"cell_(rise|fall)\(", line).group(1)
        elif side and "values(" in line:
            match = re.search(r'values\("([-\d.]+)"\)', line)
            if not match:
                raise TableError(f"unparsed line {path}:{number}: {line.strip()}")
            if edge in paths.get(side, {}):
                raise TableError(f"{path}: two {side} clock tree paths of {pin} at the {edge} edge")
            paths.setdefault(side, {})[edge] = float(match.group(1))
    for side in ("min", "max"):
        for edge in ("rise", "fall"):
            if edge not in paths.get(side, {}):
                raise TableError(f"{path}: no {side}_clock_tree_path of {pin} at the {edge} edge")
    return paths


def sdc_commands(path):
    """Lines of an SDC with continuations joined, each with its first line number"""
    commands = []
    pending = ""
    start = 0
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not pending:
            start = number
        if line.endswith("\\"):
            pending += line[:-1]
            continue
        pending += line
        commands.append((start, re.sub(r"\s+", " ", pending).strip()))
        pending = ""
    if pending:
        raise TableError(f"{path}: the file ends inside a continued line")
    return commands


HEADER_TITLE = "# Clock      Mean arrival    Early     Late  Reference register clock pin"
HEADER_LINE = re.compile(r"^# (\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+(\S+)$")
DELAY = re.compile(r"^(set_input_delay|set_output_delay) -clock (\S+) -(max|min) ([-\d.]+) \[get_ports \{([^{}]+)\}\]$")
BUDGET_NOTE = re.compile(r"^# (\S+) budget ([-\d.]+) ps, (late|early) arrival ([-\d.]+) ps$")
CASE = re.compile(r"^set_case_analysis ([01]) \[get_ports \{([^{}]+)\}\]$")
PORT_MAX_DELAY = re.compile(r"^set_max_delay ([-\d.]+) -ignore_clock_latency -from \[get_ports \{([^{}]+)\}\] -to ")


def read_sdc(path):
    """Header references, port delays as budgets, case analysis and port max delays of one SDC"""
    lines = read_text(path).splitlines()
    if HEADER_TITLE not in lines:
        raise TableError(f"{path}: missing report section '{HEADER_TITLE[2:]}' in the header")
    references = {}
    for number in range(lines.index(HEADER_TITLE) + 1, len(lines)):
        if lines[number] in ("#", ""):
            break
        match = HEADER_LINE.match(lines[number])
        if not match:
            raise TableError(f"unparsed line {path}:{number + 1}: {lines[number]}")
        clock, mean, early, late, pin = match.groups()
        references[clock] = {"mean": float(mean), "early": float(early), "late": float(late), "pin": pin}
    for clock in CLOCKS:
        if clock not in references:
            raise TableError(f"{path}: the header gives no reference of {clock}")

    delays = []
    cases = []
    port_max = []
    note = None
    for number, command in sdc_commands(path):
        if re.match(r"^# \S+ budget \S+ ps", command):
            note = BUDGET_NOTE.match(command)
            if not note:
                raise TableError(f"unparsed line {path}:{number}: {command}")
            continue
        if command.startswith(("set_input_delay", "set_output_delay")):
            match = DELAY.match(command)
            if not match:
                raise TableError(f"unparsed line {path}:{number}: {command[:100]}")
            kind, clock, side, value, ports = match.groups()
            if clock not in references:
                raise TableError(f"{path}:{number}: {clock} has no reference in the header")
            arrival = references[clock]["late" if side == "max" else "early"]
            value = float(value)
            amount = value - arrival if kind == "set_input_delay" else value + arrival
            if not note or note.group(1) != clock or note.group(3) != ("late" if side == "max" else "early") \
                    or abs(float(note.group(2)) - amount) > 0.0015 or abs(float(note.group(4)) - arrival) > 0.0015:
                raise TableError(f"{path}:{number}: the port delay {value} less the header's {arrival} ps does not "
                                 "give the budget of the comment above it")
            delays.append({"direction": "input" if kind == "set_input_delay" else "output", "clock": clock,
                           "side": side, "budget": amount, "ports": ports.split()})
            note = None
        elif command.startswith("set_case_analysis"):
            match = CASE.match(command)
            if not match:
                raise TableError(f"unparsed line {path}:{number}: {command[:100]}")
            cases.append((match.group(1), match.group(2).split()))
        elif command.startswith("set_max_delay") and "get_ports" in command:
            match = PORT_MAX_DELAY.match(command)
            if not match:
                raise TableError(f"unparsed line {path}:{number}: {command[:100]}")
            port_max.append((float(match.group(1)), match.group(2).split()))
    if not delays:
        raise TableError(f"{path}: no port delays")
    return {"references": references, "delays": delays, "cases": cases, "port_max": port_max}


# ===========================================================================
# Timing sessions: the clock check's script at TT, and the sharp edge
# ===========================================================================
def run_sessions(root, out):
    root = Path(root).resolve()
    out = Path(out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    for name in ["scripts/flat_timing.tcl", "flow/open.tcl", "build/ctb_top/final.odb", "build/tech/tech.tcl"]:
        if not (root / name).exists():
            raise TableError(f"missing file {root / name}")
    for name in ["arrivals.TT", "TT.log"] + [f"sharp.{corner}.log" for corner in CORNERS]:
        (out / name).unlink(missing_ok=True)

    # The session that the clock check opens for each of its corners, at TT
    flat = dict(os.environ, FLAT_TIMING_MODE="func", FLAT_TIMING_CORNER="TT", CLOCK_ARRIVALS=str(out / "arrivals.TT"),
                CHECK_STAGE="final", CHECK_OUT=str(out), CHECK_BUILD="build", CHECK_SDC="constraints")
    sessions = {"TT.log": (["sta", "-no_init", "-no_splash", "-exit", "scripts/flat_timing.tcl"], flat)}
    for corner in CORNERS:
        sessions[f"sharp.{corner}.log"] = (
            ["openroad", "-no_init", "-no_splash", "-exit", str(HERE / "integration_tables.tcl")],
            dict(os.environ, LEVEL="ctb_top", CORNER=corner))

    # Four sessions of one thread each, side by side
    running = {}
    for log, (command, environment) in sessions.items():
        channel = open(out / log, "w")
        running[log] = (subprocess.Popen(command, cwd=root, env=environment, stdout=channel,
                                         stderr=subprocess.STDOUT), channel)
    failed = []
    for log, (process, channel) in running.items():
        if process.wait() != 0:
            failed.append(log)
        channel.close()
    if failed:
        raise TableError(f"the timing sessions {', '.join(failed)} failed, see {out}")


def read_sharp_edge(out, corner):
    path = Path(out) / f"sharp.{corner}.log"
    values = {"sharp_edge": {}, "port_driver": {}}
    for line in read_text(path).splitlines():
        match = re.match(r"^(sharp_edge|port_driver) (\S+) (\S+) ([-\d.]+)$", line)
        if match:
            kind, clock, file_corner, value = match.groups()
            if file_corner != corner:
                raise TableError(f"{path}: a figure of {file_corner} in the session of {corner}")
            values[kind][clock] = float(value)
    for kind in values:
        for clock in CLOCKS:
            if clock not in values[kind]:
                raise TableError(f"{path}: missing report section '{kind} {clock}'")
    return values


# ===========================================================================
# Inputs
# ===========================================================================
class Build:
    def __init__(self, arguments):
        self.arguments = arguments
        self.cache = {}

    def once(self, key, make):
        if key not in self.cache:
            self.cache[key] = make()
        return self.cache[key]

    def arrivals(self, corner):
        def make():
            if corner == "TT":
                return read_arrivals(Path(self.arguments.sessions) / "arrivals.TT", "TT")
            folder = Path(self.arguments.checks) / "clock_report"
            data = read_arrivals(folder / f"arrivals.{corner}", corner)
            for clock in CLOCKS:
                compare_with_report(folder / "report.txt", corner, clock, register_groups(data, clock))
            return data
        data = self.once(("arrivals", corner), make)
        if corner != "SS":
            reference = self.arrivals("SS")
            for clock in CLOCKS:
                if set(data["registers"][clock]) != set(reference["registers"][clock]):
                    raise TableError(f"the {clock} registers of the {corner} arrivals are not those of SS, so the "
                                     "sessions did not read the same netlists")
        return data

    def groups(self, corner, clock):
        return self.once(("groups", corner, clock), lambda: register_groups(self.arrivals(corner), clock))

    def clock_file(self, corner):
        path = Path(self.arguments.handoff) / f"ctb_top_{corner}.clock.tcl"
        return self.once(("clock", corner), lambda: read_clock_file(path, corner))

    def liberty(self, corner, clock):
        path = Path(self.arguments.handoff) / f"ctb_top_{corner}.lib"
        return self.once(("lib", corner, clock), lambda: read_liberty_paths(path, clock))

    def sdc(self, mode, corner):
        path = Path(self.arguments.handoff) / f"ctb_top.{mode}.{corner}.sdc"
        return self.once(("sdc", mode, corner), lambda: read_sdc(path))

    def sharp_edge(self, corner):
        def make():
            values = read_sharp_edge(self.arguments.sessions, corner)
            for clock in CLOCKS:
                header = self.sdc("func", corner)["references"][clock]["mean"]
                if abs(values["port_driver"][clock] - header) > 0.0015:
                    raise TableError(f"the sharp-edge session at {corner} gives {values['port_driver'][clock]} ps for "
                                     f"{clock} behind the port driver, the hand-off SDC header {header} ps: it did "
                                     "not read the hand-off's database and extraction")
            return values
        return self.once(("sharp", corner), make)


# ===========================================================================
# Section 2.2
# ===========================================================================
def section_2_2(build):
    groups = {corner: build.groups(corner, "clk_core") for corner in CORNERS}
    for corner in CORNERS:
        for block in ["ctb_top"] + list(LANES):
            if block not in groups[corner]:
                raise TableError(f"no clk_core registers of {block} in the {corner} arrivals")
    top_count = groups["SS"]["ctb_top"]["count"]
    lane_counts = [groups["SS"][lane]["count"] for lane in LANES]
    lanes_label = (f"{len(LANES)} x {count(lane_counts[0])}" if len(set(lane_counts)) == 1
                   else " + ".join(count(number) for number in lane_counts))

    def sram_pins(corner, masters, in_lanes):
        pins = [time for master, block, pin, time in build.arrivals(corner)["srams"].get("clk_core", [])
                if master in masters and (block != "ctb_top") == in_lanes]
        if not pins:
            raise TableError(f"no {' or '.join(masters)} clock pins in the {corner} arrivals")
        return sorted(pins)

    def span(figures):
        return f"{ps(figures['min'])} to {ps(figures['max'])}"

    rows = [
        [f"Top registers ({count(top_count)}), min to max"] + [span(groups[c]["ctb_top"]) for c in CORNERS],
        ["Top registers, mean"] + [ps(groups[c]["ctb_top"]["mean"]) for c in CORNERS],
        [f"Lane registers ({lanes_label}), min to max"] + [span(groups[c]["lanes"]) for c in CORNERS],
        ["Lane registers, mean"] + [ps(groups[c]["lanes"]["mean"]) for c in CORNERS],
        ["All registers of both levels, mean"] + [ps(groups[c]["all"]["mean"]) for c in CORNERS],
        ["All registers of both levels, spread"] + [ps(groups[c]["all"]["max"] - groups[c]["all"]["min"])
                                                    for c in CORNERS],
        ["Frame queue clock pins (estimate)"] + [", ".join(ps(time) for time in sram_pins(c, ["fakeram7_256x256"], False))
                                                 for c in CORNERS],
        ["Lane SRAM clock pins (estimate)"] + [
            f"{ps(pins[0])} to {ps(pins[-1])}"
            for pins in (sram_pins(c, ["fakeram7_2048x39", "fakeregfile_128x64"], True) for c in CORNERS)],
    ]
    clk_table = rst_table([39, 16, 16, 16], ["Sinks"] + list(CORNERS), rows)

    # Clock files, and the func SDC headers' reference with the port driver
    rows = []
    for clock in CLOCKS:
        rows.append([clock, "The clock pin"] + [ps(build.clock_file(c)[clock]) for c in CORNERS])
        rows.append([clock, "The port driver's input"] + [ps(build.sdc("func", c)["references"][clock]["mean"])
                                                          for c in CORNERS])
    file_table = rst_table([10, 26, 10, 10, 10], ["Clock", "Counted from"] + list(CORNERS), rows)

    hclk = {corner: build.groups(corner, "hclk") for corner in CORNERS}
    rows = [["hclk registers, min to max"] + [span(hclk[c]["all"]) for c in CORNERS],
            ["hclk registers, mean"] + [ps(hclk[c]["all"]["mean"]) for c in CORNERS]]
    hclk_table = rst_table([39, 16, 16, 16], ["Sinks"] + list(CORNERS), rows)

    # Figures of the text around the tables
    rows = [["Lane registers after the top's, on the mean"] + [ps(groups[c]["lanes"]["mean"] - groups[c]["ctb_top"]["mean"])
                                                               for c in CORNERS],
            ["Clock check limit, 5% of the period"] + [ps(0.05 * build.arrivals(c)["period"]["clk_core"]) for c in CORNERS],
            ["clk_core, sharp edge at the pin, mean"] + [ps(build.sharp_edge(c)["sharp_edge"]["clk_core"]) for c in CORNERS],
            ["clk_core, sharp edge, earlier by"] + [ps(build.clock_file(c)["clk_core"] -
                                                       build.sharp_edge(c)["sharp_edge"]["clk_core"]) for c in CORNERS],
            ["hclk, sharp edge at the pin, mean"] + [ps(build.sharp_edge(c)["sharp_edge"]["hclk"]) for c in CORNERS],
            ["hclk registers"] + [count(hclk[c]["all"]["count"]) for c in CORNERS]]
    text_table = rst_table([39, 16, 16, 16], ["Figure of the text"] + list(CORNERS), rows)

    return [(".. Section 2.2: insertion delay of clk_core (ps), flat clock check at SS and FF, TT session", clk_table),
            (".. Section 2.2: hand-off clock files and func SDC headers (ps)", file_table),
            (".. Section 2.2: insertion delay of hclk (ps)", hclk_table),
            (".. Section 2.2: figures of the text (ps)", text_table)]


# ===========================================================================
# Section 2.3
# ===========================================================================
def section_2_3(build):
    rows = []
    ends = []
    for clock in CLOCKS:
        for corner in CORNERS:
            check = build.groups(corner, clock)["all"]
            driver = build.sdc("func", corner)["references"][clock]["mean"] - build.clock_file(corner)[clock]
            view = build.liberty(corner, clock)
            earliest = view["min"]["rise"] + driver - check["min"]
            latest = view["max"]["rise"] + driver - check["max"]
            rows.append([clock, corner, f"{ps(check['min'])} to {ps(check['max'])}", ps(driver),
                         f"{ps(view['min']['rise'])} to {ps(view['max']['rise'])}", f"{signed(earliest)}, {signed(latest)}"])
            registers = build.arrivals(corner)["registers"][clock]
            first = min(registers, key=registers.get)
            last = max(registers, key=registers.get)
            ends.append([clock, corner, f"{first}, {block_of(first)}", f"{last}, {block_of(last)}"])
    header = [["Clock"], ["Corner"], ["Clock check,", "registers"], ["Port driver", "to loads"],
              ["Views, min to max", "clock tree path"], ["Difference,", "earliest, latest"]]
    table = rst_table([10, 6, 18, 11, 18, 16], header, rows)
    ends_table = rst_table([10, 6, 20, 20], ["Clock", "Corner", "Earliest register", "Latest register"], ends)
    view = build.liberty("SS", "clk_core")
    paths = rst_table([10, 6, 18], ["Clock", "Corner", "View, rise"],
                      [["clk_core", "SS", f"{view['min']['rise']:.2f} to {view['max']['rise']:.2f}"]])
    return [(".. Section 2.3: clock tree paths of the views against the clock check (ps)", table),
            (".. Section 2.3: earliest and latest register of the clock check", ends_table),
            (".. Section 2.3: clock tree paths of the SS view as written (ps)", paths)]


# ===========================================================================
# Section 5
# ===========================================================================
def bits(prefix, first, last):
    return [f"{prefix}[{index}]" for index in range(first, last + 1)]


SENSOR_IN = [f"sen{s}_{name}" for s in (0, 1) for name in
             ("valid", "data[*]", "keep[*]", "frame_start", "frame_end", "line_end", "crc_error")]
INTERFACES = [
    ("Sensor 0 and 1", ["sen{s}_valid, _data, _keep, _frame_start,", "_frame_end, _line_end, _crc_error in,",
                        "sen{s}_ready out"], SENSOR_IN, ["sen0_ready", "sen1_ready"]),
    ("gPTP time", ["ptp_time_ns in"], ["ptp_time_ns[*]"], []),
    ("MAC", ["mac_tready in, mac_tvalid, _tdata, _tkeep,", "_tlast out"], ["mac_tready"],
     ["mac_tvalid", "mac_tdata[*]", "mac_tkeep[*]", "mac_tlast"]),
    ("AHB-Lite", ["ahb_sel, _addr, _trans, _write, _size,", "_wdata, _ready in, ahb_readyout, _resp,", "_rdata out"],
     ["ahb_sel", "ahb_addr[*]", "ahb_trans[*]", "ahb_write", "ahb_size[*]", "ahb_wdata[*]", "ahb_ready"],
     ["ahb_readyout", "ahb_resp", "ahb_rdata[*]"]),
    ("Scan chains 0 to 14", ["scan_in[14:0], scan_out[14:0]"], bits("scan_in", 0, 14), bits("scan_out", 0, 14)),
    ("Scan chain 15", ["scan_in[15], scan_out[15]"], ["scan_in[15]"], ["scan_out[15]"]),
]
MODE_PORTS = ["scan_en", "test_mode"]
RESET_PORTS = ["rst_core_n", "hresetn"]


def port_budgets(build, mode, ports, direction):
    """{'clock', 'max', 'min'} of a group of ports in one mode, the same at every corner, or None"""
    found = {}
    for corner in CORNERS:
        path = Path(build.arguments.handoff) / f"ctb_top.{mode}.{corner}.sdc"
        for port in ports:
            values = [(delay["clock"], delay["side"], delay["budget"]) for delay in build.sdc(mode, corner)["delays"]
                      if delay["direction"] == direction and port in delay["ports"]]
            for clock, side, amount in values:
                found.setdefault((clock, side), set()).add(round(amount, 3))
            sides = sorted(side for _, side, _ in values)
            if values and sides != ["max", "min"]:
                raise TableError(f"{path}: {port} has the {direction} delays {sides}, not one -max and one -min")
            if not values:
                found.setdefault("missing", set()).add(f"{port} in {path.name}")
    if "missing" in found:
        if len(found["missing"]) == len(ports) * len(CORNERS):
            return None
        raise TableError(f"no {direction} delay of {', '.join(sorted(found['missing'])[:4])}")
    clocks = {clock for clock, _ in found}
    if len(clocks) != 1 or any(len(values) != 1 for values in found.values()):
        raise TableError(f"the {mode} {direction} budgets of {' '.join(ports[:3])} ... differ between ports, corners "
                         f"or clocks: { {key: sorted(values) for key, values in found.items()} }")
    clock = clocks.pop()
    return {"clock": clock, "max": found[(clock, "max")].pop(), "min": found[(clock, "min")].pop()}


def pair(figures):
    return "\\-" if figures is None else f"{budget(figures['max'])}, {budget(figures['min'])}"


def fixed(build, mode, ports):
    """How the SDCs of a mode hold a port group that has no budget: case analysis or a max delay"""
    texts = set()
    for corner in CORNERS:
        sdc = build.sdc(mode, corner)
        for port in ports:
            cases = [value for value, names in sdc["cases"] if port in names]
            delays = [value for value, names in sdc["port_max"] if port in names]
            if len(cases) + len(delays) != 1:
                raise TableError(f"ctb_top.{mode}.{corner}.sdc holds {port} by {len(cases)} case analyses and "
                                 f"{len(delays)} max delays, not by one")
            texts.add(f"held at {cases[0]}" if cases else f"max delay {budget(delays[0])}")
    if len(texts) != 1:
        raise TableError(f"the {mode} SDCs hold {', '.join(ports)} in different ways: {sorted(texts)}")
    text = texts.pop()
    return text.rsplit(" ", 1) if text.startswith("max delay") else text


def section_5(build):
    rows = []
    for name, description, inputs, outputs in INTERFACES:
        budgets = {(mode, direction): port_budgets(build, mode, ports, direction)
                   for mode in MODES for direction, ports in (("input", inputs), ("output", outputs)) if ports}
        clocks = {figures["clock"] for figures in budgets.values() if figures}
        if len(clocks) != 1:
            raise TableError(f"{name}: the ports count on the clocks {sorted(clocks)}, not on one")
        if budgets.get(("func", "input")) is None:
            raise TableError(f"{name}: no func input budget")
        shift = [budgets[("shift", direction)] for direction in ("input", "output") if ("shift", direction) in budgets]
        if any(figures is None for figures in shift):
            raise TableError(f"{name}: no shift budget in one direction")
        if any((figures["max"], figures["min"]) != (shift[0]["max"], shift[0]["min"]) for figures in shift):
            raise TableError(f"{name}: the shift budgets differ between inputs and outputs, which the table's "
                             "'each way' column cannot show")
        rows.append([name, description, clocks.pop(), pair(budgets[("func", "input")]),
                     pair(budgets.get(("func", "output"))), pair(shift[0])])
    rows.append(["Mode", ["scan_en, test_mode"], "\\-", fixed(build, "func", MODE_PORTS), "\\-",
                 fixed(build, "shift", MODE_PORTS)])
    rows.append(["Resets", ["rst_core_n, hresetn"], "\\-", fixed(build, "func", RESET_PORTS), "\\-",
                 fixed(build, "shift", RESET_PORTS)])
    header = ["Interface", "Ports", "Clock", "func input", ["func", "output"], ["shift,", "each way"]]
    budgets = rst_table([19, 43, 8, 10, 10, 10], header, rows)

    # The register that each file's budgets count from
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            references = build.sdc(mode, corner)["references"]
            rows.append([mode, corner] + [f"{references[clock]['mean']:.3f}, {references[clock]['pin']}" for clock in CLOCKS])
    distinct = len({row[2].split(", ", 1)[1] for row in rows})
    references = rst_table([6, 6, 40, 40], ["Mode", "Corner", "clk_core mean, reference register",
                                            "hclk mean, reference register"], rows)
    return [(".. Section 5: port budgets read back from the hand-off SDC files (ps, max and min)", budgets),
            (f".. Section 5: reference registers of the SDC headers (ps), {distinct} different clk_core registers "
             f"in {len(rows)} files", references)]


# ===========================================================================
# Section 12
# ===========================================================================
HANDOFF_FILES = [
    ("ctb_top.gds", ["Layout of ctb_top with the four lanes merged,", "SRAMs as empty cells"], "handoff"),
    ("ctb_top.lef", ["Abstract of ctb_top: outline, pins,", "obstructions"], "handoff"),
    ("ctb_top_SS.lib", ["Timing view at SS, written without port", "drivers, one corner a session"], "handoff"),
    ("ctb_top_TT.lib", ["Timing view at TT, as above"], "handoff"),
    ("ctb_top_FF.lib", ["Timing view at FF, as above"], "handoff"),
    ("ctb_top_SS.clock.tcl", ["Mean register clock arrival at SS, sharp edge", "at the clock pins (section 2.2)"],
     "handoff"),
    ("ctb_top_TT.clock.tcl", ["The same, TT"], "handoff"),
    ("ctb_top_FF.clock.tcl", ["The same, FF"], "handoff"),
    ("ctb_top.v", ["Final netlist of ctb_top, with scan, lanes and", "SRAMs as instances"], "handoff"),
    ("ctb_lane.v", ["Final netlist of ctb_lane, with scan"], "handoff"),
    ("ctb_top.SS.spef", ["Extraction of the routed top, SS"], "handoff"),
    ("ctb_top.TT.spef", ["The same, TT"], "handoff"),
    ("ctb_top.FF.spef", ["The same, FF"], "handoff"),
    ("ctb_lane.SS.spef", ["Extraction of the routed lane, SS"], "handoff"),
    ("ctb_lane.TT.spef", ["The same, TT"], "handoff"),
    ("ctb_lane.FF.spef", ["The same, FF"], "handoff"),
    ("ctb_top.func.SS.sdc", ["Stand-alone constraints, func mode, SS", "(section 9)"], "handoff"),
    ("ctb_top.func.TT.sdc", ["The same, TT"], "handoff"),
    ("ctb_top.func.FF.sdc", ["The same, FF"], "handoff"),
    ("ctb_top.shift.SS.sdc", ["Stand-alone constraints, shift mode, SS"], "handoff"),
    ("ctb_top.shift.TT.sdc", ["The same, TT"], "handoff"),
    ("ctb_top.shift.FF.sdc", ["The same, FF"], "handoff"),
    ("views_SS.log", ["Log of the views session at SS"], "logs"),
    ("views_TT.log", ["The same, TT"], "logs"),
    ("views_FF.log", ["The same, FF"], "logs"),
    ("sdc_func.SS.log", ["Log of writing and checking", "ctb_top.func.SS.sdc"], "logs"),
    ("sdc_func.TT.log", ["The same, ctb_top.func.TT.sdc"], "logs"),
    ("sdc_func.FF.log", ["The same, ctb_top.func.FF.sdc"], "logs"),
    ("sdc_shift.SS.log", ["The same, ctb_top.shift.SS.sdc"], "logs"),
    ("sdc_shift.TT.log", ["The same, ctb_top.shift.TT.sdc"], "logs"),
    ("sdc_shift.FF.log", ["The same, ctb_top.shift.FF.sdc"], "logs"),
]


def sha256(path):
    if not path.is_file():
        raise TableError(f"missing file {path}")
    digest = hashlib.sha256()
    with open(path, "rb") as channel:
        for chunk in iter(lambda: channel.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def section_12(build):
    if not build.arguments.run:
        raise TableError("section 12 needs --run, the run that wrote the hand-off folder")
    folders = {"handoff": Path(build.arguments.handoff), "logs": Path(build.arguments.logs or build.arguments.handoff)}
    rows = [[name, content, build.arguments.run, sha256(folders[folder] / name)[:12]]
            for name, content, folder in HANDOFF_FILES]
    header = ["File", "Content", "Run", ["SHA-256, first", "12 digits"]]
    return [(".. Section 12: hand-off files", rst_table([34, 46, 5, 14], header, rows))]


# ===========================================================================
# Command line
# ===========================================================================
def main(argv=None):
    parser = argparse.ArgumentParser(description="Tables of sections 2.2, 2.3, 5 and 12 of the integration notes")
    parser.add_argument("--checks", help="the folder of make checks (holds clock_report/)")
    parser.add_argument("--handoff", help="the hand-off folder of the top")
    parser.add_argument("--logs", help="the folder of the views and SDC logs (default: the hand-off folder)")
    parser.add_argument("--root", help="work folder of the timing sessions: its build/ holds the top, lane and tech")
    parser.add_argument("--sessions", help="folder of the TT and sharp-edge sessions' output")
    parser.add_argument("--reuse-sessions", action="store_true", help="read the sessions' output, run none")
    parser.add_argument("--run", help="the run named in the hand-off files table")
    parser.add_argument("--only", default=",".join(SECTIONS), help="sections, of " + ", ".join(SECTIONS))
    arguments = parser.parse_args(argv)

    try:
        sections = arguments.only.split(",")
        unknown = [section for section in sections if section not in SECTIONS]
        if unknown:
            raise TableError(f"unknown sections {', '.join(unknown)}")
        needs = {"handoff": True, "checks": {"2.2", "2.3"} & set(sections),
                 "sessions": {"2.2", "2.3"} & set(sections)}
        for name, needed in needs.items():
            if needed and not getattr(arguments, name):
                raise TableError(f"sections {', '.join(sections)} need --{name}")
        if needs["sessions"] and not arguments.reuse_sessions:
            if not arguments.root:
                raise TableError("the TT and sharp-edge sessions need --root, or --reuse-sessions")
            run_sessions(arguments.root, arguments.sessions)

        build = Build(arguments)
        makers = {"2.2": section_2_2, "2.3": section_2_3, "5": section_5, "12": section_12}
        blocks = []
        for section in sections:
            blocks += makers[section](build)
    except TableError as error:
        print(f"integration_tables: {error}", file=sys.stderr)
        return 1
    print("\n\n".join(f"{title}\n\n{table}" for title, table in blocks))
    return 0


if __name__ == "__main__":
    sys.exit(main())
