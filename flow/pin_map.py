#!/usr/bin/env python3
import argparse
import re
import sys

EDGE_ORDER = ["west", "east", "north", "south"]


class LayoutError(Exception):
    pass


def read_head(path):
    """Die, tracks, pins and routing blockages of a DEF, in database units."""
    die = None
    units = None
    tracks = {}
    pins = []
    blockages = []
    declared = {}
    placements = 0
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    die = tuple(numbers[:4])
                elif words[0] == "TRACKS":
                    layer = words[words.index("LAYER") + 1]
                    tracks.setdefault((layer, words[1]), (int(words[2]), int(words[4]), int(words[6])))
                elif words[0] in ("PINS", "BLOCKAGES"):
                    section = words[0]
                    declared[section] = int(words[1])
                continue
            if words[0] == "END" and words[1] == section:
                if statement.strip():
                    raise LayoutError("unfinished statement at the end of %s" % section)
                section = None
                if "BLOCKAGES" in declared:
                    break
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            if section == "PINS":
                pins.append(parse_pin(statement))
            elif statement.split()[:2] == ["-", "PLACEMENT"]:
                placements += 1
            else:
                blockages.append(parse_blockage(statement))
            statement = ""
    if units is None or die is None:
        raise LayoutError("no UNITS or DIEAREA line")
    if "PINS" not in declared or declared["PINS"] != len(pins):
        raise LayoutError("PINS declares %s pins, %d were read" % (declared.get("PINS"), len(pins)))
    if declared.get("BLOCKAGES", 0) != len(blockages) + placements:
        raise LayoutError("BLOCKAGES declares %s, %d were read" % (declared.get("BLOCKAGES"), len(blockages)))
    return units, die, tracks, pins, blockages


def parse_pin(statement):
    name = re.match(r"\s*- (\S+) \+ NET", statement)
    place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
    shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
    use = re.search(r"\+ USE (\S+)", statement)
    if not name or not place or not shapes:
        raise LayoutError("pin not understood: %s" % statement.strip()[:120])
    if place.group(3) != "N":
        raise LayoutError("pin %s has orientation %s, only N is handled" % (name.group(1), place.group(3)))
    x, y = int(place.group(1)), int(place.group(2))
    boxes = [(layer, x + int(x0), y + int(y0), x + int(x1), y + int(y1)) for layer, x0, y0, x1, y1 in shapes]
    return {"name": name.group(1).replace("\\", ""), "x": x, "y": y, "boxes": boxes,
            "use": use.group(1) if use else "SIGNAL"}


def parse_blockage(statement):
    match = re.match(r"\s*- LAYER (\S+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", statement)
    if not match:
        raise LayoutError("blockage not understood: %s" % statement.strip()[:120])
    return (match.group(1),) + tuple(int(value) for value in match.groups()[1:])


def edge_of(pin, die):
    x0, y0, x1, y1 = die
    sides = {"west": pin["x"] - x0, "east": x1 - pin["x"], "south": pin["y"] - y0, "north": y1 - pin["y"]}
    edge = min(sides, key=sides.get)
    if sides[edge] > 100:
        raise LayoutError("pin %s lies %d units inside the die" % (pin["name"], sides[edge]))
    return edge


def bus_of(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def runs_along_edge(pins, along):
    """Each bus on one edge, split where another bus lies wholly between two of its bits."""
    buses = {}
    for pin in sorted(pins, key=along):
        bus, index = bus_of(pin["name"])
        buses.setdefault(bus, []).append((along(pin), index))
    spans = {bus: (bits[0][0], bits[-1][0]) for bus, bits in buses.items()}
    runs = []
    for bus, bits in buses.items():
        current = [bits[0]]
        for bit in bits[1:]:
            low, high = current[-1][0], bit[0]
            if any(low < first and last < high for other, (first, last) in spans.items() if other != bus):
                runs.append((bus, current))
                current = []
            current.append(bit)
        runs.append((bus, current))
    return sorted(runs, key=lambda run: run[1][0][0])


def um(value, units):
    return "%.3f" % (value / units)


def rst_table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def pin_rows(units, die, pins):
    by_edge = {}
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        layers = {box[0] for box in pin["boxes"]}
        if len(layers) != 1:
            raise LayoutError("signal pin %s has shapes on %s" % (pin["name"], ", ".join(sorted(layers))))
        pin["layer"] = layers.pop()
        by_edge.setdefault(edge_of(pin, die), []).append(pin)
    rows = []
    for edge in EDGE_ORDER:
        along = (lambda pin: pin["y"]) if edge in ("west", "east") else (lambda pin: pin["x"])
        for layer in sorted({pin["layer"] for pin in by_edge.get(edge, [])}):
            on_layer = [pin for pin in by_edge[edge] if pin["layer"] == layer]
            for bus, bits in runs_along_edge(on_layer, along):
                indices = [index for _, index in bits]
                if indices[0] is None:
                    label = bus
                elif len(indices) == 1:
                    label = "%s[%d]" % (bus, indices[0])
                else:
                    label = "%s[%d:%d]" % (bus, indices[0], indices[-1])
                rows.append([edge, layer, "``%s``" % label, len(bits), um(bits[0][0], units), um(bits[-1][0], units)])
    return ["edge", "layer", "port", "pins", "first um", "last um"], rows


def supply_rows(units, pins):
    rows = []
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        for layer in sorted({box[0] for box in pin["boxes"]}):
            boxes = [box for box in pin["boxes"] if box[0] == layer]
            vertical = all(box[4] - box[2] > box[3] - box[1] for box in boxes)
            centres = sorted(((box[1] + box[3]) / 2 if vertical else (box[2] + box[4]) / 2) for box in boxes)
            widths = {(box[3] - box[1]) if vertical else (box[4] - box[2]) for box in boxes}
            steps = sorted({round(b - a) for a, b in zip(centres, centres[1:])})
            rows.append(["``%s``" % pin["name"], layer, "vertical" if vertical else "horizontal", len(boxes),
                         "/".join(um(width, units) for width in sorted(widths)), um(centres[0], units),
                         um(centres[-1], units), "/".join(um(step, units) for step in steps) or "-"])
    if not rows:
        raise LayoutError("no supply pins")
    return ["net", "layer", "direction", "straps", "width um", "first um", "last um", "pitch um"], rows


def track_rows(units, die, tracks, blockages):
    rows = []
    for layer in sorted({blockage[0] for blockage in blockages}):
        boxes = [blockage for blockage in blockages if blockage[0] == layer]
        horizontal = all(box[3] - box[1] > box[4] - box[2] for box in boxes)
        axis = "Y" if horizontal else "X"
        if (layer, axis) not in tracks:
            raise LayoutError("no %s tracks on %s" % (axis, layer))
        start, count, step = tracks[(layer, axis)]
        centres = sorted(((box[2] + box[4]) / 2 if horizontal else (box[1] + box[3]) / 2) for box in boxes)
        indices = sorted({round((centre - start) / step) for centre in centres})
        spacing = sorted({b - a for a, b in zip(indices, indices[1:])})
        if len(spacing) != 1:
            raise LayoutError("reserved %s tracks are not evenly spaced" % layer)
        width = {(box[4] - box[2]) if horizontal else (box[3] - box[1]) for box in boxes}
        rows.append([layer, "horizontal" if horizontal else "vertical", um(step, units), len(centres),
                     "every %d, from track %d" % (spacing[0], indices[0]),
                     "/".join(um(value, units) for value in sorted(width)),
                     um(centres[0], units), um(centres[-1], units), um(spacing[0] * step, units)])
    if not rows:
        raise LayoutError("no reserved-track blockages")
    return ["layer", "direction", "track pitch um", "kept free", "which", "width um", "first um", "last um",
            "pitch um"], rows


def main():
    parser = argparse.ArgumentParser(description="Print a layout's pin map as an RST table.")
    parser.add_argument("def_file")
    parser.add_argument("--table", choices=["pins", "supply", "tracks"], default="pins")
    args = parser.parse_args()
    try:
        units, die, tracks, pins, blockages = read_head(args.def_file)
        if args.table == "pins":
            header, rows = pin_rows(units, die, pins)
        elif args.table == "supply":
            header, rows = supply_rows(units, pins)
        else:
            header, rows = track_rows(units, die, tracks, blockages)
    except (OSError, LayoutError, ValueError, IndexError) as error:
        print("pin_map: %s" % error, file=sys.stderr)
        return 1
    print(rst_table(header, rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
