#!/usr/bin/env python3
"""Write a Liberty library holding only the named cells of the given files."""

import argparse
import gzip
import re
import sys


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def cell_blocks(text):
    """Each cell group of a library as (name, text)."""
    for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
        depth = 0
        for index in range(match.end() - 1, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    yield match.group(1), text[match.start():index + 1]
                    break


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cells", required=True, help="cell names, separated by spaces")
    parser.add_argument("--name", default="subset")
    parser.add_argument("--output", required=True)
    parser.add_argument("libraries", nargs="+")
    args = parser.parse_args()

    wanted = args.cells.split()
    found = {}
    header = None
    for path in args.libraries:
        text = read(path)
        if header is None:
            first = re.search(r"\n\s*cell\s*\(", text)
            header = re.sub(r"library\s*\(\s*\"?[\w]+\"?\s*\)", f"library ({args.name})", text[:first.start()], count=1)
        for name, block in cell_blocks(text):
            if name in wanted and name not in found:
                found[name] = block
    missing = [name for name in wanted if name not in found]
    if missing:
        sys.exit(f"liberty_subset: cells not found: {' '.join(missing)}")
    with open(args.output, "w") as handle:
        handle.write(header)
        for name in wanted:
            handle.write(found[name])
        handle.write("\n}\n")
    print(f"liberty_subset: {len(found)} cells written to {args.output}")


if __name__ == "__main__":
    main()
