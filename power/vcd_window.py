#!/usr/bin/env python3
"""Cut a window out of a VCD file, as a VCD that starts at time 0.

Every signal starts the window with the value it had at the window's start,
so only changes inside the window count as transitions.
"""
import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vcd")
    parser.add_argument("begin", type=int, help="start, in the file's time steps")
    parser.add_argument("end", type=int, help="end, in the file's time steps")
    parser.add_argument("out")
    args = parser.parse_args()
    if args.end <= args.begin:
        print(f"vcd_window: end {args.end} is not after begin {args.begin}", file=sys.stderr)
        return 1

    values = {}
    started = False
    last_time = None
    with open(args.vcd, "rb") as source, open(args.out, "wb") as out:
        # Header
        for line in source:
            out.write(line)
            if line.startswith(b"$enddefinitions"):
                break
        else:
            print(f"vcd_window: {args.vcd} has no $enddefinitions", file=sys.stderr)
            return 1

        # Changes
        for line in source:
            first = line[:1]
            if first == b"#":
                time = int(line[1:])
                last_time = time
                if time >= args.end:
                    break
                if time > args.begin:
                    if not started:
                        out.write(b"#0\n$dumpvars\n")
                        out.writelines(values.values())
                        out.write(b"$end\n")
                        started = True
                    out.write(b"#%d\n" % (time - args.begin))
                continue
            if first in b"01xzXZ" and first:
                code = line[1:].strip()
            elif first in b"bBrR" and first:
                code = line.split()[-1]
            else:
                continue
            if started:
                out.write(line)
            else:
                values[code] = line

        if last_time is None or last_time < args.end:
            print(f"vcd_window: {args.vcd} ends at {last_time}, before {args.end}", file=sys.stderr)
            return 1
        if not started:
            out.write(b"#0\n$dumpvars\n")
            out.writelines(values.values())
            out.write(b"$end\n")
        out.write(b"#%d\n" % (args.end - args.begin))
    return 0


if __name__ == "__main__":
    sys.exit(main())
