#!/usr/bin/env python3
"""Copy the status merge with one fault of its reply order put in."""
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from rtl_copy import copy_with_change  # noqa: E402

# name: (original text, faulty text, what the copy does)
FAULTS = {
    "no_priority": (
        "    if (reply_offered) begin\n      found = 1'b1;\n      winner_index = SOURCE_BITS'(REPLY_SOURCE);\n    end\n",
        "",
        "an offered reply waits for its turn in the output round robin",
    ),
    "queue_not_reset": (
        "    if (older_pop)\n      queue_ahead_next = queue_count_next[int'(reply_bank_q) / GROUP_BANKS];\n    else if",
        "    if",
        "a pop of an older record leaves the queue count as it was",
    ),
}


def main():
    if len(sys.argv) < 4 or sys.argv[1] not in FAULTS:
        print(f"usage: status_mutant.py {{{','.join(FAULTS)}}} OUT_DIR RTL_FILE...", file=sys.stderr)
        return 1
    original, faulty, does = FAULTS[sys.argv[1]]
    return copy_with_change("status_mutant", original, faulty, f"the text for {sys.argv[1]}", f"in the copy {does}",
                            [sys.argv[0]] + sys.argv[2:])


if __name__ == "__main__":
    sys.exit(main())
