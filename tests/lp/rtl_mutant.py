#!/usr/bin/env python3
"""Copy a release's patched RTL (1.3 or 1.4) with one known fault put in."""
import sys
from pathlib import Path

# name: (file, original text, faulty text, what the copy lacks)
MUTANTS = {
    "enable_reset": (
        "vqm_bank.sv",
        "      a_valid <= 1'b0;\n      a_read_enable <= '0;\n",
        "      a_valid <= 1'b0;\n",
        "the reset of a_read_enable",
    ),
    "no_h2": (
        "vqm_bank.sv",
        "  assign match_h2 = h1_valid && (h1_index == r_index);\n",
        "  assign match_h2 = 1'b0;\n",
        "the forward from H2",
    ),
    "pause_reset": (
        "vqm_config.sv",
        "    if (reset_q)\n      pause_q <= 1'b0;\n    else if (reply_valid_q",
        "    if (reply_valid_q",
        "the reset of pause_q",
    ),
}


def main():
    if len(sys.argv) < 4 or sys.argv[1] not in MUTANTS:
        print(f"usage: rtl_mutant.py {{{','.join(MUTANTS)}}} OUT_DIR RTL_FILE...", file=sys.stderr)
        return 1
    target, original, faulty, lacks = MUTANTS[sys.argv[1]]
    out = Path(sys.argv[2])
    out.mkdir(parents=True, exist_ok=True)
    changed = 0
    for name in sys.argv[3:]:
        text = Path(name).read_text()
        if Path(name).name == target:
            changed = text.count(original)
            text = text.replace(original, faulty)
        (out / Path(name).name).write_text(text)
    if changed != 1:
        print(f"rtl_mutant: the text to change was found {changed} times in {target}, not once", file=sys.stderr)
        return 1
    print(f"rtl_mutant: the copy in {out} lacks {lacks}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
