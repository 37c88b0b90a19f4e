#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# spare_inventory.py : spare-cell groups of a level by unit region, and spares near given logic
# ---------------------------------------------------------------------------
# Runs in OpenROAD's Python:
#   openroad -python scripts/spare_inventory.py --db build/ctb_top/final.odb --level ctb_top [--out FILE]
# Each group (cells named spare_<group>_<kind>_<n>) is given the unit whose named cells are most
# numerous within REGION_UM of the group's centre, by the unit patterns of flow/layout_map.py. For the
# top, the spares of each kind within REACH_UM (Manhattan, centre to centre) of the frame arbiter's
# image counters and of the register file's read-data register are counted (specification, section
# 9.9). It fails if the database holds no spare cell or a group lacks a kind of the settings' mix.
import argparse
import importlib.util
import os
import re
import sys
from collections import Counter, defaultdict

import odb

REGION_UM = 20.0
REACH_UM  = 40.0
TARGETS = {
    "ctb_top": [
        ("Frame arbiter, IMAGES_SENT and IMAGES_ABORTED", r"u_frame_arbiter\.images_(sent|aborted)\["),
        ("Register file, read data (xfer_rdata)",         r"u_regs\.xfer_rdata\["),
    ],
    "ctb_lane": [],
}
SPARE = re.compile(r"^spare_(\d+)_([a-z0-9]+)_(\d+)$")


def fail(message):
    print(f"spare_inventory: FAIL {message}")
    sys.exit(1)


def units_of(level):
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "layout_map.py")
    spec = importlib.util.spec_from_file_location("layout_map", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return [(label, re.compile(pattern)) for label, pattern, colour, on_map in module.UNITS[level]
            if label not in ("Spare cells",) and not label.startswith("Clock tree")]


def mix_of_settings():
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "settings.tcl")
    text = open(path).read()
    found = re.search(r"set spare\(cells\) \{(.*?)\}", text, re.S)
    if not found:
        fail("no spare(cells) in flow/settings.tcl")
    words = found.group(1).split()
    return {words[i]: int(words[i + 2]) for i in range(0, len(words), 3)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--out")
    arguments = parser.parse_args()
    if not os.path.exists(arguments.db):
        fail(f"no database {arguments.db}")
    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.db)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    east_x = core.xMin() + 2 * core.dx() / 3

    def centre(inst):
        box = inst.getBBox()
        return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)

    units = units_of(arguments.level)
    mix = mix_of_settings()
    spares = defaultdict(list)
    named = []
    # Names as written in the netlist, without the database's escapes
    def plain(inst):
        return inst.getName().replace("\\", "")

    for inst in block.getInsts():
        name = plain(inst)
        match = SPARE.match(name)
        if match:
            spares[int(match.group(1))].append((match.group(2), inst))
            continue
        for label, pattern in units:
            if pattern.search(name):
                named.append((label, centre(inst)))
                break
    if not spares:
        fail(f"no spare cell in {arguments.db}")

    lines = [f"# spare_inventory.py on {arguments.db} ({arguments.level}), region radius {REGION_UM:.0f} um, "
             f"reach {REACH_UM:.0f} um Manhattan"]
    lines.append("group  x_um     y_um     east  region")
    by_region = Counter()
    east = 0
    kinds_all = Counter()
    for group in sorted(spares):
        kinds = Counter(kind for kind, inst in spares[group])
        for kind, number in mix.items():
            if kinds[kind] != number:
                fail(f"group {group} holds {kinds[kind]} {kind} against {number}")
        kinds_all.update(kinds)
        points = [centre(inst) for kind, inst in spares[group]]
        x = sum(p[0] for p in points) / len(points)
        y = sum(p[1] for p in points) / len(points)
        near = Counter(label for label, (cx, cy) in named if abs(cx - x) <= REGION_UM and abs(cy - y) <= REGION_UM)
        region = near.most_common(1)[0][0] if near else "no named unit"
        by_region[region] += 1
        in_east = x * dbu >= east_x
        east += in_east
        lines.append(f"{group:<6} {x:8.1f} {y:8.1f} {'yes' if in_east else 'no ':<5} {region}")
    lines.append("")
    lines.append(f"groups {len(spares)}, cells {sum(kinds_all.values())}, east third {east}")
    for region, count in sorted(by_region.items(), key=lambda item: (-item[1], item[0])):
        lines.append(f"region {region}: {count} groups")
    for label, pattern in TARGETS[arguments.level]:
        regex = re.compile(pattern)
        targets = [centre(inst) for inst in block.getInsts() if regex.search(plain(inst))]
        if not targets:
            fail(f"no cell matches {pattern}")
        within = Counter()
        for group in spares.values():
            for kind, inst in group:
                cx, cy = centre(inst)
                if min(abs(cx - tx) + abs(cy - ty) for tx, ty in targets) <= REACH_UM:
                    within[kind] += 1
        counts = ", ".join(f"{kind} {within[kind]}" for kind in mix)
        lines.append(f"near {label} ({len(targets)} cells): {counts}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.out:
        with open(arguments.out, "w") as file:
            file.write(text)


main()
