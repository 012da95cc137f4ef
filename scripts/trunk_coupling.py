#!/usr/bin/env python3
"""Coupling share of the clock trunk nets from the final SPEF, with and without the chip's wires beside them."""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_abstract import reserved_track  # noqa: E402
from check_dfm import CLOCK_PORTS, clock_tree  # noqa: E402
from defread import ParseError, platform_dir, read_lef_cells, read_settings  # noqa: E402
from defwires import RoutedDef, read_lef_layers  # noqa: E402

SPEF_UNITS = {"PF": 1.0, "FF": 1e-3}


def read_spef(path, wanted):
    """Total and coupling capacitance of the wanted nets, in the SPEF's unit."""
    names = {}
    totals = {}
    couplings = {}
    unit = None
    net = None
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "*C_UNIT":
                unit = f"{words[1]} {words[2]}"
            elif head == "*NAME_MAP":
                section = "map"
            elif section == "map" and head.startswith("*") and len(words) == 2 and head[1:].isdigit():
                names[head] = words[1].replace("\\", "")
            elif head == "*D_NET":
                name = names.get(words[1], words[1]).replace("\\", "")
                net = name if name in wanted else None
                section = "net"
                if net:
                    totals[net] = float(words[2])
                    couplings[net] = 0.0
            elif head == "*CAP":
                section = "cap"
            elif head in ("*RES", "*CONN", "*END"):
                section = "net" if head != "*END" else None
                if head == "*END":
                    net = None
            elif section == "cap" and net and len(words) == 4:
                couplings[net] += float(words[3])
    if unit is None:
        raise ParseError(f"no *C_UNIT in {path}")
    return totals, couplings, unit


# Extraction rules
# Each table gives, for one layer in one context (layers over and under it),
# rows of spacing, coupling, fringe and resistance at one wire width. The
# capacitances are pF per um of parallel run. Between two rows the extractor
# interpolates linearly, and below the first row it takes the first.
def read_coupling_rules(path, layer_numbers):
    tables = defaultdict(list)
    context = None
    with open(path) as handle:
        lines = iter(handle)
        for line in lines:
            words = line.split()
            if words[:1] == ["Metal"] and len(words) >= 3:
                context = " ".join(words)
                continue
            match = re.match(r"DIST count (\d+) width (\S+)", line.strip())
            if not match:
                continue
            rows = []
            for _ in range(int(match.group(1))):
                values = next(lines, "").split()
                if len(values) != 4:
                    raise ParseError(f"{path}: short table under '{context}'")
                rows.append((float(values[0]), float(values[1])))
            if context is None or not rows:
                continue
            words = context.split()
            number = int(words[1])
            if number in layer_numbers and words[2] in ("OVER", "UNDER"):
                tables[number].append((context, float(match.group(2)), rows))
    return tables


def coupling_at(rows, spacing):
    if spacing <= rows[0][0]:
        return rows[0][1]
    for (low, low_value), (high, high_value) in zip(rows, rows[1:]):
        if low <= spacing <= high:
            return low_value + (high_value - low_value) * (spacing - low) / (high - low)
    raise ParseError(f"spacing {spacing} um lies beyond the last row")


def neighbour_coupling(tables, layer_name, width, spacing):
    """Largest coupling per um over the layer's contexts, that context, the number of
    contexts, and the coupling between the layers next below and above."""
    number = int(layer_name[1:])
    found = {context: coupling_at(rows, spacing) for context, table_width, rows in tables[number]
             if abs(table_width - width) < 1e-6}
    between = found.get(f"Metal {number} OVER {number - 1} UNDER {number + 1}")
    if not found or between is None:
        raise ParseError(f"no coupling tables for {layer_name} at width {width} um, or none between "
                         f"M{number - 1} and M{number + 1}")
    context = max(found, key=found.get)
    return found[context], context, len(found), between


# Trunk wire beside the reserved tracks
# A wire in the layer's own direction whose centre line lies one pitch from a
# reserved track has a chip wire at minimum spacing when the top routes that
# track. Every trunk wire on the layer counts into its total.
def beside_lengths(layout, nets, grids):
    beside = defaultdict(Counter)
    length = defaultdict(Counter)
    for net in nets:
        for shape in layout.wires.get(net, []):
            if shape.kind != "wire" or shape.layer not in grids:
                continue
            horizontal, origin, period, pitch = grids[shape.layer]
            run = abs(shape.x1 - shape.x0) + abs(shape.y1 - shape.y0)
            length[net][shape.layer] += run
            along = shape.y0 == shape.y1 if horizontal else shape.x0 == shape.x1
            centre = shape.y0 if horizontal else shape.x0
            if along and (centre - origin) % period in (pitch, period - pitch):
                beside[net][shape.layer] += run
    return beside, length


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--rules", help="extraction rules, the platform's by default")
    parser.add_argument("--worst", type=int, default=10)
    args = parser.parse_args()
    for path in (args.def_path, args.spef, args.settings):
        if not os.path.exists(path):
            print(f"FAIL  missing file {path}")
            return 1

    settings = read_settings(args.settings)
    platform = platform_dir(settings)
    tech_lef = os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")
    rules_path = args.rules or os.path.join(platform, "rcx_patterns.rules")
    lef_paths = [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef")
                 for vt in settings["vt_tags"].split()]
    lef_paths.append(os.path.join(platform, "lef", settings["macro_master"] + ".lef"))
    for path in [tech_lef, rules_path] + lef_paths:
        if not os.path.exists(path):
            print(f"FAIL  missing file {path}")
            return 1
    try:
        layout = RoutedDef(args.def_path, sections=("COMPONENTS", "PINS", "NETS"))
        cells = read_lef_cells(lef_paths)
        clocks = {}
        for port in CLOCK_PORTS:
            trunk, _, _ = clock_tree(layout, cells, port)
            for net in trunk:
                clocks[net] = port
        trunks = {net.replace("\\", ""): port for net, port in clocks.items()}
        totals, couplings, unit = read_spef(args.spef, set(trunks))
        scale, unit_name = unit.split()
        unit_pf = float(scale) * SPEF_UNITS[unit_name.upper()]

        reserved_layers = settings["reserved_layers"].split()
        layers = read_lef_layers(tech_lef)
        tables = read_coupling_rules(rules_path, {int(name[1:]) for name in reserved_layers})
        grids = {}
        per_um = {}
        for name in reserved_layers:
            horizontal, origin, period, _ = reserved_track(layout.tracks, name, layers[name], layout.units,
                                                           int(settings["reserved_period"]))
            grids[name] = (horizontal, origin, period, round(layers[name]["pitch"] * layout.units))
            width = layers[name]["width"]
            spacing = round(layers[name]["pitch"] - width, 4)
            per_um[name] = neighbour_coupling(tables, name, width, spacing) + (width, spacing)
    except (ParseError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL  cannot parse: {error}")
        return 1

    missing = sorted(set(trunks) - set(totals))
    if missing:
        print(f"FAIL  {len(missing)} trunk nets not in {args.spef}, such as {missing[0]}")
        return 1
    beside, length = beside_lengths(layout, clocks, grids)
    if not any(length.values()):
        print(f"FAIL  no trunk wire on {' or '.join(reserved_layers)} in {args.def_path}")
        return 1

    # Block's own coupling
    rules = {net.replace("\\", ""): rule for net, rule in layout.net_rule.items()}
    print(f"read  {args.def_path}, {args.spef}: {len(trunks)} trunk nets, capacitance in {unit}")
    print(f"read  {rules_path}: " + ", ".join(
        f"{per_um[name][2]} coupling tables for {name}" for name in reserved_layers))
    print(f"{'rule':<12s} {'nets':>5s} {'total':>10s} {'coupling':>10s} {'share':>6s} {'worst':>6s}")
    for rule in sorted({rules.get(net, "default") for net in trunks}):
        nets = [net for net in trunks if rules.get(net, "default") == rule]
        total = sum(totals[net] for net in nets)
        coupling = sum(couplings[net] for net in nets)
        worst = max(couplings[net] / totals[net] for net in nets if totals[net] > 0)
        print(f"{rule:<12s} {len(nets):5d} {total:10.5f} {coupling:10.5f} {100 * coupling / total:5.1f}% {100 * worst:5.1f}%")
    print(f"worst {args.worst} nets by coupling share")
    ranked = sorted(trunks, key=lambda net: couplings[net] / totals[net] if totals[net] else 0, reverse=True)
    for net in ranked[:args.worst]:
        print(f"  {net:<40s} {trunks[net]:<9s} {rules.get(net, 'default'):<12s} total {totals[net]:.5f} "
              f"coupling {couplings[net]:.5f} ({100 * couplings[net] / totals[net]:.1f}%)")

    # Trunk wire beside the reserved tracks
    units = layout.units
    print()
    for name, (horizontal, origin, period, pitch) in grids.items():
        value, context, _, between, width, spacing = per_um[name]
        number = int(name[1:])
        print(f"{name}: reserved tracks at {'y' if horizontal else 'x'} = {origin / units:.3f} um + k x "
              f"{period / units:.3f} um, the tracks beside them {pitch / units:.3f} um either side")
        print(f"{name}: a chip wire couples {1000 * value:.4f} fF/um to a {width:.3f} um trunk wire "
              f"{spacing:.3f} um away ({context}, the largest), {1000 * between:.4f} fF/um between "
              f"M{number - 1} and M{number + 1}")
    print(f"{'clock':<10s} {'layer':<6s} {'beside um':>10s} {'trunk um':>10s} {'share':>6s}")
    for port in CLOCK_PORTS + ("all",):
        for name in reserved_layers + ["all"]:
            nets = [net for net in clocks if port in ("all", clocks[net])]
            layer_names = reserved_layers if name == "all" else [name]
            near = sum(beside[net][layer] for net in nets for layer in layer_names) / units
            run = sum(length[net][layer] for net in nets for layer in layer_names) / units
            print(f"{port:<10s} {name:<6s} {near:10.1f} {run:10.1f} {100 * near / run if run else 0:5.1f}%")

    # Coupling with the chip's wires
    # Each chip wire adds its coupling to the trunk net's total as well, and the
    # fringe that it takes from the trunk wire is not subtracted.
    added = {net.replace("\\", ""): sum(beside[net][layer] / units * per_um[layer][0] for layer in reserved_layers)
             / unit_pf for net in clocks}
    print()
    print("with a minimum-width chip wire on every reserved track beside a trunk wire")
    print(f"{'clock':<10s} {'rule':<12s} {'nets':>5s} {'total':>10s} {'coupling':>10s} {'share':>6s} "
          f"{'added':>10s} {'share':>6s} {'worst':>6s}")
    for port in CLOCK_PORTS:
        for rule in sorted({rules.get(net, "default") for net in trunks}):
            nets = [net for net in trunks if trunks[net] == port and rules.get(net, "default") == rule]
            if not nets:
                continue
            total = sum(totals[net] for net in nets)
            coupling = sum(couplings[net] for net in nets)
            extra = sum(added[net] for net in nets)
            worst = max(share_with(net, totals, couplings, added) for net in nets)
            print(f"{port:<10s} {rule:<12s} {len(nets):5d} {total:10.5f} {coupling:10.5f} "
                  f"{100 * coupling / total:5.1f}% {extra:10.5f} "
                  f"{100 * (coupling + extra) / (total + extra):5.1f}% {100 * worst:5.1f}%")
    print(f"worst {args.worst} nets by coupling share with the chip's wires")
    ranked = sorted(trunks, key=lambda net: share_with(net, totals, couplings, added), reverse=True)
    for net in ranked[:args.worst]:
        print(f"  {net:<40s} {trunks[net]:<9s} {rules.get(net, 'default'):<12s} total {totals[net]:.5f} "
              f"coupling {couplings[net]:.5f} added {added[net]:.5f} "
              f"({100 * share_with(net, totals, couplings, added):.1f}%)")
    return 0


def share_with(net, totals, couplings, added):
    total = totals[net] + added[net]
    return (couplings[net] + added[net]) / total if total > 0 else 0.0


if __name__ == "__main__":
    sys.exit(main())
