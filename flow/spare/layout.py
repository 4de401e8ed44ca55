# ======================================================================
# layout.py : what the spare-cell scripts read from a DEF and the LEFs
# ======================================================================
"""Components, rows, blockages and die of a placed DEF, and cell sizes from
LEF files, in micrometres. Shared by plan.py, distance.py and spare_list.py."""

import fnmatch
import re
import sys

# Registers that a late fix may have to reach: flip-flops, latches and the
# clock gates' enable latches of the kit
SEQUENTIAL = re.compile(r"^sg13g2_(s?dfrbpq?n?|dfrbp|sdfbbp|dllr?q?n?|dlh|slgcp|lgcp)")


def read_lef_sizes(paths):
    """MACRO name -> (width, height) from LEF files."""
    sizes = {}
    for path in paths:
        name = None
        with open(path) as source:
            for line in source:
                words = line.split()
                if words[:1] == ["MACRO"] and len(words) > 1:
                    name = words[1]
                elif name and words[:1] == ["SIZE"] and len(words) >= 4:
                    sizes[name] = (float(words[1]), float(words[3]))
                elif words[:1] == ["END"] and len(words) > 1 and words[1] == name:
                    name = None
    return sizes


class Component:
    __slots__ = ("name", "master", "x", "y", "orient", "status", "width", "height")

    def __init__(self, name, master, x, y, orient, status):
        self.name = name
        self.master = master
        self.x = x
        self.y = y
        self.orient = orient
        self.status = status
        self.width = 0.0
        self.height = 0.0

    @property
    def centre(self):
        return (self.x + self.width / 2, self.y + self.height / 2)


class Layout:
    """The parts of a DEF that the spare scripts use."""

    def __init__(self, def_path, sizes):
        self.units = 1000
        self.die = None
        self.components = []
        self.rows = []
        self.blockages = []
        self.partial_blockages = []
        section = None
        pending = []
        with open(def_path) as source:
            for line in source:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                        self.units = int(words[3])
                    elif words[0] == "DIEAREA":
                        values = [int(v) for v in re.findall(r"-?\d+", line)]
                        self.die = tuple(v / self.units for v in values[:4])
                    elif words[0] == "ROW":
                        self._row(words)
                    elif words[0] == "COMPONENTS":
                        section = "components"
                    elif words[0] == "BLOCKAGES":
                        section = "blockages"
                    continue
                if words[:2] == ["END", "COMPONENTS"] or words[:2] == ["END", "BLOCKAGES"]:
                    section = None
                    continue
                if section == "components":
                    pending.append(line)
                    if line.rstrip().endswith(";"):
                        self._component(" ".join(pending), sizes)
                        pending = []
                elif section == "blockages":
                    if "PLACEMENT" in words:
                        values = [int(v) for v in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line) for v in v]
                        if len(values) >= 4:
                            box = tuple(v / self.units for v in values[:4])
                            if "PARTIAL" in words:
                                self.partial_blockages.append(box)
                            else:
                                self.blockages.append(box)
        if self.die is None:
            raise ValueError(f"{def_path}: no DIEAREA")

    def _row(self, words):
        # ROW name site x y orient DO n BY 1 STEP sx sy ;
        x, y = int(words[3]) / self.units, int(words[4]) / self.units
        count = int(words[7])
        step = int(words[11]) / self.units
        self.rows.append((y, x, x + count * step, step))

    def _component(self, text, sizes):
        words = text.split()
        name, master = words[1], words[2]
        match = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
        if not match:
            return
        status, x, y, orient = match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)
        component = Component(name.replace("\\", ""), master, x / self.units, y / self.units, orient, status)
        if master in sizes:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            component.width, component.height = width, height
        self.components.append(component)


def is_filler(master):
    return master.startswith("sg13g2_fill_") or master.startswith("sg13g2_decap_")


def is_sequential(master):
    return bool(SEQUENTIAL.match(master))


def read_wire_use(def_path, layers, tile):
    """(layer, i, j) -> um of routed signal wire in each tile of tile um."""
    use = {}
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    section = False
    units = 1000
    with open(def_path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            if words[0] == "NETS":
                section = True
                continue
            if words[:2] == ["END", "NETS"]:
                break
            if not section:
                continue
            match = re.search(r"(?:ROUTED|NEW)\s+(\S+)\s+(.*)", line)
            if not match or match.group(1) not in layers:
                continue
            layer = match.group(1)
            last = None
            for x, y in point.findall(match.group(2)):
                if last is None:
                    last = (float(x) / units, float(y) / units)
                    continue
                nx = last[0] if x == "*" else float(x) / units
                ny = last[1] if y == "*" else float(y) / units
                length = abs(nx - last[0]) + abs(ny - last[1])
                steps = max(1, int(length // (tile / 2)) + 1)
                for k in range(steps):
                    fx = last[0] + (nx - last[0]) * (k + 0.5) / steps
                    fy = last[1] + (ny - last[1]) * (k + 0.5) / steps
                    key = (layer, int(fx // tile), int(fy // tile))
                    use[key] = use.get(key, 0.0) + length / steps
                last = (nx, ny)
    return use


def read_lef_pins(path, macro):
    """Pin name -> centre of its first shape, in the macro's own frame."""
    pins = {}
    inside = False
    pin = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if words[:2] == ["MACRO", macro]:
                inside = True
            elif inside and words[:2] == ["END", macro]:
                break
            elif inside and words[:1] == ["PIN"]:
                pin = words[1]
            elif inside and pin and words[:1] == ["RECT"] and pin not in pins:
                x0, y0, x1, y1 = (float(v) for v in words[1:5])
                pins[pin] = ((x0 + x1) / 2, (y0 + y1) / 2)
            elif inside and words[:1] == ["END"] and len(words) > 1 and words[1] == pin:
                pin = None
    return pins


def read_port_groups(path):
    groups = []
    with open(path) as source:
        for line in source:
            words = line.split("#", 1)[0].split()
            if words:
                groups.append((words[0], words[1:]))
    return groups


class Point:
    """A place that needs a group: a register, or the centre of a port group."""

    def __init__(self, name, centre):
        self.name = name
        self.centre = centre


def port_points(layout, lef, macro, groups):
    """Centres of the port groups of each placed block, or of the layout's own
    ports where the layout is the block, in the layout's frame."""
    pins = read_lef_pins(lef, macro)
    if not pins:
        sys.exit(f"SPARE ERROR: no pins of {macro} in {lef}")
    points = []
    blocks = [c for c in layout.components if c.master == macro]
    if not blocks:
        own = Point(macro, (0.0, 0.0))
        own.x, own.y, own.orient = 0.0, 0.0, "N"
        blocks = [own]
    for block in blocks:
        if block.orient != "N":
            sys.exit(f"SPARE ERROR: {block.name} is placed {block.orient}; only N is read")
        for name, patterns in groups:
            chosen = [p for p in pins if any(fnmatch.fnmatchcase(p, q) for q in patterns)]
            if not chosen:
                sys.exit(f"SPARE ERROR: port group {name} names no pin of {macro}")
            x = sum(pins[p][0] for p in chosen) / len(chosen)
            y = sum(pins[p][1] for p in chosen) / len(chosen)
            points.append(Point(f"{block.name}/{name}", (block.x + x, block.y + y)))
    return points
