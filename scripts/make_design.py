#!/usr/bin/env python3
"""Writes the design description of a patched copy for its sign-off.

Release 1.1 (the ECO) takes the release's clocks; release 1.2, the
1,100 MHz grade, gives the core clock's period with --clock core_clk=0.909.
"""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--source", required=True, help="folder of the patched copy")
    parser.add_argument("--output", required=True)
    parser.add_argument("--clock", action="append", default=[], metavar="PORT=NS",
                        help="a clock's period and target in ns")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    # The patched copy holds rtl/, tb/ and model/ under the same names
    def moved(path):
        if path.split("/")[0] not in ("rtl", "tb", "model"):
            sys.exit(f"make_design: {path} is not in the patched copy")
        return f"{args.source}/{path}"

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"])

    for setting in args.clock:
        port, _, period = setting.partition("=")
        clocks = [clock for clock in design["clocks"] if clock["port"] == port]
        if len(clocks) != 1 or not period:
            sys.exit(f"make_design: --clock {setting} names no clock of {args.design}")
        clocks[0]["period_ns"] = clocks[0]["target_ns"] = float(period)

    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
