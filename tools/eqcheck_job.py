#!/usr/bin/env python3
"""Write the equivalence checker's job file for a reference in in/ref.v and a netlist in in/net.v."""
import argparse
import os


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--const", action="append", default=[])
    parser.add_argument("--libs", required=True)
    parser.add_argument("--ignore", action="append", default=[], help="a cell without logic, such as a tap")
    parser.add_argument("--hints")
    parser.add_argument("--budget", type=int, required=True)
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--folder", required=True, help="the job's own folder, to find the hints")
    args = parser.parse_args()

    constants = ", ".join(f"{name}: {value}" for name, value in (word.split("=") for word in args.const))
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        "liberty_files: [" + ", ".join(f"'{lib}'" for lib in args.libs.split()) + "]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: [" + ", ".join(f"'{clock}'" for clock in args.clock) + "]",
        # Two asynchronous clocks: the pulse rule cannot be kept, so glitches
        # and crossings are left to timing and the crossing check.
        "control_rule: off",
    ]
    if constants:
        lines.append("constants: {" + constants + "}")
    if args.ignore:
        lines.append("ignored_cells: [" + ", ".join(f"'{cell}'" for cell in args.ignore) + "]")
    if args.hints and os.path.isdir(os.path.join(args.folder, args.hints)):
        lines.append(f"hints: ['{args.hints}']")
    lines += [
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
        "report_json: 'report.json'",
    ]
    print("\n".join(lines))


if __name__ == "__main__":
    main()
