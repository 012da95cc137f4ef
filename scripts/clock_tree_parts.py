#!/usr/bin/env python3
"""Clock tree cells of a final netlist by part, with sign-off's power of each."""
import argparse
import csv
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^\s()]+)\s*\)")
OUTPUT_PINS = {"Y", "GCLK"}


def read_netlist(path):
    text = open(path).read()
    start = text.index(";", text.index("module"))
    cells = {}
    loads = defaultdict(list)
    outputs = {}
    for statement in text[start + 1:].split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in {"input", "output", "wire", "assign", "endmodule"}:
            continue
        match = INSTANCE.match(statement)
        if not match:
            continue
        cell, name, body = match.groups()
        name = name.strip().removeprefix("\\")
        cells[name] = cell
        for pin, net in PIN.findall(body):
            net = net.strip()
            if pin in OUTPUT_PINS:
                outputs[name] = net
            else:
                loads[net].append((name, pin))
    return cells, loads, outputs


def read_power(path):
    power = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            power[row["instance"]] = float(row["total_w"])
    return power


def is_tree_buffer(name, cell):
    return name.startswith("clkbuf_") and cell.startswith("BUF")


def is_gate(cell):
    return cell.startswith("ICG")


def classify(cells, loads, outputs, roots):
    """Part of every cell on the clock nets: tree buffers by clock, above or
    below the register clock gates, and leaf or trunk; register gates; macro
    buffers and macro gates."""
    parts = {}
    for root in roots:
        pending = [(root, "root")]
        while pending:
            net, side = pending.pop()
            for name, pin in loads.get(net, []):
                cell = cells[name]
                if is_tree_buffer(name, cell):
                    kind = "tree"
                elif name.startswith("sram_clock_buffer_"):
                    kind = "macro buffer"
                elif is_gate(cell) and pin == "CLK":
                    kind = "macro gate" if ".u_sram." in name else "register gate"
                else:
                    continue
                if name in parts:
                    continue
                parts[name] = (kind, root, side)
                if name in outputs:
                    below = "gated" if kind == "register gate" else side
                    pending.append((outputs[name], below))
    result = {}
    for name, (kind, root, side) in parts.items():
        if kind == "tree":
            leaf = any(not is_tree_buffer(load, cells[load]) for load, _ in loads.get(outputs.get(name), []))
            level = "leaf" if leaf else "trunk"
            kind = f"{root} tree, {'above' if side == 'root' else 'below'} the register gates, {level}"
        result[name] = kind
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("instances", help="sign-off's power/instances.tsv")
    parser.add_argument("--roots", nargs="+", default=["core_clk", "fab_clk"])
    args = parser.parse_args()

    cells, loads, outputs = read_netlist(args.netlist)
    power = read_power(args.instances)
    parts = classify(cells, loads, outputs, args.roots)

    missing = [name for name in parts if name not in power]
    if missing:
        print(f"clock_tree_parts: {len(missing)} clock cells have no power row, first {missing[0]}", file=sys.stderr)
        return 1
    stray = [name for name, cell in cells.items() if is_tree_buffer(name, cell) and name not in parts]
    if stray:
        print(f"clock_tree_parts: {len(stray)} tree buffers not reached from {args.roots}, first {stray[0]}",
              file=sys.stderr)
        return 1

    totals = defaultdict(lambda: [0, 0.0])
    for name, kind in parts.items():
        totals[kind][0] += 1
        totals[kind][1] += power[name]
    print("part\tcells\tmW")
    for kind in sorted(totals):
        count, watts = totals[kind]
        print(f"{kind}\t{count}\t{watts * 1000:.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
