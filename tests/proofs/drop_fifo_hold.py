#!/usr/bin/env python3
"""Copy the RTL with the fabric hold taken off the reset of the core FIFO halves."""
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from rtl_copy import copy_with_change  # noqa: E402

ORIGINAL = "assign core_fifo_rst = core_rst || fab_held_at_core;"
BROKEN = "assign core_fifo_rst = core_rst;"


def main():
    return copy_with_change("drop_fifo_hold", ORIGINAL, BROKEN, "the core FIFO reset", "the fabric hold no longer resets the core FIFO halves in the copy")


if __name__ == "__main__":
    sys.exit(main())
