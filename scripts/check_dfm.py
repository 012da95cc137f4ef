#!/usr/bin/env python3
"""DFM check of the final layout: padding, clock trunk layers, reserved tracks, signal layers."""

import argparse
import bisect
import math
import os
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from defread import ParseError, platform_dir, read_lef_cells, read_settings  # noqa: E402
from defwires import RoutedDef, orient_box, read_lef_layers, read_lef_vias  # noqa: E402

CLOCK_PORTS = ("core_clk", "fab_clk")

# Rules of the specification, section Technology rules
TRUNK_LAYERS = (6, 7)
PADDING_MIN_PINS = 5
PADDING_SITES = 1
RESERVED_LAYERS = ("M6", "M7")
RESERVED_PERIOD = 4
SIGNAL_LAYERS = (1, 7)

# A trunk shape below M6 is pin access when it lies inside the box of a cell
# (or block pin) on its own net, grown by this much. 0.27 um is one row, enough
# for the router's jog from the M1 pin to the M2 track on either side.
PIN_REACH_UM = 0.27

failures = []


def check(condition, message):
    print(("ok    " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def layer_number(layer):
    return int(layer[1:]) if layer[:1] == "M" and layer[1:].isdigit() else None


def cell_box(component, cells, units):
    master, x, y, orient = component
    width, height = cells[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + round(width * units), y + round(height * units)


def shape_boxes(shape, vias, widths):
    """Boxes of one wire, patch or via, by layer, in database units."""
    if shape.kind == "rect":
        return [(shape.layer, (shape.x0, shape.y0, shape.x1, shape.y1))]
    if shape.kind == "wire":
        half = (shape.width if shape.width else widths[shape.layer]) / 2
        start, end = (half if ext is None else ext for ext in shape.ext)
        if shape.x0 != shape.x1 and shape.y0 != shape.y1:
            raise ParseError(f"diagonal {shape.layer} wire at ({shape.x0} {shape.y0})")
        if shape.y0 == shape.y1:
            (x0, ext0), (x1, ext1) = sorted([(shape.x0, start), (shape.x1, end)])
            return [(shape.layer, (x0 - ext0, shape.y0 - half, x1 + ext1, shape.y0 + half))]
        (y0, ext0), (y1, ext1) = sorted([(shape.y0, start), (shape.y1, end)])
        return [(shape.layer, (shape.x0 - half, y0 - ext0, shape.x0 + half, y1 + ext1))]
    if shape.via not in vias:
        raise ParseError(f"via {shape.via} defined neither in the DEF nor in the technology LEF")
    boxes = []
    for layer, rects in vias[shape.via].items():
        for rect in rects:
            x0, y0, x1, y1 = orient_box(*rect, shape.orient)
            boxes.append((layer, (shape.x0 + x0, shape.y0 + y0, shape.x0 + x1, shape.y0 + y1)))
    return boxes


def via_layers(shape, vias):
    return sorted(n for n in (layer_number(l) for l in vias[shape.via]) if n is not None)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--trunk-places", metavar="FILE",
                        help="judge the trunk layers only and write each off-layer shape to FILE")
    args = parser.parse_args()

    for path in (args.def_path, args.settings):
        if not os.path.exists(path):
            print(f"FAIL  missing file {path}")
            return 1
    settings = read_settings(args.settings)
    platform = platform_dir(settings)
    tech_lef = os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")
    lef_paths = [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef")
                 for vt in settings["vt_tags"].split()]
    lef_paths.append(os.path.join(platform, "lef", settings["macro_master"] + ".lef"))
    for path in [tech_lef] + lef_paths:
        if not os.path.exists(path):
            print(f"FAIL  missing file {path}")
            return 1

    try:
        layout = RoutedDef(args.def_path)
        cells = read_lef_cells(lef_paths)
        layers = read_lef_layers(tech_lef)
        lef_vias, lef_units = read_lef_vias(tech_lef)
        site_width = read_site_width(lef_paths[0], settings["site_name"])
    except (ParseError, ValueError, IndexError, KeyError, StopIteration) as error:
        print(f"FAIL  cannot parse: {error}")
        return 1
    units = layout.units
    vias = {name: {layer: [tuple(round(v * units) for v in rect) for rect in rects]
                   for layer, rects in shapes.items()} for name, shapes in lef_vias.items()}
    vias.update(layout.vias)
    widths = {name: round(layer["width"] * units) for name, layer in layers.items()}

    print(f"read  {args.def_path}: {len(layout.components)} components, {len(layout.pins)} pins, "
          f"{len(layout.nets)} nets ({len(layout.wires)} routed), {len(layout.special_wires)} supply nets, "
          f"{len(layout.rows)} rows")
    print(f"read  {len(lef_paths)} cell LEF files ({len(cells)} masters), {tech_lef}: "
          f"{len(layers)} routing layers, {len(lef_vias)} vias; site {site_width} um")
    unknown = sorted({c[0] for c in layout.components.values() if c[0] not in cells})
    if unknown:
        print(f"FAIL  masters missing from the LEF files: {' '.join(unknown[:5])}")
        return 1
    unplaced = [n for n, c in layout.components.items() if c[1] is None]
    if unplaced:
        print(f"FAIL  {len(unplaced)} unplaced components, such as {unplaced[0]}")
        return 1
    if not layout.wires:
        print("FAIL  no routed wire in the DEF")
        return 1

    if args.trunk_places:
        try:
            shapes = check_trunks(layout, cells, vias, widths)
        except (ParseError, KeyError, ValueError) as error:
            print(f"FAIL  cannot parse: {error}")
            return 1
        with open(args.trunk_places, "w") as places:
            for net, x, y, text in shapes:
                places.write(f"{net}\t{x / units:.3f}\t{y / units:.3f}\t{text}\n")
        print(f"check_dfm: {len(shapes)} off-layer trunk shapes on "
              f"{len({shape[0] for shape in shapes})} nets written to {args.trunk_places}")
        return 0

    try:
        check_padding(layout, cells, round(site_width * units))
        check_trunks(layout, cells, vias, widths)
        check_reserved(layout, layers, vias, widths, upper_masters(lef_paths))
        check_signal_layers(layout, vias)
    except (ParseError, KeyError, ValueError) as error:
        print(f"FAIL  cannot parse: {error}")
        return 1

    print(f"check_dfm: {'FAIL' if failures else 'PASS'} ({len(failures)} failures)")
    return 1 if failures else 0


def read_site_width(path, site):
    inside = False
    for line in open(path):
        words = line.replace(";", " ").split()
        if words[:2] == ["SITE", site]:
            inside = True
        elif inside and words and words[0] == "SIZE":
            return float(words[1])
    raise ParseError(f"no SITE {site} in {path}")


# Padding
# A cell with enough signal pins must have no other cell but filler within one
# site of its left and right edges in its own row. Macros, taps and decaps
# count as other cells.
def check_padding(layout, cells, site):
    min_pins = PADDING_MIN_PINS
    sites = PADDING_SITES
    reach = sites * site
    units = layout.units

    def signal_pins(master):
        return sum(1 for pin in cells[master]["pins"].values() if pin["use"] in ("SIGNAL", "CLOCK"))

    padded_masters = {m for m in {c[0] for c in layout.components.values()}
                      if not (cells[m]["class"] or "").startswith("BLOCK") and signal_pins(m) >= min_pins}
    by_row = defaultdict(list)
    boxes = {}
    macros = []
    filler = 0
    for name, component in layout.components.items():
        if component[0].startswith("FILLER"):
            filler += 1
            continue
        box = cell_box(component, cells, units)
        boxes[name] = box
        if (cells[component[0]]["class"] or "").startswith("BLOCK"):
            macros.append((box, name))
        else:
            by_row[box[1]].append((box[0], box[2], name))
    for row in by_row.values():
        row.sort()
    starts = {y: [entry[0] for entry in row] for y, row in by_row.items()}
    widest = max(entry[1] - entry[0] for row in by_row.values() for entry in row)

    padded = [n for n, c in layout.components.items() if c[0] in padded_masters]
    violations = []
    for name in padded:
        x0, y0, x1, y1 = boxes[name]
        row = by_row[y0]
        left, right = x0 - reach, x1 + reach
        neighbours = []
        k = bisect.bisect_left(starts[y0], right) - 1
        while k >= 0 and row[k][0] >= left - widest:
            neighbours.append(row[k])
            k -= 1
        neighbours += [(box[0], box[2], other) for box, other in macros if box[1] < y1 and box[3] > y0]
        for other_x0, other_x1, other in neighbours:
            if other != name and other_x1 > left and other_x0 < right:
                side = "left" if other_x0 < x0 else "right"
                gap = (x0 - other_x1) if side == "left" else (other_x0 - x1)
                violations.append(f"{name} ({layout.components[name][0]}) has {other} "
                                  f"({layout.components[other][0]}) on its {side}, {gap / units:.3f} um away")
    print(f"      padding: {len(padded_masters)} masters with {min_pins} or more signal pins, "
          f"{len(padded)} such cells, {filler} filler cells, window {sites} site ({reach / units:.3f} um) each side")
    for line in violations[:10]:
        print("      " + line)
    check(not violations, f"padding violations: {len(violations)}")


# Clock trunks
# The tree runs from each clock port through buffers, inverters and clock
# gates. A net whose sinks are all tree cells is trunk, a net that reaches any
# register or macro clock pin is leaf. A trunk shape (wire, patch or via) on
# M1 to M5 is pin access when it lies within PIN_REACH_UM of a pin of its
# own net, and a violation anywhere else. A trunk shape above M7 is always one.
def tree_kind(master, pin, cells):
    pins = cells[master]["pins"]
    inputs = [p for p, d in pins.items() if d["direction"] == "INPUT" and d["use"] in ("SIGNAL", "CLOCK")]
    outputs = [p for p, d in pins.items() if d["direction"] == "OUTPUT"]
    if master.startswith("ICG") and pin == "CLK" and outputs == ["GCLK"]:
        return "gate"
    if master.startswith(("BUF", "INV", "HB")) and inputs == ["A"] and pin == "A" and len(outputs) == 1:
        return "buffer"
    return None


def clock_tree(layout, cells, port):
    driven = {}
    for net, terms in layout.nets.items():
        for inst, pin in terms:
            if inst != "PIN" and inst in layout.components:
                if cells[layout.components[inst][0]]["pins"].get(pin, {}).get("direction") == "OUTPUT":
                    driven[inst] = net
    start = layout.pins.get(port, (None,))[0]
    if start is None or start not in layout.nets:
        raise ParseError(f"clock port {port} has no net")
    trunk, leaf = [], []
    sinks = Counter()
    queue = [start]
    seen = set()
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        leaf_sinks = 0
        for inst, pin in layout.nets[net]:
            if inst == "PIN":
                continue
            master = layout.components[inst][0]
            if cells[master]["pins"].get(pin, {}).get("direction") != "INPUT":
                continue
            if tree_kind(master, pin, cells):
                if inst in driven:
                    queue.append(driven[inst])
                continue
            leaf_sinks += 1
            sinks[f"{master.split('_')[0]}/{pin}"] += 1
        (leaf if leaf_sinks else trunk).append(net)
    return trunk, leaf, sinks


def check_trunks(layout, cells, vias, widths):
    units = layout.units
    reach = round(PIN_REACH_UM * units)
    off_layer = []
    for port in CLOCK_PORTS:
        trunk, leaf, sinks = clock_tree(layout, cells, port)
        length = Counter()
        stub_length = Counter()
        bad = []
        bad_length = 0
        unrouted = []
        for net in trunk:
            shapes = layout.wires.get(net)
            if not shapes:
                unrouted.append(net)
                continue
            pin_boxes = []
            for inst, pin in layout.nets[net]:
                if inst == "PIN":
                    pin_boxes += [tuple(box) for _, *box in layout.pin_shapes[pin]]
                else:
                    pin_boxes.append(cell_box(layout.components[inst], cells, units))
            pin_boxes = [(x0 - reach, y0 - reach, x1 + reach, y1 + reach) for x0, y0, x1, y1 in pin_boxes]
            for shape in shapes:
                if shape.kind == "via":
                    numbers = via_layers(shape, vias)
                    low, high = numbers[0], numbers[-1]
                    label = shape.via
                else:
                    low = high = layer_number(shape.layer)
                    label = shape.layer
                    run = abs(shape.x1 - shape.x0) + abs(shape.y1 - shape.y0) if shape.kind == "wire" else 0
                    length[shape.layer] += run
                if low >= TRUNK_LAYERS[0] and high <= TRUNK_LAYERS[-1]:
                    continue
                near_pin = high <= TRUNK_LAYERS[-1] and all(
                    any(b[0] >= p[0] and b[1] >= p[1] and b[2] <= p[2] and b[3] <= p[3] for p in pin_boxes)
                    for layer, b in shape_boxes(shape, vias, widths))
                if near_pin:
                    if shape.kind == "wire":
                        stub_length[shape.layer] += run
                    continue
                if shape.kind == "wire":
                    bad_length += run
                bad.append((net, shape.x0, shape.y0, f"{net}: {shape.kind} {label} at "
                            f"({shape.x0 / units:.3f} {shape.y0 / units:.3f})"))
        total = sum(length.values())
        print(f"      {port}: {len(trunk)} trunk nets, {len(leaf)} leaf nets; leaf sinks "
              + ", ".join(f"{k} {v}" for k, v in sinks.most_common(6)))
        print(f"      {port} trunk wire " + ", ".join(
            f"{layer} {length[layer] / units:.1f} um" for layer in sorted(length)) + f", total {total / units:.1f} um")
        stubs = sum(stub_length.values())
        print(f"      {port} pin access below M6: {stubs / units:.1f} um "
              f"({100.0 * stubs / total if total else 0:.1f}% of trunk wire) within {PIN_REACH_UM} um of a pin")
        # Shapes of one net within a micron of each other make one place.
        places = []
        for net, x, y, text in bad:
            if not any(net == other and abs(x - px) < units and abs(y - py) < units for other, px, py, _ in places):
                places.append((net, x, y, text))
        for _, _, _, text in places[:20]:
            print("      off-layer trunk route near " + text)
        check(trunk and not unrouted, f"{port}: trunk nets found and routed ({len(trunk)} nets, {len(unrouted)} unrouted)")
        check(not bad, f"{port}: clock-layer violations: {len(bad)} shapes ({bad_length / units:.1f} um of wire) "
              f"at {len(places)} places on {len({p[0] for p in places})} nets")
        off_layer += bad
    return off_layer


# Reserved tracks
# The grid's own gap gives the reserved track on each layer. Every shape on
# that layer, supply included, is judged against a minimum-width wire on the
# track: it must keep the spacing that the technology LEF asks between the
# two, from the parallel-run table at length 0 and the wider shape's width.
def reserved_track(layout, name, layer):
    units = layout.units
    pitch = round(layer["pitch"] * units)
    horizontal = layer["direction"] == "HORIZONTAL"
    axis = "Y" if horizontal else "X"
    period = RESERVED_PERIOD * pitch
    patterns = [t for t in layout.tracks if t[0] == name and t[1] == axis]
    base = min((t[2] for t in patterns), default=0)
    taken = {(t[2] - base) % period for t in patterns}
    free = [k * pitch for k in range(RESERVED_PERIOD) if k * pitch not in taken]
    grid_ok = (len(patterns) == RESERVED_PERIOD - 1 and {t[4] for t in patterns} == {period}
               and len(taken) == len(patterns) and all(offset % pitch == 0 for offset in taken)
               and len(free) == 1)
    print(f"      {name} preferred tracks ({axis}): " + ", ".join(
        f"{t[2] / units:.3f} um step {t[4] / units:.3f} um" for t in patterns[:6]))
    check(grid_ok, f"{name}: track grid leaves out exactly one track in {RESERVED_PERIOD} "
          f"({len(patterns)} patterns at pitch {pitch / units:.3f} um)")
    return (horizontal, base + free[0], period) if grid_ok else None


def spacing_rule(layer, units):
    """Spacing by the wider shape's width at parallel run 0, in database units."""
    table = layer.get("spacing_table")
    if not table or 0.0 not in table[0]:
        raise ParseError("no SPACINGTABLE PARALLELRUNLENGTH with a 0 column")
    column = table[0].index(0.0)
    rows = [(round(width * units), round(spacings[column] * units)) for width, spacings in table[1]]

    # A row holds for shapes wider than its own width.
    def spacing(width):
        return [value for row_width, value in rows if width > row_width or row_width == 0][-1]

    return rows, spacing


def upper_masters(paths):
    """Masters with pins or obstructions on a reserved layer, which this check does not place."""
    found = set()
    master = None
    for path in paths:
        for line in open(path):
            words = line.replace(";", " ").split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif master and words[:1] == ["LAYER"] and len(words) > 1 and words[1] in RESERVED_LAYERS:
                found.add(master)
    return found


def check_reserved(layout, layers, vias, widths, upper):
    units = layout.units
    placed = {c[0] for c in layout.components.values()}
    drawn = sorted(upper & placed)
    check(not drawn, f"placed masters drawing on {' or '.join(RESERVED_LAYERS)}: {len(drawn)}"
          + (f" ({' '.join(drawn[:3])})" if drawn else ""))
    unknown_rules = sorted({rule for rule in layout.net_rule.values() if rule not in layout.rules})
    check(not unknown_rules, f"non-default rules that the DEF does not define: {len(unknown_rules)}"
          + (f" ({' '.join(unknown_rules[:3])})" if unknown_rules else ""))
    for net, rule in layout.net_rule.items():
        for shape in layout.wires.get(net, []):
            if shape.kind == "wire" and not shape.width and shape.layer in layout.rules.get(rule, {}):
                shape.width = layout.rules[rule][shape.layer]
    supply_pins = {pin for pin, (net, _, _) in layout.pins.items() if net in layout.special_wires}

    for name in RESERVED_LAYERS:
        grid = reserved_track(layout, name, layers[name])
        if grid is None:
            continue
        horizontal, origin, period = grid
        min_width = widths[name]
        half = min_width / 2
        rows, spacing = spacing_rule(layers[name], units)
        axis = "y" if horizontal else "x"
        print(f"      {name}: reserved track at {axis} = {origin / units:.3f} um + k x {period / units:.3f} um; "
              f"a {min_width / units:.3f} um wire there needs " + ", ".join(
                  f"{value / units:.3f} um" + (f" to shapes wider than {width / units:.3f} um" if width else "")
                  for width, value in rows))

        def blocking(box):
            width = min(box[2] - box[0], box[3] - box[1])
            need = spacing(max(width, min_width))
            low, high = (box[1], box[3]) if horizontal else (box[0], box[2])
            reach = half + need
            centre = origin + (math.floor((low - reach - origin) / period) + 1) * period
            if centre >= high + reach:
                return None
            return centre, max(low - (centre + half), (centre - half) - high), need

        found = {"supply": [], "signal": []}
        judged = Counter()
        via_cache = {}

        def judge(kind, net, shapes):
            for shape in shapes:
                if shape.kind == "via":
                    if shape.via not in via_cache:
                        via_cache[shape.via] = shape.via not in vias or name in vias[shape.via]
                    if not via_cache[shape.via]:
                        continue
                elif shape.layer != name:
                    continue
                judged[kind] += 1
                for layer, box in shape_boxes(shape, vias, widths):
                    hit = blocking(box) if layer == name else None
                    if hit:
                        label = shape.via if shape.kind == "via" else (
                            f"{name} wire {(shape.width or min_width) / units:.3f} um wide"
                            if shape.kind == "wire" else f"{name} patch")
                        found[kind].append((net, label, box, hit))
                        break

        for net, shapes in layout.special_wires.items():
            judge("supply", net, shapes)
        for net, shapes in layout.wires.items():
            judge("signal", net, shapes)
        for pin, shapes in layout.pin_shapes.items():
            for layer, *box in shapes:
                judged["supply" if pin in supply_pins else "signal"] += layer == name
                hit = blocking(box) if layer == name else None
                if hit:
                    found["supply" if pin in supply_pins else "signal"].append((pin, f"pin {pin}", box, hit))

        for kind in ("supply", "signal"):
            records = found[kind]
            nets = Counter(record[0] for record in records)
            labels = Counter(record[1] for record in records)
            if records:
                print(f"      {name} {kind} shapes on the reserved track by net: "
                      + ", ".join(f"{net} {count}" for net, count in nets.most_common(6)))
                print(f"      {name} {kind} shapes on the reserved track by kind: "
                      + ", ".join(f"{label} {count}" for label, count in labels.most_common(6)))
            for net, label, box, (centre, gap, need) in records[:5]:
                where = "overlaps the track's wire" if gap < 0 else \
                    f"{gap / units:.3f} um from the track's wire, {need / units:.3f} um needed"
                print(f"      {name} {kind}: {net} {label} at ({box[0] / units:.3f} {box[1] / units:.3f}) "
                      f"({box[2] / units:.3f} {box[3] / units:.3f}), track {axis} = {centre / units:.3f}: {where}")
            check(not records, f"{name}: reserved-track violations by {kind} shapes: "
                  f"{len(records)} shapes of {len(nets)} nets (of {judged[kind]} {kind} shapes on {name})")


# Signal layers
def check_signal_layers(layout, vias):
    bottom, top = SIGNAL_LAYERS
    outside = []
    for net, shapes in layout.wires.items():
        for shape in shapes:
            numbers = via_layers(shape, vias) if shape.kind == "via" else [layer_number(shape.layer)]
            if None in numbers or numbers[0] < bottom or numbers[-1] > top:
                outside.append(f"{net}: {shape.via or shape.layer}")
    for pin, (net, boxes, _) in layout.pins.items():
        for layer, *_ in boxes:
            number = layer_number(layer)
            if net not in layout.special_wires and (number is None or not bottom <= number <= top):
                outside.append(f"pin {pin}: {layer}")
    for line in outside[:10]:
        print("      " + line)
    check(not outside, f"signal shapes outside M{bottom}-M{top}: {len(outside)}")


if __name__ == "__main__":
    sys.exit(main())
