#!/usr/bin/env python3
"""Wires and tracks across the lower-leg cut between the hub and bank group L."""

import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from defread import Def, ParseError, read_settings  # noqa: E402

HORIZONTAL = ("M2", "M4", "M6")


def read_guides(path):
    guides = defaultdict(list)
    name = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if len(words) == 1 and words[0] not in "()":
            name = words[0]
        elif len(words) == 5:
            x1, y1, x2, y2 = (int(v) for v in words[:4])
            guides[name].append((x1, y1, x2, y2, words[4]))
    if not guides:
        raise ParseError(f"no guides in {path}")
    return guides


def main():
    if len(sys.argv) != 3:
        print("usage: cut_report.py PLACED.def GUIDES")
        return 1
    def_path, guide_path = sys.argv[1:]
    for path in (def_path, guide_path):
        if not os.path.exists(path):
            print(f"FAIL  missing file {path}")
            return 1
    settings = read_settings(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "settings.tcl"))
    try:
        layout = Def(def_path)
        guides = read_guides(guide_path)
    except (ParseError, ValueError) as error:
        print(f"FAIL  cannot parse: {error}")
        return 1
    width = max(x for x, _ in layout.die)
    height = max(y for _, y in layout.die)
    cut = width / 2 * layout.units
    top = height / 2 * layout.units
    margin = float(settings["core_margin"])
    adjust = dict(zip(*[iter(settings["groute_adjust"].split())] * 2))

    crossing = set()
    per_layer = defaultdict(int)
    for net, boxes in guides.items():
        lower = [b for b in boxes if b[3] <= top + 1 and b[4] in HORIZONTAL]
        spans = [b for b in lower if b[0] < cut < b[2]]
        west = {(b[1], b[4]) for b in lower if b[2] == cut}
        east = {(b[1], b[4]) for b in lower if b[0] == cut}
        layers = {b[4] for b in spans} | {layer for _, layer in west & east}
        if layers:
            crossing.add(net)
            for layer in layers:
                per_layer[layer] += 1

    # Macro bands that touch the cut close M1-M4 there.
    bands = []
    for name, (master, x, y, orient, _) in layout.components.items():
        if master == settings["macro_master"] and abs(x - width / 2) < 0.01:
            bands.append((y, y + 33.6))
    capacity = {}
    for layer, axis, start, count, step in layout.tracks:
        if layer not in HORIZONTAL or axis != "Y":
            continue
        for k in range(count):
            y = start + k * step
            if not (margin <= y <= height / 2 - margin):
                continue
            if layer in ("M2", "M4") and any(low <= y <= high for low, high in bands):
                continue
            capacity[layer] = capacity.get(layer, 0) + 1
    print(f"read  {def_path} and {guide_path} ({len(guides)} nets)")
    print(f"      cut at x = {width / 2:.3f} um, lower leg y {margin:.2f} to {height / 2 - margin:.2f} um")
    total = 0.0
    for layer in HORIZONTAL:
        derated = capacity.get(layer, 0) * (1 - float(adjust.get(layer, 0)))
        total += derated
        print(f"      {layer}: {per_layer.get(layer, 0)} nets cross, {capacity.get(layer, 0)} tracks, {derated:.0f} derated")
    print(f"cut: {len(crossing)} nets cross the hub to group L cut against {total:.0f} derated tracks "
          f"({100 * len(crossing) / total:.0f}% of them)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
