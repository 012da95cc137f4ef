#!/usr/bin/env python3
"""Bad copies of a layout's DEF and abstract for the pin edge and order checks: one pin on the north edge, two pins swapped."""

import argparse
import os
import re
import sys

PLACED = re.compile(r'(\+\s+(?:PLACED|FIXED)\s+\(\s*)(-?\d+)(\s+)(-?\d+)(\s*\))')


# PINS entries of a DEF as (start, end) offsets into its text, by pin name
def pin_entries(text):
    section = re.search(r'^PINS\s+\d+\s*;\n(.*?)^END PINS', text, re.M | re.S)
    if not section:
        raise ValueError("no PINS section")
    entries = {}
    start = section.start(1)
    for match in re.finditer(r'^\s*-\s+(\S+)\s+\+\s+NET.*?;\s*$', section.group(1), re.M | re.S):
        entries[match.group(1)] = (start + match.start(), start + match.end())
    return entries


def placed(entry):
    match = PLACED.search(entry)
    if not match:
        raise ValueError(f"no placement in '{entry.strip()}'")
    return int(match.group(2)), int(match.group(4))


def place(entry, x, y):
    return PLACED.sub(lambda m: f"{m.group(1)}{x}{m.group(3)}{y}{m.group(5)}", entry, count=1)


def die_size(text):
    die = re.search(r'^DIEAREA(.*?);', text, re.M | re.S)
    points = [(int(x), int(y)) for x, y in re.findall(r'\(\s*(-?\d+)\s+(-?\d+)\s*\)', die.group(1))]
    return max(x for x, _ in points), max(y for _, y in points)


def replace_entries(text, entries, changes):
    for name in sorted(changes, key=lambda n: entries[n][0], reverse=True):
        start, end = entries[name]
        text = text[:start] + changes[name] + text[end:]
    return text


def def_faults(path, folder, north, swap):
    text = open(path).read()
    entries = pin_entries(text)
    for name in [north] + swap:
        if name not in entries:
            raise ValueError(f"no pin {name} in {path}")
    width, height = die_size(text)

    # The pin's placement point on the north edge, halfway along it
    entry = text[slice(*entries[north])]
    shape = re.search(r'LAYER\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', entry)
    top = int(shape.group(4)) if shape else 0
    moved = place(entry, width // 2, height - top)
    with open(os.path.join(folder, "north.def"), "w") as handle:
        handle.write(replace_entries(text, entries, {north: moved}))

    first, second = (text[slice(*entries[name])] for name in swap)
    swapped = {swap[0]: place(first, *placed(second)), swap[1]: place(second, *placed(first))}
    with open(os.path.join(folder, "swapped.def"), "w") as handle:
        handle.write(replace_entries(text, entries, swapped))


def lef_faults(path, folder, north):
    lines = open(path).read().split("\n")
    size = next(re.match(r'\s*SIZE\s+(\S+)\s+BY\s+(\S+)', line) for line in lines if line.strip().startswith("SIZE"))
    width, height = float(size.group(1)), float(size.group(2))
    inside = False
    changed = 0
    for number, line in enumerate(lines):
        words = line.split()
        if words[:2] == ["PIN", north]:
            inside = True
        elif inside and words[:2] == ["END", north]:
            inside = False
        elif inside and words[:1] == ["RECT"]:
            x0, y0, x1, y1 = (float(v) for v in words[1:5])
            long_side, short_side = max(x1 - x0, y1 - y0), min(x1 - x0, y1 - y0)
            lines[number] = line[:line.index("RECT")] + (
                f"RECT {width / 2 - short_side / 2:.3f} {height - long_side:.3f} "
                f"{width / 2 + short_side / 2:.3f} {height:.3f} ;")
            changed += 1
    if changed != 1:
        raise ValueError(f"pin {north} has {changed} shapes in {path}, expected 1")
    with open(os.path.join(folder, "north_pin.lef"), "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--lef")
    parser.add_argument("--north", required=True)
    parser.add_argument("--swap", nargs=2, default=[])
    args = parser.parse_args()
    os.makedirs(args.folder, exist_ok=True)
    try:
        if args.def_path:
            if len(args.swap) != 2:
                print("pin_edge_faults: a DEF needs --swap with two pins")
                return 1
            def_faults(args.def_path, args.folder, args.north, args.swap)
        if args.lef:
            lef_faults(args.lef, args.folder, args.north)
    except (OSError, ValueError, AttributeError, StopIteration) as error:
        print(f"pin_edge_faults: {error}")
        return 1
    made = sorted(f for f in os.listdir(args.folder) if f.endswith((".def", ".lef")))
    print(f"pin_edge_faults: {len(made)} bad copies in {args.folder}: {' '.join(made)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
