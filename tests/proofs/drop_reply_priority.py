#!/usr/bin/env python3
"""Copy the mended status merge with the offered reply's priority taken off the output round robin."""
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from rtl_copy import copy_with_change  # noqa: E402

ORIGINAL = """    if (reply_offered) begin
      found = 1'b1;
      winner_index = SOURCE_BITS'(REPLY_SOURCE);
    end
"""
BROKEN = ""


def main():
    # copy_with_change only asks whether the text is there, so a second copy
    # of it in the file is refused here.
    for name in sys.argv[2:]:
        found = Path(name).read_text().count(ORIGINAL)
        if found > 1:
            print(f"drop_reply_priority: the reply's winner override was found {found} times in {name}, not once",
                  file=sys.stderr)
            return 1
    return copy_with_change("drop_reply_priority", ORIGINAL, BROKEN, "the reply's winner override",
                            "an offered reply now waits its turn at the output round robin in the copy")


if __name__ == "__main__":
    sys.exit(main())
