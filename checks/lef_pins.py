import argparse
import re
import sys
from collections import defaultdict

# Orientations of DEF, as the images of (x, y).
ORIENT = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (-y, -x),
    "FE": lambda x, y: (y, x),
}


class Pin:
    def __init__(self):
        self.direction = None
        self.use = "SIGNAL"
        self.shapes = set()  # (layer, x1, y1, x2, y2) in database units


def fail(message):
    sys.exit(f"error: {message}")


def tech_layers(path):
    """Layer name to type, in the order of the technology LEF."""
    layers, name = {}, None
    for line in open(path):
        words = line.split()
        if len(words) == 2 and words[0] == "LAYER":
            name = words[1]
        elif name and words[:1] == ["TYPE"]:
            layers[name] = words[1]
            name = None
    return layers


def master_layers(paths):
    """Master name to the layers of its pins and obstructions."""
    found = defaultdict(set)
    for path in paths:
        master = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif master and words[:1] == ["LAYER"]:
                found[master].add(words[1])
    return found


def read_lef(path, units):
    """The abstract's size, pins and obstructions."""
    size, pins, obstructions = None, {}, defaultdict(set)
    pin, layer, in_obs = None, None, False
    for number, line in enumerate(open(path), 1):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        if keyword == "SIZE":
            size = (round(float(words[1]) * units), round(float(words[3]) * units))
        elif keyword == "PIN":
            pin = pins.setdefault(words[1], Pin())
        elif keyword == "OBS":
            pin, in_obs = None, True
        elif keyword == "END" and len(words) > 1 and pin is not None and words[1] in pins:
            pin, layer = None, None
        elif keyword == "END" and len(words) == 1 and in_obs and layer is not None:
            in_obs, layer = False, None
        elif keyword == "DIRECTION" and pin:
            pin.direction = words[1]
        elif keyword == "USE" and pin:
            pin.use = words[1]
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            values = [round(float(word) * units) for word in words[-4:]]
            shape = (layer, *values)
            if pin is not None:
                pin.shapes.add(shape)
            elif in_obs:
                obstructions[layer].add(tuple(values))
            else:
                fail(f"{path}:{number}: a shape outside a pin or OBS")
        elif keyword in ("POLYGON", "VIA"):
            fail(f"{path}:{number}: {keyword} is not read by this check")
    if size is None:
        fail(f"{path}: no SIZE")
    return size, pins, obstructions


def read_def(path, layers):
    """Units, die, pins, placed masters, the layers that wires use and the
    routing blockages by layer."""
    units, die, pins, masters, used, blockages = None, None, {}, set(), set(), defaultdict(list)
    section = None
    pin, origin, orient, port_shapes = None, None, None, []
    wire_layer = re.compile(r"\b(?:ROUTED|NEW|FIXED|COVER|RECT|POLYGON)\s+(\w+)")

    def place(shapes, origin, orient):
        placed = set()
        for layer, x1, y1, x2, y2 in shapes:
            ax, ay = ORIENT[orient](x1, y1)
            bx, by = ORIENT[orient](x2, y2)
            placed.add((layer, min(ax, bx) + origin[0], min(ay, by) + origin[1],
                        max(ax, bx) + origin[0], max(ay, by) + origin[1]))
        return placed

    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if len(numbers) != 4:
                    fail(f"{path}:{number}: the DIEAREA is no rectangle")
                die = tuple(numbers)
            elif words[0] in ("PINS", "COMPONENTS", "NETS", "SPECIALNETS", "BLOCKAGES"):
                section = words[0]
            continue
        if words[0] == "END" and words[1:2] == [section]:
            section = None
            continue
        if section == "COMPONENTS" and words[0] == "-":
            masters.add(words[2])
        elif section == "BLOCKAGES" and words[0] == "-":
            match = re.fullmatch(r"- LAYER (\w+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", " ".join(words))
            if not match:
                fail(f"{path}:{number}: a blockage that this check does not read")
            blockages[match.group(1)].append(tuple(int(value) for value in match.groups()[1:]))
        elif section in ("NETS", "SPECIALNETS"):
            used.update(name for name in wire_layer.findall(line) if name in layers)
        elif section == "PINS":
            text = line.strip()
            if words[0] == "-":
                pin = pins.setdefault(words[1], Pin())
                port_shapes = []
            tokens = text.replace("(", " ").replace(")", " ").split()
            for index, token in enumerate(tokens):
                if token == "DIRECTION":
                    pin.direction = tokens[index + 1]
                elif token == "USE":
                    pin.use = tokens[index + 1]
                elif token == "PORT":
                    port_shapes = []
                elif token == "LAYER":
                    values = tokens[index + 2:index + 6]
                    if tokens[index + 2] == "MASK" or tokens[index + 2] == "SPACING" or tokens[index + 2] == "DESIGNRULEWIDTH":
                        fail(f"{path}:{number}: a pin shape with {tokens[index + 2]} is not read by this check")
                    port_shapes.append((tokens[index + 1], *[int(value) for value in values]))
                elif token in ("POLYGON", "VIA"):
                    fail(f"{path}:{number}: pin {token} is not read by this check")
                elif token in ("FIXED", "PLACED", "COVER"):
                    origin = (int(tokens[index + 1]), int(tokens[index + 2]))
                    orient = tokens[index + 3]
                    pin.shapes |= place(port_shapes, origin, orient)
                    port_shapes = []
    if units is None or die is None:
        fail(f"{path}: no UNITS or DIEAREA")
    if section is not None:
        fail(f"{path}: section {section} has no END")
    return units, die, pins, masters, used, blockages


def sides(shapes, width, height):
    found = set()
    for _, x1, y1, x2, y2 in shapes:
        if x1 <= 0:
            found.add("W")
        if x2 >= width:
            found.add("E")
        if y1 <= 0:
            found.add("S")
        if y2 >= height:
            found.add("N")
    return "".join(sorted(found))


def free_tracks(blockages, die, width, height):
    """Layer to (horizontal, bands): the routing blockages that span the die,
    one wire wide, that keep tracks free for the parent's routes."""
    tracks = {}
    for layer, rects in blockages.items():
        bands = []
        for x1, y1, x2, y2 in rects:
            if (x1, x2) == (die[0], die[2]):
                bands.append((True, y1 - die[1], y2 - die[1]))
            elif (y1, y2) == (die[1], die[3]):
                bands.append((False, x1 - die[0], x2 - die[0]))
        if bands:
            if len({band[0] for band in bands}) != 1:
                fail(f"{layer}: free tracks run both ways")
            tracks[layer] = (bands[0][0], sorted(band[1:] for band in bands))
    return tracks


def open_tracks(layer, rects, tracks, width, height, units):
    """Problems with a layer that keeps free tracks: the abstract must block
    it whole along the tracks, except for an opening around each free track
    no wider than the track and 0.1 um on either side."""
    horizontal, bands = tracks
    length, across = (width, height) if horizontal else (height, width)
    spans = []
    problems = []
    for rect in rects:
        low, high = (rect[1], rect[3]) if horizontal else (rect[0], rect[2])
        start, end = (rect[0], rect[2]) if horizontal else (rect[1], rect[3])
        if (start, end) != (0, length):
            problems.append(f"{layer} obstruction {[value / units for value in rect]} does not span the die")
        spans.append((low, high))
    spans.sort()
    gaps = []
    reach = 0
    for low, high in spans:
        if low > reach:
            gaps.append((reach, low))
        reach = max(reach, high)
    if reach < across:
        gaps.append((reach, across))
    slack = 0.1 * units
    for low, high in gaps:
        inside = [band for band in bands if band[0] >= low and band[1] <= high]
        if len(inside) != 1 or inside[0][0] - low > slack or high - inside[0][1] > slack:
            problems.append(f"{layer} is open over {low / units} to {high / units} um across, "
                            f"which holds {len(inside)} free tracks")
    covered = [band for band in bands if any(low <= band[0] and band[1] <= high for low, high in gaps)]
    if len(covered) != len(bands):
        problems.append(f"{layer}: {len(bands) - len(covered)} of {len(bands)} free tracks blocked in the abstract")
    return problems


def report(name, problems, passed):
    if problems:
        for problem in problems[:10]:
            print(f"FAIL {name}: {problem}")
        if len(problems) > 10:
            print(f"FAIL {name}: ... {len(problems)} in all")
    else:
        print(f"PASS {name}: {passed}")
    return not problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True, help="the block's abstract")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", action="append", default=[], help="LEF of placed cells and macros, once a file")
    args = parser.parse_args()

    layers = tech_layers(args.tech_lef)
    units, die, def_pins, masters, used, blockages = read_def(args.def_file, layers)
    size, lef_pins, obstructions = read_lef(args.lef, units)

    # DEF COORDINATES
    # The abstract counts from the die's lower left corner.
    width, height = die[2] - die[0], die[3] - die[1]
    for pin in def_pins.values():
        pin.shapes = {(layer, x1 - die[0], y1 - die[1], x2 - die[0], y2 - die[1])
                      for layer, x1, y1, x2, y2 in pin.shapes}
    results = [report("size", [] if size == (width, height) else [f"LEF {size}, DEF die {(width, height)}"],
                      f"{width / units} x {height / units} um")]

    # PINS
    names = set(def_pins) | set(lef_pins)
    only_def = sorted(set(def_pins) - set(lef_pins))
    only_lef = sorted(set(lef_pins) - set(def_pins))
    results.append(report("pin names", [f"{name} only in the DEF" for name in only_def] +
                          [f"{name} only in the LEF" for name in only_lef], f"{len(names)} in both"))
    common = sorted(set(def_pins) & set(lef_pins))
    results.append(report("pin directions", [
        f"{name}: DEF {def_pins[name].direction} {def_pins[name].use}, LEF {lef_pins[name].direction} {lef_pins[name].use}"
        for name in common
        if (def_pins[name].direction, def_pins[name].use) != (lef_pins[name].direction, lef_pins[name].use)],
        f"{len(common)} agree"))
    side_problems = []
    for name in common:
        def_side = sides(def_pins[name].shapes, width, height)
        lef_side = sides(lef_pins[name].shapes, width, height)
        if def_side != lef_side:
            side_problems.append(f"{name}: DEF {def_side or 'inside'}, LEF {lef_side or 'inside'}")
        elif def_pins[name].use == "SIGNAL" and len(def_side) != 1:
            side_problems.append(f"{name}: a signal pin on {def_side or 'no'} edge")
    edge_count = defaultdict(int)
    for name in common:
        edge_count[sides(def_pins[name].shapes, width, height) or "inside"] += 1
    results.append(report("pin sides", side_problems, ", ".join(f"{side} {count}" for side, count in sorted(edge_count.items()))))
    results.append(report("pin layers", [
        f"{name}: DEF {sorted({shape[0] for shape in def_pins[name].shapes})}, LEF {sorted({shape[0] for shape in lef_pins[name].shapes})}"
        for name in common
        if {shape[0] for shape in def_pins[name].shapes} != {shape[0] for shape in lef_pins[name].shapes}],
        "every pin on the DEF's layers"))
    shape_problems = []
    for name in common:
        if not def_pins[name].shapes:
            shape_problems.append(f"{name}: no shape in the DEF")
        missing = def_pins[name].shapes - lef_pins[name].shapes
        extra = lef_pins[name].shapes - def_pins[name].shapes
        if missing or extra:
            sample = sorted(missing or extra)[0]
            shape_problems.append(f"{name}: {len(missing)} DEF shapes not in the LEF, {len(extra)} LEF shapes not in the DEF, "
                                  f"such as {sample[0]} {[value / units for value in sample[1:]]}")
    results.append(report("pin shapes", shape_problems, f"{sum(len(pin.shapes) for pin in def_pins.values())} shapes equal"))

    # OBSTRUCTIONS
    # Every layer that the layout occupies, cut layers aside, is blocked over
    # the whole die, and no other layer is. A layer with tracks kept free for
    # the parent is open at each of them and blocked everywhere else.
    placed_layers = master_layers(args.cell_lef)
    unknown = sorted(master for master in masters if master not in placed_layers)
    if unknown:
        fail(f"no LEF given for placed masters {unknown[:5]}")
    occupied = set(used)
    for master in masters:
        occupied |= placed_layers[master]
    for pin in def_pins.values():
        occupied |= {shape[0] for shape in pin.shapes}
    occupied = {layer for layer in occupied if layers.get(layer) != "CUT"}
    whole = (0, 0, width, height)
    obstruction_problems = [f"{layer} is used but not blocked" for layer in sorted(occupied - set(obstructions))]
    obstruction_problems += [f"{layer} is blocked but not used" for layer in sorted(set(obstructions) - occupied)]
    tracks = free_tracks(blockages, die, width, height)
    obstruction_problems += [f"{layer} is blocked over {sorted(rects)[0]}, not the whole die"
                             for layer, rects in sorted(obstructions.items()) if whole not in rects and layer not in tracks]
    for layer, bands in sorted(tracks.items()):
        obstruction_problems += open_tracks(layer, obstructions.get(layer, set()), bands, width, height, units)
    results.append(report("obstructions", obstruction_problems, " ".join(sorted(occupied, key=list(layers).index))))

    if not all(results):
        sys.exit(1)


if __name__ == "__main__":
    main()
