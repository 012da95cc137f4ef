#!/usr/bin/env python3
"""Leakage of the spare cells at SS, TT and FF, each cell in its tied state, from the Liberty."""
import argparse
import glob
import gzip
import os
import re
import sys

from defread import ParseError, platform_dir, read_settings

CORNERS = ("SS", "TT", "FF")
LEVELS = {"tielo": 0, "tiehi": 1}
# A spare flop holds Q low once clocked: D tied low and SE low in operation.
# CLK and SI change, so the leakage is the mean over their states.
FLOP_STATE = {"D": 0, "SE": 0, "QN": 1}


def read_cells(lib_dir, vt, corner, names):
    vt_name = {"R": "RVT", "L": "LVT", "SL": "SLVT"}[vt]
    paths = [path for path in glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_*_{vt_name}_{corner}_nldm_*.lib*"))
             if not path.endswith("_250407.lib.gz")]
    if not paths:
        raise ParseError(f"no {vt_name} Liberty at {corner} in {lib_dir}")
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for name in names:
            match = re.search(r'\n\s*cell \(%s\) \{(.*?)\n\s*cell \(' % re.escape(name), text + "\n cell (", re.S)
            if not match:
                continue
            body = match.group(1)
            entries = []
            for value, when in re.findall(
                    r'leakage_power \(\) \{\s*value : ([-\d.eE+]+);\s*(?:when : "([^"]*)";)?\s*related_pg_pin : \w+;', body):
                entries.append((float(value), when))
            if not entries:
                raise ParseError(f"{name}: no leakage in {path}")
            cells[name] = entries
    missing = [name for name in names if name not in cells]
    if missing:
        raise ParseError(f"not in the {corner} Liberty: {', '.join(missing)}")
    return cells


def literals(when):
    """A product term such as (A * !B * Y) as {pin: value}."""
    text = when.strip()
    if text.startswith("(") and text.endswith(")"):
        text = text[1:-1]
    if re.search(r'[+|&^()]', text):
        raise ParseError(f"leakage condition is not a product term: {when}")
    result = {}
    for word in text.split("*"):
        word = word.strip()
        result[word.lstrip("!")] = 0 if word.startswith("!") else 1
    return result


def state_leakage(entries, state):
    """Mean of the conditional entries that agree with state, summed over the supply pins."""
    by_condition = {}
    for value, when in entries:
        if when:
            by_condition[when] = by_condition.get(when, 0.0) + value
    if not by_condition:
        return sum(value for value, when in entries if not when)
    matching = [value for when, value in by_condition.items()
                if all(state.get(pin, level) == level for pin, level in literals(when).items())]
    if not matching:
        raise ParseError(f"no leakage condition agrees with {state}")
    return sum(matching) / len(matching)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="def_file", help="count the clusters in this DEF")
    parser.add_argument("--clusters", type=int, help="number of clusters, without a DEF")
    args = parser.parse_args()
    try:
        settings = read_settings(args.settings)
        mix = settings["spare_mix"].split()
        ties = settings["spare_ties"].split()
        vt = settings["spare_vt"]
        if len(mix) % 4 or len(ties) % 2:
            raise ParseError("spare_mix or spare_ties is not a list of whole entries")
        if args.def_file:
            if not os.path.exists(args.def_file):
                raise ParseError(f"missing file {args.def_file}")
            clusters = set()
            with open(args.def_file) as handle:
                for line in handle:
                    match = re.match(r'\s*- spare_(\d+)_\S+ \S+ \+', line)
                    if match:
                        clusters.add(match.group(1))
            count = len(clusters)
            source = f"{count} clusters in {args.def_file}"
        elif args.clusters:
            count = args.clusters
            source = f"{count} clusters given"
        else:
            raise ParseError("give --def or --clusters")

        rows = []
        for tie, master in zip(ties[0::2], ties[1::2]):
            rows.append((tie, master, 1, {}))
        for function, master, number, tie in zip(mix[0::4], mix[1::4], mix[2::4], mix[3::4]):
            if tie not in LEVELS:
                raise ParseError(f"{function}: tie {tie} is not tielo or tiehi")
            rows.append((function, master, int(number), LEVELS[tie]))
        names = [f"{master}_ASAP7_75t_{vt}" for _, master, _, _ in rows]
        lib_dir = os.path.join(platform_dir(settings), "lib", "NLDM")

        figures = {}
        for corner in CORNERS:
            cells = read_cells(lib_dir, vt, corner, names)
            for (function, master, number, level), name in zip(rows, names):
                if isinstance(level, dict):
                    state = {}
                elif function == "flop":
                    state = FLOP_STATE
                else:
                    state = {"level": level}
                entries = cells[name]
                if "level" in state:
                    inputs = {pin for value, when in entries if when for pin in literals(when)}
                    state = {pin: level for pin in inputs if pin not in ("Y", "H", "L")}
                figures[(function, corner)] = number * state_leakage(entries, state)
    except (ParseError, KeyError, ValueError) as error:
        print(f"FAIL  spare leakage: {error}")
        return 1

    print(f"spare leakage, pW per cluster, each cell in its tied state ({source})")
    print(f"{'function':10} {'master':18} {'count':>5} " + " ".join(f"{corner:>9}" for corner in CORNERS))
    for function, master, number, _ in rows:
        print(f"{function:10} {master:18} {number:5d} "
              + " ".join(f"{figures[(function, corner)]:9.1f}" for corner in CORNERS))
    totals = {corner: sum(figures[(function, corner)] for function, _, _, _ in rows) for corner in CORNERS}
    cells_per_cluster = sum(number for _, _, number, _ in rows)
    print(f"{'cluster':10} {'':18} {cells_per_cluster:5d} " + " ".join(f"{totals[corner]:9.1f}" for corner in CORNERS))
    print(f"{'all':10} {'':18} {cells_per_cluster * count:5d} "
          + " ".join(f"{totals[corner] * count / 1000:7.2f}nW" for corner in CORNERS))
    return 0


if __name__ == "__main__":
    sys.exit(main())
