#!/usr/bin/env python3
"""Cell mix, outline and clock skew of the final layout against the specification's targets."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from defread import ParseError, platform_dir, read_lef_cells, read_settings  # noqa: E402
from defwires import RoutedDef  # noqa: E402

SLVT_LIMIT_PCT = 32.0
HOLD_LIMIT_PCT = 10.0
SKEW_LIMIT_PS = 80.0
PORT_LIMIT_PS = 30.0
MODES = ("func", "shift")
CORNERS = ("ss", "ff")
CLOCKS = ("core_clk", "fab_clk")

# repair_timing names every hold buffer it inserts holdN.
HOLD_NAME = re.compile(r'^hold\d+$')

failures = []


def check(condition, message):
    print(("ok    " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def polygon_area(points):
    return abs(sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))) / 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--skew-log", action="append", default=[], required=True)
    args = parser.parse_args()

    for path in [args.def_path, args.settings] + args.skew_log:
        if not os.path.exists(path):
            print(f"FAIL  missing file {path}")
            return 1
    settings = read_settings(args.settings)
    platform = platform_dir(settings)
    lef_paths = [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef")
                 for vt in settings["vt_tags"].split()]
    lef_paths.append(os.path.join(platform, "lef", settings["macro_master"] + ".lef"))
    for path in lef_paths:
        if not os.path.exists(path):
            print(f"FAIL  missing file {path}")
            return 1
    try:
        layout = RoutedDef(args.def_path, sections=("COMPONENTS",))
        cells = read_lef_cells(lef_paths)
        results = read_skew_logs(args.skew_log)
    except (ParseError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL  cannot parse: {error}")
        return 1
    print(f"read  {args.def_path}: {len(layout.components)} components")
    unknown = sorted({c[0] for c in layout.components.values() if c[0] not in cells})
    if unknown:
        print(f"FAIL  masters missing from the LEF files: {' '.join(unknown[:5])}")
        return 1
    if any(c[1] is None for c in layout.components.values()):
        print("FAIL  unplaced components in the DEF")
        return 1

    check_cells(layout, cells)
    check_outline(layout, cells, settings)
    check_skew(results)

    print(f"check_implementation: {'FAIL' if failures else 'PASS'} ({len(failures)} failures)")
    return 1 if failures else 0


# Cell mix
# Standard cells are counted without filler and tap cells, which hold no logic.
def check_cells(layout, cells):
    count = slvt = hold = 0
    area = hold_area = 0.0
    for name, (master, *_) in layout.components.items():
        if (cells[master]["class"] or "").startswith("BLOCK") or master.startswith(("FILLER", "TAPCELL")):
            continue
        width, height = cells[master]["size"]
        count += 1
        area += width * height
        if master.endswith("_SL"):
            slvt += 1
        if HOLD_NAME.match(name):
            hold += 1
            hold_area += width * height
    if not count:
        check(False, "standard cells found")
        return
    slvt_pct = 100.0 * slvt / count
    hold_pct = 100.0 * hold_area / area
    print(f"      {count} standard cells of {area:.1f} um2 (no filler or taps)")
    check(slvt_pct <= SLVT_LIMIT_PCT, f"SLVT {slvt} cells, {slvt_pct:.2f}% of cells (at most {SLVT_LIMIT_PCT:.0f}%)")
    check(hold_pct < HOLD_LIMIT_PCT, f"hold buffers {hold} cells of {hold_area:.1f} um2, "
          f"{hold_pct:.2f}% of cell area (under {HOLD_LIMIT_PCT:.0f}%)")


# Outline and utilization
# The die is a 2:1 rectangle without its northeast quarter. Utilization counts
# cells, taps and macros over the L core, which sits core_margin inside the die.
def check_outline(layout, cells, settings):
    if settings.get("floor_rectangle"):
        check_rectangle(layout, cells, settings)
        return
    units = layout.units
    die = [(x / units, y / units) for x, y in layout.die]
    xs = sorted({x for x, _ in die})
    ys = sorted({y for _, y in die})
    width, height = xs[-1] - xs[0], ys[-1] - ys[0]
    half = height / 2
    expected = {(0.0, 0.0), (width, 0.0), (width, half), (width / 2, half), (width / 2, height), (0.0, height)}
    shape = {(round(x, 3), round(y, 3)) for x, y in die}
    is_l = len(die) == 6 and shape == {(round(x, 3), round(y, 3)) for x, y in expected}
    die_area = polygon_area(die)
    box_area = width * height
    margin = float(settings["core_margin"])
    core_area = (width - 2 * margin) * (half - 2 * margin) + (width / 2 - 2 * margin) * half
    used = 0.0
    for master, *_ in layout.components.values():
        if master.startswith("FILLER"):
            continue
        size = cells[master]["size"]
        used += size[0] * size[1]
    print(f"      die {width:.3f} x {height:.3f} um with a {width / 2:.3f} x {half:.3f} um notch at the northeast, "
          f"{len(die)} vertices")
    print(f"      die area {die_area:.1f} um2, bounding box {box_area:.1f} um2, L core {core_area:.1f} um2")
    check(is_l and abs(width - 2 * height) < 0.002, "outline is the 2:1 L without its northeast quarter")
    check(0 < used < core_area, f"utilization {100.0 * used / core_area:.1f}% of the L core "
          f"({used:.1f} um2 of cells, taps and macros; the floorplan started at "
          f"{100 * float(settings['floor_utilization']):.0f}%)")


# Release 2.0 takes the rectangle that floor_rectangle gives, with its core
# core_margin inside.
def check_rectangle(layout, cells, settings):
    units = layout.units
    die = [(x / units, y / units) for x, y in layout.die]
    width, height = (float(v) for v in settings["floor_rectangle"].split())
    shape = {(round(x, 3), round(y, 3)) for x, y in die}
    expected = {(0.0, 0.0), (round(width, 3), 0.0), (round(width, 3), round(height, 3)), (0.0, round(height, 3))}
    margin = float(settings["core_margin"])
    core_area = (width - 2 * margin) * (height - 2 * margin)
    used = sum(cells[master]["size"][0] * cells[master]["size"][1]
               for master, *_ in layout.components.values() if not master.startswith("FILLER"))
    print(f"      die of {len(die)} vertices, area {polygon_area(die):.1f} um2, rectangle core {core_area:.1f} um2")
    check(len(die) == 4 and shape == expected, f"outline is the {width:.3f} x {height:.3f} um rectangle")
    check(0 < used < core_area, f"utilization {100.0 * used / core_area:.1f}% of the rectangle core "
          f"({used:.1f} um2 of cells, taps and macros; the floorplan started at "
          f"{100 * float(settings['floor_utilization']):.0f}%)")


# Clock skew
RESULT = re.compile(
    r'^skew result mode (\S+) corner (\S+) clock (\S+) pins (\d+) macros (\d+) unread (\d+) '
    r'min (-?[\d.]+) max (-?[\d.]+) mean (-?[\d.]+) skew (-?[\d.]+) '
    r'port_pins (\d+) port_read (\d+) port_dev (-?[\d.]+)$')
OTHER = re.compile(r'^skew (read|unread|earliest|latest|port_worst|done) ')


def read_skew_logs(paths):
    results = {}
    for path in paths:
        done = 0
        for line in open(path):
            line = line.rstrip()
            if re.search(r'\[ERROR|^Error|^ERROR', line):
                raise ParseError(f"{path}: {line}")
            if not line.startswith("skew "):
                continue
            match = RESULT.match(line)
            if match:
                mode, corner, clock = match.group(1, 2, 3)
                values = [int(v) for v in match.group(4, 5, 6)] + [float(v) for v in match.group(7, 8, 9, 10)] \
                    + [int(v) for v in match.group(11, 12)] + [float(match.group(13))]
                results[(mode, corner, clock)] = dict(zip(
                    ("pins", "macros", "unread", "min", "max", "mean", "skew", "port_pins", "port_read", "port_dev"),
                    values))
            elif OTHER.match(line):
                done += line.startswith("skew done ")
            else:
                raise ParseError(f"{path}: unparsed line: {line}")
        if not done:
            raise ParseError(f"{path}: the timing session did not finish")
    missing = [key for key in ((m, c, k) for m in MODES for c in CORNERS for k in CLOCKS) if key not in results]
    if missing:
        raise ParseError("no skew for " + ", ".join(" ".join(key) for key in missing))
    return results


def check_skew(results):
    print(f"      {'mode':6s} {'corner':6s} {'clock':8s} {'pins':>6s} {'macro':>5s} {'mean_ps':>8s} "
          f"{'skew_ps':>8s} {'ports':>5s} {'port_dev_ps':>11s}")
    for (mode, corner, clock), result in sorted(results.items()):
        print(f"      {mode:6s} {corner:6s} {clock:8s} {result['pins']:6d} {result['macros']:5d} "
              f"{result['mean']:8.1f} {result['skew']:8.1f} {result['port_read']:5d} {result['port_dev']:11.1f}")
    for (mode, corner, clock), result in sorted(results.items()):
        name = f"{clock} {mode} {corner}"
        check(result["pins"] > 0 and result["unread"] == 0,
              f"{name}: clock arrival read at every pin ({result['pins']} read, {result['unread']} unread)")
        check(result["skew"] <= SKEW_LIMIT_PS,
              f"{name}: skew {result['skew']:.1f} ps over {result['pins']} register and macro clock pins "
              f"(at most {SKEW_LIMIT_PS:.0f} ps)")
        check(result["port_read"] > 0 and result["port_read"] == result["port_pins"]
              and result["port_dev"] <= PORT_LIMIT_PS,
              f"{name}: port registers within {result['port_dev']:.1f} ps of the mean over "
              f"{result['port_read']} of {result['port_pins']} pins (within {PORT_LIMIT_PS:.0f} ps)")


if __name__ == "__main__":
    sys.exit(main())
