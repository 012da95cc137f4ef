#!/usr/bin/env python3
"""Copy the mended status merge with the reply hold taken off the bank round robin's request."""
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from rtl_copy import copy_with_change  # noqa: E402

ORIGINAL = "assign request = head_valid[g*GROUP_BANKS +: GROUP_BANKS] & ~held_q[g*GROUP_BANKS +: GROUP_BANKS];"
BROKEN = "assign request = head_valid[g*GROUP_BANKS +: GROUP_BANKS];"


def main():
    return copy_with_change("drop_reply_hold", ORIGINAL, BROKEN, "the held_q mask on the bank request", "a held bank's records can pass its reply in the copy")


if __name__ == "__main__":
    sys.exit(main())
