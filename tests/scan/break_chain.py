#!/usr/bin/env python3
"""Copy a netlist with one scan flop taken out of its chain.

The flop's successor gets the flop's own scan input, so that chain becomes one
flop shorter and changes polarity, while every other chain stays whole.
"""
import argparse
import re
import sys
from pathlib import Path

SCAN_FLOP = re.compile(r"^\s*SDFH\w+\s+(\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--index", type=int, default=5000, help="which linked pair, in file order")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    flops = []
    for match in SCAN_FLOP.finditer(text):
        pins = dict(PIN.findall(match.group(2)))
        flops.append((match, pins))
    by_output = {pins["QN"].strip(): (match, pins) for match, pins in flops if "QN" in pins}

    # Pairs where one flop's QN feeds the next flop's SI with no buffer between
    pairs = []
    for match, pins in flops:
        source = by_output.get(pins.get("SI", "").strip())
        if source:
            pairs.append((source, (match, pins)))
    if len(pairs) <= args.index:
        print(f"break_chain: only {len(pairs)} directly linked pairs", file=sys.stderr)
        return 1

    (skipped, skipped_pins), (successor, successor_pins) = pairs[args.index]
    old_si = successor_pins["SI"]
    new_si = skipped_pins["SI"]
    start, end = successor.span(2)
    pin_text = text[start:end].replace(f".SI({old_si})", f".SI({new_si})", 1)
    Path(args.out).write_text(text[:start] + pin_text + text[end:])
    print(f"break_chain: {successor.group(1)} now takes {new_si.strip()}, "
          f"so {skipped.group(1)} leaves its chain")
    return 0


if __name__ == "__main__":
    sys.exit(main())
