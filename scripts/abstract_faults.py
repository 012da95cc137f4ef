#!/usr/bin/env python3
"""Bad copies of a written abstract, one fault each, for the abstract check's selftest."""

import os
import re
import sys

RECT = re.compile(r"^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)( ;.*)$")


def obstruction_layers(lines):
    """Line numbers of the RECT statements under each OBS layer, and of the layer statements."""
    layers = {}
    heads = {}
    inside = False
    layer = None
    for number, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["OBS"]:
            inside = True
        elif inside and words[:1] == ["END"]:
            inside = False
        elif inside and words[:1] == ["LAYER"]:
            layer = words[1]
            heads[layer] = number
            layers[layer] = []
        elif inside and words[:1] == ["RECT"]:
            layers[layer].append(number)
    return layers, heads


def rect(line):
    match = RECT.match(line)
    if not match:
        raise ValueError(f"not a rectangle: {line.strip()}")
    return [float(v) for v in match.group(2, 3, 4, 5)]


def with_rect(line, values):
    match = RECT.match(line)
    return match.group(1) + " ".join(f"{v:.3f}" for v in values) + match.group(6)


def main():
    good, folder = sys.argv[1:3]
    lines = open(good).read().split("\n")
    layers, heads = obstruction_layers(lines)
    if "OVERLAP" not in heads:
        print(f"abstract_faults: no OVERLAP footprint in {good}")
        return 1
    for name in ("M4", "M5", "M6", "M7", "M8"):
        if not layers.get(name):
            print(f"abstract_faults: no {name} obstruction in {good}")
            return 1
    os.makedirs(folder, exist_ok=True)

    def write(name, changed):
        with open(os.path.join(folder, name), "w") as handle:
            handle.write("\n".join(changed))

    # M6 and M7 blocked over each leg, as the abstract was before the openings
    legs = [lines[n] for n in layers["M8"]]
    reserved = set(layers["M6"]) | set(layers["M7"])
    changed = []
    for number, line in enumerate(lines):
        if number in reserved:
            continue
        changed.append(line)
        if number in (heads["M6"], heads["M7"]):
            changed.extend(legs)
    write("solid.lef", changed)

    # One M7 opening bridged: two neighbouring strips of one leg made one
    strips = layers["M7"]
    for first, second in zip(strips[len(strips) // 2:], strips[len(strips) // 2 + 1:]):
        a, b = rect(lines[first]), rect(lines[second])
        if (a[1], a[3]) == (b[1], b[3]) and b[0] > a[2]:
            changed = list(lines)
            changed[first] = with_rect(lines[first], [a[0], a[1], b[2], a[3]])
            del changed[second]
            write("bridged.lef", changed)
            break

    # One M6 opening 1 nm narrower than a minimum wire with its spacing
    strips = layers["M6"]
    middle = strips[len(strips) // 2]
    a = rect(lines[middle])
    changed = list(lines)
    changed[middle] = with_rect(lines[middle], [a[0], a[1], a[2], a[3] + 0.001])
    write("narrow.lef", changed)

    # One M7 strip left out, which opens the tracks under it
    strips = layers["M7"]
    changed = list(lines)
    del changed[strips[len(strips) // 2]]
    write("gap.lef", changed)

    # One M6 strip of the upper leg run on across the notch, or in the
    # rectangle, which is blocked in one box, 1 um past its east edge
    if len(layers["M8"]) > 1:
        west, width = rect(lines[layers["M8"][1]])[2], rect(lines[layers["M8"][0]])[2]
        for number in layers["M6"]:
            a = rect(lines[number])
            if a[2] == west:
                changed = list(lines)
                changed[number] = with_rect(lines[number], [a[0], a[1], width, a[3]])
                write("notch.lef", changed)
                break
    else:
        width = rect(lines[layers["M8"][0]])[2]
        number = next(n for n in layers["M6"] if rect(lines[n])[2] == width)
        a = rect(lines[number])
        changed = list(lines)
        changed[number] = with_rect(lines[number], [a[0], a[1], width + 1.0, a[3]])
        write("outside.lef", changed)

    # Openings at true spacing: without DESIGNRULEWIDTH the strips ask the wide-wire spacing
    changed = [re.sub(r" DESIGNRULEWIDTH \S+", "", line) if number in (heads["M6"], heads["M7"]) else line
               for number, line in enumerate(lines)]
    write("rulewidth.lef", changed)

    # M4 and M5 blocked over each leg 0.1 um inside its four sides, as in
    # release 1.0, which leaves a strip across the block where the legs meet
    leg_boxes = [rect(lines[n]) for n in layers["M8"]]
    dropped = set(layers["M4"]) | set(layers["M5"])
    changed = []
    for number, line in enumerate(lines):
        if number in dropped:
            continue
        changed.append(line)
        if number in (heads["M4"], heads["M5"]):
            changed.extend(with_rect(lines[layers["M8"][0]], [a[0] + 0.1, a[1] + 0.1, a[2] - 0.1, a[3] - 0.1])
                           for a in leg_boxes)
    write("inset.lef", changed)

    # M4 left open 0.2 um deep along the north edge, which has no pins
    top = max(a[3] for a in leg_boxes)
    changed = list(lines)
    for number in layers["M4"]:
        a = rect(lines[number])
        if a[3] == top:
            changed[number] = with_rect(lines[number], [a[0], a[1], a[2], top - 0.2])
    write("north.lef", changed)

    # The footprint first in the OBS, as in release 1.0
    start = next(n for n, line in enumerate(lines) if line.split() == ["OBS"])
    head = heads["OVERLAP"]
    footprint = lines[head:head + 2]
    changed = lines[:start + 1] + footprint + [line for n, line in enumerate(lines[start + 1:], start + 1)
                                               if n not in (head, head + 1)]
    write("overlap_first.lef", changed)

    made = sorted(f for f in os.listdir(folder) if f.endswith(".lef"))
    print(f"abstract_faults: {len(made)} bad abstracts in {folder}: {' '.join(made)}")
    return 0 if len(made) == 9 else 1


if __name__ == "__main__":
    sys.exit(main())
