#!/usr/bin/env python3
"""Pin order along each edge of a layout against release 1.0.1's floorplan."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from defread import Def, ParseError  # noqa: E402

PIN_REACH = 0.5
ORDERED_EDGES = ("west", "south", "east")

failures = []


def check(condition, message):
    print(("ok    " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


# Edge of each signal pin, and its place along that edge: west and east by
# y, south and north by x
def pin_edges(layout):
    width = max(x for x, _ in layout.die)
    height = max(y for _, y in layout.die)
    edges = {}
    for pin, (layer, x, y) in layout.pins.items():
        if pin in ("VDD", "VSS"):
            continue
        if x is None:
            edges[pin] = ("unplaced", 0.0)
        elif x < PIN_REACH:
            edges[pin] = ("west", y)
        elif y < PIN_REACH:
            edges[pin] = ("south", x)
        elif x > width - PIN_REACH:
            edges[pin] = ("east", y)
        elif y > height - PIN_REACH:
            edges[pin] = ("north", x)
        else:
            edges[pin] = ("inside", x + y)
    return edges


def order(edges, edge):
    return [pin for pin, _ in sorted(((p, e[1]) for p, e in edges.items() if e[0] == edge), key=lambda item: item[1])]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--reference", required=True, help="release 1.0.1's floorplan DEF")
    args = parser.parse_args()

    for path in (args.def_path, args.reference):
        if not os.path.exists(path):
            print(f"FAIL  missing file {path}")
            return 1
    try:
        layout = Def(args.def_path)
        reference = Def(args.reference)
    except (ParseError, ValueError, IndexError) as error:
        print(f"FAIL  cannot parse: {error}")
        return 1
    edges = pin_edges(layout)
    reference_edges = pin_edges(reference)
    print(f"read  {args.def_path}: {len(edges)} signal pins")
    print(f"read  {args.reference}: {len(reference_edges)} signal pins")

    # Same pins
    missing = sorted(set(reference_edges) - set(edges))
    extra = sorted(set(edges) - set(reference_edges))
    check(not missing and not extra, f"the pins of release 1.0.1 ({len(missing)} missing, {len(extra)} more"
          + (f": {' '.join((missing + extra)[:3])}" if missing or extra else "") + ")")

    # Every pin on an ordered edge, and on release 1.0.1's edge
    off = [f"{pin} on the {edge} edge" if edge in ("north",) else f"{pin} {edge}"
           for pin, (edge, _) in sorted(edges.items()) if edge not in ORDERED_EDGES]
    check(not off, f"every pin on the west, south or east edge ({len(off)} off{': ' + '; '.join(off[:3]) if off else ''})")
    moved = [f"{pin} on the {edge} edge, release 1.0.1's {reference_edges[pin][0]}"
             for pin, (edge, _) in sorted(edges.items())
             if edge in ORDERED_EDGES and pin in reference_edges and reference_edges[pin][0] != edge]
    check(not moved, f"every pin on its edge in release 1.0.1 ({len(moved)} moved{': ' + '; '.join(moved[:3]) if moved else ''})")

    # Order along each edge, over the pins that both have there
    for edge in ORDERED_EDGES:
        here = order(edges, edge)
        shared = set(here) & set(order(reference_edges, edge))
        ours = [pin for pin in here if pin in shared]
        theirs = [pin for pin in order(reference_edges, edge) if pin in shared]
        first = next((k for k, (a, b) in enumerate(zip(ours, theirs)) if a != b), None)
        detail = "" if first is None else f": position {first} holds {ours[first]} where release 1.0.1 has {theirs[first]}"
        axis = "x" if edge == "south" else "y"
        check(first is None and ours, f"{edge}: {len(ours)} pins by {axis} in release 1.0.1's order{detail}")

    print(f"check_pin_order: {'FAIL' if failures else 'PASS'} ({len(failures)} failures)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
