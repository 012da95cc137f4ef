#!/usr/bin/env python3
"""Mask layers that differ between two GDS files of one block, against a claimed list."""
import argparse
import re
import sys

import klayout.db as db


def layer_names(lyt_path):
    """GDS layer and datatype to name, from the layer map of a KLayout technology file."""
    text = open(lyt_path).read()
    names = {}
    for layer_map in re.findall(r"<layer-map>layer_map\((.*?)\)</layer-map>", text, re.S):
        for name, layer, datatype in re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'", layer_map):
            names[(int(layer), int(datatype))] = name
    if not names:
        raise SystemExit(f"mask_layers: no layer map in {lyt_path}")
    return names


def read(path):
    layout = db.Layout()
    layout.read(path)
    if len(layout.top_cells()) != 1:
        raise SystemExit(f"mask_layers: {path} has {len(layout.top_cells())} top cells, not one")
    return layout


def shapes(layout, key, store=None):
    """Every polygon of one layer under the top cell, flat, or hierarchical in a store."""
    index = layout.find_layer(*key)
    if index is None:
        return db.Region()
    shapes_iter = layout.top_cell().begin_shapes_rec(index)
    return db.Region(shapes_iter, store) if store else db.Region(shapes_iter)


def labels(layout, key):
    index = layout.find_layer(*key)
    found = []
    if index is None:
        return found
    shapes_iter = layout.top_cell().begin_shapes_rec(index)
    shapes_iter.shape_flags = db.Shapes.STexts
    while not shapes_iter.at_end():
        text = shapes_iter.shape().text.transformed(shapes_iter.trans())
        found.append((text.string, text.x, text.y))
        shapes_iter.next()
    return sorted(found)


def compare(args):
    names = layer_names(args.lyt)
    base = read(args.base)
    final = read(args.final)
    if base.dbu != final.dbu:
        raise SystemExit(f"mask_layers: database units differ ({base.dbu} and {final.dbu})")

    keys = {(info.layer, info.datatype) for layout in (base, final) for info in layout.layer_infos()}
    store = db.DeepShapeStore()
    store.threads = args.threads

    # Per layer
    rows = []
    for key in sorted(keys):
        name = names.get(key, f"{key[0]}/{key[1]}")
        # Shape for shape on flat copies, and the merged drawing in the store
        before_raw = shapes(base, key)
        after_raw = shapes(final, key)
        before_raw.merged_semantics = False
        after_raw.merged_semantics = False
        added = after_raw.not_in(before_raw).count()
        removed = before_raw.not_in(after_raw).count()
        difference = shapes(base, key, store) ^ shapes(final, key, store)
        area = difference.area() * base.dbu * base.dbu
        label_change = labels(base, key) != labels(final, key)
        if difference.count():
            state = "changed"
        elif added or removed or label_change:
            state = "redrawn"
        else:
            state = "same"
        rows.append((name, before_raw.count(), after_raw.count(), added, removed, difference.count(), area, label_change, state))

    lines = [f"{'layer':<10} {'base':>9} {'final':>9} {'added':>7} {'removed':>7} {'xor':>6} {'xor um2':>10} labels  state"]
    for name, count_before, count_after, added, removed, pieces, area, label_change, state in rows:
        lines.append(f"{name:<10} {count_before:>9} {count_after:>9} {added:>7} {removed:>7} {pieces:>6} {area:>10.4f} "
                     f"{'differ' if label_change else 'same':<7} {state}")
    changed = [row[0] for row in rows if row[8] == "changed"]
    redrawn = [row[0] for row in rows if row[8] == "redrawn"]
    lines.append(f"changed: {' '.join(changed) or 'none'}")
    lines.append(f"redrawn, merged drawing unchanged: {' '.join(redrawn) or 'none'}")

    # The claim
    failures = []
    for title, claimed, found in (("changed", args.changed, changed), ("redrawn", args.redrawn, redrawn)):
        claimed_set = set(claimed.split())
        for name in sorted(set(found) - claimed_set):
            failures.append(f"{name} is {title} but not claimed so")
        for name in sorted(claimed_set - set(found)):
            failures.append(f"{name} is claimed {title} but is not")
    lines += [f"FAIL  {failure}" for failure in failures]
    lines.append("mask layers: " + ("FAIL" if failures else "PASS, as claimed"))

    report = "\n".join(lines) + "\n"
    sys.stdout.write(report)
    if args.report:
        open(args.report, "w").write(report)
    return 1 if failures else 0


def move(args):
    """Write a copy with one shape of a layer moved, for the check's own test."""
    names = layer_names(args.lyt)
    keys = [key for key, name in names.items() if name == args.layer]
    if not keys:
        raise SystemExit(f"mask_layers: no layer {args.layer} in {args.lyt}")
    layout = read(args.input)
    index = layout.find_layer(*keys[0])
    if index is None:
        raise SystemExit(f"mask_layers: {args.input} has no {args.layer}")
    top = layout.top_cell()
    step = db.Trans(int(round(args.step_um / layout.dbu)), 0)

    # A shape of the top cell if it has one, else an instance that draws on the layer
    moved = None
    for shape in top.shapes(index).each():
        shape.transform(step)
        moved = f"a shape of {top.name} at {shape.bbox()}"
        break
    if moved is None:
        for instance in top.each_inst():
            if not layout.cell(instance.cell_index).bbox_per_layer(index).empty():
                instance.transform(step)
                moved = f"instance {instance.cell.name} at {instance.bbox()}"
                break
    if moved is None:
        raise SystemExit(f"mask_layers: nothing on {args.layer} to move")
    layout.write(args.output)
    print(f"mask_layers: {args.output} has {moved} on {args.layer} moved by {args.step_um} um")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    check = commands.add_parser("compare")
    check.add_argument("--base", required=True)
    check.add_argument("--final", required=True)
    check.add_argument("--lyt", required=True, help="the technology file whose layer map names the layers")
    check.add_argument("--changed", required=True, help="layers whose merged drawing is claimed to change")
    check.add_argument("--redrawn", default="", help="layers whose shapes are claimed to change, with the merged drawing kept")
    check.add_argument("--threads", type=int, default=1)
    check.add_argument("--report")

    shift = commands.add_parser("move")
    shift.add_argument("--input", required=True)
    shift.add_argument("--output", required=True)
    shift.add_argument("--lyt", required=True)
    shift.add_argument("--layer", required=True)
    shift.add_argument("--step-um", type=float, default=0.5)

    args = parser.parse_args()
    return compare(args) if args.command == "compare" else move(args)


if __name__ == "__main__":
    sys.exit(main())
