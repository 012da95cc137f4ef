#!/usr/bin/env python3
"""Wires and tracks across the cut between the hub and the bank groups: in the L the
lower leg's cut to bank group L, in the rectangle the hub column's east edge."""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from defread import Def, ParseError, platform_dir, read_lef_cells, read_settings  # noqa: E402

HORIZONTAL = ("M2", "M4", "M6")

# Wires per bus in the design plan's count of the cut
PLANNED = {
    "event streams": 104,
    "configuration": 83,
    "bitmap traffic": 48,
    "group U records": 64,
    "reply path": 78,
}
BUS_ORDER = list(PLANNED) + [
    "bank replies", "reply merge", "request manager logic", "profile levels", "SRAM", "bank logic",
    "hub logic", "reset", "clock", "scan enable", "scan chain", "other"]

HUB = ("crossbar", "config", "request", "reset", "fabric", "grant_fifo", "req_fifo")
CLOCKS = ("core_clk", "fab_clk")
REPAIRED = re.compile(r"(load_slew|rebuffer|remap|hold|fanout|split|clone|wire|max_length)\d+$")
BIN = 20.0


def read_guides(path):
    guides = defaultdict(list)
    name = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if len(words) == 1 and words[0] not in "()":
            name = words[0]
        elif len(words) == 5:
            x1, y1, x2, y2 = (int(v) for v in words[:4])
            guides[name].append((x1, y1, x2, y2, words[4]))
    if not guides:
        raise ParseError(f"no guides in {path}")
    return guides


def crossing_boxes(guides, cut, top):
    """Horizontal guide boxes of the lower leg that pass x = cut, by net."""
    found = {}
    for net, boxes in guides.items():
        lower = [b for b in boxes if b[3] <= top + 1 and b[4] in HORIZONTAL]
        spans = [b for b in lower if b[0] < cut < b[2]]
        west = {(b[1], b[4]): b for b in lower if b[2] == cut}
        east = {(b[1], b[4]): b for b in lower if b[0] == cut}
        for key in west.keys() & east.keys():
            spans.append((west[key][0], west[key][1], east[key][2], west[key][3], key[1]))
        if spans:
            found[net] = spans
    return found


def crossing_count(boxes, low, high):
    # A wire that changes layer or row inside the gcell column holding the cut
    # leaves two boxes there, so a box from the west and one to the east pair up.
    through = sum(1 for b in boxes if b[0] < low and b[2] > high)
    from_west = sum(1 for b in boxes if b[0] < low and b[2] <= high)
    from_east = sum(1 for b in boxes if b[0] >= low and b[2] > high)
    return max(through + min(from_west, from_east), 1)


def macro_bands(layout, settings, width):
    """Rows of the macros whose west edge is on the cut, where M1 to M4 are closed."""
    return [(y, y + 33.6) for master, x, y, _, _ in layout.components.values()
            if master == settings["macro_master"] and abs(x - width / 2) < 0.01]


def track_capacity(layout, settings, width, top, within=None):
    margin = float(settings["core_margin"])
    bands = macro_bands(layout, settings, width)
    capacity = {}
    for layer, axis, start, count, step in layout.tracks:
        if layer not in HORIZONTAL or axis != "Y":
            continue
        for k in range(count):
            y = start + k * step
            if not (margin <= y <= top - margin):
                continue
            if within and not within[0] <= y <= within[1]:
                continue
            if layer in ("M2", "M4") and any(low <= y <= high for low, high in bands):
                continue
            capacity[layer] = capacity.get(layer, 0) + 1
    return capacity


# Netlist and names

def clean(name):
    return name.replace("\\", "")


class Netlist:
    def __init__(self, layout, cells, macro_master):
        self.layout = layout
        self.cells = cells
        self.macro_master = macro_master
        self.driver = {}
        self.loads = defaultdict(list)
        self.pins = defaultdict(dict)
        unknown = {master for master, *_ in layout.components.values() if master not in cells}
        if unknown:
            raise ParseError(f"masters missing from the LEF files: {' '.join(sorted(unknown)[:5])}")
        for net, terms in layout.nets.items():
            for inst, pin in terms:
                if inst == "PIN":
                    continue
                self.pins[inst][pin] = net
                if self.direction(inst, pin) == "OUTPUT":
                    self.driver[net] = (inst, pin)
            for term in terms:
                if term[0] == "PIN" and net not in self.driver:
                    self.driver[net] = term
                elif term != self.driver.get(net):
                    self.loads[net].append(term)

    def direction(self, inst, pin):
        master = self.layout.components[inst][0]
        if pin not in self.cells[master]["pins"]:
            raise ParseError(f"pin {pin} of {master} is not in the LEF files")
        return self.cells[master]["pins"][pin]["direction"]

    def kind(self, inst):
        if inst == "PIN":
            return "port"
        master = self.layout.components[inst][0]
        if master == self.macro_master:
            return "macro"
        if master.startswith(("SDF", "DFF")):
            return "register"
        if master.startswith("ICG"):
            return "clock gate"
        if master.startswith(("BUF", "HB", "INV", "CKINV")):
            return "buffer"
        if master.startswith("TIE"):
            return "tie"
        return "logic"

    def position(self, term):
        inst, pin = term
        if inst == "PIN":
            _, x, y = self.layout.pins[pin]
            return x, y
        master, x, y, _, _ = self.layout.components[inst]
        w, h = self.cells[master]["size"]
        return x + w / 2, y + h / 2

    def root(self, net):
        """Driver of a net, back through buffers and inverters."""
        for _ in range(1000):
            term = self.driver.get(net)
            if term is None or self.kind(term[0]) != "buffer":
                return term
            net = self.pins[term[0]]["A"]
        return None

    def cone(self, terms, forward, limit=200):
        """Registers, clock gates, macros and ports reached through logic and buffers."""
        found = []
        seen = set()
        frontier = list(terms)
        while frontier and len(seen) < limit:
            following = []
            for inst, pin in frontier:
                if self.kind(inst) not in ("logic", "buffer"):
                    found.append((inst, pin))
                    continue
                if inst in seen:
                    continue
                seen.add(inst)
                for other, net in self.pins[inst].items():
                    direction = self.direction(inst, other)
                    if forward and direction == "OUTPUT":
                        following.extend(self.loads[net])
                    elif not forward and direction == "INPUT" and net in self.driver:
                        following.append(self.driver[net])
            frontier = following
        return found

    def endpoints(self, terms):
        return Counter(endpoint(inst, pin, self.kind(inst)) for inst, pin in terms)


def endpoint(inst, pin, kind):
    """(unit, bank, signal, pin) of a register, clock gate, macro or port."""
    if kind == "port":
        return ("port", None, re.sub(r"\[\d+\]$", "", pin), pin)
    if kind == "tie":
        return ("tie", None, "tie", pin)
    name = re.sub(r"\$.*", "", clean(inst))
    name = re.sub(r"\.u_icg$", "", name)
    match = re.match(r"(g_bank|u_request\.g_bank|u_status\.g_fifo)\[(\d+)\]\.(.*)", name)
    if match:
        unit = {"g_bank": "bank", "u_request.g_bank": "request", "u_status.g_fifo": "status"}[match.group(1)]
        bank, rest = int(match.group(2)), match.group(3)
    else:
        match = re.match(r"u_(\w+?)\.(.*)", name)
        unit, bank, rest = (match.group(1), None, match.group(2)) if match else ("other", None, name)
    rest = re.sub(r"^u_bank\.", "", rest)
    rest = re.sub(r"(g_\w+)\[\d+\]", r"\1", rest)
    rest = re.sub(r"\[\d+\]$", "", rest)
    signal = "sram" if kind == "macro" else rest.split(".")[-1] if not rest.startswith("u_") else rest
    return (unit, bank, signal, pin)


def rtl_name(netlist, root):
    inst, pin = root
    kind = netlist.kind(inst)
    if kind == "port":
        return pin
    if kind in ("register", "clock gate", "tie"):
        return re.sub(r"\.u_icg$", "", re.sub(r"\$.*", "", clean(inst)))
    if kind == "macro":
        return f"{clean(inst)}/{pin}"
    return None


def label(point):
    unit, bank, signal, _ = point
    if bank is None:
        return f"{unit}.{signal}"
    return f"{unit}{bank}.{signal}"


def classify(net, root_kind, root_pin, sources, sinks):
    """Bus of a crossing net from the endpoints on each side of it."""
    src = set(sources)
    dst = set(sinks)
    src_units = {p[0] for p in src}
    dst_units = {p[0] for p in dst}

    def has(points, unit, *signals):
        return any(p[0] == unit and (not signals or p[2] in signals) for p in points)

    if net.startswith("clknet") or root_kind == "clock gate" or (root_kind == "port" and root_pin in CLOCKS):
        return "clock"
    if root_kind == "port" and root_pin == "scan_en":
        return "scan enable"
    if dst and all(p[3] == "SI" or (p[0] == "port" and p[2] == "scan_out") for p in dst):
        return "scan chain"

    # Replies: one bank's word, or words of several banks and the configuration reply merged
    if has(src, "bank", "w_code", "reply_show", "reply_valid") and has(dst, "status"):
        banks = {p[1] for p in src if p[0] == "bank"}
        if len(banks) == 1 and "config" not in src_units:
            return "bank replies"
        return "reply merge"
    if has(src, "config", "reply_valid_q", "reply_kind_q", "reply_value_q") or has(src, "status", "reply_sent") \
            or (has(src, "config", "addr_q") and "status" in dst_units):
        return "reply path"
    if has(src, "status", "rec_pop") or (
            any(p[0] == "bank" and p[1] < 4 for p in src) and any(p[0] == "status" and p[1] is not None for p in dst)):
        return "group U records"
    if has(src, "bank", "w_index", "elig_valid", "elig_value", "pend_clr_valid", "init_done") and \
            dst_units & {"request", "reset"}:
        return "bitmap traffic"
    if "request" in src_units and src_units <= {"request", "reset"} and dst_units <= {"request"}:
        return "request manager logic"
    if ("crossbar" in src_units and "bank" in dst_units) or \
            (has(src, "bank", "enq_pop", "deq_pop", "grant_pop") and "crossbar" in dst_units) or \
            has(src, "reset", "core_flushed", "u_fab_held.q"):
        return "event streams"
    if src and all(p[2] in ("reset_q", "core_rst_q") or p[0] == "reset" for p in src):
        return "reset"
    if ("config" in src_units and dst_units & {"bank", "profiles_l", "profiles_u"}) or \
            (has(src, "bank", "sweep_busy") and "config" in dst_units):
        return "configuration"
    if src_units & {"profiles_l", "profiles_u"} and "bank" in dst_units or \
            "bank" in src_units and dst_units & {"profiles_l", "profiles_u"}:
        return "profile levels"
    if any(p[2] == "sram" for p in src | dst):
        return "SRAM"
    if src_units == {"bank"} and dst_units <= {"bank"}:
        return "bank logic"
    if src_units <= set(HUB) and dst_units <= set(HUB):
        return "hub logic"
    return "other"


def east(x, y, cut, top):
    return x >= cut and y < top


def histogram(values, width):
    counts = Counter(int(v // BIN) for v in values)
    return " ".join(f"{counts.get(k, 0):3d}" for k in range(int(width // BIN) + 1))


def analyse(layout, guides, netlist, cut, top, bands):
    """Name, bus and crossings of every net that crosses the cut."""
    units = layout.units
    cut_um, top_um = cut / units, top / units
    sample = [b for boxes in list(guides.values())[:2000] for b in boxes]
    step = Counter(min(b[2] - b[0], b[3] - b[1]) for b in sample).most_common(1)[0][0]
    low = int(cut // step) * step
    high = low + step
    crossing = crossing_boxes(guides, cut, top)
    missing = [net for net in crossing if net not in layout.nets]
    if missing:
        raise ParseError(f"{len(missing)} crossing nets missing from the netlist DEF, first {missing[0]}")

    def is_east(term):
        return east(*netlist.position(term), cut_um, top_um)

    records = []
    for net, boxes in sorted(crossing.items()):
        driver = netlist.driver.get(net)
        root = netlist.root(net)
        if driver is None or root is None:
            raise ParseError(f"net {net} has no driver")
        loads = netlist.loads[net]
        far = [t for t in loads if is_east(t) != is_east(driver)]
        root_kind = netlist.kind(root[0])
        source_terms = netlist.cone([root], False) if root_kind == "logic" else [root]
        far_terms = netlist.cone(far or loads, True)
        sink_terms = [t for t in netlist.cone(loads, True) if t[1] != "SI"]
        sources = netlist.endpoints(source_terms)
        sinks = netlist.endpoints(far_terms)
        bus = classify(net, root_kind, root[1], sources, sinks)
        name = rtl_name(netlist, root)
        if name is None:
            into = sorted(sinks, key=lambda p: -sinks[p])
            name = f"logic {label(max(sources, key=sources.get)) if sources else '?'}"
            if into:
                name += f" to {label(into[0])}"
        ends = {is_east(t) for t in source_terms if t[0] != "PIN" or t[1] not in CLOCKS + ("scan_en",)}
        ends |= {is_east(t) for t in sink_terms}
        repair = [t for t in [driver] + far if t[0] != "PIN" and REPAIRED.match(clean(t[0]))]
        records.append({
            "net": net, "bus": bus, "name": name, "layers": sorted({b[4] for b in boxes}),
            "crossings": crossing_count(boxes, low, high),
            "band": any(low_y <= (b[1] + b[3]) / 2 / units <= high_y for b in boxes for low_y, high_y in bands),
            "root_name": f"{clean(root[0])}/{root[1]}",
            "back": len(ends) == 1, "repair": bool(repair),
            "driver": netlist.position(driver), "driver_kind": netlist.kind(driver[0]),
            "far": [netlist.position(t) for t in far],
            "root": netlist.position(root),
        })
    return records


def print_buses(records, width, top):
    by_bus = defaultdict(list)
    for record in records:
        by_bus[record["bus"]].append(record)
    print(f"{'bus':24s} {'planned':>7s} {'nets':>5s} {'over':>5s} {'roots':>5s} {'twice':>5s} {'back':>5s} "
          f"{'band':>5s} {'M2':>4s} {'M4':>4s} {'M6':>4s}")

    def row(name, planned, rows):
        layers = Counter(layer for r in rows for layer in r["layers"])
        print(f"{name:24s} {planned:7d} {len(rows):5d} {max(len(rows) - planned, 0):5d} "
              f"{len({r['root_name'] for r in rows}):5d} {sum(1 for r in rows if r['crossings'] > 1):5d} "
              f"{sum(1 for r in rows if r['back']):5d} {sum(1 for r in rows if r['band']):5d} "
              f"{layers['M2']:4d} {layers['M4']:4d} {layers['M6']:4d}")

    for bus in BUS_ORDER:
        if by_bus.get(bus) or bus in PLANNED:
            row(bus, PLANNED.get(bus, 0), by_bus.get(bus, []))
    row("total", sum(PLANNED.values()), records)
    print(f"crossings: {sum(r['crossings'] for r in records)} over {len(records)} nets. Roots are the registers, "
          "ports and gates behind the nets' buffers. Twice counts nets whose guides cross more than once, "
          "back counts nets whose sources and sinks all sit on one side (a cell across the cut makes the "
          "signal cross and come back), band counts nets that cross beside the macro on the cut.")

    # Where the drivers and far loads sit
    bins = " ".join(f"{int(k * BIN):3d}" for k in range(int(width // BIN) + 1))
    print(f"\nplacement: x in {BIN:.0f} um bins from ({bins}), lower leg and upper leg apart")
    for bus in BUS_ORDER:
        rows = by_bus.get(bus, [])
        if not rows:
            continue
        kinds = Counter(r["driver_kind"] for r in rows)
        print(f"{bus}: drivers {', '.join(f'{n} {k}' for k, n in kinds.most_common())}")
        for what, points in (("driver", [r["driver"] for r in rows]),
                             ("root", [r["root"] for r in rows]),
                             ("far load", [p for r in rows for p in r["far"]])):
            lower = [x for x, y in points if y < top]
            upper = [x for x, y in points if y >= top]
            print(f"  {what:8s} lower {histogram(lower, width)}")
            if upper:
                print(f"  {'':8s} upper {histogram(upper, width)}")


def read_congestion(path):
    entries = []
    nets = []
    congestion = None
    for line in open(path):
        line = line.strip()
        if line.startswith("srcs:"):
            nets = [word[4:] for word in line.split()[1:] if word.startswith("net:")]
        elif line.startswith("comment:"):
            match = re.search(r"congestion:(\d+)", line)
            if not match:
                raise ParseError(f"cannot read '{line}' in {path}")
            congestion = int(match.group(1))
        elif line.startswith("bbox"):
            box = [float(v) for v in re.findall(r"-?\d+\.\d+", line)]
            if len(box) != 4 or congestion is None:
                raise ParseError(f"cannot read '{line}' in {path}")
            entries.append((box, congestion, nets))
            nets = []
            congestion = None
        elif line and not line.startswith("violation type:"):
            raise ParseError(f"cannot read '{line}' in {path}")
    if not entries:
        raise ParseError(f"no congestion entries in {path}")
    return entries


def print_overflow(path, records, guides, units, cut, bands):
    entries = read_congestion(path)
    bus_of = {r["net"]: r["bus"] for r in records}
    near = [e for e in entries if abs(e[0][0] - cut / units) < 10.0]
    print(f"\noverflow: {len(entries)} gcells over capacity by {sum(e[1] for e in entries)} in {path}, "
          f"{len(near)} of them by {sum(e[1] for e in near)} within 10 um of the cut")

    def zone(box):
        y = (box[1] + box[3]) / 2
        if any(low <= y <= high for low, high in bands):
            return "beside the macro"
        return "above the macro" if bands and y > max(high for _, high in bands) else "below the macro"
    zones = Counter()
    for box, congestion, _ in near:
        zones[zone(box)] += congestion
    print("  " + ", ".join(f"{n} tracks {z}" for z, n in zones.most_common()))

    nets = Counter()
    layers = defaultdict(set)
    for (x1, y1, x2, y2), _, names in near:
        for net in names:
            nets[net] += 1
            for b in guides.get(net, []):
                if b[4] in HORIZONTAL and b[0] < x2 * units and b[2] > x1 * units and \
                        b[1] < y2 * units and b[3] > y1 * units:
                    layers[net].add(b[4])
    per_bus = defaultdict(list)
    for net in nets:
        per_bus[bus_of.get(net, "not crossing")].append(net)
    print(f"  {len(nets)} nets in those gcells, {sum(1 for n in nets if n in bus_of)} of them cross the cut")
    for bus in BUS_ORDER + ["not crossing"]:
        names = per_bus.get(bus)
        if not names:
            continue
        on = Counter(layer for net in names for layer in layers[net])
        print(f"  {bus:24s} {len(names):4d} nets in {sum(nets[n] for n in names):4d} gcells, "
              f"horizontal there {' '.join(f'{k} {on[k]}' for k in HORIZONTAL)}")


def main():
    parser = argparse.ArgumentParser(usage="cut_report.py PLACED.def GUIDES [--by-bus NETLIST.def] "
                                           "[--nets OUT] [--congestion RPT]")
    parser.add_argument("def_path")
    parser.add_argument("guide_path")
    parser.add_argument("--by-bus", dest="netlist", help="DEF whose nets the guides were routed from")
    parser.add_argument("--nets", help="write one line per crossing net to this file")
    parser.add_argument("--congestion", help="router congestion report, for the nets in overflowed gcells")
    args = parser.parse_args()
    if (args.nets or args.congestion) and not args.netlist:
        print("FAIL  --nets and --congestion need --by-bus")
        return 1
    def_path, guide_path = args.def_path, args.guide_path
    for path in (def_path, guide_path, args.netlist, args.congestion):
        if path and not os.path.exists(path):
            print(f"FAIL  missing file {path}")
            return 1
    settings = read_settings(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "settings.tcl"))
    try:
        layout = Def(def_path)
        guides = read_guides(guide_path)
    except (ParseError, ValueError) as error:
        print(f"FAIL  cannot parse: {error}")
        return 1
    width = max(x for x, _ in layout.die)
    height = max(y for _, y in layout.die)
    margin = float(settings["core_margin"])
    if len(layout.die) == 4:
        macro_left = min(x for master, x, *_ in layout.components.values() if master == settings["macro_master"])
        cut_um = macro_left - float(settings["macro_row_halo"]) - float(settings["region_gap"])
        top_um = height
        what = "hub to groups"
    else:
        cut_um = width / 2
        top_um = height / 2
        what = "hub to group L"
    cut = round(cut_um * layout.units)
    top = round(top_um * layout.units)
    adjust = dict(zip(*[iter(settings["groute_adjust"].split())] * 2))

    crossing = crossing_boxes(guides, cut, top)
    per_layer = Counter(layer for boxes in crossing.values() for layer in {b[4] for b in boxes})
    capacity = track_capacity(layout, settings, width, top_um)
    bands = macro_bands(layout, settings, width)
    print(f"read  {def_path} and {guide_path} ({len(guides)} nets)")
    print(f"      cut at x = {cut_um:.3f} um, y {margin:.2f} to {top_um - margin:.2f} um")
    total = 0.0
    for layer in HORIZONTAL:
        derated = capacity.get(layer, 0) * (1 - float(adjust.get(layer, 0)))
        total += derated
        print(f"      {layer}: {per_layer.get(layer, 0)} nets cross, {capacity.get(layer, 0)} tracks, {derated:.0f} derated")
    print(f"cut: {len(crossing)} nets cross the {what} cut against {total:.0f} derated tracks "
          f"({100 * len(crossing) / total:.0f}% of them)")
    if not args.netlist:
        return 0

    # Crossing nets by bus
    platform = platform_dir(settings)
    lef_paths = [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef")
                 for vt in settings["vt_tags"].split()]
    lef_paths.append(os.path.join(platform, "lef", settings["macro_master"] + ".lef"))
    for path in lef_paths:
        if not os.path.exists(path):
            print(f"FAIL  missing file {path}")
            return 1
    try:
        connected = Def(args.netlist)
        netlist = Netlist(connected, read_lef_cells(lef_paths), settings["macro_master"])
        records = analyse(connected, guides, netlist, cut, top, bands)
    except (ParseError, ValueError, KeyError) as error:
        print(f"FAIL  cannot name the crossing nets: {error}")
        return 1
    print(f"\nbuses: {len(records)} crossing nets named from {args.netlist}")
    if bands:
        low, high = min(b[0] for b in bands), max(b[1] for b in bands)
        band_tracks = track_capacity(layout, settings, width, top_um, (low, high))
        derated = band_tracks.get("M6", 0) * (1 - float(adjust.get("M6", 0)))
        print(f"      beside the macro on the cut (y {low:.2f} to {high:.2f} um) only M6 crosses: "
              f"{band_tracks.get('M6', 0)} tracks, {derated:.0f} derated")
    print_buses(records, width, top / layout.units)
    if args.nets:
        with open(args.nets, "w") as handle:
            handle.write("net\tbus\tsignal\troot\tcrossings\tback\trepair\tlayers\tdriver\tfar loads\n")
            for r in records:
                far = " ".join(f"{x:.1f},{y:.1f}" for x, y in r["far"][:4])
                handle.write(f"{r['net']}\t{r['bus']}\t{r['name']}\t{r['root_name']}\t{r['crossings']}\t"
                             f"{int(r['back'])}\t{int(r['repair'])}\t{','.join(r['layers'])}\t"
                             f"{r['driver'][0]:.1f},{r['driver'][1]:.1f}\t{far}\n")
        print(f"\nwrote {args.nets}")
    if args.congestion:
        try:
            print_overflow(args.congestion, records, guides, layout.units, cut, bands)
        except (ParseError, ValueError) as error:
            print(f"FAIL  cannot read the congestion report: {error}")
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
