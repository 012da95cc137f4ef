#!/usr/bin/env python3
"""Blockage, pin access and reserved M6 and M7 tracks in the block's abstract, against the final DEF."""

import argparse
import fnmatch
import os
import re
import sys
from bisect import bisect_left
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from defread import ParseError, platform_dir, read_settings  # noqa: E402
from defwires import read_lef_layers  # noqa: E402

BLOCKED_LAYERS = [f"M{n}" for n in range(1, 9)]

# Open area within this distance of the outline is named by its edge
EDGE_BAND_UM = 1.0

# Outline in messages: the L, or release 2.0's rectangle
OUTLINE = "L"
SIDE_EDGES = {"left": "west", "bottom": "south", "right": "east", "top": "north"}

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
# Every line must be a statement that the abstract's writer uses, in its
# place. Anything else stops the check, since a reader that skips a line it
# does not know could miss a blockage.
def read_abstract(path, units):
    def dbu(value):
        return round(float(value) * units)

    def numbers(words, count, number, line):
        if len(words) != count + 2 or words[-1] != ";":
            raise ParseError(f"{path}:{number}: expected {count} values in '{line}'")
        return [dbu(v) for v in words[1:-1]]

    macros = []
    pins = defaultdict(list)
    obstructions = defaultdict(list)
    obstruction_order = []
    rule_widths = {}
    overlap = []
    size = None
    section = "top"
    pin = None
    layer = None
    for number, raw in enumerate(open(path), 1):
        line = raw.split("#", 1)[0].strip()
        words = line.replace(";", " ;").split()
        if not words:
            continue
        head = words[0]
        try:
            if section == "top" and head in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and words[-1] == ";":
                pass
            elif section == "top" and words == ["UNITS"]:
                section = "units"
            elif section == "units" and words[:2] == ["DATABASE", "MICRONS"] and words[-1] == ";":
                pass
            elif section == "units" and words == ["END", "UNITS"]:
                section = "top"
            elif section == "top" and head == "MACRO" and len(words) == 2:
                macros.append(words[1])
                section = "macro"
            elif section == "top" and words == ["END", "LIBRARY"]:
                section = "end"
            elif section == "macro" and head in ("CLASS", "ORIGIN", "FOREIGN", "SYMMETRY", "SITE") \
                    and words[-1] == ";":
                pass
            elif section == "macro" and head == "SIZE" and len(words) == 5 and words[2] == "BY":
                size = (dbu(words[1]), dbu(words[3]))
            elif section == "macro" and head == "PIN" and len(words) == 2:
                pin = words[1]
                section = "pin"
            elif section == "macro" and words == ["OBS"]:
                section = "obs"
                layer = None
            elif section == "macro" and words == ["END", macros[-1]]:
                section = "top"
            elif section == "pin" and head in ("DIRECTION", "USE", "SHAPE") and words[-1] == ";":
                pass
            elif section == "pin" and words == ["PORT"]:
                section = "port"
                layer = None
            elif section == "pin" and words == ["END", pin]:
                section = "macro"
            elif section == "port" and head == "LAYER" and len(words) == 3:
                layer = words[1]
            elif section == "port" and head == "RECT" and layer:
                pins[pin].append((layer,) + tuple(numbers(words, 4, number, line)))
            elif section == "port" and words == ["END"]:
                section = "pin"
            elif section == "obs" and head == "LAYER" and len(words) == 3:
                layer = words[1]
                obstruction_order.append(layer)
            elif section == "obs" and head == "LAYER" and len(words) == 5 and words[2] == "DESIGNRULEWIDTH":
                layer = words[1]
                obstruction_order.append(layer)
                rule_widths[layer] = float(words[3])
            elif section == "obs" and head == "RECT" and layer and layer != "OVERLAP":
                obstructions[layer].append(tuple(numbers(words, 4, number, line)))
            elif section == "obs" and head == "POLYGON" and layer == "OVERLAP" and len(words) % 2 == 0 \
                    and len(words) >= 8:
                values = numbers(words, len(words) - 2, number, line)
                overlap.append(list(zip(values[0::2], values[1::2])))
            elif section == "obs" and words == ["END"]:
                section = "macro"
            else:
                raise ParseError(f"{path}:{number}: unexpected '{line}' in {section}")
        except ValueError:
            raise ParseError(f"{path}:{number}: unreadable '{line}'")
    if section != "end":
        raise ParseError(f"{path}: ends in {section}, without END LIBRARY")
    if len(macros) != 1 or size is None:
        raise ParseError(f"{path}: {len(macros)} macros, size {'given' if size else 'missing'}; expected one block")
    return macros[0], size, pins, obstructions, rule_widths, overlap, obstruction_order


# Exact geometry
# Regions are lists of rectangles in integer database units, and every
# difference is computed exactly in bands between their corners, so an open
# band of any width down to one unit (1 nm) is found. A raster would need a
# step below the narrowest band it must see, and 0.168 um holds an M4 wire.
def union_spans(spans):
    merged = []
    for low, high in sorted(spans):
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return merged


def subtract(boxes, holes):
    ys = sorted({y for box in boxes + holes for y in (box[1], box[3])})
    band_boxes = defaultdict(list)
    band_holes = defaultdict(list)
    for source, target in ((boxes, band_boxes), (holes, band_holes)):
        for x0, y0, x1, y1 in source:
            for index in range(bisect_left(ys, y0), bisect_left(ys, y1)):
                target[index].append((x0, x1))
    rects = []
    below = {}
    for index in range(len(ys) - 1):
        spans = union_spans(band_boxes[index])
        for cut0, cut1 in union_spans(band_holes[index]):
            kept = []
            for x0, x1 in spans:
                if cut1 <= x0 or cut0 >= x1:
                    kept.append([x0, x1])
                    continue
                if cut0 > x0:
                    kept.append([x0, cut0])
                if cut1 < x1:
                    kept.append([cut1, x1])
            spans = kept
        here = {}
        for x0, x1 in spans:
            if (x0, x1) in below:
                position = below[(x0, x1)]
                rects[position][3] = ys[index + 1]
            else:
                position = len(rects)
                rects.append([x0, ys[index], x1, ys[index + 1]])
            here[(x0, x1)] = position
        below = here
    return [tuple(r) for r in rects]


def intersect(boxes, window):
    wx0, wy0, wx1, wy1 = window
    return [(max(x0, wx0), max(y0, wy0), min(x1, wx1), min(y1, wy1)) for x0, y0, x1, y1 in boxes
            if x0 < wx1 and wx0 < x1 and y0 < wy1 and wy0 < y1]


def area(boxes):
    return sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in boxes)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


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


def polygon_rects(polygon):
    ys = sorted({y for _, y in polygon})
    return subtract([(x0, y0, x1, y1) for y0, y1 in zip(ys, ys[1:])
                     for x0, x1 in extent(polygon, True, y0)], [])


# Outline edges
# Each edge is named by the side it faces, or "notch" where it lies inside
# the bounding box, with the inward band that it names.
def outline_edges(polygon, band):
    xs = [x for x, _ in polygon]
    ys = [y for _, y in polygon]
    edges = []
    for (x0, y0), (x1, y1) in zip(polygon, polygon[1:] + polygon[:1]):
        low_x, high_x, low_y, high_y = min(x0, x1), max(x0, x1), min(y0, y1), max(y0, y1)
        if x0 == x1:
            inward = 1 if inside_polygon(x0 + 0.5, (y0 + y1) / 2, polygon) else -1
            name = "west" if x0 == min(xs) else "east" if x0 == max(xs) else "notch"
            window = (x0, low_y, x0 + band, high_y) if inward > 0 else (x0 - band, low_y, x0, high_y)
            edges.append((name, False, x0, (low_y, high_y), window))
        else:
            inward = 1 if inside_polygon((x0 + x1) / 2, y0 + 0.5, polygon) else -1
            name = "south" if y0 == min(ys) else "north" if y0 == max(ys) else "notch"
            window = (low_x, y0, high_x, y0 + band) if inward > 0 else (low_x, y0 - band, high_x, y0)
            edges.append((name, True, y0, (low_x, high_x), window))
    return edges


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
    _, size, pins, obstructions, rule_widths, _, _ = abstract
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
    check(reserved > 0, f"{layer_name}: reserved tracks over the {OUTLINE} found: {reserved}")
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
    check(others > 0, f"{layer_name}: other tracks over the {OUTLINE} found: {others}")
    check(not open_tracks, f"{layer_name}: other tracks left open: {len(open_tracks)} of {others}")

    # Reserved openings that may stay unblocked: a minimum wire with minimum
    # spacing on both sides, on every reserved track that reaches the L
    half = wire // 2 + round(table[0][1] * units)
    low = origin % period - period
    if horizontal:
        return [(0, c - half, size[0], c + half) for c in range(low, size[1] + period, period)]
    return [(c - half, 0, c + half, size[1]) for c in range(low, size[0] + period, period)]


# Pin access
# A top-level wire must cover the pin, at least a minimum wire wide, with
# its spacing to the blockage on both sides and past the inner end. The
# blocked rectangles abut into one wide shape, so the spacing is that of the
# table's widest row, unless the layer gives DESIGNRULEWIDTH.
def pin_corridor(rect, edge, wire, clearance):
    x0, y0, x1, y1 = rect
    _, horizontal_edge, position, _, _ = edge
    if horizontal_edge:
        low, high = (position, y1 + clearance) if y0 == position else (y0 - clearance, position)
        short = max(0, wire - (x1 - x0))
        return (x0 - clearance - short // 2, low, x1 + clearance + short - short // 2, high)
    low, high = (position, x1 + clearance) if x0 == position else (x0 - clearance, position)
    short = max(0, wire - (y1 - y0))
    return (low, y0 - clearance - short // 2, high, y1 + clearance + short - short // 2)


def pin_edge(rect, edges):
    x0, y0, x1, y1 = rect
    for edge in edges:
        _, horizontal_edge, position, (low, high), _ = edge
        if horizontal_edge and position in (y0, y1) and low <= x0 and x1 <= high:
            return edge
        if not horizontal_edge and position in (x0, x1) and low <= y0 and y1 <= high:
            return edge
    return None


def check_blockage(layer_name, layer, table, abstract, l_rects, edges, openings, units):
    _, _, pins, obstructions, rule_widths, _, _ = abstract
    wire = round(layer["width"] * units)
    wide = round(table[-1][1] * units)
    rule_width = rule_widths.get(layer_name)
    required = round(spacing_for(table, max(rule_width, layer["width"])) * units) if rule_width else wide
    blockage = obstructions.get(layer_name, [])

    # Pins
    layer_pins = [(name, shape[1:]) for name, shapes in sorted(pins.items()) for shape in shapes
                  if shape[0] == layer_name]
    cutouts = []
    unreachable = []
    for name, rect in layer_pins:
        edge = pin_edge(rect, edges)
        if edge is None:
            unreachable.append(f"{name} on no edge of the {OUTLINE}")
            continue
        cutouts.append(pin_corridor(rect, edge, wire, wide))
        corridor = pin_corridor(rect, edge, wire, required)
        blocking = [r for r in blockage if overlaps(r, corridor)]
        if blocking:
            x0, y0, x1, y1 = blocking[0]
            unreachable.append(f"{name} on the {edge[0]} edge, blocked by {x0 / units:.3f} {y0 / units:.3f} "
                               f"{x1 / units:.3f} {y1 / units:.3f} within {required / units:.3f} um")
    if layer_pins:
        for text in unreachable[:5]:
            print(f"      {layer_name} pin " + text)
        check(not unreachable, f"{layer_name}: pins reachable from their own edge, "
              f"{required / units:.3f} um clear: {len(layer_pins) - len(unreachable)} of {len(layer_pins)}")

    # Open area beyond the openings
    # What is left of the L is split into bands along the outline and the
    # inside, where only a reserved opening may stay unblocked.
    excess = subtract(subtract(l_rects, blockage), openings + cutouts)
    band = round(EDGE_BAND_UM * units)
    inside = subtract(excess, [edge[4] for edge in edges])
    detail = ""
    if inside:
        x0, y0 = min(r[0] for r in inside), min(r[1] for r in inside)
        x1, y1 = max(r[2] for r in inside), max(r[3] for r in inside)
        detail = f" within x {x0 / units:.3f} to {x1 / units:.3f} and y {y0 / units:.3f} to {y1 / units:.3f} um"
    check(not inside, f"{layer_name}: open inside the {OUTLINE} beyond the openings: "
          f"{area(inside) / units ** 2:.3f} um2{detail}")

    lengths = defaultdict(int)
    for name, horizontal_edge, _, _, window in edges:
        pieces = intersect(excess, window)
        spans = [(r[0], r[2]) if horizontal_edge else (r[1], r[3]) for r in pieces]
        lengths[name] += sum(high - low for low, high in union_spans(spans))
    named = sorted((length, name) for name, length in lengths.items() if length)
    summary = ", ".join(f"{name} {length / units:.3f} um" for length, name in reversed(named)) or "none"
    check(not named, f"{layer_name}: open along the edges (within {band / units:.3f} um) "
          f"beyond the openings: {summary}")


# Pin sides
# In the rectangle every signal pin must lie on the edge that pin_sides gives
# its name, and none on the north edge, which abuts the chip's next block.
def read_pin_sides(text):
    words = re.findall(r'\{[^{}]*\}|\S+', text)
    if len(words) % 2 or not words:
        raise ParseError("pin_sides is not a list of sides and name patterns")
    sides = {}
    for side, patterns in zip(words[0::2], words[1::2]):
        if side not in SIDE_EDGES:
            raise ParseError(f"pin_sides names {side}, which is no side")
        sides[SIDE_EDGES[side]] = patterns.strip("{}").split()
    return sides


def check_pin_sides(pins, edges, sides):
    wrong = []
    count = 0
    for name, shapes in sorted(pins.items()):
        if name in ("VDD", "VSS"):
            continue
        plain = name.replace("\\", "")
        wanted = next((edge for edge, patterns in sides.items()
                       if any(fnmatch.fnmatchcase(plain, p) for p in patterns)), None)
        for shape in shapes:
            count += 1
            edge = pin_edge(shape[1:], edges)
            where = edge[0] if edge else "no"
            if where == "north" or where != wanted:
                wrong.append(f"{name} on the {where} edge, not {wanted or 'on any side'}")
    check(count > 0 and not wrong, f"pins on their sides, none on the north edge: {count - len(wrong)} of {count}"
          + (f" ({len(wrong)} wrong: {'; '.join(wrong[:3])})" if wrong else ""))


def main():
    global OUTLINE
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
        spacing = read_spacing(tech_lef, BLOCKED_LAYERS)
        units, polygon, tracks = read_def_grid(args.def_path)
        abstract = read_abstract(args.lef, units)
    except (ParseError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL  cannot parse: {error}")
        return 1
    name, size, pins, obstructions, _, overlap, order = abstract
    print(f"read  {args.def_path}: die of {len(polygon)} vertices, {len(tracks)} track patterns")
    print(f"read  {args.lef}: block {name}, {len(pins)} pins, obstructions on "
          + ", ".join(f"{layer} {len(rects)}" for layer, rects in sorted(obstructions.items())))

    # Footprint
    xs = [x for x, _ in polygon]
    ys = [y for _, y in polygon]
    rectangle = settings.get("floor_rectangle", "").split()
    if rectangle:
        OUTLINE = "rectangle"
        try:
            width, height = (round(float(v) * units) for v in rectangle)
            sides = read_pin_sides(settings["pin_sides"])
        except (ValueError, KeyError, ParseError) as error:
            print(f"FAIL  cannot parse: floor_rectangle or pin_sides: {error}")
            return 1
        check(same_polygon(polygon, [(0, 0), (width, 0), (width, height), (0, height)]),
              f"die is the {width / units:.3f} x {height / units:.3f} um rectangle of the settings")
    check(size == (max(xs) - min(xs), max(ys) - min(ys)),
          f"size {size[0] / units:.3f} x {size[1] / units:.3f} um matches the die's bounding box")
    check(len(overlap) == 1 and same_polygon(overlap[0], polygon),
          f"OVERLAP polygon matches the die area ({len(polygon)} vertices)")

    # OpenROAD, with a technology LEF that has no OVERLAP layer, drops every
    # obstruction when the OBS opens with the footprint, so it must come last.
    check(order[-1:] == ["OVERLAP"] and order.count("OVERLAP") == 1,
          "OVERLAP is the last layer of the OBS: " + " ".join(order))
    for layer_name in sorted(set(obstructions) | {s[0] for boxes in pins.values() for s in boxes}):
        rects = obstructions[layer_name] + [s[1:] for boxes in pins.values() for s in boxes if s[0] == layer_name]
        outside = [r for r in rects if not rect_inside(r, polygon)]
        for rect in outside[:3]:
            print(f"      {layer_name} shape outside the {OUTLINE}: " + " ".join(f"{v / units:.3f}" for v in rect))
        check(not outside, f"{layer_name}: shapes outside the {OUTLINE}: {len(outside)}")
    for supply in ("VDD", "VSS"):
        top_metal = [s for s in pins.get(supply, []) if s[0] == "M9"]
        check(top_metal, f"{supply}: {len(top_metal)} pin shapes on M9")

    try:
        openings = {}
        for layer_name in reserved_layers:
            openings[layer_name] = check_layer(layer_name, layers[layer_name], spacing[layer_name], abstract,
                                               polygon, tracks, units, period_count)
        l_rects = polygon_rects(polygon)
        edges = outline_edges(polygon, round(EDGE_BAND_UM * units))
        if rectangle:
            check_pin_sides(pins, edges, sides)
        for layer_name in BLOCKED_LAYERS:
            check_blockage(layer_name, layers[layer_name], spacing[layer_name], abstract, l_rects, edges,
                           openings.get(layer_name, []), units)
    except (ParseError, KeyError, ValueError) as error:
        print(f"FAIL  cannot parse: {error}")
        return 1

    print(f"check_abstract: {'FAIL' if failures else 'PASS'} ({len(failures)} failures)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
