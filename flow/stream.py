#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# stream.py : GDS and picture of a routed level
# ---------------------------------------------------------------------------
import argparse
import json
import os
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay


def fail(message):
    sys.exit(f"stream: {message}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="the flow's tech.json")
    parser.add_argument("--lyt", required=True, help="the platform's KLayout technology")
    parser.add_argument("--lyp", required=True, help="the platform's layer properties")
    parser.add_argument("--macros", nargs="*", default=[], help="the kit's macros in this level")
    parser.add_argument("--block", nargs=3, action="append", default=[], metavar=("NAME", "LEF", "GDS"),
                        help="a hardened block with its abstract and layout")
    parser.add_argument("--allow-empty", default="", help="pattern of macros that have no layout")
    parser.add_argument("--out", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--png-width", type=int, default=600)
    arguments = parser.parse_args()

    tech = json.loads(Path(arguments.tech).read_text())
    lefs = [tech["tech_lef"], *tech["cell_lefs"]]
    lefs += [tech["macros"][name]["lef"] for name in arguments.macros]
    lefs += [lef for name, lef, gds in arguments.block]
    layouts = [*tech["cell_gds"], *[gds for name, lef, gds in arguments.block]]
    for path in [arguments.def_file, arguments.lyt, arguments.lyp, *lefs, *layouts]:
        if not Path(path).is_file():
            fail(f"missing {path}")

    # Technology, with the LEF paths counted from the DEF's folder; from anywhere else the
    # reader loses the vias with a warning only
    technology = db.Technology()
    technology.load(arguments.lyt)
    options = technology.load_layout_options
    def_folder = os.path.dirname(os.path.abspath(arguments.def_file))
    options.lefdef_config.lef_files = [os.path.relpath(os.path.abspath(lef), def_folder) for lef in lefs]
    options.lefdef_config.read_lef_with_def = False

    # Routed level from its DEF, then the cells' own layouts in place of the LEF outlines
    layout = db.Layout()
    saved = os.getcwd()
    os.chdir(def_folder)
    try:
        layout.read(os.path.basename(arguments.def_file), options)
    finally:
        os.chdir(saved)
    if not layout.has_cell(arguments.top):
        fail(f"no cell {arguments.top} in {arguments.def_file}")
    top_index = layout.cell(arguments.top).cell_index()
    vias = 0
    for cell in layout.each_cell():
        if cell.cell_index() == top_index:
            continue
        if cell.name.startswith("VIA"):
            # Each level's vias get its name, so a block's and the top's never merge
            cell.name = f"{arguments.top}_{cell.name}"
            vias += 1
        else:
            cell.clear()
    print(f"stream: {vias} via cells from the DEF")

    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for gds in layouts:
        layout.read(gds, merge)
        print(f"stream: read {gds}")

    # Only the top cell's tree is written
    written = db.Layout()
    written.dbu = layout.dbu
    top = written.create_cell(arguments.top)
    top.copy_tree(layout.cell(arguments.top))

    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    errors = 0
    for cell in written.each_cell():
        if cell.name != arguments.top and cell.is_empty():
            if allowed and allowed.fullmatch(cell.name):
                print(f"stream: {cell.name} has no layout and stays an empty cell")
            else:
                print(f"stream: ERROR {cell.name} has no layout")
                errors += 1
        if cell.name != arguments.top and cell.parent_cells() == 0:
            print(f"stream: ERROR orphan cell {cell.name}")
            errors += 1
    for block, lef, gds in arguments.block:
        if not written.has_cell(block) or written.cell(block).is_empty():
            print(f"stream: ERROR block {block} not merged")
            errors += 1
    if errors:
        fail(f"{errors} errors, no GDS written")
    # Without dates, the same layout always streams to the same bytes
    save_options = db.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    written.write(arguments.out, save_options)
    print(f"stream: {arguments.out} written, {written.cells()} cells")

    # Small picture of the whole level
    view = lay.LayoutView()
    view.load_layout(arguments.out, False)
    view.load_layer_props(arguments.lyp)
    view.max_hier()
    view.zoom_fit()
    box = written.cell(arguments.top).dbbox()
    height = max(1, round(arguments.png_width * box.height() / box.width()))
    view.save_image(arguments.png, arguments.png_width, height)
    print(f"stream: {arguments.png} {arguments.png_width}x{height}")


if __name__ == "__main__":
    main()
