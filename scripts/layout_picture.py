#!/usr/bin/env python3
"""Small layout picture of a placed DEF: die, macros and cells coloured by unit."""
import argparse
import struct
import sys
import zlib

from defread import Def, ParseError

# Unit colours, by the leading instance name
COLOURS = [
    ("u_request", (230, 160, 40)),
    ("u_status", (200, 60, 200)),
    ("u_crossbar", (60, 160, 230)),
    ("u_config", (60, 160, 230)),
    ("u_profiles", (240, 230, 80)),
    ("u_fabric", (120, 220, 120)),
    ("u_grant_fifo", (120, 220, 120)),
    ("u_req_fifo", (120, 220, 120)),
    ("u_reset", (120, 220, 120)),
    ("g_bank", (90, 110, 220)),
]
BACKGROUND = (16, 16, 16)
DIE = (48, 48, 48)
OTHER = (110, 110, 110)
MACRO = (200, 200, 200)


def colour_of(name):
    name = name.replace("\\", "")
    for prefix, colour in COLOURS:
        if name.startswith(prefix):
            if prefix == "g_bank":
                bank = int(name[7])
                shade = 40 + 25 * bank
                return (shade, 90, 255 - shade)
            return colour
    return OTHER


def inside(points, x, y):
    crossings = False
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            crossings = not crossings
    return crossings


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(c for pixel in row for c in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--macro", default="fakeregfile_128x64")
    parser.add_argument("--macro-size", default="8.36x33.6")
    parser.add_argument("--width", type=int, default=600)
    parser.add_argument("--highlight", help="draw the cells whose names start with this over the rest, as white marks")
    parser.add_argument("--used", help="file of cell names drawn as red marks over the white ones")
    args = parser.parse_args()
    used = set(open(args.used).read().split()) if args.used else set()
    try:
        layout = Def(args.def_file)
    except ParseError as error:
        print(f"layout_picture: {error}")
        return 1

    xs = [x for x, _ in layout.die]
    ys = [y for _, y in layout.die]
    die_width, die_height = max(xs), max(ys)
    scale = args.width / die_width
    width, height = args.width, int(die_height * scale) + 1
    pixels = [[BACKGROUND] * width for _ in range(height)]

    # Die
    for row in range(height):
        y = (height - 1 - row + 0.5) / scale
        for column in range(width):
            if inside(layout.die, (column + 0.5) / scale, y):
                pixels[row][column] = DIE

    # Macros, then cells
    macro_w, macro_h = (float(v) for v in args.macro_size.split("x"))
    placed = 0
    marked = []
    red = []
    for name, (master, x, y, orient, status) in layout.components.items():
        if x is None:
            continue
        if master == args.macro:
            for row in range(int((die_height - y - macro_h) * scale), int((die_height - y) * scale)):
                for column in range(int(x * scale), int((x + macro_w) * scale)):
                    if 0 <= row < height and 0 <= column < width:
                        pixels[row][column] = MACRO
            continue
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        column, row = int(x * scale), int((die_height - y) * scale) - 1
        if name in used:
            red.append((row, column))
            continue
        if args.highlight and name.startswith(args.highlight):
            marked.append((row, column))
            continue
        if 0 <= row < height and 0 <= column < width:
            pixels[row][column] = colour_of(name)
            placed += 1

    # Highlighted cells as marks of 3 by 3 pixels, used ones of 5 by 5 last
    for cells, colour, half in ((marked, (255, 255, 255), 1), (red, (255, 40, 40), 2)):
        for row, column in cells:
            for mark_row in range(row - half, row + half + 1):
                for mark_column in range(column - half, column + half + 1):
                    if 0 <= mark_row < height and 0 <= mark_column < width:
                        pixels[mark_row][mark_column] = colour

    write_png(args.png, pixels, width, height)
    print(f"layout_picture: {placed} cells and the macros of {args.def_file} drawn to {args.png} ({width}x{height})"
          + (f", {len(marked)} cells marked" if args.highlight else "")
          + (f", {len(red)} of {len(used)} listed cells in red" if args.used else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
