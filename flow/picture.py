#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# picture.py : small PNG of a level from its shape list
# ---------------------------------------------------------------------------
import argparse
import csv
import struct
import zlib

# Drawing order and colours: later kinds paint over earlier ones
COLOURS = {
    "die":   (255, 255, 255),
    "core":  (236, 236, 236),
    "cell":  (120, 120, 120),
    "clock": (230, 140, 20),
    "spare": (0, 0, 0),
    "macro": (70, 110, 200),
    "block": (60, 160, 90),
    "pin":   (220, 30, 30),
}


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        file.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("shapes", help="lines of: kind x0 y0 x1 y1, in um")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=400)
    parser.add_argument("--heat", help="routing congestion in percent of capacity, one tile a row, drawn in place of the cells")
    arguments = parser.parse_args()

    shapes = []
    for line in open(arguments.shapes):
        kind, *box = line.split()
        shapes.append((kind, [float(value) for value in box]))
    die = next(box for kind, box in shapes if kind == "die")
    scale = arguments.width / (die[2] - die[0])
    width = arguments.width
    height = max(1, round((die[3] - die[1]) * scale))
    rows = [bytearray(COLOURS["die"] * width) for _ in range(height)]

    # Congestion tiles from white (empty) to red (full or over)
    kinds = list(COLOURS)
    if arguments.heat:
        kinds = [kind for kind in kinds if kind not in ("cell", "clock", "spare")]
        with open(arguments.heat) as file:
            for row in csv.reader(file):
                if row[0] == "x0":
                    continue
                x0, y0, x1, y1, value = (float(field) for field in row[:5])
                share = min(1.0, max(0.0, value / 100.0))
                shade = round(255 * (1.0 - share))
                COLOURS[f"heat{shade}"] = (255, shade, shade)
                shapes.append((f"heat{shade}", [x0, y0, x1, y1]))
        kinds = kinds[:2] + sorted(kind for kind in COLOURS if kind.startswith("heat")) + kinds[2:]

    for kind in kinds:
        colour = bytes(COLOURS[kind])
        for shape_kind, (x0, y0, x1, y1) in shapes:
            if shape_kind != kind:
                continue
            left = max(0, int((x0 - die[0]) * scale))
            right = min(width, max(left + 1, int(round((x1 - die[0]) * scale))))
            top = max(0, int((die[3] - y1) * scale))
            bottom = min(height, max(top + 1, int(round((die[3] - y0) * scale))))
            outline = kind in ("macro", "block")
            for row in range(top, bottom):
                if outline and top < row < bottom - 1:
                    rows[row][left * 3:left * 3 + 3] = colour
                    rows[row][(right - 1) * 3:right * 3] = colour
                else:
                    rows[row][left * 3:right * 3] = colour * (right - left)

    write_png(arguments.png, width, height, rows)
    print(f"picture: {arguments.png} {width}x{height}")


if __name__ == "__main__":
    main()
