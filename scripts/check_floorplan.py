#!/usr/bin/env python3
"""Floorplan and scan check of a placed DEF against the specification and the design plan."""

import argparse
import fnmatch
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from defread import Def, ParseError, platform_dir, read_lef_cells, read_settings  # noqa: E402
from defwires import read_lef_layers  # noqa: E402

EPS = 0.002
PIN_REACH = 0.5

# Rules of the specification, sections Floorplan and Technology rules
START_UTILIZATION = 0.50
SIGNAL_LAYERS = (1, 7)
RESERVED_LAYERS = ("M6", "M7")
RESERVED_PERIOD = 4

# Pin edges of the specification, section Floorplan, with the pins and counts
# of the design plan, section Pins. The notch edges, the upper leg's north edge
# and the east half of the south edge hold no pins. Release 2.0's rectangle
# keeps the edges and counts, with no pin on its north edge.
PIN_EDGES = {
    "west": (("enq_*", "scan_*", "core_clk", "core_rst_n"), 130),
    "south": (("deq_*", "grant_*", "req_*", "fab_clk", "fab_rst_n"), 71),
    "east": (("stat_*",), 80),
}

# Chains by domain, from the design plan, section Scan
SCAN_CHAINS_CORE = 15
SCAN_CHAINS_FABRIC = 1

failures = []


def check(condition, message):
    print(("ok    " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def bank_of(name):
    match = re.search(r'g_bank\\?\[(\d+)\\?\]', name)
    return int(match.group(1)) if match else None


def layer_number(layer):
    return int(layer[1:]) if layer and layer[:1] == "M" and layer[1:].isdigit() else None


def cell_box(component, cells):
    master, x, y, orient, _ = component
    width, height = cells[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--scan-log")
    args = parser.parse_args()

    for path in (args.def_path, args.settings):
        if not os.path.exists(path):
            print(f"FAIL  missing file {path}")
            return 1
    try:
        settings = read_settings(args.settings)
        layout = Def(args.def_path)
    except (ParseError, ValueError, IndexError) as error:
        print(f"FAIL  cannot parse: {error}")
        return 1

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
        cells = read_lef_cells(lef_paths)
        layers = read_lef_layers(tech_lef)
    except (ParseError, ValueError, IndexError) as error:
        print(f"FAIL  cannot parse: {error}")
        return 1
    print(f"read  {args.def_path}: {len(layout.components)} components, {len(layout.pins)} pins, "
          f"{len(layout.nets)} nets, {len(layout.blockages)} blockages")
    print(f"read  {args.settings}: {len(settings)} settings; cells from {len(lef_paths)} LEF files")
    unknown = sorted({c[0] for c in layout.components.values() if c[0] not in cells})
    if unknown:
        print(f"FAIL  masters missing from the LEF files: {' '.join(unknown[:5])}")
        return 1

    # Outline
    rectangle = [float(v) for v in settings.get("floor_rectangle", "").split()]
    if rectangle and len(rectangle) != 2:
        print(f"FAIL  cannot parse: floor_rectangle is '{settings['floor_rectangle']}', not a width and a height")
        return 1
    xs = sorted({x for x, _ in layout.die})
    ys = sorted({y for _, y in layout.die})
    width, height = max(xs), max(ys)
    half = height / 2
    die = {(round(x, 3), round(y, 3)) for x, y in layout.die}
    print(f"      die {width:.3f} x {height:.3f} um, {len(layout.die)} vertices")
    margin = float(settings["core_margin"])
    if rectangle:
        expected = {(0, 0), (rectangle[0], 0), (rectangle[0], rectangle[1]), (0, rectangle[1])}
        check(len(layout.die) == 4 and die == {(round(x, 3), round(y, 3)) for x, y in expected},
              f"die is the {rectangle[0]:.3f} x {rectangle[1]:.3f} um rectangle")
        core_area = (width - 2 * margin) * (height - 2 * margin)
        notch = None
    else:
        expected = {(0, 0), (width, 0), (width, half), (width / 2, half), (width / 2, height), (0, height)}
        check(len(layout.die) == 6 and die == {(round(x, 3), round(y, 3)) for x, y in expected},
              "die is the six-vertex L with the northeast quarter removed")
        check(abs(width - 2 * height) < EPS, "die width is twice its height")
        core_area = (width - 2 * margin) * (half - 2 * margin) + (width / 2 - 2 * margin) * half
        notch = (width / 2, half, width, height)

    # Nothing in the notch
    inside = []
    cell_area = 0.0
    macro_area = 0.0
    for name, component in layout.components.items():
        master = component[0]
        if component[1] is None:
            inside.append(name + " (unplaced)")
            continue
        box = cell_box(component, cells)
        area = (box[2] - box[0]) * (box[3] - box[1])
        if cells[master]["class"].startswith("BLOCK"):
            macro_area += area
        elif not master.startswith("FILLER") and not master.startswith("DECAP"):
            cell_area += area
        if notch is None:
            if box[0] < -EPS or box[1] < -EPS or box[2] > width + EPS or box[3] > height + EPS:
                inside.append(name)
        elif box[0] < notch[2] - EPS and box[2] > notch[0] + EPS and box[1] < notch[3] - EPS and box[3] > notch[1] + EPS:
            inside.append(name)
    if notch is None:
        check(not inside, f"no component outside the die or unplaced ({len(inside)} found{': ' + ' '.join(inside[:3]) if inside else ''})")
    else:
        check(not inside, f"no component in the notch or unplaced ({len(inside)} found{': ' + ' '.join(inside[:3]) if inside else ''})")
        covered = {layer for layer, box in layout.blockages
                   if box[0] <= notch[0] + EPS and box[1] <= notch[1] + EPS and box[2] >= notch[2] - EPS and box[3] >= notch[3] - EPS}
        needed = {"PLACEMENT"} | {f"M{k}" for k in range(1, 10)}
        check(needed <= covered, f"notch blocked for placement and M1-M9 (missing: {' '.join(sorted(needed - covered)) or 'none'})")

    # Utilization
    utilization = (cell_area + macro_area) / core_area
    print(f"      {'rectangle' if rectangle else 'L'} core {core_area:.0f} um2, cells and taps {cell_area:.0f} um2, "
          f"macros {macro_area:.0f} um2")
    target = START_UTILIZATION
    print(f"      utilization {100 * utilization:.1f}% (target {100 * target:.0f}% at the floorplan)")
    check(target - 0.05 <= utilization <= target + 0.10,
          f"utilization within {100 * (target - 0.05):.0f}% to {100 * (target + 0.10):.0f}%")

    # Pins by edge
    # In the rectangle the south pins stay west of every macro, on the hub's
    # foot, and the east pins between the macro rows.
    macros = {n: c for n, c in layout.components.items() if c[0] == settings["macro_master"]}
    macro_boxes = [cell_box(c, cells) for c in macros.values() if c[1] is not None]
    if rectangle and macro_boxes:
        south_end = min(b[0] for b in macro_boxes)
        east_low = max([b[3] for b in macro_boxes if b[1] < half] or [0.0])
        east_high = min([b[1] for b in macro_boxes if b[1] >= half] or [height])
        spans = {"west": (0, height), "south": (0, south_end), "east": (east_low, east_high)}
        print(f"      south pins west of x {south_end:.3f} um, east pins within y {east_low:.3f} to {east_high:.3f} um")
    else:
        spans = {"west": (0, height), "south": (0, width / 2), "east": (0, half)}
    bottom_layer, top_layer = SIGNAL_LAYERS
    north = []
    wrong = []
    unmatched = []
    counts = {edge: 0 for edge in PIN_EDGES}
    for pin, (layer, x, y) in sorted(layout.pins.items()):
        if pin in ("VDD", "VSS"):
            continue
        name = pin.replace("\\", "")
        edge = next((e for e, (patterns, _) in PIN_EDGES.items()
                     if any(fnmatch.fnmatchcase(name, p) for p in patterns)), None)
        if edge is None:
            unmatched.append(pin)
            continue
        counts[edge] += 1
        number = layer_number(layer)
        if x is None or number is None or not bottom_layer <= number <= top_layer:
            wrong.append(f"{pin} unplaced or on {layer}")
            continue
        if rectangle and y > height - PIN_REACH:
            north.append(f"{pin} at {x:.3f} {y:.3f}")
        low, high = spans[edge]
        on_edge = {
            "west": x < PIN_REACH and low - EPS <= y <= high + EPS,
            "south": y < PIN_REACH and low - EPS <= x <= high + EPS,
            "east": x > width - PIN_REACH and low - EPS <= y <= high + EPS,
        }[edge]
        if not on_edge:
            wrong.append(f"{pin} at {x:.3f} {y:.3f}, not on the {edge} edge")
    print("      pins by edge: " + ", ".join(f"{e} {n} (plan {PIN_EDGES[e][1]})" for e, n in counts.items()))
    check(not unmatched, f"every signal pin has an edge ({len(unmatched)} without{': ' + ' '.join(unmatched[:3]) if unmatched else ''})")
    check(not wrong, f"every pin on its edge at M{bottom_layer}-M{top_layer} ({len(wrong)} wrong{': ' + '; '.join(wrong[:3]) if wrong else ''})")
    if rectangle:
        check(not north, f"no pin on the north edge ({len(north)} found{': ' + '; '.join(north[:3]) if north else ''})")
    check(all(n == PIN_EDGES[e][1] for e, n in counts.items()), "pin count of each edge as in the plan")

    # Macros
    bad_orient = [n for n, c in macros.items() if c[3] not in ("N", "FN")]
    check(len(macros) == 16, f"16 macros ({len(macros)} found)")
    check(not bad_orient, f"macros in R0 or MY only ({len(bad_orient)} others)")
    # Macros stand on the M4 track grid, so within one grid step of their edge
    step = float(settings["macro_y_grid"])
    misplaced = []
    for name, component in sorted(macros.items()):
        bank = bank_of(name)
        x0, y0, x1, y1 = cell_box(component, cells)
        print(f"      macro bank {bank} {component[3]} at {x0:.3f} {y0:.3f}")
        if bank is None:
            misplaced.append(f"{name} in no bank")
        elif rectangle and bank < 4:
            clearance = float(settings.get("macro_top_clearance") or 0)
            if not height - margin - clearance - step - EPS <= y1 <= height - margin - clearance + EPS:
                misplaced.append(f"bank {bank} macro not against the north edge")
        elif rectangle:
            if not margin - EPS <= y0 <= margin + step + EPS:
                misplaced.append(f"bank {bank} macro not against the south edge")
        elif bank < 4:
            if not (x1 <= width / 2 + EPS and height - margin - step - EPS <= y1 <= height - margin + EPS):
                misplaced.append(f"bank {bank} macro not against the north edge of the upper leg")
        elif not (x0 >= width / 2 - EPS and half - margin - step - EPS <= y1 <= half - margin + EPS):
            misplaced.append(f"bank {bank} macro not against the notch's south edge in the lower leg east half")
    for bank in range(8):
        pair = sorted((c[1], c[3]) for n, c in macros.items() if bank_of(n) == bank)
        if len(pair) != 2 or [o for _, o in pair] != ["FN", "N"]:
            misplaced.append(f"bank {bank} macros do not face each other (MY west, R0 east)")
    check(not misplaced, f"macros by group, facing their bank's channel ({len(misplaced)} wrong{': ' + '; '.join(misplaced[:3]) if misplaced else ''})")

    # Routing layers and reserved tracks
    for layer in RESERVED_LAYERS:
        pitch = layers[layer]["pitch"]
        axis = "Y" if layers[layer]["direction"] == "HORIZONTAL" else "X"
        patterns = [t for t in layout.tracks if t[0] == layer and t[1] == axis]
        steps = {round(t[4], 4) for t in patterns}
        base = min((t[2] for t in patterns), default=0)
        slots = {round(((t[2] - base) / pitch) % RESERVED_PERIOD, 3) for t in patterns}
        free = set(range(RESERVED_PERIOD)) - slots
        check(len(patterns) == RESERVED_PERIOD - 1 and steps == {round(RESERVED_PERIOD * pitch, 4)}
              and len(slots) == len(patterns) and slots <= set(range(RESERVED_PERIOD)) and len(free) == 1,
              f"{layer} tracks leave out exactly one in {RESERVED_PERIOD} ({len(patterns)} patterns, "
              f"steps {' '.join(f'{v:.3f}' for v in sorted(steps)) or 'none'} um, pitch {pitch:.3f} um)")
    bad_layers = [r for r in layout.routes
                  if not bottom_layer <= (layer_number(r[1]) or 0) <= top_layer] if layout.routes else []
    print(f"      {len(layout.routes)} routed signal segments in this DEF")
    check(not bad_layers, f"signal wiring on M{bottom_layer}-M{top_layer} only ({len(bad_layers)} outside)")

    # Scan chains
    scan_failures = check_scan(layout, cells, settings)
    for message in scan_failures:
        failures.append(message)

    if args.scan_log:
        if not os.path.exists(args.scan_log):
            check(False, f"scan log {args.scan_log} exists")
        else:
            log = open(args.scan_log).read()
            missing = re.findall(r'scan: no twin for (.*)', log)
            print(f"      {len(missing)} flops without a scan twin (from {args.scan_log})")
            for item in missing:
                print(f"      no twin: {item}")

    print(f"check_floorplan: {'FAIL' if failures else 'PASS'} ({len(failures)} failures)")
    return 1 if failures else 0


def check_scan(layout, cells, settings):
    messages = []
    drivers = {}
    for net, terms in layout.nets.items():
        for inst, pin in terms:
            if inst == "PIN":
                if pin.startswith("scan_in") or pin in ("core_clk", "fab_clk"):
                    drivers[net] = ("PIN", pin)
                continue
            master = layout.components.get(inst, (None,))[0]
            if master and cells[master]["pins"].get(pin, {}).get("direction") == "OUTPUT":
                drivers[net] = (inst, pin)
    net_of = {}
    for net, terms in layout.nets.items():
        for inst, pin in terms:
            net_of[(inst, pin)] = net
    buffers = ("BUF", "HB", "INV")

    def source(net, through_clock=False):
        seen = 0
        while net in drivers and seen < 64:
            inst, pin = drivers[net]
            if inst == "PIN":
                return ("PIN", pin)
            master = layout.components[inst][0]
            if master.startswith(buffers) or (through_clock and master.startswith("ICG")):
                input_pin = "CLK" if master.startswith("ICG") else "A"
                net = net_of.get((inst, input_pin))
                seen += 1
                continue
            return (inst, pin)
        return None

    flops = [n for n, c in layout.components.items() if c[0].startswith("SDF")]
    plain = [n for n, c in layout.components.items() if c[0].startswith("DFF")]
    clock_of = {}
    for flop in flops:
        origin = source(net_of.get((flop, "CLK")), through_clock=True)
        clock_of[flop] = origin[1] if origin and origin[0] == "PIN" else None
    after = {}
    first = {}
    for flop in flops:
        origin = source(net_of.get((flop, "SI")))
        if origin is None:
            continue
        if origin[0] == "PIN":
            first[origin[1]] = flop
        else:
            after[origin[0]] = flop
    pattern = settings["scan_sync_pattern"]
    chains = []
    on_chain = set()
    for index in range(SCAN_CHAINS_CORE + SCAN_CHAINS_FABRIC):
        start = first.get(f"scan_in[{index}]")
        chain = []
        flop = start
        while flop and flop not in on_chain:
            chain.append(flop)
            on_chain.add(flop)
            flop = after.get(flop)
        out = net_of.get(("PIN", f"scan_out[{index}]"))
        end = source(out) if out else None
        chains.append(chain)
        clocks = {clock_of[f] for f in chain}
        print(f"      chain {index}: {len(chain)} flops, clocks {' '.join(sorted(str(c) for c in clocks))}")
        if not chain or end is None or end[0] != chain[-1]:
            messages.append(f"chain {index} does not run from scan_in[{index}] to scan_out[{index}]")
        if len(clocks) > 1:
            messages.append(f"chain {index} mixes clocks")
        if chain and fnmatch.fnmatchcase(chain[-1].replace("\\", ""), pattern):
            messages.append(f"chain {index} ends on a synchronizer's first stage")
    core = [len(c) for c in chains[:SCAN_CHAINS_CORE]]
    core_clocks = {clock_of[f] for c in chains[:SCAN_CHAINS_CORE] for f in c}
    fabric_clocks = {clock_of[f] for c in chains[SCAN_CHAINS_CORE:] for f in c}
    print(f"      {len(flops)} scan flops, {len(on_chain)} on chains, {len(plain)} plain flops")
    for message in [
            (all(chains), f"{len(chains)} chains, none empty"),
            (len(on_chain) == len(flops) and flops, "every scan flop on one chain"),
            (not plain, f"no flop left without scan ({len(plain)} left)"),
            (core and max(core) - min(core) <= 1, f"core chains balanced ({min(core) if core else 0} to {max(core) if core else 0})"),
            (core_clocks == {"core_clk"} and fabric_clocks == {"fab_clk"},
             f"chains 0 to {SCAN_CHAINS_CORE - 1} on core_clk, the fabric's {SCAN_CHAINS_FABRIC} on fab_clk")]:
        check(bool(message[0]), message[1])
        if not message[0]:
            messages.append(message[1])
    for message in list(messages):
        if message.startswith("chain "):
            check(False, message)
    if not any(m.startswith("chain ") for m in messages):
        check(True, "every chain from its scan_in to its scan_out, one clock, no synchronizer first stage at its end")
    return [m for m in messages if m not in failures]


if __name__ == "__main__":
    sys.exit(main())
