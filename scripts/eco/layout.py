import json
import re


class LayoutError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
PIN_START = re.compile(r"^\s*-\s+(\S+)\s+\+\s*NET\s+(\S+)")
PIN_PLACE = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")


class Placement:
    """Cell centres and port positions in microns; a macro's pins where they lie."""

    def __init__(self):
        self.cells = {}
        self.ports = {}
        self.masters = {}
        self.frames = {}
        self.pins = {}

    def position(self, name):
        if name in self.cells:
            return self.cells[name]
        raise LayoutError(f"instance {name} has no placement")

    def pin_position(self, name, pin):
        """A pin of a macro at its shape's centre, any other pin at its cell's centre."""
        master = self.masters.get(name)
        offset = self.pins.get(master, {}).get(pin)
        if offset is None or name not in self.frames:
            return self.position(name)
        x0, y0, width, height, orient = self.frames[name]
        x, y = offset
        if orient in ("S", "FN"):
            x = width - x
        if orient in ("S", "FS"):
            y = height - y
        return (x0 + x, y0 + y)


def read_lef_pins(paths, masters):
    """Centre of the first shape of each pin of the named masters (macros)."""
    pins = {}
    for path in paths:
        macro = pin = None
        try:
            handle = open(path)
        except OSError as error:
            raise LayoutError(f"cannot read LEF {path}: {error}")
        with handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1] if words[1] in masters else None
                elif macro and len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and len(words) >= 5 and words[0] == "RECT":
                    x0, y0, x1, y1 = (float(word) for word in words[1:5])
                    pins.setdefault(macro, {}).setdefault(pin, ((x0 + x1) / 2, (y0 + y1) / 2))
                elif macro and len(words) >= 2 and words[0] == "END":
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return pins


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        try:
            handle = open(path)
        except OSError as error:
            raise LayoutError(f"cannot read LEF {path}: {error}")
        with handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
                elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    return sizes


def read_def(paths, sizes, placement=None):
    placement = placement or Placement()
    for path in paths:
        units = None
        section = None
        pending = ""
        port = None
        try:
            handle = open(path)
        except OSError as error:
            raise LayoutError(f"cannot read DEF {path}: {error}")
        with handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS" and "MICRONS" in words:
                    units = float(words[words.index("MICRONS") + 1])
                    continue
                if words[0] in ("COMPONENTS", "PINS"):
                    section = words[0]
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                    if words[1] == "PINS":
                        break
                    continue
                if section == "COMPONENTS":
                    pending += line
                    if not line.rstrip().endswith(";"):
                        continue
                    text, pending = pending.replace("\n", " "), ""
                    match = COMPONENT.match(text)
                    if not match:
                        if "UNPLACED" in text:
                            continue
                        raise LayoutError(f"{path}: component line not read: {text[:120]}")
                    if units is None:
                        raise LayoutError(f"{path}: COMPONENTS before UNITS")
                    name, master = plain(match.group(1)), match.group(2)
                    width, height = sizes.get(master, (0.0, 0.0))
                    if match.group(5) in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    x = int(match.group(3)) / units + width / 2
                    y = int(match.group(4)) / units + height / 2
                    placement.cells[name] = (x, y)
                    placement.frames[name] = (int(match.group(3)) / units, int(match.group(4)) / units,
                                              width, height, match.group(5))
                    placement.masters[name] = master
                elif section == "PINS":
                    start = PIN_START.match(line)
                    if start:
                        port = plain(start.group(1))
                    place = PIN_PLACE.search(line)
                    if place and port is not None:
                        placement.ports[port] = (int(place.group(1)) / units, int(place.group(2)) / units)
        if units is None:
            raise LayoutError(f"{path}: no UNITS line")
    return placement


def read_spares(path):
    try:
        with open(path) as handle:
            spares = json.load(handle)
    except (OSError, ValueError) as error:
        raise LayoutError(f"cannot read spare list {path}: {error}")
    for key in ("reach_um", "clusters"):
        if key not in spares:
            raise LayoutError(f"spare list {path} has no {key}")
    return spares


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def centroid(points):
    if not points:
        raise LayoutError("centroid of no points")
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
