#!/usr/bin/env python3
"""Coupling capacitance of each clock trunk net, as a share of its total, from the final SPEF."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_dfm import CLOCK_PORTS, clock_tree  # noqa: E402
from defread import ParseError, platform_dir, read_lef_cells, read_settings  # noqa: E402
from defwires import RoutedDef  # noqa: E402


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--worst", type=int, default=10)
    args = parser.parse_args()
    for path in (args.def_path, args.spef, args.settings):
        if not os.path.exists(path):
            print(f"FAIL  missing file {path}")
            return 1

    settings = read_settings(args.settings)
    platform = platform_dir(settings)
    lef_paths = [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef")
                 for vt in settings["vt_tags"].split()]
    lef_paths.append(os.path.join(platform, "lef", settings["macro_master"] + ".lef"))
    try:
        layout = RoutedDef(args.def_path, sections=("COMPONENTS", "PINS", "NETS"))
        cells = read_lef_cells(lef_paths)
        trunks = {}
        for port in CLOCK_PORTS:
            trunk, _, _ = clock_tree(layout, cells, port)
            for net in trunk:
                trunks[net.replace("\\", "")] = port
        totals, couplings, unit = read_spef(args.spef, set(trunks))
    except (ParseError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL  cannot parse: {error}")
        return 1

    missing = sorted(set(trunks) - set(totals))
    if missing:
        print(f"FAIL  {len(missing)} trunk nets not in {args.spef}, such as {missing[0]}")
        return 1

    rules = {net.replace("\\", ""): rule for net, rule in layout.net_rule.items()}
    print(f"read  {args.def_path}, {args.spef}: {len(trunks)} trunk nets, capacitance in {unit}")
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
    return 0


if __name__ == "__main__":
    sys.exit(main())
