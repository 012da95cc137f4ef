#!/usr/bin/env python3
"""Largest change of each kind of figure between two timing models of the block."""
import argparse
import bisect
import itertools
import math
import re
import sys

GROUP = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')
VALUES = re.compile(r'^\s*values\s*\((.*)\)\s*;')
INDEX = re.compile(r'^\s*(index_[123])\s*\((.*)\)\s*;')
SIMPLE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
NUMBER_ATTRIBUTES = {"area", "capacitance", "max_capacitance", "max_transition", "value"}
AXES = (1, 2, 3)


class Model:
    """Figures of one model, with the template and own index points of each table."""

    def __init__(self, path):
        self.path = path
        self.found = {}
        self.tables = {}
        self.templates = {}
        try:
            text = open(path).read()
        except OSError as error:
            sys.exit(f"FAIL  cannot read {path}: {error}")
        self.read(re.sub(r'\\\n', '', text).splitlines())
        if not self.found:
            sys.exit(f"FAIL  {path}: no figures read")

    def numbers(self, text, line):
        try:
            return [float(word) for word in re.split(r'[",\s]+', text) if word]
        except ValueError:
            sys.exit(f"FAIL  {self.path}: cannot parse {line.strip()}")

    def read(self, lines):
        # Each open group holds its name, its argument and the settings read inside it
        stack = []
        pin = ""
        timing = 0
        related = ""
        kind = ""
        for line in lines:
            group = GROUP.match(line)
            if group:
                name, argument = group.group(1), group.group(2).strip().strip('"')
                stack.append((name, argument, {}))
                if name == "pin":
                    pin, timing = argument, 0
                    related, kind = "", ""
                elif name == "timing":
                    timing += 1
                    related, kind = "", ""
                elif name == "lu_table_template":
                    self.templates[argument] = stack[-1][2]
                continue
            if line.strip().startswith("}"):
                if stack:
                    stack.pop()
                continue
            values = VALUES.match(line)
            if values and stack:
                name, argument, settings = stack[-1]
                key = (pin, timing, related, kind, name)
                self.found[key] = self.numbers(values.group(1), line)
                self.tables[key] = (argument, settings)
                continue
            index = INDEX.match(line)
            if index and stack:
                stack[-1][2][index.group(1)] = self.numbers(index.group(2), line)
                continue
            simple = SIMPLE.match(line)
            if simple:
                key, value = simple.groups()
                if key == "related_pin":
                    related = value
                elif key == "timing_type":
                    kind = value
                elif key.startswith("variable_") and stack:
                    stack[-1][2][key] = value
                elif key in NUMBER_ATTRIBUTES:
                    try:
                        self.found[(pin, timing, related, kind, key)] = [float(value)]
                    except ValueError:
                        sys.exit(f"FAIL  {self.path}: cannot parse {line.strip()}")

    def axes(self, key):
        """Variables and index points of a table: its own index lines override the template's."""
        if key not in self.tables:
            raise LookupError(f"no table in {self.path}")
        template, own = self.tables[key]
        if template == "scalar":
            return (), ()
        if template not in self.templates:
            raise LookupError(f"template {template} is not defined in {self.path}")
        settings = self.templates[template]
        variables, points = [], []
        for axis in AXES:
            variable = settings.get(f"variable_{axis}")
            index = own.get(f"index_{axis}", settings.get(f"index_{axis}"))
            if variable is None and index is None:
                break
            if variable is None or not index:
                missing = "variable" if variable is None else "index"
                raise LookupError(f"no {missing}_{axis} in template {template} of {self.path}")
            if any(later <= earlier for earlier, later in zip(index, index[1:])):
                raise LookupError(f"index_{axis} does not rise in {self.path}")
            variables.append(variable)
            points.append(index)
        if math.prod(len(index) for index in points) != len(self.found[key]):
            raise LookupError(f"{len(self.found[key])} values do not fit the index points in {self.path}")
        return tuple(variables), tuple(points)


def evaluate(points, values, at):
    """Linear, bilinear or trilinear interpolation of a table at a point inside its range."""
    corners = [(0, 1.0)]
    for index, coordinate in zip(points, at):
        if len(index) == 1:
            segment = [(0, 1.0)]
        else:
            low = min(bisect.bisect_right(index, coordinate), len(index) - 1) - 1
            fraction = (coordinate - index[low]) / (index[low + 1] - index[low])
            segment = [(low, 1.0 - fraction), (low + 1, fraction)]
        corners = [(offset * len(index) + step, weight * share)
                   for offset, weight in corners for step, share in segment]
    return sum(values[offset] * weight for offset, weight in corners)


def changes(points, values, other_points, other_values):
    """Changes at the reference's index points and the number of them outside the other table.

    A point outside the other table's range is clamped to its edge, never
    extrapolated, and both tables are read at the clamped point, so the change is
    still one between the two models at the same slew and load. The index ranges of
    two layouts mostly differ by less than 5 fF or 5 ps at the ends, and refusing
    those points would drop the first load column or last slew row of many tables.
    """
    for index, other in zip(points, other_points):
        if other[-1] < index[0] or other[0] > index[-1]:
            raise LookupError(f"index ranges {index[0]:g} to {index[-1]:g} and {other[0]:g} to {other[-1]:g} do not overlap")
    found = []
    outside = 0
    for at in itertools.product(*points):
        clamped = tuple(min(max(coordinate, other[0]), other[-1]) for coordinate, other in zip(at, other_points))
        outside += clamped != at
        found.append(abs(evaluate(points, values, clamped) - evaluate(other_points, other_values, clamped)))
    return found, outside


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="the reference model, whose index points are kept")
    parser.add_argument("after")
    args = parser.parse_args()
    before, after = Model(args.before), Model(args.after)
    if set(before.found) != set(after.found):
        missing = sorted(set(before.found) ^ set(after.found))[:3]
        print(f"FAIL  the models differ in their arcs or pins, first: {missing}")
        return 1

    # Tables on other index points are read at the reference's points
    largest = {}
    interpolated = 0
    points_outside = 0
    for key, old in before.found.items():
        new = after.found[key]
        found = [abs(a - b) for a, b in zip(old, new)]
        how = ""
        if key in before.tables or key in after.tables:
            try:
                variables, points = before.axes(key)
                other_variables, other_points = after.axes(key)
                if variables != other_variables:
                    raise LookupError(f"variables differ: {variables} before, {other_variables} after")
                if points != other_points:
                    found, outside = changes(points, old, other_points, new)
                    points_outside += outside
                    interpolated += 1
                    how = " (interpolated)"
            except LookupError as error:
                print(f"FAIL  table at {key}: {error}")
                return 1
        change = max(found)
        kind = (key[4], key[3])
        if change > largest.get(kind, (-1.0,))[0]:
            largest[kind] = (change, key, how)

    print(f"same pins and arcs: {len(before.found)} tables and figures compared")
    if interpolated:
        print(f"{interpolated} tables on other index points compared by interpolation, "
              f"{points_outside} reference points outside the other table clamped to its edge")
    for (table, kind), (change, key, how) in sorted(largest.items()):
        pin, _, related, _, _ = key
        where = (pin or "the cell") + (f" from {related}" if related else "")
        print(f"{table:16s} {kind or '-':22s} largest change {change:.4g} at {where}{how}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
