#!/usr/bin/env python3
"""Which of the die's windows each sampled DRC run drew, from its window cuts, and the markers it found."""

import argparse
import glob
import math
import os
import sys
from collections import Counter

import klayout.db as db

WINDOW_COLUMNS = 29
WINDOW_ROWS = 15


def window_of(path, width, height):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    best = None
    for index in layout.layer_indexes():
        box = top.dbbox_per_layer(index)
        if box.empty() or box.width() >= width * 0.99:
            continue
        if best is None or box.area() < best.area():
            best = box
    if best is None:
        return None
    centre = best.center()
    column = math.floor(centre.x / (width / WINDOW_COLUMNS))
    row = math.floor(centre.y / (height / WINDOW_ROWS))
    size = (best.width(), best.height())
    return column, row, size


def read_macros(path, master, size):
    macros = []
    units = 1000
    for line in open(path):
        words = line.split()
        if words[:2] == ["UNITS", "DISTANCE"]:
            units = int(words[3])
        if len(words) > 9 and words[2] == master and words[5] == "(":
            x, y = int(words[6]) / units, int(words[7]) / units
            macros.append(db.DBox(x, y, x + size[0], y + size[1]))
    if not macros:
        raise SystemExit(f"FAIL  no {master} in {path}")
    return macros


def describe_undrawn(drawn, width, height, args):
    """Counts the undrawn windows in the notch, and those in the L by the share that macros cover."""
    macros = read_macros(args.def_path, args.macro, args.macro_size)
    column_width, row_height = width / WINDOW_COLUMNS, height / WINDOW_ROWS
    notch = db.DBox(width / 2, height / 2, width, height)
    in_notch, in_l = 0, []
    for row in range(WINDOW_ROWS):
        for column in range(WINDOW_COLUMNS):
            if (column, row) in drawn:
                continue
            window = db.DBox(column * column_width, row * row_height,
                             (column + 1) * column_width, (row + 1) * row_height)
            inside = window & notch
            if not inside.empty() and inside.area() >= window.area() * 0.999:
                in_notch += 1
                continue
            covered = sum((window & macro).area() for macro in macros if not (window & macro).empty())
            in_l.append(covered / window.area())
    print(f"undrawn: {in_notch} windows wholly in the notch, {len(in_l)} touching the L")
    for low, high in ((0.5, 1.01), (0.1, 0.5), (0.0, 0.1)):
        count = sum(1 for share in in_l if low <= share < high)
        print(f"  of those in the L, {count} with {low:.0%} to {min(high, 1):.0%} of their area under macros")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="sign-off output folders of drc runs")
    parser.add_argument("--die", nargs=2, type=float, default=(282.96, 141.48))
    parser.add_argument("--def", dest="def_path", help="final DEF, to tell what the undrawn windows hold")
    parser.add_argument("--macro", default="fakeregfile_128x64")
    parser.add_argument("--macro-size", nargs=2, type=float, default=(8.36, 33.6))
    args = parser.parse_args()
    width, height = args.die
    drawn = {}
    markers = []
    for run in args.runs:
        cuts = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
        if not cuts:
            print(f"FAIL  no window cuts in {run}")
            return 1
        for cut in cuts:
            found = window_of(cut, width, height)
            if found is None:
                print(f"FAIL  cannot place {cut}")
                return 1
            column, row, size = found
            if max(size) > 12.5:
                print(f"note  {cut}: smallest layer extent {size[0]:.2f} x {size[1]:.2f} um")
            drawn.setdefault((column, row), []).append(os.path.basename(run))
        violations = os.path.join(run, "drc", "violations.txt")
        if not os.path.exists(violations):
            print(f"FAIL  no violations.txt in {run}")
            return 1
        markers += [line.split() for line in open(violations) if line.strip()]
        print(f"{os.path.basename(run)}: {len(cuts)} windows")
    print(f"drawn: {len(drawn)} of {WINDOW_COLUMNS * WINDOW_ROWS} windows")
    for row in reversed(range(WINDOW_ROWS)):
        print("  " + "".join("#" if (column, row) in drawn else "." for column in range(WINDOW_COLUMNS)))
    if args.def_path:
        describe_undrawn(drawn, width, height, args)
    unique = {tuple(marker) for marker in markers}
    rules = Counter(marker[0] for marker in unique)
    print(f"markers: {len(markers)} in the runs' files, {len(unique)} different, by rule:")
    for rule, count in sorted(rules.items()):
        print(f"  {rule:24s} {count}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
