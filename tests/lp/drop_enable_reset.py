#!/usr/bin/env python3
"""Copy the RTL with the reset taken off the banks' a_read_enable register."""
import sys
from pathlib import Path

ORIGINAL = "      a_valid <= 1'b0;\n      a_read_enable <= '0;\n"
MUTANT = "      a_valid <= 1'b0;\n"


def main():
    if len(sys.argv) < 3:
        print("usage: drop_enable_reset.py OUT_DIR RTL_FILE...", file=sys.stderr)
        return 1
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    changed = 0
    for name in sys.argv[2:]:
        text = Path(name).read_text()
        if ORIGINAL in text:
            text = text.replace(ORIGINAL, MUTANT, 1)
            changed += 1
        (out / Path(name).name).write_text(text)
    if changed != 1:
        print(f"drop_enable_reset: the a_read_enable reset was found {changed} times, not once", file=sys.stderr)
        return 1
    print("drop_enable_reset: a_read_enable has no reset in the copy")
    return 0


if __name__ == "__main__":
    sys.exit(main())
