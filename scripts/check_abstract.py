#!/usr/bin/env python3
"""Reserved M6 and M7 tracks in the block's abstract, against the final DEF's track grid."""

import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from defread import ParseError, platform_dir, read_settings  # noqa: E402
from defwires import read_lef_layers  # noqa: E402

failures = []


def check(condition, message):
    print(("ok    " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


# DEF header
# Only the units, die area and track grid are needed, and they all come
# before the components, so the rest of the file is not read.
def read_def_grid(path):
    lines = []
    with open(path) as handle:
        for line in handle:
            if line.startswith(("COMPONENTS", "PINS", "NETS", "SPECIALNETS")):
                break
            lines.append(line)
    text = "".join(lines)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA(.*?);", text, re.M | re.S)
    if not units or not die:
        raise ParseError(f"no UNITS or DIEAREA in the header of {path}")
    polygon = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(polygon) == 2:
        (x0, y0), (x1, y1) = polygon
        polygon = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    tracks = [(layer, axis, int(start), int(count), int(step)) for axis, start, count, step, layer in
              re.findall(r"^TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(\S+)", text, re.M)]
    return int(units.group(1)), polygon, tracks


# Technology spacing
# The spacing that a shape asks of its neighbour depends on its width, or on
# its DESIGNRULEWIDTH where an obstruction gives one. The last column of the
# table is taken, since the tracks run the length of the block.
def read_spacing(path, layer_names):
    spacing = {}
    name = None
    table = None
    for line in open(path):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            name = words[1] if words[1] in layer_names else None
            table = None
            continue
        if name is None:
            continue
        if words[0] == "END" and words[1:2] == [name]:
            name = None
        elif words[0] == "SPACING" and len(words) >= 2 and name not in spacing:
            spacing[name] = [(0.0, float(words[1]))]
        elif words[0] == "SPACINGTABLE":
            table = []
        elif table is not None and words[0] == "WIDTH":
            values = [float(w) for w in words[1:] if w != ";"]
            table.append((values[0], values[-1]))
            if ";" in words:
                spacing[name] = table
                table = None
    missing = [n for n in layer_names if n not in spacing]
    if missing:
        raise ParseError(f"no spacing for {' '.join(missing)} in {path}")
    return spacing


def spacing_for(table, width):
    required = table[0][1]
    for threshold, value in table:
        if width >= threshold:
            required = value
    return required


# Abstract
def read_abstract(path, units):
    def dbu(value):
        return round(float(value) * units)

    macros = []
    pins = defaultdict(list)
    obstructions = defaultdict(list)
    rule_widths = {}
    overlap = []
    size = None
    section = None
    pin = None
    layer = None
    for number, line in enumerate(open(path), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        head = words[0]
        if head == "MACRO":
            macros.append(words[1])
            section = "macro"
        elif section == "macro" and head == "SIZE":
            size = (dbu(words[1]), dbu(words[3]))
        elif section == "macro" and head == "PIN":
            pin = words[1]
            section = "pin"
        elif section == "pin" and head == "END" and words[1:2] == [pin]:
            section = "macro"
        elif section == "pin" and head == "LAYER":
            layer = words[1]
        elif section == "pin" and head == "RECT":
            pins[pin].append((layer,) + tuple(dbu(v) for v in words[1:5]))
        elif section == "macro" and head == "OBS":
            section = "obs"
            layer = None
        elif section == "obs" and head == "END":
            section = "macro"
        elif section == "obs" and head == "LAYER":
            layer = words[1]
            if words[2:3] == ["DESIGNRULEWIDTH"]:
                rule_widths[layer] = float(words[3])
            elif len(words) > 2:
                raise ParseError(f"{path}:{number}: unexpected '{line.strip()}'")
        elif section == "obs" and head == "RECT" and layer:
            obstructions[layer].append(tuple(dbu(v) for v in words[1:5]))
        elif section == "obs" and head == "POLYGON" and layer == "OVERLAP":
            values = [dbu(v) for v in words[1:]]
            overlap.append(list(zip(values[0::2], values[1::2])))
        elif section == "obs":
            raise ParseError(f"{path}:{number}: unexpected '{line.strip()}' in OBS")
    if len(macros) != 1 or size is None:
        raise ParseError(f"{path}: {len(macros)} macros, size {'given' if size else 'missing'}; expected one block")
    return macros[0], size, pins, obstructions, rule_widths, overlap


def same_polygon(first, second):
    def canonical(points):
        turns = [seq[k:] + seq[:k] for seq in (points, points[::-1]) for k in range(len(seq))]
        return min(turns) if turns else []
    return canonical(first) == canonical(second)


def inside_polygon(x, y, polygon):
    crossings = 0
    for (x0, y0), (x1, y1) in zip(polygon, polygon[1:] + polygon[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            crossings += 1
    return crossings % 2 == 1


def rect_inside(rect, polygon):
    x0, y0, x1, y1 = rect
    xs = sorted({x0, x1} | {px for px, _ in polygon if x0 < px < x1})
    ys = sorted({y0, y1} | {py for _, py in polygon if y0 < py < y1})
    return all(inside_polygon((xa + xb) / 2, (ya + yb) / 2, polygon)
               for xa, xb in zip(xs, xs[1:]) for ya, yb in zip(ys, ys[1:]))


def extent(polygon, horizontal, position):
    """Intervals of the polygon along a track at this position."""
    cuts = []
    for (x0, y0), (x1, y1) in zip(polygon, polygon[1:] + polygon[:1]):
        if horizontal and x0 == x1 and min(y0, y1) <= position < max(y0, y1):
            cuts.append(x0)
        if not horizontal and y0 == y1 and min(x0, x1) <= position < max(x0, x1):
            cuts.append(y0)
    cuts.sort()
    return list(zip(cuts[0::2], cuts[1::2]))


# Reserved track
# The grid of each reserved layer has reserved_period - 1 patterns with a step
# of reserved_period pitches, and the position that none of them takes is the
# reserved track.
def reserved_track(tracks, layer_name, layer, units, period_count):
    pitch = round(layer["pitch"] * units)
    horizontal = layer["direction"] == "HORIZONTAL"
    axis = "Y" if horizontal else "X"
    period = period_count * pitch
    patterns = [t for t in tracks if t[0] == layer_name and t[1] == axis]
    if len(patterns) != period_count - 1 or {t[4] for t in patterns} != {period}:
        raise ParseError(f"{layer_name}: {len(patterns)} track patterns on {axis}, "
                         f"expected {period_count - 1} with step {period}")
    first = min(t[2] for t in patterns)
    taken = {(t[2] - first) % period for t in patterns}
    free = [k * pitch for k in range(period_count) if k * pitch not in taken]
    if len(free) != 1:
        raise ParseError(f"{layer_name}: no single free track in the grid")
    return horizontal, first + free[0], period, patterns


def check_layer(layer_name, layer, table, abstract, polygon, tracks, units, period_count):
    _, size, pins, obstructions, rule_widths, _ = abstract
    horizontal, origin, period, patterns = reserved_track(tracks, layer_name, layer, units, period_count)
    wire = round(layer["width"] * units)
    rule_width = rule_widths.get(layer_name)

    # Shapes across the track direction, with the clearance each one asks
    shapes = []
    pin_rects = [shape[1:] for boxes in pins.values() for shape in boxes if shape[0] == layer_name]
    for rect, is_obstruction in [(r, True) for r in obstructions[layer_name]] + [(r, False) for r in pin_rects]:
        x0, y0, x1, y1 = rect
        width = min(x1 - x0, y1 - y0) / units
        effective = rule_width if rule_width is not None and is_obstruction else width
        clearance = wire / 2 + round(spacing_for(table, max(effective, layer["width"])) * units)
        across = (y0, y1) if horizontal else (x0, x1)
        along = (x0, x1) if horizontal else (y0, y1)
        shapes.append((across, along, clearance, is_obstruction))
    bins = defaultdict(list)
    step = 1000
    for index, (across, _, clearance, _) in enumerate(shapes):
        for key in range(int((across[0] - clearance) // step), int((across[1] + clearance) // step) + 1):
            bins[key].append(index)

    def near(position):
        return [shapes[i] for i in bins.get(int(position // step), [])]

    top = size[1] if horizontal else size[0]
    direction = "horizontal" if horizontal else "vertical"
    print(f"      {layer_name}: reserved track at {origin / units:.3f} um every {period / units:.3f} um "
          f"({direction}), {len(obstructions[layer_name])} obstruction rectangles, DESIGNRULEWIDTH "
          + (f"{rule_width:.3f} um" if rule_width is not None else "none"))

    # Openings
    # A reserved track is open if no shape comes within its clearance of the
    # centre line anywhere along the L.
    reserved = 0
    closed = []
    narrowest = None
    position = origin % period
    while position < top:
        for start, end in extent(polygon, horizontal, position):
            reserved += 1
            blocked = False
            for across, along, clearance, _ in near(position):
                if along[1] > start and along[0] < end and across[1] > position - clearance \
                        and across[0] < position + clearance:
                    blocked = True
                gap = min(abs(position - across[1]), abs(across[0] - position))
                if along[1] > start and along[0] < end and not across[0] < position < across[1]:
                    narrowest = gap - clearance if narrowest is None else min(narrowest, gap - clearance)
            if blocked:
                closed.append(f"{position / units:.3f} um from {start / units:.3f} to {end / units:.3f} um")
        position += period
    for text in closed[:5]:
        print(f"      {layer_name} reserved track closed at " + text)
    if narrowest is not None:
        print(f"      {layer_name}: least room beside a reserved wire, beyond its spacing: {narrowest / units:.3f} um")
    check(reserved > 0, f"{layer_name}: reserved tracks over the L found: {reserved}")
    check(not closed, f"{layer_name}: reserved tracks closed: {len(closed)} of {reserved}")

    # Other tracks
    # Every other track must run inside obstructions from edge to edge of the L.
    others = 0
    open_tracks = []
    for _, _, start, count, track_step in patterns:
        for index in range(count):
            position = start + index * track_step
            for low, high in extent(polygon, horizontal, position):
                others += 1
                covered = sorted(along for across, along, _, is_obstruction in near(position)
                                 if is_obstruction and across[0] < position < across[1])
                reach = low
                for a0, a1 in covered:
                    if a0 > reach:
                        break
                    reach = max(reach, a1)
                if reach < high:
                    open_tracks.append(f"{position / units:.3f} um, open from {reach / units:.3f} um")
    for text in open_tracks[:5]:
        print(f"      {layer_name} track left open at " + text)
    check(others > 0, f"{layer_name}: other tracks over the L found: {others}")
    check(not open_tracks, f"{layer_name}: other tracks left open: {len(open_tracks)} of {others}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    args = parser.parse_args()

    for path in (args.lef, args.def_path, args.settings):
        if not os.path.exists(path):
            print(f"FAIL  missing file {path}")
            return 1
    settings = read_settings(args.settings)
    tech_lef = os.path.join(platform_dir(settings), "lef", "asap7_tech_1x_201209.lef")
    if not os.path.exists(tech_lef):
        print(f"FAIL  missing file {tech_lef}")
        return 1

    try:
        reserved_layers = settings["reserved_layers"].split()
        period_count = int(settings["reserved_period"])
        layers = read_lef_layers(tech_lef)
        spacing = read_spacing(tech_lef, reserved_layers)
        units, polygon, tracks = read_def_grid(args.def_path)
        abstract = read_abstract(args.lef, units)
    except (ParseError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL  cannot parse: {error}")
        return 1
    name, size, pins, obstructions, _, overlap = abstract
    print(f"read  {args.def_path}: die of {len(polygon)} vertices, {len(tracks)} track patterns")
    print(f"read  {args.lef}: block {name}, {len(pins)} pins, obstructions on "
          + ", ".join(f"{layer} {len(rects)}" for layer, rects in sorted(obstructions.items())))

    # Footprint
    xs = [x for x, _ in polygon]
    ys = [y for _, y in polygon]
    check(size == (max(xs) - min(xs), max(ys) - min(ys)),
          f"size {size[0] / units:.3f} x {size[1] / units:.3f} um matches the die's bounding box")
    check(len(overlap) == 1 and same_polygon(overlap[0], polygon),
          f"OVERLAP polygon matches the die area ({len(polygon)} vertices)")
    for layer_name in sorted(set(obstructions) | {s[0] for boxes in pins.values() for s in boxes}):
        rects = obstructions[layer_name] + [s[1:] for boxes in pins.values() for s in boxes if s[0] == layer_name]
        outside = [r for r in rects if not rect_inside(r, polygon)]
        for rect in outside[:3]:
            print(f"      {layer_name} shape outside the L: " + " ".join(f"{v / units:.3f}" for v in rect))
        check(not outside, f"{layer_name}: shapes outside the L: {len(outside)}")
    for supply in ("VDD", "VSS"):
        top_metal = [s for s in pins.get(supply, []) if s[0] == "M9"]
        check(top_metal, f"{supply}: {len(top_metal)} pin shapes on M9")

    try:
        for layer_name in reserved_layers:
            check_layer(layer_name, layers[layer_name], spacing[layer_name], abstract, polygon, tracks,
                        units, period_count)
    except (ParseError, KeyError, ValueError) as error:
        print(f"FAIL  cannot parse: {error}")
        return 1

    print(f"check_abstract: {'FAIL' if failures else 'PASS'} ({len(failures)} failures)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
