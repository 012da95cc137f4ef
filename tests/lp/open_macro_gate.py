#!/usr/bin/env python3
"""Copy a netlist with one macro clock gate held open by its test input."""
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gate", required=True, help="instance name, such as g_bank[2].u_bank.g_macro[1].u_sram.u_read_gate.u_icg")
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    instance = re.compile(r"(ICG\w+\s+\\" + re.escape(args.gate) + r"\s+\(.*?)\.SE\(([^()]*)\)", re.S)
    matches = list(instance.finditer(text))
    if len(matches) != 1:
        print(f"open_macro_gate: {len(matches)} gates named {args.gate}, expected one", file=sys.stderr)
        return 1
    match = matches[0]
    if ");" in match.group(1):
        print(f"open_macro_gate: no SE pin inside the instance {args.gate}", file=sys.stderr)
        return 1
    Path(args.out).write_text(text[:match.start()] + match.group(1) + ".SE(1'b1)" + text[match.end():])
    print(f"open_macro_gate: {args.gate} has SE tied high in place of {match.group(2)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
