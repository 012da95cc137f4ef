#!/usr/bin/env python3
"""Cell counts of two flat gate netlists, and the net that every path from a group of registers passes.

count BASE CHANGED: cells by master and area from the Liberty views, with
the masters whose counts differ.
through NETLIST --from PATTERN --with PATTERN: the nets whose fan-in holds
every register of both groups, and for each whether every path from the
--from registers to a register, a macro or a port passes through it.
"""
import argparse
import fnmatch
import re
import sys
from collections import Counter
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*([^()]*?)\s*\)")
OUTPUT_PORT = re.compile(r"^\s*output\s+(\[\d+:\d+\]\s*)?([A-Za-z_][A-Za-z0-9_]*)\s*;", re.M)


def read_liberty(paths):
    """Area, output pins and whether each cell holds state."""
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        starts = [(match.start(), match.group(1)) for match in re.finditer(r"^\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", text, re.M)]
        starts.append((len(text), None))
        for (begin, name), (end, _) in zip(starts, starts[1:]):
            body = text[begin:end]
            area = re.search(r"^\s*area\s*:\s*([\d.]+)", body, re.M)
            outputs = set()
            for pin in re.finditer(r"pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{(.*?)\}", body, re.S):
                if re.search(r"direction\s*:\s*\"?output", pin.group(2)):
                    outputs.add(pin.group(1))
            for bus in re.finditer(r"bus\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{(.*?direction\s*:\s*\"?(\w+).*?)\}", body, re.S):
                if bus.group(3) == "output":
                    outputs.add(bus.group(1))
            state = re.search(r"^\s*(ff|ff_bank|latch|latch_bank|statetable|memory)\s*\(|clock_gating_integrated_cell", body, re.M)
            cells[name] = {"area": float(area.group(1)) if area else 0.0, "outputs": outputs, "state": bool(state)}
    return cells


def read_netlist(path):
    text = Path(path).read_text()
    body = text[text.index(");") + 2:]
    instances = []
    for master, name, pins in INSTANCE.findall(body):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        instances.append((master, name.lstrip("\\"), [(pin, net) for pin, net in CONNECTION.findall(pins)]))
    return text, instances


def count(args, cells):
    rows = {}
    totals = []
    for column, path in enumerate((args.base, args.changed)):
        _, instances = read_netlist(path)
        masters = Counter(master for master, _, _ in instances)
        missing = sorted(master for master in masters if master not in cells)
        if missing:
            sys.exit(f"netlist_cells: no Liberty view for {', '.join(missing[:5])}")
        for master, number in masters.items():
            rows.setdefault(master, [0, 0])[column] = number
        totals.append((sum(masters.values()), sum(cells[m]["area"] * n for m, n in masters.items()),
                       sum(n for m, n in masters.items() if cells[m]["state"])))
    print(f"{'master':32s} {'base':>7s} {'changed':>7s} {'change':>7s}")
    for master in sorted(rows):
        base, changed = rows[master]
        if base != changed or args.all:
            print(f"{master:32s} {base:7d} {changed:7d} {changed - base:+7d}")
    for label, index in (("cells", 0), ("registers, clock gates, macros", 2)):
        print(f"{label:32s} {totals[0][index]:7d} {totals[1][index]:7d} {totals[1][index] - totals[0][index]:+7d}")
    print(f"{'area (um2)':32s} {totals[0][1]:9.3f} {totals[1][1]:9.3f} {totals[1][1] - totals[0][1]:+9.3f}")
    return 0


def through(args, cells):
    text, instances = read_netlist(args.netlist)
    ports = set()
    for width, name in OUTPUT_PORT.findall(text):
        if width:
            high, low = map(int, re.findall(r"\d+", width))
            ports.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
        else:
            ports.add(name)

    driver = {}
    readers = {}
    for index, (master, name, pins) in enumerate(instances):
        if master not in cells:
            sys.exit(f"netlist_cells: no Liberty view for {master}")
        for pin, net in pins:
            if pin in cells[master]["outputs"]:
                driver[net] = index
            else:
                readers.setdefault(net, []).append(index)

    def register_outputs(pattern):
        nets = [net for index, (master, name, pins) in enumerate(instances) if cells[master]["state"]
                and fnmatch.fnmatchcase(name, pattern) for pin, net in pins if pin in cells[master]["outputs"]]
        if not nets:
            sys.exit(f"netlist_cells: no register matches {pattern}")
        return nets

    sources = register_outputs(args.source)
    companions = register_outputs(args.companion)

    def outputs_of(index):
        master, _, pins = instances[index]
        return [net for pin, net in pins if pin in cells[master]["outputs"]]

    # Forward cone of each source through logic, as the set of nets reached
    def cone(start, blocked=None):
        reached = set()
        endpoints = []
        todo = [start]
        while todo:
            net = todo.pop()
            if net in reached or net == blocked:
                continue
            reached.add(net)
            if net in ports:
                endpoints.append(f"port {net}")
            for index in readers.get(net, []):
                master, name, _ = instances[index]
                if cells[master]["state"]:
                    endpoints.append(name)
                else:
                    todo.extend(outputs_of(index))
        return reached, endpoints

    cones = {net: cone(net)[0] for net in sources + companions}
    common = set.intersection(*cones.values())
    print(f"sources: {len(sources)} outputs of {args.source}, {len(companions)} of {args.companion}")
    print(f"nets whose fan-in holds all {len(sources) + len(companions)}: {len(common)}")

    # The first nets of that set: their drivers read none of it
    first = sorted(net for net in common if net in driver
                   and not any(net_in in common for pin, net_in in instances[driver[net]][2]
                               if pin not in cells[instances[driver[net]][0]]["outputs"]))
    status = 1
    for net in first:
        master, name, pins = instances[driver[net]]
        inputs = ", ".join(f"{pin}={net_in}" for pin, net_in in pins if pin not in cells[master]["outputs"])
        loads = [instances[index][0] for index in readers.get(net, [])]
        leaks = sorted({end for source in sources for end in cone(source, blocked=net)[1]})
        print(f"net {net}: driven by {master} {name} ({inputs}); {len(loads)} loads ({', '.join(sorted(loads))})")
        if leaks:
            print(f"  {len(leaks)} endpoints reached from the sources without it, such as {', '.join(leaks[:4])}")
        else:
            _, ends = cone(net)
            print(f"  every path from the sources passes through it; {len(set(ends))} endpoints behind it")
            status = 0
    return status


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--lib", action="append", required=True, help="Liberty file, once a file")
    commands = parser.add_subparsers(dest="command", required=True)
    compare = commands.add_parser("count")
    compare.add_argument("base")
    compare.add_argument("changed")
    compare.add_argument("--all", action="store_true", help="list every master")
    trace = commands.add_parser("through")
    trace.add_argument("netlist")
    trace.add_argument("--from", dest="source", required=True, help="instance pattern of the source registers")
    trace.add_argument("--with", dest="companion", required=True, help="instance pattern of registers the net also reads")
    args = parser.parse_args()
    cells = read_liberty(args.lib)
    return count(args, cells) if args.command == "count" else through(args, cells)


if __name__ == "__main__":
    sys.exit(main())
