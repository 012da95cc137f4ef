#!/usr/bin/env python3
"""Copy the RTL with a full candidate slot kept across a core reset.

A bank whose request slot holds a VOQ when a core reset comes keeps that
candidate and requests it once the block is out of reset, although the reset
has rewritten the VOQ's word and cleared its eligible bit: a request for a VOQ
that is not eligible. A slot that is unknown, as from the four-state start,
is still reset, so the copy comes out of its first reset clean.
"""
import sys
from pathlib import Path

ORIGINAL = "    always_ff @(posedge clk) begin\n      if (reset_q) begin\n        word_q <= '0;\n"
MUTANT = "    always_ff @(posedge clk) begin\n      if (reset_q && slot_q !== 1'b1) begin\n        word_q <= '0;\n"


def main():
    if len(sys.argv) < 3:
        print("usage: keep_slot.py OUT_DIR RTL_FILE...", file=sys.stderr)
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
        print(f"keep_slot: the candidate slot's reset was found {changed} times, not once", file=sys.stderr)
        return 1
    print("keep_slot: a full candidate slot survives a core reset in the copy")
    return 0


if __name__ == "__main__":
    sys.exit(main())
