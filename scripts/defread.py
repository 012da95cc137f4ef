"""Small readers for the DEF, LEF and Tcl settings files of the layout flow."""

import gzip
import os
import re


class ParseError(Exception):
    pass


SETTING_WORD = r'(?:\{(?:[^{}]|\{[^{}]*\})*\}|"[^"]*"|[^\s\[\]]+)'


def read_settings(path):
    """The layout settings for the layout that VQM_LAYOUT names.

    Without VQM_LAYOUT, VQM_GRADE 1100 names the grade's layout and anything
    else the release's. A setting written [layout RELEASE G1100 LP SPARES RECT]
    takes the layout's value.
    """
    grade = os.environ.get("VQM_GRADE", "900")
    if grade not in ("900", "1100"):
        raise ParseError(f"VQM_GRADE is {grade}, not 900 or 1100")
    layout = os.environ.get("VQM_LAYOUT", "g1100" if grade == "1100" else "release")
    layouts = ("release", "g1100", "lp", "spares", "rect")
    if layout not in layouts:
        raise ParseError(f"VQM_LAYOUT is {layout}, not release, g1100, lp, spares or rect")
    settings = {}
    text = open(path).read()
    pattern = (r'^set\s+(\w+)\s+(\[layout\s+(' + SETTING_WORD + r')\s+(' + SETTING_WORD + r')\s+('
               + SETTING_WORD + r')\s+(' + SETTING_WORD + r')\s+(' + SETTING_WORD + r')\]|' + SETTING_WORD + r')')
    for match in re.finditer(pattern, text, re.M):
        value = match.group(2)
        if value.startswith("[layout"):
            value = match.group(3 + layouts.index(layout))
        if value[0] in '{"':
            value = value[1:-1]
        settings[match.group(1)] = value.strip()
    if not settings:
        raise ParseError(f"no settings in {path}")
    return settings


def platform_dir(settings):
    home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    return os.path.join(home, "platforms", "asap7")


def read_lef_cells(paths):
    """Cell sizes and pin directions by master name."""
    cells = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                cells[name] = {"size": None, "pins": {}, "class": None}
            elif name and words[0] == "CLASS" and pin is None and cells[name]["class"] is None:
                cells[name]["class"] = " ".join(w for w in words[1:] if w != ";")
            elif name and words[0] == "SIZE":
                cells[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
                cells[name]["pins"][pin] = {"direction": None, "use": "SIGNAL"}
            elif name and pin and words[0] == "DIRECTION":
                cells[name]["pins"][pin]["direction"] = words[1]
            elif name and pin and words[0] == "USE":
                cells[name]["pins"][pin]["use"] = words[1]
            elif name and words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return cells


def _statements(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    return text


class Def:
    def __init__(self, path):
        if not os.path.exists(path):
            raise ParseError(f"missing file {path}")
        text = _statements(path)
        self.path = path
        self.units = self._units(text)
        self.die = self._die(text)
        self.tracks = self._tracks(text)
        self.components = self._components(text)
        self.pins = self._pins(text)
        self.blockages = self._blockages(text)
        self.nets, self.routes = self._nets(text, "NETS")
        self.special_routes = self._nets(text, "SPECIALNETS")[1]

    def _section(self, text, name, required=True):
        match = re.search(r'^%s\s+(\d+)\s*;(.*?)^END %s' % (name, name), text, re.M | re.S)
        if not match:
            if required:
                raise ParseError(f"no {name} section in {self.path}")
            return 0, ""
        return int(match.group(1)), match.group(2)

    def _units(self, text):
        match = re.search(r'UNITS DISTANCE MICRONS (\d+)', text)
        if not match:
            raise ParseError(f"no UNITS in {self.path}")
        return int(match.group(1))

    def _die(self, text):
        match = re.search(r'^DIEAREA(.*?);', text, re.M | re.S)
        if not match:
            raise ParseError(f"no DIEAREA in {self.path}")
        points = [(int(x) / self.units, int(y) / self.units)
                  for x, y in re.findall(r'\(\s*(-?\d+)\s+(-?\d+)\s*\)', match.group(1))]
        if len(points) == 2:
            (x0, y0), (x1, y1) = points
            points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
        return points

    def _tracks(self, text):
        tracks = []
        for axis, start, count, step, layer in re.findall(
                r'^TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(\S+)', text, re.M):
            tracks.append((layer, axis, int(start) / self.units, int(count), int(step) / self.units))
        return tracks

    def _components(self, text):
        count, body = self._section(text, "COMPONENTS")
        components = {}
        for entry in body.split(";"):
            words = entry.split()
            if len(words) < 3 or words[0] != "-":
                continue
            name, master = words[1], words[2]
            place = re.search(r'\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)', entry)
            if place:
                components[name] = (master, int(place.group(2)) / self.units,
                                    int(place.group(3)) / self.units, place.group(4), place.group(1))
            else:
                components[name] = (master, None, None, None, "UNPLACED")
        if len(components) != count:
            raise ParseError(f"COMPONENTS says {count}, read {len(components)}")
        return components

    def _pins(self, text):
        count, body = self._section(text, "PINS")
        pins = {}
        for entry in body.split(";\n"):
            match = re.search(r'-\s+(\S+)\s+\+\s+NET', entry)
            if not match:
                continue
            layer = re.search(r'LAYER\s+(\S+)', entry)
            place = re.search(r'\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', entry)
            pins[match.group(1)] = (layer.group(1) if layer else None,
                                    int(place.group(1)) / self.units if place else None,
                                    int(place.group(2)) / self.units if place else None)
        if len(pins) != count:
            raise ParseError(f"PINS says {count}, read {len(pins)}")
        return pins

    def _blockages(self, text):
        count, body = self._section(text, "BLOCKAGES", required=False)
        blockages = []
        for entry in body.split(";"):
            rect = re.search(r'RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', entry)
            if not rect:
                continue
            layer = re.search(r'LAYER\s+(\S+)', entry)
            box = tuple(int(v) / self.units for v in rect.groups())
            blockages.append((layer.group(1) if layer else "PLACEMENT", box))
        if len(blockages) != count:
            raise ParseError(f"BLOCKAGES says {count}, read {len(blockages)}")
        return blockages

    def _nets(self, text, section):
        count, body = self._section(text, section, required=(section == "NETS"))
        nets = {}
        routes = []
        read = 0
        for entry in re.split(r';\s*\n', body):
            entry = entry.strip()
            if not entry.startswith("-"):
                continue
            read += 1
            name = entry.split()[1]
            head = re.split(r'\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD|SHAPE|USE|SOURCE)', entry, maxsplit=1)[0]
            nets[name] = re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head)
            for layer, width, rest in re.findall(
                    r'(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)\s+(\d*)\s*((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\)\s*\S*\s*)+)', entry):
                points = re.findall(r'\(\s*([-\d*]+)\s+([-\d*]+)', rest)
                routes.append((name, layer, width, points))
        if read != count:
            raise ParseError(f"{section} says {count}, read {read}")
        return nets, routes
