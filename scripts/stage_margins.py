#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# stage_margins.py : setup slack of each stage report against its margin
# ---------------------------------------------------------------------------
# The margins are section 9.7's table in the specification. flow/settings.tcl must give the same
# figures, since the flow's repair and its verdict line use those, and so must each report. The final
# stage has no row in the table and is held to the figure of flow/settings.tcl alone.
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import CheckError, require_file, run, verdict  # noqa: E402

NAME = "stage_margins"
FLOW_ORDER = ("synth", "floorplan", "place", "cts", "grt", "route", "eco", "final")
TABLE_STAGES = {"Synthesis": "synth", "Floorplan": "floorplan", "Placement": "place", "Clock tree": "cts",
                "Global route": "grt", "Detailed route": "route"}
MARGINS = {}

# Stage report lines (flow/open.tcl, stage_report and vt_report), each key once
NUMBER = r"-?\d+\.\d"
FIELDS = {
    "stage":           r"\w+",
    "level":           r"\w+",
    "setup_wns_ss_ps": NUMBER,
    "setup_tns_ss_ps": NUMBER,
    "hold_wns_ff_ps":  NUMBER,
    "stage_margin_ps": r"-?\d+",
    "margin":          r"MET|MISSED",
    "cells":           r"\d+",
    "cell_area_um2":   NUMBER,
    "macro_area_um2":  NUMBER,
    "block_area_um2":  NUMBER,
    "core_area_um2":   NUMBER,
    "vt":              r"RVT \d+ LVT \d+ SLVT \d+ \(\d+\.\d%, cap \d+%\)",
    "overflow":        r"\d+",
    "antenna_nets":    r"\d+",
    "drc_markers":     r"\d+",
}
STAGE_FIELDS = {"grt": ("overflow", "antenna_nets"), "route": ("drc_markers",)}
COMMON_FIELDS = ("stage", "level", "setup_wns_ss_ps", "setup_tns_ss_ps", "hold_wns_ff_ps", "stage_margin_ps",
                 "margin", "cells", "cell_area_um2", "macro_area_um2", "block_area_um2", "core_area_um2", "vt")


# ===========================================================================
# Margins
# ===========================================================================
# The simple table that follows the section title 'Stage setup margins'
def table_margins(path):
    lines = open(require_file(path, "specification")).read().splitlines()
    titles = [index for index, line in enumerate(lines)
              if re.fullmatch(r"[\d.]+ Stage setup margins", line.strip())]
    if len(titles) != 1:
        raise CheckError(f"{path} has {len(titles)} sections titled 'Stage setup margins'")
    borders = [index for index in range(titles[0] + 1, len(lines)) if re.fullmatch(r"=+( +=+)+", lines[index])]
    if len(borders) < 3 or any(lines[index] != lines[borders[0]] for index in borders[:3]):
        raise CheckError(f"{path}: no table of three equal borders after the title at line {titles[0] + 1}")
    starts = [found.start() for found in re.finditer(r"=+", lines[borders[0]])]

    def cells(line):
        return [line[start:end].strip() for start, end in zip(starts, starts[1:] + [None])]

    if cells(lines[borders[0] + 1])[:2] != ["Stage", "Margin"]:
        raise CheckError(f"{path}: the margin table's header is not 'Stage  Margin' (line {borders[0] + 2})")
    margins = {}
    for index in range(borders[1] + 1, borders[2]):
        stage, margin = cells(lines[index])[:2]
        if not stage and not margin:
            continue
        found = re.fullmatch(r"(\d+) ps", margin)
        if stage not in TABLE_STAGES or not found or TABLE_STAGES[stage] in margins:
            raise CheckError(f"{path}: unparsed row of the margin table at line {index + 1}: {lines[index].strip()}")
        margins[TABLE_STAGES[stage]] = int(found.group(1))
    if set(margins) != set(TABLE_STAGES.values()):
        missing = [stage for stage in TABLE_STAGES if TABLE_STAGES[stage] not in margins]
        raise CheckError(f"{path}: the margin table has no row for {', '.join(missing)}")
    return margins


def settings_margins(path):
    margins = {}
    for number, line in enumerate(open(require_file(path, "settings")), 1):
        if not re.match(r"\s*set\s+margin\(", line):
            continue
        found = re.fullmatch(r"\s*set\s+margin\((\w+)\)\s+(-?\d+)\s*", line)
        if not found or found.group(1) in margins:
            raise CheckError(f"{path}: unparsed margin line {number}: {line.strip()}")
        margins[found.group(1)] = int(found.group(2))
    return margins


# Each stage's margin, or a note that flow/settings.tcl and the table disagree
def stage_margins(stages, table, settings, settings_path):
    margins = {}
    for stage in stages:
        if stage not in settings:
            raise CheckError(f"{settings_path} sets no margin({stage})")
        if stage in table:
            margins[stage] = (table[stage], None if settings[stage] == table[stage] else
                              f"{settings_path} sets margin({stage}) {settings[stage]}, section 9.7 gives {table[stage]}")
        else:
            margins[stage] = (settings[stage], None)
    return margins


# ===========================================================================
# Stage reports
# ===========================================================================
# Lines starting with # are comments. Returns the report's fields, or the reason it can't be read.
def read_report(path, level, stage):
    if not os.path.isfile(path):
        return None, f"missing report {path}"
    try:
        text = open(path).read()
    except (OSError, UnicodeDecodeError) as error:
        return None, f"unreadable report {path}: {error}"
    if not text.endswith("\n"):
        return None, f"truncated report {path}: its last line has no end"
    fields = {}
    for number, line in enumerate(text.splitlines(), 1):
        if line.startswith("#"):
            continue
        found = re.fullmatch(r"(\w+) +(\S.*)", line)
        if not found or found.group(1) not in FIELDS or found.group(1) in fields \
                or not re.fullmatch(FIELDS[found.group(1)], found.group(2)):
            return None, f"unparsed line {number} of {path}: {line.strip()}"
        fields[found.group(1)] = found.group(2)
    missing = [key for key in COMMON_FIELDS + STAGE_FIELDS.get(stage, ()) if key not in fields]
    if missing:
        return None, f"report {path} lacks {', '.join(missing)}"
    if (fields["level"], fields["stage"]) != (level, stage):
        return None, f"report {path} is of level {fields['level']}, stage {fields['stage']}"
    return fields, None


def judge(fields, margin, note):
    slack = float(fields["setup_wns_ss_ps"])
    written = int(fields["stage_margin_ps"])
    reasons = [note] if note else []
    if written != margin:
        reasons.append(f"report's margin {written} ps, expected {margin} ps")
    if fields["margin"] == "MISSED":
        reasons.append("margin MISSED")
    if slack < margin:
        reasons.append(f"slack {slack:+.1f} ps below the margin of {margin} ps")
    return slack, reasons


# ===========================================================================
# Check
# ===========================================================================
def limit():
    if not MARGINS:
        return "setup slack at SS at least the stage margin of section 9.7"
    figures = ", ".join(f"{stage} {margin}" for stage, (margin, _) in MARGINS.items())
    return f"setup slack at SS at least the stage margin: {figures} ps"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--levels", nargs="+", default=["ctb_lane", "ctb_top"])
    parser.add_argument("--stages", nargs="+", choices=list(TABLE_STAGES.values()) + ["final"],
                        default=list(TABLE_STAGES.values()))
    parser.add_argument("--through", choices=FLOW_ORDER,
                        help="the last stage built; the stages after it are left out")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--spec", default="doc/specification.rst")
    arguments = parser.parse_args()

    stages = [stage for stage in FLOW_ORDER if stage in arguments.stages]
    if arguments.through:
        stages = [stage for stage in stages if FLOW_ORDER.index(stage) <= FLOW_ORDER.index(arguments.through)]
    table = table_margins(arguments.spec)
    settings = settings_margins(arguments.settings)
    MARGINS.update(stage_margins(stages, table, settings, arguments.settings))

    print(f"{'level':<9} {'stage':<10} {'setup_ps':>9} {'margin_ps':>9} {'verdict':<7} result")
    failed = 0
    headroom = None
    for level in arguments.levels:
        for stage in stages:
            margin, note = MARGINS[stage]
            path = os.path.join(arguments.build, level, "reports", f"{stage}.txt")
            fields, problem = read_report(path, level, stage)
            if problem:
                failed += 1
                print(f"{level:<9} {stage:<10} {'-':>9} {margin:>9d} {'-':<7} FAIL {problem}")
                continue
            slack, reasons = judge(fields, margin, note)
            failed += bool(reasons)
            result = f"FAIL {'; '.join(reasons)}" if reasons else "ok"
            print(f"{level:<9} {stage:<10} {slack:>+9.1f} {margin:>9d} {fields['margin']:<7} {result}")
            if headroom is None or slack - margin < headroom[0]:
                headroom = (slack - margin, level, stage)

    total = len(arguments.levels) * len(stages)
    figure = f"{total - failed} of {total} stages met"
    if headroom:
        figure += f", least headroom {headroom[0]:+.1f} ps ({headroom[1]} {headroom[2]})"
    return verdict(NAME, failed == 0 and total > 0, figure, limit())


if __name__ == "__main__":
    run(NAME, limit, main)
