import re


def read_lef_sizes(paths):
    """Master name to (width, height, class) in um."""
    sizes = {}
    for path in paths:
        master = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                sizes[master] = [0.0, 0.0, ""]
            elif master and words[0] == "CLASS":
                sizes[master][2] = " ".join(w for w in words[1:] if w != ";")
            elif master and words[0] == "SIZE":
                sizes[master][0] = float(words[1])
                sizes[master][1] = float(words[3])
            elif master and words[0] == "END" and len(words) > 1 and words[1] == master:
                master = None
    return {name: tuple(value) for name, value in sizes.items()}


def read_lef_layers(path):
    """Routing layer name to its direction, width and spacing in um."""
    layers = {}
    name = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            name = words[1]
            layers[name] = {}
        elif name and words[0] in ("DIRECTION", "WIDTH", "SPACING", "TYPE") and name in layers:
            key = words[0].lower()
            if key not in layers[name]:
                layers[name][key] = words[1]
        elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None
    return {n: v for n, v in layers.items() if v.get("type") == "ROUTING"}


class Def:
    """The parts of a DEF file that the checks need, in um."""

    def __init__(self, path):
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.tracks = {}
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special = {}
        text = open(path).read()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = tuple(float(v) / self.units for v in die.groups())
        for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            site, x, y, orient, count, _, step, _ = row.groups()
            self.rows.append((float(x) / self.units, float(y) / self.units,
                              int(count), float(step) / self.units, orient))
        for track in re.finditer(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text, re.M):
            axis, start, count, step, layer = track.groups()
            self.tracks.setdefault((layer, axis), []).append(
                (float(start) / self.units, int(count), float(step) / self.units))
        self._components(self._section(text, "COMPONENTS"))
        self._pins(self._section(text, "PINS"))
        self.nets = self._nets(self._section(text, "NETS"))
        self.special = self._nets(self._section(text, "SPECIALNETS"))

    @staticmethod
    def _section(text, name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
        return match.group(1) if match else ""

    def _components(self, body):
        for statement in body.split(";"):
            match = re.match(r"\s*- (\S+) (\S+)(.*)", statement, re.S)
            if not match:
                continue
            name, master, rest = match.groups()
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
            entry = {"master": master, "status": None, "x": None, "y": None, "orient": None}
            if place:
                entry.update(status=place.group(1), x=float(place.group(2)) / self.units,
                             y=float(place.group(3)) / self.units, orient=place.group(4))
            self.components[self._unescape(name)] = entry

    def _pins(self, body):
        for statement in body.split(";\n"):
            match = re.match(r"\s*- (\S+) \+ NET (\S+)", statement)
            if not match:
                continue
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            use = re.search(r"\+ USE (\S+)", statement)
            entry = {"net": match.group(2), "layer": None, "x": None, "y": None,
                     "use": use.group(1) if use else "SIGNAL"}
            if layer and place:
                entry.update(layer=layer.group(1), x=float(place.group(2)) / self.units,
                             y=float(place.group(3)) / self.units)
            self.pins.setdefault(self._unescape(match.group(1)), entry)

    def _nets(self, body):
        nets = {}
        for statement in re.split(r";\s*\n", body):
            match = re.match(r"\s*- (\S+)(.*)", statement, re.S)
            if not match:
                continue
            name, rest = match.groups()
            connections = re.findall(r"\( (\S+) (\S+) \)", rest.split("+")[0])
            wires = []
            for part in re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|\bNEW\b", rest)[1:]:
                wire = re.match(r"\s*(\S+)(?: (\d+))?(.*)", part, re.S)
                if not wire:
                    continue
                layer, width, shape = wire.group(1), wire.group(2), wire.group(3)
                points = []
                for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", shape):
                    px = points[-1][0] if x == "*" else float(x) / self.units
                    py = points[-1][1] if y == "*" else float(y) / self.units
                    points.append((px, py))
                rect = re.search(r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", shape)
                vias = re.findall(r"\)\s+([A-Za-z]\S*)", shape)
                wires.append({"layer": layer,
                              "width": float(width) / self.units if width else None,
                              "points": points, "rect": rect.groups() if rect else None,
                              "vias": [v for v in vias if v not in ("RECT", "NEW")]})
            nets[self._unescape(name)] = {"connections": [(self._unescape(i), p) for i, p in connections],
                                          "wires": wires, "text": rest}
        return nets

    @staticmethod
    def _unescape(name):
        return name.replace("\\", "")


def read_lef_vias(path):
    """Via name to its routing-layer rectangles (layer, xlo, ylo, xhi, yhi) in um."""
    vias = {}
    name = None
    layer = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "VIA" and len(words) >= 2 and name is None:
            name = words[1]
            vias[name] = []
        elif name and words[0] == "LAYER":
            layer = words[1]
        elif name and words[0] == "RECT" and layer:
            vias[name].append((layer,) + tuple(float(v) for v in words[1:5]))
        elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None
            layer = None
    return vias
