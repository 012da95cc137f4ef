#!/usr/bin/env python3
"""Largest change of each kind of figure between two timing models of the block."""
import argparse
import re
import sys

GROUP = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')
VALUES = re.compile(r'^\s*values\s*\((.*)\)\s*;')
SIMPLE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
NUMBER_ATTRIBUTES = {"area", "capacitance", "max_capacitance", "max_transition", "value"}


def figures(path):
    """Returns {(pin, timing index, related pin, timing type, table): [numbers]}."""
    found = {}
    stack = []
    pin = ""
    timing = 0
    related = ""
    kind = ""
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"FAIL  cannot read {path}: {error}")
    lines = re.sub(r'\\\n', '', text).splitlines()
    for line in lines:
        group = GROUP.match(line)
        if group:
            name, argument = group.group(1), group.group(2).strip().strip('"')
            stack.append(name)
            if name == "pin":
                pin, timing = argument, 0
                related, kind = "", ""
            elif name == "timing":
                timing += 1
                related, kind = "", ""
            continue
        if line.strip().startswith("}"):
            if stack:
                stack.pop()
            continue
        values = VALUES.match(line)
        if values and stack:
            numbers = [float(x) for x in re.findall(r'-?[0-9.]+(?:e-?[0-9]+)?', values.group(1))]
            found[(pin, timing, related, kind, stack[-1])] = numbers
            continue
        simple = SIMPLE.match(line)
        if simple:
            key, value = simple.groups()
            if key == "related_pin":
                related = value
            elif key == "timing_type":
                kind = value
            elif key in NUMBER_ATTRIBUTES:
                try:
                    found[(pin, timing, related, kind, key)] = [float(value)]
                except ValueError:
                    sys.exit(f"FAIL  {path}: cannot parse {line.strip()}")
    if not found:
        sys.exit(f"FAIL  {path}: no figures read")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()
    before, after = figures(args.before), figures(args.after)
    if set(before) != set(after):
        missing = sorted(set(before) ^ set(after))[:3]
        print(f"FAIL  the models differ in their arcs or pins, first: {missing}")
        return 1
    largest = {}
    for key, old in before.items():
        new = after[key]
        if len(old) != len(new):
            print(f"FAIL  table sizes differ at {key}")
            return 1
        change = max(abs(a - b) for a, b in zip(old, new))
        kind = (key[4], key[3])
        if change > largest.get(kind, (-1.0,))[0]:
            largest[kind] = (change, key)
    print(f"same pins and arcs: {len(before)} tables and figures compared")
    for (table, kind), (change, key) in sorted(largest.items()):
        pin, _, related, _, _ = key
        where = (pin or "the cell") + (f" from {related}" if related else "")
        print(f"{table:16s} {kind or '-':22s} largest change {change:.4g} at {where}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
