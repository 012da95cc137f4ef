#!/usr/bin/env python3
"""Copy release 1.4's RTL with one fault of the request pause put in.

late_resume writes the pause bit when the reply has left stat_ instead of
when the status unit takes it, so a resume lets the held request go after
edge 0 of its reply. reply_kept and bit_kept let a core reset keep a pause
reply that waits in the status unit, or a set pause bit. A bit that is
unknown, as from the four-state start, is still reset in both.
"""
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from rtl_copy import copy_with_change  # noqa: E402

# name: (original text, faulty text, what the copy does)
FAULTS = {
    "late_resume": (
        "    else if (reply_valid_q && op_q == vqm_pkg::OP_REQUEST_PAUSE)\n      pause_q <= data_q[0];\n",
        "    else if (reply_sent && op_q == vqm_pkg::OP_REQUEST_PAUSE)\n      pause_q <= data_q[0];\n",
        "the pause bit is written when the reply has left",
    ),
    "reply_kept": (
        "    if (reset_q)\n      reply_valid_q <= 1'b0;\n    else if (reply_load)\n",
        "    if (reset_q)\n      reply_valid_q <= reply_valid_q === 1'b1;\n    else if (reply_load)\n",
        "a waiting reply survives a core reset",
    ),
    "bit_kept": (
        "    if (reset_q)\n      pause_q <= 1'b0;\n",
        "    if (reset_q)\n      pause_q <= pause_q === 1'b1;\n",
        "a set pause bit survives a core reset",
    ),
}


def main():
    if len(sys.argv) < 4 or sys.argv[1] not in FAULTS:
        print(f"usage: pause_faults.py {{{','.join(FAULTS)}}} OUT_DIR RTL_FILE...", file=sys.stderr)
        return 1
    original, faulty, does = FAULTS[sys.argv[1]]
    return copy_with_change("pause_faults", original, faulty, f"the text for {sys.argv[1]}", f"in the copy {does}",
                            [sys.argv[0]] + sys.argv[2:])


if __name__ == "__main__":
    sys.exit(main())
