#!/usr/bin/env python3
"""Congestion map from global-route guides: nets per gcell over the tracks it holds."""

import os
import struct
import sys
import zlib
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from defread import Def, ParseError  # noqa: E402
from cut_report import read_guides  # noqa: E402

LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7")
SCALE = 4


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def colour(ratio):
    ratio = max(0.0, min(ratio, 1.2)) / 1.2
    if ratio < 0.5:
        return (0, int(510 * ratio), int(255 * (1 - 2 * ratio)))
    return (int(510 * (ratio - 0.5)), int(255 * (2 - 2 * ratio)), 0)


def main():
    if len(sys.argv) != 4:
        print("usage: congestion_map.py LAYOUT.def GUIDES OUT.png")
        return 1
    try:
        layout = Def(sys.argv[1])
        guides = read_guides(sys.argv[2])
    except (ParseError, ValueError, OSError) as error:
        print(f"FAIL  cannot read: {error}")
        return 1
    units = layout.units
    width = max(x for x, _ in layout.die)
    height = max(y for _, y in layout.die)
    step = min(b[2] - b[0] for boxes in guides.values() for b in boxes if b[2] > b[0]) / units
    columns, rows = int(width / step) + 1, int(height / step) + 1
    tracks = {}
    for layer, axis, start, count, pitch in layout.tracks:
        preferred = (axis == "Y") == (layer in ("M2", "M4", "M6"))
        if layer in LAYERS and preferred:
            tracks[layer] = tracks.get(layer, 0) + step / pitch
    demand = defaultdict(float)
    for boxes in guides.values():
        for x1, y1, x2, y2, layer in boxes:
            if layer not in LAYERS:
                continue
            for column in range(int(x1 / units / step), int((x2 - 1) / units / step) + 1):
                for row in range(int(y1 / units / step), int((y2 - 1) / units / step) + 1):
                    demand[(column, row)] += 1.0 / tracks[layer]
    pixels = bytearray(columns * SCALE * rows * SCALE * 3)
    worst = 0.0
    for (column, row), value in demand.items():
        ratio = value / len(LAYERS)
        worst = max(worst, ratio)
        red, green, blue = colour(ratio)
        for dy in range(SCALE):
            for dx in range(SCALE):
                y = (rows - 1 - row) * SCALE + dy
                x = column * SCALE + dx
                offset = (y * columns * SCALE + x) * 3
                pixels[offset:offset + 3] = bytes((red, green, blue))
    write_png(sys.argv[3], pixels, columns * SCALE, rows * SCALE)
    print(f"congestion map {sys.argv[3]}: {columns} x {rows} gcells of {step:.2f} um, "
          f"highest mean use {100 * worst:.0f}% of the tracks of M2 to M7")
    return 0


if __name__ == "__main__":
    sys.exit(main())
