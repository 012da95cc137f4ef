#!/usr/bin/env python3
"""Bad copies of an abstract and its pin order file, one fault each, for the pin comparison's selftest."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from defread import platform_dir  # noqa: E402

RECT = re.compile(r"^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)( ;.*)$")


def manufacturing_grid():
    tech_lef = os.path.join(platform_dir(None), "lef", "asap7_tech_1x_201209.lef")
    for line in open(tech_lef):
        words = line.split()
        if words[:1] == ["MANUFACTURINGGRID"]:
            return float(words[1])
    sys.exit(f"pin_faults: no MANUFACTURINGGRID in {tech_lef}")


# The first rectangle of the pin goes up by one grid step
def move_rect(lines, pin, step):
    inside = False
    for number, line in enumerate(lines):
        words = line.split()
        if words == ["PIN", pin]:
            inside = True
        elif inside and words == ["END", pin]:
            break
        elif inside and words[:1] == ["RECT"]:
            match = RECT.match(line)
            x0, y0, x1, y1 = (float(v) for v in match.group(2, 3, 4, 5))
            lines[number] = f"{match.group(1)}{x0:.3f} {y0 + step:.3f} {x1:.3f} {y1 + step:.3f}{match.group(6)}\n"
            return lines
    sys.exit(f"pin_faults: no RECT in PIN {pin}")


def swap_rows(lines, first, second):
    numbers = {}
    for number, line in enumerate(lines):
        words = line.split()
        if len(words) > 1 and words[1] in (first, second):
            numbers[words[1]] = number
    if len(numbers) != 2:
        sys.exit(f"pin_faults: {first} and {second} are not both in the pin order file")
    a, b = numbers[first], numbers[second]
    lines[a], lines[b] = lines[b], lines[a]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("pins")
    parser.add_argument("out")
    parser.add_argument("--move", required=True, metavar="PIN")
    parser.add_argument("--swap", required=True, nargs=2, metavar="PIN")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    step = manufacturing_grid()
    with open(os.path.join(args.out, "moved.lef"), "w") as handle:
        handle.writelines(move_rect(open(args.lef).readlines(), args.move, step))
    with open(os.path.join(args.out, "swapped_pins.txt"), "w") as handle:
        handle.writelines(swap_rows(open(args.pins).readlines(), *args.swap))
    print(f"pin_faults: {args.move} moved by {step:.3f} um, {' and '.join(args.swap)} swapped, in {args.out}")


if __name__ == "__main__":
    main()
