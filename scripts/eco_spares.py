#!/usr/bin/env python3
"""Map a synthesized change onto the spare cells of a routed layout.

Reads the base layout's DEF, the change's gate netlist and its binding to the
base netlist, and writes the netlist edits, the nets to route again and the
change list. Stops when a gate has no free spare of its cell within reach.
"""

import argparse
import gzip
import math
import random
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "QN", "Q", "H", "L", "CON", "SN", "GCLK"}
# The change is synthesized with a plain flop, which a spare scan flop takes on
# with the same D, CLK and QN pins; its SE and SI stay in the chain.
FLOP_STANDS_IN = {"DFFHQNx1": "SDFHx1"}


def fail(text):
    sys.exit(f"FAIL  {text}")


def unescape(name):
    return name.replace("\\", "")


# Base layout
class Layout:
    def __init__(self, path):
        text = open(path).read()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        self.master = {}
        self.place = {}
        components = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
        for match in re.finditer(r"- (\S+) (\S+)(.*?);", components, re.S):
            name, master, rest = match.groups()
            self.master[name] = master
            placed = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", rest)
            if placed:
                self.place[name] = (int(placed.group(1)) / self.units, int(placed.group(2)) / self.units)
        self.pins = defaultdict(list)
        self.net_of = {}
        self.layers = {}
        nets = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S).group(1)
        for match in re.finditer(r"\n    - (\S+)(.*?)(?=\n    - |\Z)", nets, re.S):
            name, body = match.groups()
            header = body.split("+ ROUTED")[0]
            self.layers[name] = set(re.findall(r"\b(M\d)\b", body[len(header):]))
            for inst, pin in re.findall(r"\( (\S+) (\S+) \)", header):
                if inst == "PIN":
                    continue
                self.pins[name].append((inst, pin))
                self.net_of[(inst, pin)] = name

    def where(self, inst):
        if inst not in self.place:
            fail(f"{inst} is not placed")
        return self.place[inst]

    def find(self, name):
        """An instance by its netlist name, escapes and register suffix optional."""
        if name in self.master:
            return name
        plain = unescape(name)
        for inst in self.master:
            bare = unescape(inst)
            if bare == plain or bare.startswith(plain + "$"):
                return inst
        fail(f"no instance {name} in the base layout")


# Cell functions from Liberty
class Cells:
    def __init__(self, paths):
        self.function = {}
        self.direction = {}
        for path in paths:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                text = handle.read()
            for cell in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text):
                name = cell.group(1)
                end = text.find("\n  cell", cell.end())
                body = text[cell.end():end if end > 0 else len(text)]
                for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", body, re.S):
                    pin_name, pin_body = pin.groups()
                    direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                    if direction:
                        self.direction[(name, pin_name)] = direction.group(1)
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", pin_body)
                    if function:
                        self.function[(name, pin_name)] = function.group(1)

    def evaluate(self, master, pin, inputs, mask):
        expression = self.function.get((master, pin))
        if expression is None:
            return None
        tokens = re.findall(r"[A-Za-z_]\w*|[!*+^()]", expression)
        position = [0]

        def peek():
            return tokens[position[0]] if position[0] < len(tokens) else None

        def take():
            position[0] += 1
            return tokens[position[0] - 1]

        def operand():
            token = take()
            if token == "!":
                return operand() ^ mask
            if token == "(":
                value = either()
                if take() != ")":
                    raise ValueError(expression)
                return value
            return inputs[token]

        def both():
            value = operand()
            while peek() in ("*", "^") or (peek() is not None and peek() not in ("+", ")")):
                if peek() == "^":
                    take()
                    value ^= operand()
                else:
                    if peek() == "*":
                        take()
                    value &= operand()
            return value

        def either():
            value = both()
            while peek() == "+":
                take()
                value |= both()
            return value

        result = either()
        if position[0] != len(tokens):
            raise ValueError(expression)
        return result


def is_state(master):
    return bool(re.match(r"(SDF|DFF|ICG|DLL|fakeregfile)", master))


def output_pin(layout, inst):
    for pin in OUTPUT_PINS:
        if (inst, pin) in layout.net_of:
            return pin
    return None


# Functional search for a bound net
def net_value(layout, cells, net, values, mask, seen):
    if net in values:
        return values[net]
    drivers = [(inst, pin) for inst, pin in layout.pins[net] if pin in OUTPUT_PINS]
    if len(drivers) != 1:
        raise LookupError(net)
    inst, pin = drivers[0]
    master = layout.master[inst]
    if is_state(master) or net in seen:
        raise LookupError(net)
    seen = seen | {net}
    inputs = {}
    for other_pin in pins_of(layout, inst):
        if other_pin == pin:
            continue
        inputs[other_pin] = net_value(layout, cells, layout.net_of[(inst, other_pin)], values, mask, seen)
    result = cells.evaluate(master, pin, inputs, mask)
    if result is None:
        raise LookupError(net)
    values[net] = result
    return result


PIN_CACHE = {}


def pins_of(layout, inst):
    if not PIN_CACHE:
        for (name, pin) in layout.net_of:
            PIN_CACHE.setdefault(name, []).append(pin)
    return PIN_CACHE.get(inst, [])


def find_by_function(layout, cells, expression, rounds=4):
    registers = sorted(set(re.findall(r"r\(\"([^\"]+)\"\)", expression)))
    qn_nets = {}
    for register in registers:
        inst = layout.find(register)
        net = layout.net_of.get((inst, "QN"))
        if net is None:
            fail(f"register {register} has no QN net")
        qn_nets[register] = net

    # Candidates: nets a few gates downstream of the named registers
    candidates = set()
    frontier = set(qn_nets.values())
    for _ in range(6):
        next_frontier = set()
        for net in frontier:
            for inst, pin in layout.pins[net]:
                if pin in OUTPUT_PINS or is_state(layout.master[inst]):
                    continue
                out = output_pin(layout, inst)
                if out:
                    next_frontier.add(layout.net_of[(inst, out)])
        candidates |= next_frontier
        frontier = next_frontier

    matches = set(candidates)
    mask = (1 << 64) - 1
    generator = random.Random(1)
    for _ in range(rounds):
        q = {register: generator.getrandbits(64) for register in registers}
        values = {qn_nets[register]: q[register] ^ mask for register in registers}
        expected = eval(expression, {"r": lambda name: q[name]})
        for net in list(matches):
            try:
                if net_value(layout, cells, net, dict(values), mask, frozenset()) != expected:
                    matches.discard(net)
            except LookupError:
                matches.discard(net)
    return sorted(matches), qn_nets


def dominates(layout, net, start_nets):
    """Every path from start_nets to a state element or port passes through net."""
    seen = set()
    stack = list(start_nets)
    while stack:
        current = stack.pop()
        if current == net or current in seen:
            continue
        seen.add(current)
        for inst, pin in layout.pins[current]:
            if pin in OUTPUT_PINS:
                continue
            if is_state(layout.master[inst]):
                if pin not in ("SI",):
                    return f"{inst}/{pin} through {current}"
                continue
            out = output_pin(layout, inst)
            if out:
                stack.append(layout.net_of[(inst, out)])
    return None


# Change netlist
def read_change(path):
    text = open(path).read()
    gates = []
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire"):
            continue
        pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body))
        gates.append((name.lstrip("\\"), master, pins))
    return gates


def read_binding(path):
    binding = {}
    checks = []
    for line in open(path):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split(None, 2)
        if fields[0] == "dominates":
            checks.append(fields[1:])
            continue
        if len(fields) != 3:
            fail(f"binding line not understood: {line}")
        binding[fields[0]] = (fields[1], fields[2])
    return binding, checks


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--cells", action="store_true", help="print the cells to synthesize the change with, and stop")
    parser.add_argument("--near", help="print the spares within --within um of instances with this prefix, and stop")
    parser.add_argument("--within", type=float)
    parser.add_argument("--change", help="the change's gate netlist")
    parser.add_argument("--binding")
    parser.add_argument("--liberty", nargs="+")
    parser.add_argument("--reach", type=float, help="um from a joined pin to its spare")
    parser.add_argument("--used", help="spares to take as already used")
    parser.add_argument("--prefix", default="pause")
    parser.add_argument("--edits")
    parser.add_argument("--nets")
    parser.add_argument("--report")
    args = parser.parse_args()

    layout = Layout(args.def_path)
    if args.cells:
        stands_for = {spare: flop for flop, spare in FLOP_STANDS_IN.items()}
        masters = set()
        for inst, master in layout.master.items():
            if inst.startswith("spare_") and not master.startswith("TIE"):
                cell, flavour = re.match(r"(\w+?)(_ASAP7_75t_\w+)$", master).groups()
                masters.add(stands_for.get(cell, cell) + flavour)
        if not masters:
            fail("the base layout has no spare cells")
        print(" ".join(sorted(masters)))
        return
    if args.near:
        anchors = [xy for inst, xy in layout.place.items() if unescape(inst).startswith(args.near)]
        if not anchors or args.within is None:
            fail(f"no instance starts with {args.near}, or no --within")
        near = sorted(inst for inst, master in layout.master.items()
                      if inst.startswith("spare_") and not master.startswith("TIE")
                      and min(abs(layout.place[inst][0] - x) + abs(layout.place[inst][1] - y) for x, y in anchors) <= args.within)
        print("\n".join(near))
        return
    for option in ("change", "binding", "liberty", "reach", "edits", "nets", "report"):
        if getattr(args, option) is None:
            fail(f"--{option} is needed")
    cells = Cells(args.liberty)
    binding, checks = read_binding(args.binding)
    gates = read_change(args.change)
    report = []

    # Base nets for the change's ports
    port_net = {}
    takeovers = {}
    drives = {}
    for port, (kind, target) in binding.items():
        if kind == "pin":
            inst_name, pin = target.rsplit("/", 1)
            inst = layout.find(inst_name)
            net = layout.net_of.get((inst, pin))
            if net is None:
                fail(f"{port}: {target} is on no net")
            port_net[port] = net
        elif kind == "function":
            matches, _ = find_by_function(layout, cells, target)
            if len(matches) != 1:
                fail(f"{port}: {len(matches)} nets compute {target}: {' '.join(matches[:5])}")
            port_net[port] = matches[0]
            report.append(f"bound {port} to net {matches[0]} by its function")
            print(report[-1])
        elif kind == "drive":
            inst_name, pin = target.rsplit("/", 1)
            drives[port] = (layout.find(inst_name), pin)
        elif kind == "takeover":
            takeovers[port] = target
        elif kind == "clock":
            port_net[port] = None
        else:
            fail(f"{port}: binding kind {kind} unknown")
    for port_name, start_pattern in checks:
        net = port_net.get(port_name)
        starts = []
        pattern = re.compile("^" + re.escape(start_pattern).replace(r"\*", r"[^$]*") + r"\$")
        for inst in layout.master:
            if pattern.match(unescape(inst)) and (inst, "QN") in layout.net_of:
                starts.append(layout.net_of[(inst, "QN")])
        if not starts:
            fail(f"dominates: no register matches {start_pattern}")
        leak = dominates(layout, net, starts)
        if leak:
            fail(f"net {net} of {port_name} does not cover every path from {start_pattern}: {leak}")
        report.append(f"every path from {start_pattern} ({len(starts)} registers) passes through {net}")
        print(report[-1])

    # Spares
    used = set(open(args.used).read().split()) if args.used else set()
    spares = defaultdict(list)
    for inst, master in layout.master.items():
        if not inst.startswith("spare_") or inst in used:
            continue
        if re.match(r"TIE", master):
            continue
        inputs = [pin for pin in pins_of(layout, inst) if pin not in OUTPUT_PINS and pin not in ("CLK", "SE", "SI")]
        tied = all(re.match(r"TIE", layout.master[driver]) for pin in inputs
                   for driver, dpin in layout.pins[layout.net_of[(inst, pin)]] if dpin in OUTPUT_PINS)
        if not tied:
            continue
        cell = re.sub(r"_ASAP7_75t_\w+$", "", master)
        spares[cell].append(inst)

    # Nets of the change: a port's base net, or a new one
    def change_net(name):
        bare = name.split("[")[0]
        if name in port_net and port_net[name] is not None:
            return port_net[name]
        if name in takeovers or name in drives or name in port_net:
            return f"{args.prefix}_{re.sub(r'[^A-Za-z0-9]', '_', name)}"
        return f"{args.prefix}_net_{re.sub(r'[^A-Za-z0-9]', '_', name.strip('_'))}"

    # Map each gate, those with base pins first
    # A gate joins the driver of each base net that it reads, the pins that
    # its outputs take over, and the spares already mapped next to it
    def driver_point(net):
        for inst, pin in layout.pins[net]:
            if pin in OUTPUT_PINS and inst in layout.place:
                return layout.place[inst]
        return None

    def base_points(gate, mapped):
        _, _, pins = gate
        points = []
        for pin, net in pins.items():
            base = port_net.get(net)
            if base and pin not in OUTPUT_PINS:
                point = driver_point(base)
                if point:
                    points.append(point)
            if net in drives:
                points.append(layout.where(drives[net][0]))
            if net in takeovers:
                for inst, pin_name in layout.pins[port_net[takeovers[net]]]:
                    if pin_name not in OUTPUT_PINS:
                        points.append(layout.where(inst))
            for other, spare in mapped.items():
                other_pins = next(g[2] for g in gates if g[0] == other)
                if net in other_pins.values():
                    points.append(layout.where(spare))
        return points

    mapped = {}
    taken = set()
    pending = list(gates)
    while pending:
        pending.sort(key=lambda gate: -len(base_points(gate, mapped)))
        gate = pending.pop(0)
        name, master, pins = gate
        cell = re.sub(r"_ASAP7_75t_\w+$", "", master)
        cell = FLOP_STANDS_IN.get(cell, cell)
        points = base_points(gate, mapped)
        if not points:
            fail(f"gate {name} joins nothing placed")
        best = None
        for spare in spares.get(cell, []):
            if spare in taken:
                continue
            x, y = layout.where(spare)
            nearest = min(abs(x - px) + abs(y - py) for px, py in points)
            total = sum(abs(x - px) + abs(y - py) for px, py in points)
            if nearest <= args.reach and (best is None or total < best[0]):
                best = (total, nearest, spare)
        if best is None:
            fail(f"no free {cell} spare within {args.reach:g} um of the logic that gate {name} joins")
        mapped[name] = best[2]
        taken.add(best[2])
        report.append(f"spare {best[2]} ({layout.master[best[2]]}) takes gate {name} ({master}), "
                      f"{best[1]:.1f} um from the nearest pin it joins")

    # A spare flop's output stays on its chain net, which then also carries
    # the change's net
    chain_net = {}
    for name, master, pins in gates:
        spare = mapped[name]
        for pin, net in pins.items():
            if pin == "QN" and (spare, "QN") in layout.net_of:
                chain_net[net] = layout.net_of[(spare, "QN")]
                report.append(f"net {chain_net[net]} ({spare}/QN, scan chain) also carries {net}")

    def resolve(net):
        return chain_net.get(net) or change_net(net)

    edits = []
    connects = []
    changed = set()
    for name, master, pins in gates:
        spare = mapped[name]
        for pin, net in pins.items():
            if pin == "CLK":
                if (spare, "CLK") not in layout.net_of:
                    fail(f"spare flop {spare} has no clock")
                continue
            target = resolve(net)
            old = layout.net_of.get((spare, pin))
            if old == target:
                changed.add(old)
                continue
            if old is not None:
                edits.append(f"disconnect {spare} {pin}")
                changed.add(old)
            connects.append(f"connect {spare} {pin} {target}")
            changed.add(target)
    for port, (inst, pin) in drives.items():
        old = layout.net_of.get((inst, pin))
        edits.append(f"disconnect {inst} {pin}")
        connects.append(f"connect {inst} {pin} {resolve(port)}")
        changed.update((old, resolve(port)))
    for port, source in takeovers.items():
        base = port_net[source]
        for inst, pin in layout.pins[base]:
            if pin in OUTPUT_PINS:
                continue
            edits.append(f"disconnect {inst} {pin}")
            connects.append(f"connect {inst} {pin} {resolve(port)}")
            report.append(f"{inst}/{pin} moves from {base} to {resolve(port)}")
        changed.update((base, resolve(port)))
    changed.discard(None)
    edits += connects

    # Only M1 to M5 may change, so a net to route again must have no wire above
    for net in sorted(changed):
        high = sorted(layer for layer in layout.layers.get(net, ()) if int(layer[1:]) > 5)
        if high:
            fail(f"net {net} has wires on {' '.join(high)}, which a change of M1 to M5 cannot route again")
    new_nets = sorted({line.split()[3] for line in edits if line.startswith("connect")} - set(layout.pins))
    with open(args.edits, "w") as handle:
        for net in new_nets:
            handle.write(f"create {net}\n")
        for line in edits:
            handle.write(line + "\n")
    with open(args.nets, "w") as handle:
        handle.write("\n".join(sorted(changed)) + "\n")
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
        handle.write(f"nets routed again: {len(changed)}\n")
        for net in sorted(changed):
            handle.write(f"  {net}\n")
    print("\n".join(line for line in report if not line.startswith(("bound", "every path"))))
    print(f"eco_spares: {len(mapped)} spares used, {len(new_nets)} new nets, {len(changed)} nets to route")


if __name__ == "__main__":
    main()
