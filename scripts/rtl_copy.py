"""Copy RTL files into a folder with one text change made exactly once."""
import sys
from pathlib import Path


def copy_with_change(tool, original, mutant, missing, done, argv=None):
    argv = sys.argv if argv is None else argv
    if len(argv) < 3:
        print(f"usage: {tool}.py OUT_DIR RTL_FILE...", file=sys.stderr)
        return 1
    out = Path(argv[1])
    out.mkdir(parents=True, exist_ok=True)
    changed = 0
    for name in argv[2:]:
        text = Path(name).read_text()
        if original in text:
            text = text.replace(original, mutant, 1)
            changed += 1
        (out / Path(name).name).write_text(text)
    if changed != 1:
        print(f"{tool}: {missing} was found {changed} times, not once", file=sys.stderr)
        return 1
    print(f"{tool}: {done}")
    return 0
