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
    for name in ("M6", "M7", "M8"):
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

    # One M6 strip of the upper leg run on across the notch
    west, width = rect(lines[layers["M8"][1]])[2], rect(lines[layers["M8"][0]])[2]
    for number in layers["M6"]:
        a = rect(lines[number])
        if a[2] == west:
            changed = list(lines)
            changed[number] = with_rect(lines[number], [a[0], a[1], width, a[3]])
            write("notch.lef", changed)
            break

    # Openings at true spacing: without DESIGNRULEWIDTH the strips ask the wide-wire spacing
    changed = [re.sub(r" DESIGNRULEWIDTH \S+", "", line) if number in (heads["M6"], heads["M7"]) else line
               for number, line in enumerate(lines)]
    write("rulewidth.lef", changed)

    made = sorted(f for f in os.listdir(folder) if f.endswith(".lef"))
    print(f"abstract_faults: {len(made)} bad abstracts in {folder}: {' '.join(made)}")
    return 0 if len(made) == 6 else 1


if __name__ == "__main__":
    sys.exit(main())
