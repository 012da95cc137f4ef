#!/usr/bin/env python3
"""Copy a netlist with one input pin of one clock gate tied to a constant."""
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gate", required=True, help="instance name, such as g_bank[2].u_bank.g_macro[1].u_sram.u_read_gate.u_icg")
    parser.add_argument("--pin", required=True, choices=["ENA", "SE"])
    parser.add_argument("--value", required=True, help="Verilog constant, such as 1'b1 or 1'bx")
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    instance = re.compile(r"(ICG\w+\s+\\" + re.escape(args.gate) + r"\s+\(.*?)\." + args.pin + r"\(([^()]*)\)", re.S)
    matches = list(instance.finditer(text))
    if len(matches) != 1:
        print(f"tie_gate_pin: {len(matches)} gates named {args.gate} with pin {args.pin}, expected one", file=sys.stderr)
        return 1
    match = matches[0]
    if ");" in match.group(1):
        print(f"tie_gate_pin: no pin {args.pin} inside the instance {args.gate}", file=sys.stderr)
        return 1
    Path(args.out).write_text(text[:match.start()] + match.group(1) + f".{args.pin}({args.value})" + text[match.end():])
    print(f"tie_gate_pin: {args.gate} has {args.pin} tied to {args.value} in place of {match.group(2)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
