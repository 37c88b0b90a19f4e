#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# layout_map.py : unit map of a routed level
# ---------------------------------------------------------------------------
# Runs in OpenROAD's Python: openroad -python flow/layout_map.py build/LEVEL/final.odb OUT.png
import argparse
import os
import re
import struct
import sys
import zlib
from collections import Counter

import odb

# ===========================================================================
# Units by level
# ===========================================================================
# Registers keep their hierarchical names through synthesis. A cell whose own name or output
# net carries no unit takes the unit of its nearest named cells in the netlist. Units whose cells
# are spread over the block, or whose macro carries their name, are named in the legend only.
UNITS = {
    "ctb_top": [
        # name                 instance or net name                           colour           on map
        ("Clock tree",         r"(clkbuf|clkload|delaybuf)_",                 (110, 110, 110), False),
        ("Spare cells",        r"spare_\d+_",                                 (0, 0, 0),       True),
        ("Unpacker 0",         r"g_stream\[0\]\.u_unpacker\.",                (31, 119, 180),  True),
        ("Unpacker 1",         r"g_stream\[1\]\.u_unpacker\.",                (23, 190, 207),  True),
        ("Frame builder 0",    r"g_stream\[0\]\.u_frame_builder\.",           (255, 127, 14),  True),
        ("Frame builder 1",    r"g_stream\[1\]\.u_frame_builder\.",           (214, 39, 40),   True),
        ("Frame arbiter",      r"u_frame_arbiter\.",                          (148, 103, 189), True),
        ("Register file",      r"u_regs\.",                                   (188, 189, 34),  True),
        ("AHB bridge, resets", r"u_(ahb_bridge|ahb_reset|core_reset)\.",      (227, 119, 194), True),
    ],
    "ctb_lane": [
        ("Clock tree, gates",  r"(clkbuf|clkload|delaybuf)_|u_(input|pipe)_gate\.", (110, 110, 110), False),
        ("Spare cells",        r"spare_\d+_",                                 (0, 0, 0),       True),
        ("Window",             r"u_window\.",                                 (31, 119, 180),  True),
        ("Predictor",          r"u_predictor\.",                              (23, 190, 207),  True),
        ("Context",            r"u_context\.",                                (214, 39, 40),   True),
        ("Context table",      r"u_context_table\.",                          (255, 127, 14),  False),
        ("Coder",              r"u_coder\.",                                  (148, 103, 189), True),
        ("Packer",             r"u_packer\.",                                 (44, 160, 44),   True),
        ("Output FIFO",        r"u_output_fifo\.",                            (188, 189, 34),  True),
        ("Line buffer",        r"u_line_buffer\.",                            (140, 86, 75),   False),
    ],
}

# Macros by instance name, each labelled with the number in its name. An SRAM takes the colour
# of the unit that holds it.
MACROS = {
    "ctb_top": [
        # label                instance name                                  colour
        ("Lane {}",            r"u_lane(\d)$",                                (44, 160, 44)),
        ("Frame queue {}",     r"g_stream\[(\d)\]\.u_frame_builder\.u_queue\.", None),
    ],
    "ctb_lane": [
        ("Line buffer",        r"u_line_buffer\.",                            None),
        ("Context table",      r"u_context_table\.",                          None),
    ],
}

DRAWN           = {"CORE", "CORE_TIEHIGH", "CORE_TIELOW"}   # fill, taps, decaps and antenna cells left out
MAX_FANOUT      = 40                                        # resets and scan enables join no units
FEEDS_PREFERRED = 2                                         # netlist steps
WHITE           = (255, 255, 255)
BLACK           = (0, 0, 0)
CORE_FILL       = (242, 242, 242)
CORE_LINE       = (150, 150, 150)
OTHER           = (200, 200, 200)

# ===========================================================================
# Font
# ===========================================================================
# Five by seven capitals, one row a byte, bit 4 on the left
GLYPHS = {
    "A": "0E 11 11 1F 11 11 11", "B": "1E 11 11 1E 11 11 1E", "C": "0E 11 10 10 10 11 0E",
    "D": "1E 11 11 11 11 11 1E", "E": "1F 10 10 1E 10 10 1F", "F": "1F 10 10 1E 10 10 10",
    "G": "0E 11 10 17 11 11 0F", "H": "11 11 11 1F 11 11 11", "I": "0E 04 04 04 04 04 0E",
    "J": "07 02 02 02 02 12 0C", "K": "11 12 14 18 14 12 11", "L": "10 10 10 10 10 10 1F",
    "M": "11 1B 15 15 11 11 11", "N": "11 11 19 15 13 11 11", "O": "0E 11 11 11 11 11 0E",
    "P": "1E 11 11 1E 10 10 10", "Q": "0E 11 11 11 15 12 0D", "R": "1E 11 11 1E 14 12 11",
    "S": "0F 10 10 0E 01 01 1E", "T": "1F 04 04 04 04 04 04", "U": "11 11 11 11 11 11 0E",
    "V": "11 11 11 11 11 0A 04", "W": "11 11 11 15 15 15 0A", "X": "11 11 0A 04 0A 11 11",
    "Y": "11 11 0A 04 04 04 04", "Z": "1F 01 02 04 08 10 1F",
    "0": "0E 11 13 15 19 11 0E", "1": "04 0C 04 04 04 04 0E", "2": "0E 11 01 02 04 08 1F",
    "3": "1F 02 04 02 01 11 0E", "4": "02 06 0A 12 1F 02 02", "5": "1F 10 1E 01 01 11 0E",
    "6": "06 08 10 1E 11 11 0E", "7": "1F 01 02 04 08 08 08", "8": "0E 11 11 0E 11 11 0E",
    "9": "0E 11 11 0F 01 02 0C",
    " ": "00 00 00 00 00 00 00", ".": "00 00 00 00 00 0C 0C", ",": "00 00 00 00 0C 04 08",
    "-": "00 00 00 0E 00 00 00", "_": "00 00 00 00 00 00 1F", "/": "00 01 02 04 08 10 00",
    "(": "02 04 08 08 08 04 02", ")": "08 04 02 02 02 04 08", ":": "00 0C 0C 00 0C 0C 00",
}


def fail(message):
    print(f"layout_map: {message}", file=sys.stderr)
    sys.exit(1)


# ===========================================================================
# Canvas
# ===========================================================================
class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.palette = [WHITE]
        self.pixels = bytearray(width * height)

    def index(self, colour):
        if colour not in self.palette:
            self.palette.append(colour)
        return self.palette.index(colour)

    def fill(self, left, top, right, bottom, colour):
        left, right = max(0, left), min(self.width, right)
        top, bottom = max(0, top), min(self.height, bottom)
        if right <= left or bottom <= top:
            return
        run = bytes([self.index(colour)]) * (right - left)
        for row in range(top, bottom):
            self.pixels[row * self.width + left:row * self.width + right] = run

    def frame(self, left, top, right, bottom, colour, thickness=1):
        self.fill(left, top, right, top + thickness, colour)
        self.fill(left, bottom - thickness, right, bottom, colour)
        self.fill(left, top, left + thickness, bottom, colour)
        self.fill(right - thickness, top, right, bottom, colour)

    def text(self, left, top, text, scale, colour, vertical=False):
        """Draws upward when vertical, from (left, top + length)."""
        for position, character in enumerate(text.upper()):
            if character not in GLYPHS:
                fail(f"no glyph for {character!r} in {text!r}")
            for row, bits in enumerate(int(value, 16) for value in GLYPHS[character].split()):
                for column in range(5):
                    if not bits & (0x10 >> column):
                        continue
                    if vertical:
                        x = left + row * scale
                        y = top + text_length(text, scale) - (position * 6 + column + 1) * scale
                    else:
                        x = left + (position * 6 + column) * scale
                        y = top + row * scale
                    self.fill(x, y, x + scale, y + scale, colour)

    def write_png(self, path):
        if len(self.palette) > 256:
            fail("more than 256 colours")
        raw = b"".join(b"\x00" + self.pixels[row * self.width:(row + 1) * self.width]
                       for row in range(self.height))
        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
        with open(path, "wb") as file:
            file.write(b"\x89PNG\r\n\x1a\n")
            file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 3, 0, 0, 0)))
            file.write(chunk(b"PLTE", b"".join(bytes(colour) for colour in self.palette)))
            file.write(chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
            file.write(chunk(b"IEND", b""))


def text_length(text, scale):
    return (len(text) * 6 - 1) * scale


def tint(colour, share):
    return tuple(round(value + (255 - value) * share) for value in colour)


def shade(colour, share):
    return tuple(round(value * (1 - share)) for value in colour)


# ===========================================================================
# Database
# ===========================================================================
def read_block(path):
    if not os.path.isfile(path):
        fail(f"no database {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"no design in {path}")
    return chip.getBlock()


def plain(name):
    return name.replace("\\", "")


def first_match(name, table):
    for number, (label, pattern, *style) in enumerate(table):
        found = re.match(pattern, name)
        if found:
            return number, found
    return None, None


def assign_units(block, units):
    """Unit number of each drawn cell, and of each macro that belongs to a unit."""
    cells = []
    macros = []
    skipped = Counter()
    for inst in block.getInsts():
        kind = inst.getMaster().getType()
        if kind == "BLOCK":
            macros.append(inst)
        elif kind in DRAWN:
            if not inst.isPlaced():
                fail(f"{plain(inst.getName())} is not placed")
            cells.append(inst)
        else:
            skipped[kind] += 1

    # Seeds by instance name, then by output net name
    unit_of = {}
    seeds = Counter()
    cell_ids = {inst.getId() for inst in cells}
    for inst in cells + macros:
        number, found = first_match(plain(inst.getName()), units)
        if number is None and inst.getId() in cell_ids:
            for iterm in inst.getITerms():
                if iterm.isOutputSignal() and iterm.getNet() is not None:
                    number, found = first_match(plain(iterm.getNet().getName()), units)
                    if number is not None:
                        break
        if number is not None:
            unit_of[inst.getId()] = number
            if inst.getId() in cell_ids:
                seeds[number] += 1
    for number, (label, pattern, colour, on_map) in enumerate(units):
        if seeds[number] == 0:
            fail(f"unit {label} ({pattern}) matches no cells")

    # Sinks and drivers of each cell through signal nets; lane blocks join no units
    nodes = [inst for inst in cells + macros if inst.getId() in cell_ids or inst.getId() in unit_of]
    sinks = {inst.getId(): [] for inst in nodes}
    drivers = {inst.getId(): [] for inst in nodes}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        ends = [iterm for iterm in net.getITerms()
                if iterm.getMTerm().getSigType() not in ("CLOCK", "POWER", "GROUND")
                and iterm.getInst().getId() in sinks]
        if len(ends) > MAX_FANOUT:
            continue
        outputs = [iterm.getInst().getId() for iterm in ends if iterm.isOutputSignal()]
        inputs = [iterm.getInst().getId() for iterm in ends if not iterm.isOutputSignal()]
        for driver in outputs:
            for sink in inputs:
                sinks[driver].append(sink)
                drivers[sink].append(driver)

    # Logic takes the unit of the nearest named cell in netlist steps, either way. The registers
    # that it feeds count as nearer, as a unit mostly registers its own results.
    downstream, downstream_steps = spread(unit_of, drivers)
    upstream, upstream_steps = spread(unit_of, sinks)
    for node in sinks:
        choices = []
        if node in downstream:
            choices.append((downstream_steps[node], 0, downstream[node]))
        if node in upstream:
            choices.append((upstream_steps[node] + FEEDS_PREFERRED, 1, upstream[node]))
        if choices and node not in unit_of:
            unit_of[node] = min(choices)[2]

    # Cells that no named cell reaches along the signal's direction
    both = {node: drivers[node] + sinks[node] for node in sinks}
    unit_of = spread(unit_of, both)[0]

    return cells, macros, unit_of, seeds, skipped


def spread(seeds, neighbours):
    """Units outward from the seeds, one netlist step a round, with each node's step count.
    A node takes the unit of most of its neighbours reached one step before; ties go to the
    unit listed first."""
    unit_of = dict(seeds)
    steps = {node: 0 for node in seeds}
    reached = set(seeds)
    step = 0
    while reached:
        step += 1
        votes = {}
        for node in reached:
            for neighbour in neighbours.get(node, ()):
                if neighbour not in unit_of:
                    votes.setdefault(neighbour, Counter())[unit_of[node]] += 1
        for node, count in votes.items():
            unit_of[node] = max(count, key=lambda number: (count[number], -number))
            steps[node] = step
        reached = set(votes)
    return unit_of, steps


# ===========================================================================
# Picture
# ===========================================================================
def wrapped(text):
    """Two lines, split at the space that gives the shorter longest line."""
    splits = [(text[:at], text[at + 1:]) for at, character in enumerate(text) if character == " "]
    return min(splits, key=lambda lines: max(len(line) for line in lines), default=None)


def place_label(canvas, text, centres, limits, taken, styles, colour=None):
    """First style and centre at which the label fits in limits, clear of taken boxes.
    A style is (scale, upward, two lines); a label with a colour gets a framed white box."""
    left, top, right, bottom = limits
    pad = 0 if colour is None else 2
    for scale, upward, two_lines in styles:
        lines = wrapped(text) if two_lines else (text,)
        if lines is None:
            continue
        pitch = 9 * scale
        length = max(text_length(line, scale) for line in lines) + 2 * pad
        thick = len(lines) * pitch - 2 * scale + 2 * pad
        width, height = (thick, length) if upward else (length, thick)
        if width > right - left or height > bottom - top:
            continue
        for centre in centres:
            x = min(max(centre[0] - width // 2, left), right - width)
            y = min(max(centre[1] - height // 2, top), bottom - height)
            box = (x, y, x + width, y + height)
            if any(box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]
                   for other in taken):
                continue
            if colour is not None:
                canvas.fill(*box, WHITE)
                canvas.frame(*box, colour)
            for number, line in enumerate(lines):
                indent = (length - 2 * pad - text_length(line, scale)) // 2
                if upward:
                    canvas.text(x + pad + number * pitch, y + pad + indent, line, scale, BLACK, True)
                else:
                    canvas.text(x + pad + indent, y + pad + number * pitch, line, scale, BLACK)
            taken.append(box)
            return True
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb", help="routed database of one level")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=800, help="largest picture width in pixels")
    parser.add_argument("--height", type=int, default=800, help="largest picture height in pixels")
    arguments = parser.parse_args()

    block = read_block(arguments.odb)
    level = block.getName()
    if level not in UNITS:
        fail(f"no units for level {level}")
    units = UNITS[level]
    cells, macros, unit_of, seeds, skipped = assign_units(block, units)

    counts = Counter(unit_of.get(inst.getId()) for inst in cells)
    rows = [(label, colour, counts[number]) for number, (label, pattern, colour, on_map) in enumerate(units)]
    if counts[None]:
        rows.append(("Other", OTHER, counts[None]))

    # Legend beside a tall die, in two columns below a wide one
    die = block.getDieArea()
    core = block.getCoreArea()
    title_height = 28
    margin = 8
    row_height = 20
    legend_width = (max(len(label) for label, colour, count in rows) + 8) * 12 + 24
    beside = min((arguments.width - legend_width - 3 * margin) / die.dx(),
                 (arguments.height - title_height - margin) / die.dy())
    below_rows = (len(rows) + 1) // 2 + 1
    below = min((arguments.width - 2 * margin) / die.dx(),
                (arguments.height - title_height - below_rows * row_height - 2 * margin) / die.dy())
    scale = max(beside, below)
    map_width = round(die.dx() * scale)
    map_height = round(die.dy() * scale)
    if scale == beside:
        columns = [rows]
        legend_origin = (2 * margin + map_width, title_height)
        canvas = Canvas(3 * margin + map_width + legend_width,
                        title_height + max(map_height, (len(rows) + 1) * row_height) + margin)
    else:
        columns = [rows[:below_rows - 1], rows[below_rows - 1:]]
        legend_width = (map_width - 3 * margin) // 2
        legend_origin = (margin, title_height + map_height + margin)
        canvas = Canvas(2 * margin + map_width, title_height + map_height + 2 * margin + below_rows * row_height)

    def box_of(rect):
        left = margin + int((rect.xMin() - die.xMin()) * scale)
        top = title_height + int((die.yMax() - rect.yMax()) * scale)
        right = margin + round((rect.xMax() - die.xMin()) * scale)
        bottom = title_height + round((die.yMax() - rect.yMin()) * scale)
        return left, top, max(left + 1, right), max(top + 1, bottom)

    # Outline
    canvas.fill(*box_of(core), CORE_FILL)
    canvas.frame(*box_of(core), CORE_LINE)
    canvas.frame(*box_of(die), BLACK)

    # Macros, in the colour of their unit or their own
    macro_table = MACROS[level]
    for label, pattern, colour in macro_table:
        if not any(re.match(pattern, plain(inst.getName())) for inst in macros):
            fail(f"macro label {label} ({pattern}) matches no macro")
    macro_labels = []
    for inst in sorted(macros, key=lambda inst: plain(inst.getName())):
        name = plain(inst.getName())
        number, found = first_match(name, macro_table)
        if number is None:
            fail(f"macro {name} matches no macro label")
        label, pattern, colour = macro_table[number]
        if colour is None:
            if inst.getId() not in unit_of:
                fail(f"macro {name} belongs to no unit")
            colour = units[unit_of[inst.getId()]][2]
        box = box_of(inst.getBBox())
        canvas.fill(*box, tint(colour, 0.8))
        canvas.frame(*box, shade(colour, 0.25), 2)
        macro_labels.append((label.format(*found.groups()), box))

    # Standard cells, and the densest 24-pixel tile of each unit
    tiles = {}
    for inst in cells:
        number = unit_of.get(inst.getId())
        box = box_of(inst.getBBox())
        canvas.fill(*box, OTHER if number is None else units[number][2])
        tile = ((box[0] + box[2]) // 48, (box[1] + box[3]) // 48)
        tiles.setdefault(number, Counter())[tile] += 1

    # Labels: macros inside their box, at the largest size that fits; units across at full
    # size near their densest tiles, or in the legend alone where the map has no room
    inside = []
    for label, box in macro_labels:
        centre = ((box[0] + box[2]) // 2, (box[1] + box[3]) // 2)
        styles = [(scale, upward, two_lines)
                  for scale in (2, 1) for upward in (False, True) for two_lines in (False, True)]
        if not place_label(canvas, label, [centre], (box[0] + 3, box[1] + 3, box[2] - 3, box[3] - 3), inside, styles):
            fail(f"no room for the label {label}")
    taken = [box for label, box in macro_labels]
    core_box = box_of(core)
    for number, (label, pattern, colour, on_map) in enumerate(units):
        if not on_map:
            continue
        densest = tiles[number].most_common(1)[0][1]
        centres = [(column * 24 + 12, row * 24 + 12) for (column, row), count in tiles[number].most_common()
                   if count >= densest / 4]
        if not place_label(canvas, label, centres, core_box, taken, [(2, False, False)], colour):
            print(f"layout_map: label {label} in the legend alone")

    # Title and legend
    stage = os.path.splitext(os.path.basename(arguments.odb))[0]
    canvas.text(margin, 8, f"{level}  {stage}  {die.dx() / 1000:.1f} x {die.dy() / 1000:.1f} um", 2, BLACK)
    for column, column_rows in enumerate(columns):
        left = legend_origin[0] + column * (legend_width + 3 * margin)
        right = left + legend_width
        top = legend_origin[1]
        canvas.text(left, top, "unit", 2, BLACK)
        canvas.text(right - text_length("cells", 2), top, "cells", 2, BLACK)
        for label, colour, count in column_rows:
            top += row_height
            canvas.fill(left, top, left + 14, top + 14, colour)
            canvas.text(left + 20, top, label, 2, BLACK)
            canvas.text(right - text_length(f"{count:,}", 2), top, f"{count:,}", 2, BLACK)

    canvas.write_png(arguments.png)

    # Report
    print(f"layout_map: {arguments.png} {canvas.width}x{canvas.height} {os.path.getsize(arguments.png)} bytes")
    names = [label for label, pattern, colour, on_map in units]
    for label, colour, count in rows:
        named = seeds[names.index(label)] if label in names else 0
        print(f"layout_map: unit {label:<20} cells {count:>6}  named {named:>6}")
    for kind, count in sorted(skipped.items()):
        print(f"layout_map: left out {kind:<16} {count:>7}")


if __name__ == "__main__":
    main()
