"""Streaming reader for a routed DEF: components, pins, nets with their wires and vias."""

import gzip
import re

from defread import ParseError

TOKEN = re.compile(r'\(|\)|[^\s()]+')
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


def _open(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def _entries(handle, end):
    """Statements of one section, each as one string, up to its END line."""
    entry = []
    for line in handle:
        stripped = line.strip()
        if stripped.startswith(end):
            if entry:
                yield " ".join(entry)
            return
        if stripped.startswith("- ") and entry:
            yield " ".join(entry)
            entry = []
        if stripped:
            entry.append(stripped)
    raise ParseError(f"no {end} line")


def orient_box(x0, y0, x1, y1, orient):
    """A box given around an origin, turned and flipped as DEF orients a via or pin."""
    if orient not in ORIENTATIONS:
        raise ParseError(f"unknown orientation {orient}")

    def turn(x, y):
        return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
                "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orient]

    (ax, ay), (bx, by) = turn(x0, y0), turn(x1, y1)
    return min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)


class Shape:
    __slots__ = ("kind", "layer", "x0", "y0", "x1", "y1", "via", "width", "orient", "ext")

    def __init__(self, kind, layer, x0, y0, x1, y1, via=None, width=None, orient="N", ext=(None, None)):
        self.kind = kind
        self.layer = layer
        self.x0, self.y0, self.x1, self.y1 = x0, y0, x1, y1
        self.via = via
        self.width = width
        self.orient = orient
        self.ext = ext


def parse_route(tokens, start, net, special=False):
    """Shapes from ROUTED ... NEW ... up to the next '+' that is not a SHAPE, or the end.

    A wire keeps the extension of each end: None for the layer's default, which
    is half the width for regular wiring. Special wiring ends at its points
    unless a point gives an extension, as the router's database reads it.
    """
    shapes = []
    i = start
    layer = None
    width = None
    last = None
    last_ext = None
    default_ext = 0 if special else None
    while i < len(tokens):
        token = tokens[i]
        if token in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
            layer = tokens[i + 1]
            i += 2
            width = None
            last = None
            if i < len(tokens) and tokens[i].isdigit():
                width = int(tokens[i])
                i += 1
            continue
        if token == ";":
            break
        if token == "+":
            if i + 1 < len(tokens) and tokens[i + 1] == "SHAPE":
                i += 3
                continue
            break
        if token in ("TAPER",):
            i += 1
            continue
        if token in ("TAPERRULE", "STYLE", "MASK"):
            i += 2
            continue
        if token == "(":
            close = tokens.index(")", i)
            values = tokens[i + 1:close]
            if len(values) not in (2, 3):
                raise ParseError(f"net {net}: bad point {' '.join(values)}")
            if last is None and "*" in values[:2]:
                raise ParseError(f"net {net}: '*' in the first point of a path")
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            ext = int(values[2]) if len(values) == 3 else default_ext
            if last is not None:
                shapes.append(Shape("wire", layer, last[0], last[1], x, y, width=width, ext=(last_ext, ext)))
            last = (x, y)
            last_ext = ext
            i = close + 1
            continue
        if token == "RECT":
            if tokens[i + 1] != "(" or tokens[i + 6] != ")" or last is None:
                raise ParseError(f"net {net}: bad RECT")
            dx0, dy0, dx1, dy1 = (int(v) for v in tokens[i + 2:i + 6])
            shapes.append(Shape("rect", layer, last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1))
            i += 7
            continue
        if token == "VIRTUAL":
            i += 5
            last = None
            continue
        if last is None:
            raise ParseError(f"net {net}: unexpected '{token}'")
        orient = tokens[i + 1] if i + 1 < len(tokens) and tokens[i + 1] in ORIENTATIONS else None
        shapes.append(Shape("via", layer, last[0], last[1], last[0], last[1], via=token, orient=orient or "N"))
        i += 2 if orient else 1
    return shapes, i


class RoutedDef:
    def __init__(self, path, sections=("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS")):
        self.path = path
        self.units = None
        self.die = []
        self.rows = []
        self.tracks = []
        self.vias = {}
        self.components = {}
        self.pins = {}
        self.pin_shapes = {}
        self.nets = {}
        self.net_use = {}
        self.net_rule = {}
        self.rules = {}
        self.wires = {}
        self.special_wires = {}
        self.counts = {}
        self.read_sections = set()
        try:
            handle = _open(path)
        except OSError as error:
            raise ParseError(f"cannot open {path}: {error}")
        with handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                head = words[0]
                if head == "UNITS" and len(words) >= 4:
                    self.units = int(words[3])
                elif head == "DIEAREA":
                    text = line
                    while ";" not in text:
                        text += next(handle)
                    self.die = [(int(x), int(y)) for x, y in
                                re.findall(r'\(\s*(-?\d+)\s+(-?\d+)\s*\)', text)]
                elif head == "ROW":
                    self.rows.append((words[2], int(words[3]), int(words[4]), words[5],
                                      int(words[7]), int(words[11])))
                elif head == "TRACKS":
                    self.tracks.append((words[8], words[1], int(words[2]), int(words[4]), int(words[6])))
                elif head == "NONDEFAULTRULES" and len(words) >= 2:
                    count = int(words[1])
                    for entry in _entries(handle, "END NONDEFAULTRULES"):
                        self._rule(entry)
                    if len(self.rules) != count:
                        raise ParseError(f"NONDEFAULTRULES says {count}, read {len(self.rules)}")
                elif head in ("VIAS", "COMPONENTS", "PINS", "NETS", "SPECIALNETS") and len(words) >= 2:
                    self.counts[head] = int(words[1])
                    read = 0
                    for entry in _entries(handle, "END " + head):
                        read += 1
                        if head in sections:
                            getattr(self, "_" + head.lower())(entry)
                    if read != self.counts[head]:
                        raise ParseError(f"{head} says {self.counts[head]}, read {read}")
                    self.read_sections.add(head)
        if self.units is None or not self.die:
            raise ParseError(f"no UNITS or DIEAREA in {path}")
        missing = [s for s in sections if s != "VIAS" and s not in self.read_sections]
        if missing:
            raise ParseError(f"no {' '.join(missing)} section in {path}")
        if len(self.die) == 2:
            (x0, y0), (x1, y1) = self.die
            self.die = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]

    def _rule(self, entry):
        words = TOKEN.findall(entry)
        widths = {}
        for k, word in enumerate(words):
            if word == "LAYER" and k + 3 < len(words) and words[k + 2] == "WIDTH":
                widths[words[k + 1]] = int(words[k + 3])
        self.rules[words[1]] = widths

    def _vias(self, entry):
        words = TOKEN.findall(entry)
        name = words[1]
        layers = {}
        if "VIARULE" in words:
            at = {w: k for k, w in enumerate(words)}
            cut = int(words[at["CUTSIZE"] + 1]), int(words[at["CUTSIZE"] + 2])
            spacing = int(words[at["CUTSPACING"] + 1]), int(words[at["CUTSPACING"] + 2])
            enclosure = [int(v) for v in words[at["ENCLOSURE"] + 1:at["ENCLOSURE"] + 5]]
            rows, columns = (int(words[at["ROWCOL"] + 1]), int(words[at["ROWCOL"] + 2])) if "ROWCOL" in at else (1, 1)
            bottom, cut_layer, top = words[at["LAYERS"] + 1:at["LAYERS"] + 4]
            origin = (int(words[at["ORIGIN"] + 1]), int(words[at["ORIGIN"] + 2])) if "ORIGIN" in at else (0, 0)
            offset = [int(v) for v in words[at["OFFSET"] + 1:at["OFFSET"] + 5]] if "OFFSET" in at else [0, 0, 0, 0]
            half_x = (columns * cut[0] + (columns - 1) * spacing[0]) / 2
            half_y = (rows * cut[1] + (rows - 1) * spacing[1]) / 2

            def box(grow_x, grow_y, shift_x, shift_y):
                x, y = origin[0] + shift_x, origin[1] + shift_y
                return [(x - half_x - grow_x, y - half_y - grow_y, x + half_x + grow_x, y + half_y + grow_y)]

            layers[bottom] = box(enclosure[0], enclosure[1], offset[0], offset[1])
            layers[top] = box(enclosure[2], enclosure[3], offset[2], offset[3])
            layers[cut_layer] = box(0, 0, 0, 0)
        else:
            for layer, x0, y0, x1, y1 in re.findall(
                    r'RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', entry):
                layers.setdefault(layer, []).append((int(x0), int(y0), int(x1), int(y1)))
        if not layers:
            raise ParseError(f"via {name}: no geometry")
        self.vias[name] = layers

    def _components(self, entry):
        words = entry.split()
        name, master = words[1], words[2]
        place = re.search(r'\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)', entry)
        if place:
            self.components[name] = (master, int(place.group(2)), int(place.group(3)), place.group(4))
        else:
            self.components[name] = (master, None, None, None)

    def _pins(self, entry):
        name = entry.split()[1]
        net = re.search(r'\+\s+NET\s+(\S+)', entry)
        boxes = []
        for layer, x0, y0, x1, y1 in re.findall(
                r'LAYER\s+(\S+)(?:\s+MASK\s+\d+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', entry):
            boxes.append((layer, int(x0), int(y0), int(x1), int(y1)))
        place = re.search(r'\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)', entry)
        self.pins[name] = (net.group(1) if net else None, boxes,
                           (int(place.group(1)), int(place.group(2)), place.group(3)) if place else None)

        # Shapes in place, port by port, each port turned by its own orientation
        if re.search(r'\+\s+(POLYGON|VIA)\b', entry):
            raise ParseError(f"pin {name}: POLYGON or VIA shapes, which this reader does not place")
        shapes = []
        for port in re.split(r'\+\s+PORT\b', entry)[1:] or [entry]:
            port_boxes = re.findall(r'LAYER\s+(\S+)(?:\s+MASK\s+\d+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)'
                                    r'\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', port)
            port_place = re.search(r'\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)', port)
            if port_boxes and not port_place:
                raise ParseError(f"pin {name}: shapes without a placement")
            for layer, *corners in port_boxes:
                x0, y0, x1, y1 = orient_box(*(int(v) for v in corners), port_place.group(3))
                x, y = int(port_place.group(1)), int(port_place.group(2))
                shapes.append((layer, x + x0, y + y0, x + x1, y + y1))
        self.pin_shapes[name] = shapes

    def _net_entry(self, entry, special):
        tokens = TOKEN.findall(entry)
        name = tokens[1]
        terms = []
        i = 2
        while i < len(tokens) and tokens[i] == "(":
            close = tokens.index(")", i)
            terms.append(tuple(tokens[i + 1:close][:2]))
            i = close + 1
        shapes = []
        while i < len(tokens):
            token = tokens[i]
            if token == "+" and i + 1 < len(tokens):
                key = tokens[i + 1]
                if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    found, i = parse_route(tokens, i + 1, name, special)
                    shapes.extend(found)
                    continue
                if key == "USE":
                    self.net_use[name] = tokens[i + 2]
                elif key == "NONDEFAULTRULE":
                    self.net_rule[name] = tokens[i + 2]
                i += 2
                continue
            i += 1
        if special:
            self.special_wires[name] = shapes
        else:
            self.nets[name] = terms
            if shapes:
                self.wires[name] = shapes

    def _nets(self, entry):
        self._net_entry(entry, False)

    def _specialnets(self, entry):
        self._net_entry(entry, True)


def read_lef_vias(path):
    """Fixed vias of a technology LEF, in database units, by name and layer."""
    vias = {}
    name = None
    layer = None
    units = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "DATABASE" and len(words) > 2:
            units = int(words[2])
        elif words[0] == "VIA" and len(words) >= 2:
            name = words[1]
            vias[name] = {}
        elif name and words[0] == "LAYER":
            layer = words[1]
        elif name and words[0] == "RECT" and layer:
            vias[name].setdefault(layer, []).append(tuple(float(v) for v in words[1:5]))
        elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None
            layer = None
    return vias, units


def read_lef_layers(path):
    """Routing layers of a technology LEF: direction, pitch, offset, width and the
    parallel-run spacing table, in microns."""
    layers = {}
    name = None
    block = None
    quoted = False
    table = None
    for line in open(path):
        line = line.split("#", 1)[0]
        # LEF58 properties are quoted strings that may hold their own SPACINGTABLE.
        if line.count('"') % 2:
            quoted = not quoted
            continue
        if quoted:
            continue
        words = line.replace(";", " ").split()
        if table is not None:
            table += words
            if ";" in line:
                layers[name]["spacing_table"] = parse_spacing_table(table, name)
                table = None
            continue
        if not words:
            continue
        if words[0] in ("VIA", "VIARULE", "SITE", "MACRO") and len(words) >= 2 and name is None:
            block = words[1]
            continue
        if block:
            if words[0] == "END" and len(words) > 1 and words[1] == block:
                block = None
            continue
        if words[0] == "LAYER" and len(words) == 2:
            name = words[1]
            layers[name] = {}
        elif name and words[0] == "TYPE":
            layers[name]["type"] = words[1]
        elif name and words[0] in ("DIRECTION", "PITCH", "OFFSET", "WIDTH") and len(words) >= 2:
            if words[0].lower() not in layers[name]:
                layers[name][words[0].lower()] = words[1] if words[0] == "DIRECTION" else float(words[1])
        elif name and words[0] == "SPACINGTABLE":
            table = words[1:]
            if ";" in line:
                layers[name]["spacing_table"] = parse_spacing_table(table, name)
                table = None
        elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None
    if table is not None or quoted:
        raise ParseError(f"{path} ends inside a SPACINGTABLE or a quoted property")
    return {n: v for n, v in layers.items() if v.get("type") == "ROUTING"}


def parse_spacing_table(words, layer):
    """PARALLELRUNLENGTH table as (lengths, [(width, spacings)]); other tables as None."""
    if not words or words[0] != "PARALLELRUNLENGTH":
        return None
    try:
        at = words.index("WIDTH")
        lengths = [float(v) for v in words[1:at]]
        rows = []
        while at < len(words):
            row = words[at + 1:at + 2 + len(lengths)]
            rows.append((float(row[0]), [float(v) for v in row[1:]]))
            at += 2 + len(lengths)
            if at < len(words) and words[at] != "WIDTH":
                raise ValueError(words[at])
    except (ValueError, IndexError) as error:
        raise ParseError(f"{layer}: unreadable SPACINGTABLE ({error})")
    if not rows or any(len(spacings) != len(lengths) for _, spacings in rows):
        raise ParseError(f"{layer}: SPACINGTABLE rows do not match its lengths")
    return lengths, rows
