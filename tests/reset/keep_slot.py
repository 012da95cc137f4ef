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

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from rtl_copy import copy_with_change  # noqa: E402

ORIGINAL = "    always_ff @(posedge clk) begin\n      if (reset_q) begin\n        word_q <= '0;\n"
MUTANT = "    always_ff @(posedge clk) begin\n      if (reset_q && slot_q !== 1'b1) begin\n        word_q <= '0;\n"


def main():
    return copy_with_change("keep_slot", ORIGINAL, MUTANT, "the candidate slot's reset", "a full candidate slot survives a core reset in the copy")


if __name__ == "__main__":
    sys.exit(main())
