import argparse
import re
import sys
from pathlib import Path

import klayout.db as db


def macro_names(lef):
    return re.findall(r"^\s*MACRO\s+(\S+)", Path(lef).read_text(), re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file, for its layer map and reader options")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", default=[], help="cell and macro LEF, once a file")
    parser.add_argument("--gds", action="append", default=[], help="cell layouts, once a file")
    parser.add_argument("--empty", default="", help="regular expression of the cells that may stay empty")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # READER OPTIONS
    # The technology file names its LEF by a path that counts from the DEF's
    # folder, and a DEF streamed elsewhere then loses its vias with only a
    # warning. The LEF list is set here with full paths instead.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    lefs = [args.tech_lef, *args.lef]
    config.lef_files = [str(Path(lef).resolve()) for lef in lefs]
    config.read_lef_with_def = False

    # DEF
    layout = db.Layout()
    layout.read(args.def_file, options)
    if not layout.has_cell(args.top):
        sys.exit(f"the DEF holds no cell {args.top}")
    vias = sum(1 for cell in layout.each_cell() if cell.name.startswith("VIA"))
    print(f"read {args.def_file}: {layout.cells()} cells, {vias} via cells")
    if not vias:
        sys.exit("the DEF came in without vias; the LEF paths did not resolve")

    # CELL LAYOUTS
    # Each cell that the LEF defines is emptied, so that only the GDS draws it.
    # A cell that no GDS holds stays empty.
    masters = {name for lef in args.lef for name in macro_names(lef)}
    for cell in layout.each_cell():
        if cell.name in masters:
            cell.clear()
    for gds in args.gds:
        layout.read(gds)

    # TOP CELL
    # Copying the top's tree leaves out the library cells that nothing places.
    merged = db.Layout()
    merged.dbu = layout.dbu
    top = merged.create_cell(args.top)
    top.copy_tree(layout.cell(args.top))

    # CHECKS
    allowed = re.compile(args.empty) if args.empty else None
    empty, unexpected, orphans = [], [], []
    for cell in merged.each_cell():
        if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0:
            orphans.append(cell.name)
        if cell.is_empty():
            (empty if allowed and allowed.fullmatch(cell.name) else unexpected).append(cell.name)
    placed = {}
    for instance in top.each_inst():
        placed[instance.cell.name] = placed.get(instance.cell.name, 0) + instance.size()
    print(f"cells under {args.top}: {merged.cells() - 1}, instances: {sum(placed.values())}")
    for name in sorted(empty):
        print(f"empty by choice: {name} ({placed.get(name, 0)} placed)")
    for name in sorted(unexpected):
        print(f"error: cell {name} has no layout ({placed.get(name, 0)} placed)")
    for name in sorted(orphans):
        print(f"error: cell {name} is not placed under {args.top}")
    if unexpected or orphans:
        sys.exit(1)

    merged.write(args.out)
    print(f"wrote {args.out}")


if __name__ == "__main__":
    main()
