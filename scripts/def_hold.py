#!/usr/bin/env python3
"""Hold a routed DEF's wiring while a few nets are routed again.

hold:   every net but the listed ones moves to SPECIALNETS with its wires as
        special wires, so that the router sees them as fixed shapes; the
        listed nets stay as regular nets without wiring.
splice: the listed nets' wiring is taken from the router's DEF into the
        edited DEF, with any via definitions that it uses.
"""

import argparse
import re
import sys

# Default wire widths (nm) of the kit's routing layers; every non-default rule
# of the layouts has the same widths.
WIDTH = {"M1": 18, "M2": 18, "M3": 18, "M4": 24, "M5": 24, "M6": 32, "M7": 32,
         "M8": 40, "M9": 40}


def fail(text):
    sys.exit(f"def_hold: {text}")


def sections(lines):
    """Line ranges of the DEF's sections: name -> (first, last) inclusive."""
    found = {}
    start = None
    for index, line in enumerate(lines):
        match = re.match(r"^(VIAS|NONDEFAULTRULES|COMPONENTS|PINS|SPECIALNETS|NETS) (\d+) ;", line)
        if match:
            start = (match.group(1), index)
        elif start and line.startswith(f"END {start[0]}"):
            found[start[0]] = (start[1], index)
            start = None
    return found


def entries(lines, first, last):
    """Entries of a section as lists of lines; each starts with '- '."""
    result = []
    current = None
    for line in lines[first + 1:last]:
        if line.lstrip().startswith("- "):
            if current:
                result.append(current)
            current = [line]
        elif current is not None:
            current.append(line)
    if current:
        result.append(current)
    for entry in result:
        if not entry[-1].rstrip().endswith(";"):
            fail(f"entry not closed: {entry[0].strip()[:60]}")
    return result


def entry_name(entry):
    return entry[0].split()[1]


def split_wiring(entry):
    """Header tokens and the wiring text of a net entry."""
    text = " ".join(line.strip() for line in entry)
    text = text.rstrip()
    if not text.endswith(";"):
        fail(f"net not closed: {text[:60]}")
    text = text[:-1]
    match = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD) ", text)
    if not match:
        return text, ""
    wiring = text[match.start():]
    header = text[:match.start()]
    # Attributes after the wiring belong to the header
    tail = re.search(r" \+ (?!ROUTED|FIXED|COVER|NOSHIELD)[A-Z]+", wiring)
    if tail:
        header = header + wiring[tail.start():]
        wiring = wiring[:tail.start()]
    return header.strip(), wiring.strip()


def special_paths(wiring, net):
    """Regular wiring as special wiring statements ('NEW ...' pieces)."""
    pieces = []
    tokens = wiring.replace("(", " ( ").replace(")", " ) ").split()
    index = 0
    layer = None
    point = None
    previous = None

    def number(token, old):
        return old if token == "*" else int(token)

    while index < len(tokens):
        token = tokens[index]
        if token in ("+", "ROUTED", "FIXED", "COVER", "NEW"):
            if token == "NEW" or token in ("ROUTED", "FIXED", "COVER"):
                layer = None
                previous = None
            index += 1
            continue
        if layer is None:
            if token not in WIDTH:
                fail(f"{net}: unexpected layer {token}")
            layer = token
            index += 1
            continue
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) not in (2, 3):
                fail(f"{net}: point {values}")
            old_x, old_y = previous if previous else (None, None)
            point = (number(values[0], old_x), number(values[1], old_y))
            if None in point:
                fail(f"{net}: '*' with no point before it")
            width = WIDTH[layer]
            if previous is not None and point != previous:
                extension = int(values[2]) if len(values) == 3 else width // 2
                pieces.append(f"{layer} {width} ( {previous[0]} {previous[1]} {extension} ) "
                              f"( {point[0]} {point[1]} {extension} )")
            previous = point
            index = close + 1
            continue
        if token == "RECT":
            close = tokens.index(")", index)
            dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:close])
            x1, y1, x2, y2 = point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2
            pieces.append(f"+ RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )")
            index = close + 1
            continue
        # Every rule has the default widths, so a taper changes nothing
        if token == "TAPER":
            index += 1
            continue
        if token == "TAPERRULE":
            index += 2
            continue
        if token in ("VIRTUAL", "MASK", "STYLE"):
            fail(f"{net}: {token} in wiring is not handled")
        # A via at the current point
        if point is None:
            fail(f"{net}: via {token} with no point")
        pieces.append(f"{layer} 0 ( {point[0]} {point[1]} ) {token}")
        index += 1
    return pieces


def hold(args):
    lines = open(args.def_in).read().split("\n")
    routed = set(open(args.nets).read().split())
    found = sections(lines)
    first, last = found["NETS"]
    kept = []
    held = []
    for entry in entries(lines, first, last):
        name = entry_name(entry)
        if name in routed:
            header, _ = split_wiring(entry)
            kept.append(f"    {header} ;")
            routed.discard(name)
            continue
        header, wiring = split_wiring(entry)
        header = re.sub(r" \+ NONDEFAULTRULE \S+", "", header)
        pieces = special_paths(wiring, name) if wiring else []
        text = [f"    {header}"]
        normal = [piece for piece in pieces if not piece.startswith("+ RECT")]
        rects = [piece for piece in pieces if piece.startswith("+ RECT")]
        if normal:
            text.append(f"      + ROUTED {normal[0]}")
            text.extend(f"      NEW {piece}" for piece in normal[1:])
        for rect in rects:
            text.append(f"      + ROUTED {rect}")
        text[-1] += " ;"
        held.append("\n".join(text))
    if routed:
        fail(f"nets to route not in the DEF: {' '.join(sorted(routed))}")

    special_first, special_last = found["SPECIALNETS"]
    special = lines[special_first + 1:special_last]
    count = int(lines[special_first].split()[1]) + len(held)
    out = lines[:special_first]
    out.append(f"SPECIALNETS {count} ;")
    out.extend(special)
    out.extend(held)
    out.append("END SPECIALNETS")
    out.extend(lines[special_last + 1:first])
    out.append(f"NETS {len(kept)} ;")
    out.extend(kept)
    out.extend(lines[last:])
    open(args.def_out, "w").write("\n".join(out))
    print(f"def_hold: {len(held)} nets held as special wiring, {len(kept)} left to route")


def splice(args):
    edited = open(args.def_in).read().split("\n")
    routed_lines = open(args.routed).read().split("\n")
    names = open(args.nets).read().split()
    routed_found = sections(routed_lines)
    first, last = routed_found["NETS"]
    routed = {entry_name(entry): entry for entry in entries(routed_lines, first, last)}
    missing = [name for name in names if name not in routed]
    if missing:
        fail(f"nets missing from the routed DEF: {' '.join(missing)}")
    unrouted = [name for name in names if "ROUTED" not in " ".join(routed[name])]
    if unrouted:
        fail(f"nets left unrouted: {' '.join(unrouted)}")

    # Via definitions the new wires use that the edited DEF lacks
    found = sections(edited)
    via_first, via_last = found["VIAS"]
    known = {entry_name(entry) for entry in entries(edited, via_first, via_last)}
    routed_vias = {}
    if "VIAS" in routed_found:
        vf, vl = routed_found["VIAS"]
        routed_vias = {entry_name(entry): entry for entry in entries(routed_lines, vf, vl)}
    used = set()
    for name in names:
        for token in " ".join(routed[name]).split():
            if token in routed_vias and token not in known:
                used.add(token)
    new_vias = [line for via in sorted(used) for line in routed_vias[via]]

    first, last = found["NETS"]
    out_nets = []
    replaced = 0
    for entry in entries(edited, first, last):
        name = entry_name(entry)
        if name in names:
            out_nets.extend(routed[name])
            replaced += 1
        else:
            out_nets.extend(entry)
    if replaced != len(names):
        fail(f"{len(names) - replaced} nets to splice are not in the edited DEF")

    out = edited[:via_first]
    out.append(f"VIAS {len(known) + len(used)} ;")
    out.extend(edited[via_first + 1:via_last])
    out.extend(new_vias)
    out.extend(edited[via_last:first + 1])
    out.extend(out_nets)
    out.extend(edited[last:])
    open(args.def_out, "w").write("\n".join(out))
    print(f"def_hold: {replaced} nets spliced, {len(used)} via definitions added")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("mode", choices=["hold", "splice"])
    parser.add_argument("--def-in", required=True)
    parser.add_argument("--nets", required=True, help="file with the names of the nets to route")
    parser.add_argument("--routed", help="the router's DEF (splice)")
    parser.add_argument("--def-out", required=True)
    args = parser.parse_args()
    if args.mode == "hold":
        hold(args)
    else:
        if not args.routed:
            fail("splice needs --routed")
        splice(args)


if __name__ == "__main__":
    main()
