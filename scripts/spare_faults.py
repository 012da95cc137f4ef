#!/usr/bin/env python3
"""Bad copies of a final DEF for the spare check's selftest: one cluster removed, one spare input left floating."""
import argparse
import os
import re
import sys


def rewrite(source, target, drop_component, drop_term):
    """Copy a DEF without the components and net terminals that the two tests name.

    Counts of COMPONENTS and NETS are mended, and a net left without a
    terminal is dropped with its wiring.
    """
    with open(source) as handle:
        lines = handle.readlines()
    out = []
    section = None
    entry = []
    kept = 0
    removed = {"components": 0, "terms": 0}
    header_at = None
    for line in lines:
        words = line.split()
        if section is None:
            if words and words[0] in ("COMPONENTS", "NETS") and len(words) >= 2:
                section = words[0]
                header_at = len(out)
                out.append(line)
                kept = 0
                continue
            out.append(line)
            continue
        if words[:2] == ["END", section]:
            out[header_at] = re.sub(r'^(\s*\S+\s+)\d+', lambda m: m.group(1) + str(kept), out[header_at])
            out.append(line)
            section = None
            continue
        entry.append(line)
        if not line.rstrip().endswith(";"):
            continue
        text = "".join(entry)
        entry = []
        if section == "COMPONENTS":
            name = text.split()[1]
            if drop_component(name):
                removed["components"] += 1
                continue
        else:
            head, plus, rest = text.partition("+")
            terms = re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head)
            left = [t for t in terms if not drop_term(*t)]
            if len(left) != len(terms):
                removed["terms"] += len(terms) - len(left)
                if not left:
                    continue
                name = head.split()[1]
                head = f"    - {name} " + " ".join(f"( {c} {p} )" for c, p in left) + (" " if plus else "")
                text = head + plus + rest
                if not plus and not text.rstrip().endswith(";"):
                    text = text.rstrip() + " ;\n"
        kept += 1
        out.append(text)
    with open(target, "w") as handle:
        handle.writelines(out)
    return removed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("out_dir")
    parser.add_argument("--cluster", type=int, default=12, help="cluster to remove")
    parser.add_argument("--floating", default="spare_5_nand2_1/A", help="spare input pin to leave floating")
    args = parser.parse_args()
    if not os.path.exists(args.def_file):
        print(f"spare_faults: missing file {args.def_file}")
        return 1
    os.makedirs(args.out_dir, exist_ok=True)

    prefix = f"spare_{args.cluster}_"
    removed = rewrite(args.def_file, os.path.join(args.out_dir, "no_cluster.def"),
                      lambda name: name.startswith(prefix), lambda component, pin: component.startswith(prefix))
    if removed["components"] == 0:
        print(f"spare_faults: no cell of cluster {args.cluster} in {args.def_file}")
        return 1
    print(f"no_cluster.def: cluster {args.cluster} removed, {removed['components']} cells and "
          f"{removed['terms']} net terminals")

    cell, pin = args.floating.split("/")
    removed = rewrite(args.def_file, os.path.join(args.out_dir, "floating_input.def"),
                      lambda name: False, lambda component, term: (component, term) == (cell, pin))
    if removed["terms"] != 1:
        print(f"spare_faults: {cell} {pin} is on no net of {args.def_file}")
        return 1
    print(f"floating_input.def: {cell} {pin} taken off its net")
    return 0


if __name__ == "__main__":
    sys.exit(main())
