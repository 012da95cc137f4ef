#!/usr/bin/env python3
"""Pins of a block's abstract and pin order file, compared with those of a reference build."""

import argparse
import os
import sys

failures = []


class ParseError(Exception):
    pass


def check(condition, message):
    print(("ok    " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


# PIN blocks in file order, each as its statements with the spacing evened out
def read_lef_pins(path):
    pins = []
    name = None
    body = []
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if name is None:
            if words[:1] == ["PIN"]:
                if len(words) != 2:
                    raise ParseError(f"{path}:{number}: PIN without a single name")
                name, body = words[1], []
        elif words == ["END", name]:
            pins.append((name, body))
            name = None
        elif words[:1] == ["PIN"]:
            raise ParseError(f"{path}:{number}: PIN {words[1:]} inside PIN {name}")
        elif words:
            body.append(" ".join(words))
    if name is not None:
        raise ParseError(f"{path}: PIN {name} has no END")
    if not pins:
        raise ParseError(f"{path}: no PIN blocks")
    return pins


# Rows of the pin order file: side, pin, direction, layer, x and y
def read_pin_order(path):
    rows = []
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 6:
            raise ParseError(f"{path}:{number}: {len(words)} columns, 6 expected")
        rows.append(words)
    if len(rows) < 2 or rows[0][:2] != ["side", "pin"]:
        raise ParseError(f"{path}: no header row or no pins")
    return rows[1:]


def first_difference(items, reference, missing):
    """Index, item and expected item of the first place where two lists differ."""
    for index in range(max(len(items), len(reference))):
        item = items[index] if index < len(items) else missing
        wanted = reference[index] if index < len(reference) else missing
        if item != wanted:
            return index, item, wanted
    return None


def compare_lef(lef, reference):
    difference = first_difference([name for name, _ in lef], [name for name, _ in reference], "nothing")
    if difference:
        index, name, expected = difference
        check(False, f"LEF pin {name}: PIN block {index + 1} is {name} where the reference has {expected}")
        return
    for (name, body), (_, expected) in zip(lef, reference):
        difference = first_difference(body, expected, "the END of the pin")
        if difference:
            _, statement, wanted = difference
            check(False, f"LEF pin {name}: '{statement}' where the reference has '{wanted}'")
            return
    shapes = sum(1 for _, body in lef for statement in body if statement.startswith(("RECT", "POLYGON")))
    check(True, f"LEF pins: {len(lef)} PIN blocks with {shapes} shapes equal to the reference")


def compare_order(rows, reference):
    for index in range(max(len(rows), len(reference))):
        row = rows[index] if index < len(rows) else None
        wanted = reference[index] if index < len(reference) else None
        if row != wanted:
            name = row[1] if row else "nothing"
            expected = wanted[1] if wanted else "nothing"
            check(False, f"pin order: row {index + 1} holds {name} where the reference has {expected} "
                  f"({' '.join(row or [])} against {' '.join(wanted or [])})")
            return
    check(True, f"pin order: {len(rows)} pins equal to the reference")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--pins", required=True, help="pin order file")
    parser.add_argument("--reference-lef", required=True)
    parser.add_argument("--reference-pins", required=True)
    args = parser.parse_args()

    paths = (args.lef, args.pins, args.reference_lef, args.reference_pins)
    for path in paths:
        if not os.path.exists(path):
            print(f"FAIL  missing file {path}")
            return 1

    try:
        lef = read_lef_pins(args.lef)
        reference_lef = read_lef_pins(args.reference_lef)
        rows = read_pin_order(args.pins)
        reference_rows = read_pin_order(args.reference_pins)
    except (ParseError, UnicodeDecodeError) as error:
        print(f"FAIL  cannot parse: {error}")
        return 1

    print(f"read  {args.lef} and {args.pins} against {args.reference_lef} and {args.reference_pins}")
    compare_lef(lef, reference_lef)
    compare_order(rows, reference_rows)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
