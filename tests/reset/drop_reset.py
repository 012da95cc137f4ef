#!/usr/bin/env python3
"""Copy the RTL with the reset taken off the stat_valid register."""
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from rtl_copy import copy_with_change  # noqa: E402

ORIGINAL = "    if (reset_q)\n      stat_valid <= 1'b0;\n    else if (take)\n"
MUTANT = "    if (take)\n"


def main():
    return copy_with_change("drop_reset", ORIGINAL, MUTANT, "the stat_valid reset", "stat_valid has no reset in the copy")


if __name__ == "__main__":
    sys.exit(main())
