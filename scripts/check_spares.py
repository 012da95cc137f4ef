#!/usr/bin/env python3
"""Spare cells of the final layout against the layout settings: grid, clusters, ties, loads and distance."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from defread import ParseError, platform_dir, read_lef_cells, read_settings  # noqa: E402

SPARE_NAME = re.compile(r'^spare_(\d+)_(\w+)$')
REGISTER_MASTER = re.compile(r'^(SDF|DFF)\w*_ASAP7_75t_\w+$')
# Cells that pass a signal on unchanged or inverted: clock tree and repair
# buffers, which may stand between a spare flop and its clock, scan enable or
# next link
PASS_MASTER = re.compile(r'^(BUF|INV|CKINV|HB)\w*_ASAP7_75t_\w+$')
GRID_TOLERANCE = 5.0
CLOCK_PORT = "core_clk"

failures = []


def check(condition, message):
    print(("ok    " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def read_layout(path):
    """Units, die, components, pins by net and the terminals of every net of a DEF."""
    if not os.path.exists(path):
        raise ParseError(f"missing file {path}")
    units = None
    die = []
    components = {}
    port_net = {}
    nets = {}
    section = None
    entry = ""
    counts = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and len(words) >= 4:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    die = [(int(x), int(y)) for x, y in re.findall(r'\(\s*(-?\d+)\s+(-?\d+)\s*\)', line)]
                elif words[0] in ("COMPONENTS", "PINS", "NETS") and len(words) >= 2:
                    section = words[0]
                    counts[section] = (int(words[1]), 0)
                    entry = ""
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            entry += line
            if not line.rstrip().endswith(";"):
                continue
            declared, read = counts[section]
            counts[section] = (declared, read + 1)
            text, entry = entry, ""
            if section == "COMPONENTS":
                words = text.split()
                place = re.search(r'\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)', text)
                components[words[1]] = (words[2], int(place.group(2)), int(place.group(3))) if place \
                    else (words[2], None, None)
            elif section == "PINS":
                net = re.search(r'\+\s+NET\s+(\S+)', text)
                if net:
                    port_net.setdefault(net.group(1), []).append(text.split()[1])
            else:
                head = text.split("+", 1)[0]
                name = head.split()[1]
                nets[name] = re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head)
    for section, (declared, read) in counts.items():
        if declared != read:
            raise ParseError(f"{section} says {declared}, read {read}")
    for section in ("COMPONENTS", "PINS", "NETS"):
        if section not in counts:
            raise ParseError(f"no {section} section in {path}")
    if units is None or not die:
        raise ParseError(f"no UNITS or DIEAREA in {path}")
    return units, die, components, port_net, nets


def region_boxes(settings, die, macros):
    """Placement regions' boxes in um, as the layout flow draws them from the macros."""
    width = max(x for x, _ in die)
    height = max(y for _, y in die)
    half = height / 2
    margin = float(settings["core_margin"])
    gap = float(settings["region_gap"])
    depth = float(settings["bank_beside_depth"])
    halo = float(settings["macro_row_halo"])
    strip = float(settings["reply_merge_strip"])
    fabric_band = float(settings["fabric_band"])
    status_width = float(settings["status_width"])
    regions = {}
    band_top = {}
    by_bank = {}
    for name, box in macros.items():
        bank = re.search(r'g_bank\\?\[(\d+)\\?\]', name)
        if not bank:
            raise ParseError(f"macro {name} has no bank in its name")
        by_bank.setdefault(int(bank.group(1)), []).append(box)
    for bank, boxes in sorted(by_bank.items()):
        if len(boxes) != 2:
            raise ParseError(f"bank {bank} has {len(boxes)} macros, not 2")
        west, east = sorted(boxes)
        band = [west[0] + gap, west[1] - depth, east[2] - gap, west[1] - gap]
        if strip > 0 and 0 < bank < len(by_bank) // 2:
            band = [band[0], band[1] + strip + gap, band[2], band[3]]
        regions[f"bank_{bank}"] = [(west[2] + halo, west[1], east[0] - halo, west[3]), tuple(band)]
        band_top["upper" if bank < 4 else "lower"] = west[1] - depth - gap
    status_left = width - margin - status_width
    regions["profiles_u"] = [(margin + gap, half + gap, width / 2 - gap, band_top["upper"])]
    regions["status"] = [(status_left, margin, width - margin, band_top["lower"])]
    regions["profiles_l"] = [(width / 2 + gap, margin, status_left - gap, band_top["lower"])]
    regions["hub"] = [(margin, margin + fabric_band + gap, width / 2 - gap, half - gap)]
    regions["fabric"] = [(margin + gap, margin, width / 2 - gap, margin + fabric_band)]
    return regions


def grid_points(spare_grid, regions):
    words = re.findall(r'\{[^{}]*\}|\S+', spare_grid)
    if len(words) % 2:
        raise ParseError("spare_grid is not a list of regions and grids")
    points = []
    for region, grid in zip(words[0::2], words[1::2]):
        if region not in regions:
            raise ParseError(f"spare_grid names {region}, which is no region")
        columns, rows = (int(v) for v in grid.strip("{}").split())
        for x0, y0, x1, y1 in regions[region]:
            for row in range(rows):
                for column in range(columns):
                    points.append((region, x0 + (column + 0.5) * (x1 - x0) / columns,
                                   y0 + (row + 0.5) * (y1 - y0) / rows))
    return points


# Grid points of the rectangle
# Its regions are sized from the cells that each one takes, which the DEF no
# longer tells, so the points come from the scan stage's log. They must follow
# spare_grid region by region, a bank having two boxes (its channel and its
# band) and every other region one, and lie inside the core.
LOGGED_POINT = re.compile(r'^spares: cluster (\d+) in (\w+) at \((-?[\d.]+), (-?[\d.]+)\) um$')


def logged_points(path, spare_grid, core):
    if not os.path.exists(path):
        raise ParseError(f"missing file {path}")
    points = []
    for line in open(path):
        match = LOGGED_POINT.match(line.strip())
        if match:
            if int(match.group(1)) != len(points):
                raise ParseError(f"{path}: cluster {match.group(1)} where cluster {len(points)} was due")
            points.append((match.group(2), float(match.group(3)), float(match.group(4))))
    words = re.findall(r'\{[^{}]*\}|\S+', spare_grid)
    if len(words) % 2:
        raise ParseError("spare_grid is not a list of regions and grids")
    planned = []
    for region, grid in zip(words[0::2], words[1::2]):
        columns, rows = (int(v) for v in grid.strip("{}").split())
        planned += [region] * (columns * rows * (2 if region.startswith("bank_") else 1))
    check([p[0] for p in points] == planned, f"scan stage's grid points follow spare_grid: {len(points)} logged, "
          f"{len(planned)} planned")
    outside = [f"cluster {k} ({region})" for k, (region, x, y) in enumerate(points)
               if not (core[0] <= x <= core[2] and core[1] <= y <= core[3])]
    check(not outside, f"grid points inside the core ({len(outside)} outside{': ' + ' '.join(outside[:3]) if outside else ''})")
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--scan-log", help="the scan stage's log, for the grid points of the rectangle")
    args = parser.parse_args()

    for path in (args.def_path, args.settings):
        if not os.path.exists(path):
            print(f"FAIL  missing file {path}")
            return 1
    try:
        settings = read_settings(args.settings)
        if not settings.get("spare_grid"):
            raise ParseError("the layout settings plan no spare cells for this layout (VQM_LAYOUT)")
        platform = platform_dir(settings)
        lef_paths = [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef")
                     for vt in settings["vt_tags"].split()]
        lef_paths.append(os.path.join(platform, "lef", settings["macro_master"] + ".lef"))
        for path in lef_paths:
            if not os.path.exists(path):
                raise ParseError(f"missing file {path}")
        cells = read_lef_cells(lef_paths)
        units, die_dbu, components, port_net, nets = read_layout(args.def_path)
    except ParseError as error:
        print(f"FAIL  cannot read: {error}")
        return 1
    um = 1.0 / units
    die = [(x * um, y * um) for x, y in die_dbu]

    unknown = sorted({master for master, _, _ in components.values() if master not in cells})
    if unknown:
        print(f"FAIL  masters missing from the LEF files: {' '.join(unknown[:5])}")
        return 1

    def box(name):
        master, x, y = components[name]
        w, h = cells[master]["size"]
        return (x * um, y * um, x * um + w, y * um + h)

    def centre(name):
        x0, y0, x1, y1 = box(name)
        return ((x0 + x1) / 2, (y0 + y1) / 2)

    # Plan
    vt = settings["spare_vt"]
    mix = settings["spare_mix"].split()
    ties = settings["spare_ties"].split()
    distance = float(settings["spare_distance"])
    planned = {}
    tie_of = {}
    for tie, master in zip(ties[0::2], ties[1::2]):
        planned[tie] = f"{master}_ASAP7_75t_{vt}"
    for function, master, number, tie in zip(mix[0::4], mix[1::4], mix[2::4], mix[3::4]):
        if tie not in planned:
            print(f"FAIL  cannot read: {function} is tied to {tie}, which is no tie cell of spare_ties")
            return 1
        for n in range(1, int(number) + 1):
            planned[f"{function}_{n}"] = f"{master}_ASAP7_75t_{vt}"
            tie_of[f"{function}_{n}"] = tie
    macros = {name: box(name) for name, (master, x, y) in components.items()
              if master == settings["macro_master"] and x is not None}
    try:
        if settings.get("floor_rectangle"):
            if not args.scan_log:
                raise ParseError("the rectangle's grid points need --scan-log")
            margin = float(settings["core_margin"])
            core = (margin, margin, max(x for x, _ in die) - margin, max(y for _, y in die) - margin)
            points = logged_points(args.scan_log, settings["spare_grid"], core)
        else:
            points = grid_points(settings["spare_grid"], region_boxes(settings, die, macros))
    except (ParseError, KeyError, ValueError) as error:
        print(f"FAIL  cannot read: {error}")
        return 1
    print(f"plan: {len(points)} clusters of {len(planned)} cells, each register within {distance:.1f} um "
          f"of a complete cluster")

    # Clusters and masters
    found = {}
    strays = []
    for name, (master, x, y) in components.items():
        match = SPARE_NAME.match(name)
        if not match:
            continue
        cluster, function = int(match.group(1)), match.group(2)
        if cluster >= len(points) or function not in planned:
            strays.append(name)
            continue
        found.setdefault(cluster, {})[function] = name
    check(not strays, f"no spare cell outside the plan ({len(strays)} found{': ' + ' '.join(sorted(strays)[:5]) if strays else ''})")
    incomplete = []
    wrong_master = []
    unplaced = []
    complete = []
    for cluster in range(len(points)):
        present = found.get(cluster, {})
        missing = [f for f in planned if f not in present]
        if missing:
            incomplete.append(f"cluster {cluster} misses {len(missing)} of {len(planned)} cells")
        for function, name in present.items():
            master, x, y = components[name]
            if master != planned[function]:
                wrong_master.append(f"{name} is {master}, not {planned[function]}")
            if x is None:
                unplaced.append(name)
        if not missing and all(components[n][1] is not None for n in present.values()):
            complete.append(cluster)
    check(not incomplete, f"clusters complete: {len(points) - len(incomplete)} of {len(points)}"
          + ("; " + "; ".join(incomplete[:5]) if incomplete else ""))
    check(not wrong_master, f"masters as planned ({len(wrong_master)} wrong{': ' + '; '.join(wrong_master[:5]) if wrong_master else ''})")
    check(not unplaced, f"every spare placed ({len(unplaced)} unplaced{': ' + ' '.join(unplaced[:5]) if unplaced else ''})")

    # Grid
    off_grid = []
    worst_offset = 0.0
    cluster_centre = {}
    for cluster in complete:
        boxes = [box(name) for name in found[cluster].values()]
        x = (min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2
        y = (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2
        cluster_centre[cluster] = (x, y)
        region, px, py = points[cluster]
        offset = abs(x - px) + abs(y - py)
        worst_offset = max(worst_offset, offset)
        if offset > GRID_TOLERANCE:
            off_grid.append(f"cluster {cluster} ({region}) {offset:.2f} um from ({px:.2f}, {py:.2f})")
    check(not off_grid, f"clusters on their grid points within {GRID_TOLERANCE:.1f} um "
          f"(largest offset {worst_offset:.2f} um){': ' + '; '.join(off_grid[:5]) if off_grid else ''}")

    # Connections
    terms_of = {}
    for net, terms in nets.items():
        for component, pin in terms:
            terms_of[(component, pin)] = net

    def pin_use(master, pin):
        info = cells[master]["pins"].get(pin)
        return (info or {}).get("direction"), (info or {}).get("use", "SIGNAL")

    def driver(net):
        for component, pin in nets.get(net, []):
            if component != "PIN" and component in components and \
                    pin_use(components[component][0], pin)[0] == "OUTPUT":
                return component, pin
        return None

    def source_port(net):
        """Port behind a net through buffers and inverters, or None."""
        seen = set()
        while net not in seen:
            seen.add(net)
            if net in port_net:
                return port_net[net][0]
            found_driver = driver(net)
            if not found_driver:
                return None
            component, _ = found_driver
            master = components[component][0]
            if not PASS_MASTER.match(master):
                return None
            inputs = [pin for pin, info in cells[master]["pins"].items()
                      if info["direction"] == "INPUT" and info["use"] in ("SIGNAL", "CLOCK")]
            if len(inputs) != 1 or (component, inputs[0]) not in terms_of:
                return None
            net = terms_of[(component, inputs[0])]
        return None

    def loads(net, start):
        """Input pins and ports that a net reaches, through buffers and inverters."""
        reached = []
        queue = [net]
        seen = set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for component, pin in nets.get(current, []):
                if component == "PIN":
                    reached.append(("PIN", pin))
                    continue
                if (component, pin) == start or component not in components:
                    continue
                master = components[component][0]
                if pin_use(master, pin)[0] != "INPUT":
                    continue
                if PASS_MASTER.match(master) and not SPARE_NAME.match(component):
                    for out_pin, info in cells[master]["pins"].items():
                        if info["direction"] == "OUTPUT" and (component, out_pin) in terms_of:
                            queue.append(terms_of[(component, out_pin)])
                    continue
                reached.append((component, pin))
        for current in seen:
            for name in port_net.get(current, []):
                reached.append(("PIN", name))
        return reached

    floating = []
    untied = []
    flop_faults = []
    loaded = []
    for cluster, present in sorted(found.items()):
        for function, name in sorted(present.items()):
            master = components[name][0]
            is_flop = REGISTER_MASTER.match(master) is not None
            for pin, info in cells[master]["pins"].items():
                if info["use"] not in ("SIGNAL", "CLOCK"):
                    continue
                net = terms_of.get((name, pin))
                if info["direction"] == "INPUT":
                    if net is None:
                        floating.append(f"{name} {pin}")
                        continue
                    if is_flop and pin == "CLK":
                        port = source_port(net)
                        if port != CLOCK_PORT:
                            flop_faults.append(f"{name} CLK reaches {port or 'no port'} through buffers, not {CLOCK_PORT}")
                    elif is_flop and pin == "SE":
                        port = source_port(net)
                        if port != settings["scan_enable_port"]:
                            flop_faults.append(f"{name} SE reaches {port or 'no port'}, not {settings['scan_enable_port']}")
                    elif is_flop and pin == "SI":
                        origin = driver(net)
                        port = source_port(net)
                        chained = port is not None and port.startswith("scan_in")
                        while origin and not chained:
                            source_master = components[origin[0]][0]
                            if REGISTER_MASTER.match(source_master) and origin[1] == "QN":
                                chained = True
                            elif PASS_MASTER.match(source_master):
                                inputs = [p for p, i in cells[source_master]["pins"].items() if i["direction"] == "INPUT"]
                                origin = driver(terms_of.get((origin[0], inputs[0]), ""))
                            else:
                                break
                        if not chained:
                            flop_faults.append(f"{name} SI is not driven by a flop's QN or a scan_in port")
                    else:
                        tie = tie_of.get(function)
                        tie_name = f"spare_{cluster}_{tie}"
                        source = driver(net)
                        if source is None or source[0] != tie_name:
                            untied.append(f"{name} {pin} on {net}, not on {tie_name}")
                elif info["direction"] == "OUTPUT":
                    if net is None:
                        continue
                    reached = loads(net, (name, pin))
                    if function in tie_of.values() and function not in tie_of:
                        strays_of_tie = [f"{c} {p}" for c, p in reached
                                         if not (c.startswith(f"spare_{cluster}_") and tie_of.get(c[len(f'spare_{cluster}_'):]) == function)]
                        if strays_of_tie:
                            loaded.append(f"{name} {pin} drives {' '.join(strays_of_tie[:3])}")
                    elif is_flop and pin == "QN":
                        bad = [f"{c} {p}" for c, p in reached
                               if not ((c == "PIN" and p.startswith("scan_out")) or
                                       (c != "PIN" and p == "SI" and REGISTER_MASTER.match(components[c][0])))]
                        if bad:
                            loaded.append(f"{name} QN drives {' '.join(bad[:3])}")
                    elif reached:
                        loaded.append(f"{name} {pin} drives {' '.join(f'{c} {p}' for c, p in reached[:3])}")
    check(not floating, f"no spare input floating ({len(floating)} found{': ' + '; '.join(floating[:5]) if floating else ''})")
    check(not untied, f"spare inputs on their cluster's tie of the planned value ({len(untied)} not{': ' + '; '.join(untied[:5]) if untied else ''})")
    check(not flop_faults, f"spare flops on {CLOCK_PORT}'s tree, {settings['scan_enable_port']} and a chain "
          f"({len(flop_faults)} faults{': ' + '; '.join(flop_faults[:5]) if flop_faults else ''})")
    check(not loaded, f"no spare output loaded, a flop's QN only by the next SI or a scan_out "
          f"({len(loaded)} loaded{': ' + '; '.join(loaded[:5]) if loaded else ''})")

    # Distance from every register
    centres = list(cluster_centre.values())
    registers = [name for name, (master, x, y) in components.items()
                 if REGISTER_MASTER.match(master) and not SPARE_NAME.match(name) and x is not None]
    far = []
    worst = (0.0, None)
    for name in registers:
        x, y = centre(name)
        nearest = min((abs(x - cx) + abs(y - cy) for cx, cy in centres), default=float("inf"))
        if nearest > worst[0]:
            worst = (nearest, name)
        if nearest > distance:
            far.append(name)
    check(bool(registers) and not far,
          f"every register within {distance:.1f} um of a complete cluster: {len(registers) - len(far)} of "
          f"{len(registers)}, farthest {worst[0]:.2f} um ({worst[1]})")

    spare_count = sum(len(p) for p in found.values())
    spare_area = sum(cells[components[name][0]]["size"][0] * cells[components[name][0]]["size"][1]
                     for name in components if name.startswith("spare_"))
    print(f"spares: {len(found)} clusters, {spare_count} cells, {spare_area:.1f} um2")
    if failures:
        print(f"check_spares: {len(failures)} of the rules failed")
        return 1
    print("check_spares: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
