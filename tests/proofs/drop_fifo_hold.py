#!/usr/bin/env python3
"""Copy the RTL with the fabric hold taken off the reset of the core FIFO halves."""
import sys
from pathlib import Path

ORIGINAL = "assign core_fifo_rst = core_rst || fab_held_at_core;"
BROKEN = "assign core_fifo_rst = core_rst;"


def main():
    if len(sys.argv) < 3:
        print("usage: drop_fifo_hold.py OUT_DIR RTL_FILE...", file=sys.stderr)
        return 1
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    changed = 0
    for name in sys.argv[2:]:
        text = Path(name).read_text()
        if ORIGINAL in text:
            text = text.replace(ORIGINAL, BROKEN, 1)
            changed += 1
        (out / Path(name).name).write_text(text)
    if changed != 1:
        print(f"drop_fifo_hold: the core FIFO reset was found {changed} times, not once", file=sys.stderr)
        return 1
    print("drop_fifo_hold: the fabric hold no longer resets the core FIFO halves in the copy")
    return 0


if __name__ == "__main__":
    sys.exit(main())
