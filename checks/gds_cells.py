import argparse
import re
import sys
from collections import Counter
from pathlib import Path

import klayout.db as db


def placed_masters(def_file):
    """Master name to the number of its instances in the DEF."""
    counts, inside = Counter(), False
    with open(def_file) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*- \S+ (\S+)", line)
                if match:
                    counts[match.group(1)] += 1
    if not counts:
        sys.exit(f"error: no COMPONENTS in {def_file}")
    return counts


def content(cell):
    """Shapes by layer and datatype in the cell and below it, with its outline."""
    layout = cell.layout()
    shapes = Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        count = sum(1 for _ in cell.begin_shapes_rec(index).each())
        if count:
            shapes[(info.layer, info.datatype)] = count
    return shapes, cell.bbox()


def report(name, problems, passed):
    for problem in problems[:10]:
        print(f"FAIL {name}: {problem}")
    if len(problems) > 10:
        print(f"FAIL {name}: ... {len(problems)} in all")
    if not problems:
        print(f"PASS {name}: {passed}")
    return not problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--kit-gds", action="append", default=[], help="the kit's cell layouts, once a file")
    args = parser.parse_args()
    if not Path(args.gds).is_file():
        sys.exit(f"error: no {args.gds}")

    masters = placed_masters(args.def_file)
    layout = db.Layout()
    layout.read(args.gds)

    # TOP CELL
    tops = [cell.name for cell in layout.top_cells()]
    results = [report("top cell", [] if tops == [args.top] else [f"top cells {tops}, expected only {args.top}"], args.top)]
    top = layout.cell(args.top) if layout.has_cell(args.top) else None

    # KIT LAYOUTS
    # A master that no kit file draws (the SRAMs ship as LEF and Liberty only)
    # stays an empty cell; every other one must equal the kit's own.
    kit = {}
    for path in args.kit_gds:
        library = db.Layout()
        library.read(path)
        for cell in library.each_cell():
            kit.setdefault(cell.name, content(cell))
    if not kit:
        sys.exit("error: no kit layouts read")

    missing, empty, differ, stubs = [], [], [], []
    for name in sorted(masters):
        if not layout.has_cell(name):
            missing.append(f"{name} ({masters[name]} placed)")
            continue
        shapes, outline = content(layout.cell(name))
        if name not in kit:
            if not shapes:
                stubs.append(name)
        elif not shapes:
            empty.append(f"{name} ({masters[name]} placed) is empty, the kit's has {sum(kit[name][0].values())} shapes")
        elif (shapes, outline) != kit[name]:
            differ.append(f"{name}: {sum(shapes.values())} shapes, the kit's {sum(kit[name][0].values())}")
    results.append(report("cell names", missing, f"all {len(masters)} placed masters present"))
    results.append(report("empty cells", empty, f"none but {', '.join(stubs) or 'none'}, which the kit does not draw"))
    results.append(report("cell layouts", differ, f"{len(masters) - len(stubs)} equal to the kit's"))

    # INSTANCES
    placed = Counter()
    if top is not None:
        for instance in top.each_inst():
            placed[instance.cell.name] += instance.size()
    counts = [f"{name}: {placed[name]} in the GDS, {count} in the DEF" for name, count in sorted(masters.items())
              if placed[name] != count]
    results.append(report("instances", counts, f"{sum(masters.values())} under {args.top} as in the DEF"))

    if not all(results):
        sys.exit(1)


if __name__ == "__main__":
    main()
