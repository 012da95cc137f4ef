#!/usr/bin/env python3
"""Copy the register-file model with its collision unknown set at the read edge itself."""
import sys
from pathlib import Path

# Nonblocking updates of the read port, made blocking in the copy
EDGE = (
    ("      read_collided <= ", "      read_collided = "),
    ("      output_time <= $realtime;\n", "      output_time = $realtime;\n"),
)


def main():
    if len(sys.argv) != 3:
        print("usage: edge_collision.py MODEL OUT", file=sys.stderr)
        return 1
    text = Path(sys.argv[1]).read_text()
    for old, new in EDGE:
        if text.count(old) != 1:
            print(f"edge_collision: '{old.strip()}' was found {text.count(old)} times, not once", file=sys.stderr)
            return 1
        text = text.replace(old, new)
    Path(sys.argv[2]).write_text(text)
    print("edge_collision: the copy marks a collision read unknown at its edge")
    return 0


if __name__ == "__main__":
    sys.exit(main())
