#!/usr/bin/env python3
"""Writes the design description of the patched copy for the ECO's sign-off."""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--source", required=True, help="folder of the patched copy")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    # The patched copy holds rtl/, tb/ and model/ under the same names
    def moved(path):
        if path.split("/")[0] not in ("rtl", "tb", "model"):
            sys.exit(f"make_design: {path} is not in the patched copy")
        return f"{args.source}/{path}"

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"])

    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
