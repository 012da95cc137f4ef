#!/usr/bin/env python3
"""Copy the register-file model without the write port's collision stamp."""
import sys
from pathlib import Path

STAMP = (
    "      if (read_seen && read_time == $realtime && read_word == waddr_in) begin\n"
    "        collision_time = $realtime;\n"
    "        collision_seen = 1'b1;\n"
    "      end\n"
)


def main():
    if len(sys.argv) != 3:
        print("usage: drop_collision_stamp.py MODEL OUT", file=sys.stderr)
        return 1
    text = Path(sys.argv[1]).read_text()
    if text.count(STAMP) != 1:
        print(f"drop_collision_stamp: the write port's stamp was found {text.count(STAMP)} times, not once",
              file=sys.stderr)
        return 1
    Path(sys.argv[2]).write_text(text.replace(STAMP, ""))
    print("drop_collision_stamp: the write port stamps no collision in the copy")
    return 0


if __name__ == "__main__":
    sys.exit(main())
