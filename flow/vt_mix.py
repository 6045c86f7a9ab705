#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_read  # noqa: E402

VT_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")

# Taps, end caps, fill and decap carry no logic and are placed by the area
# left over, so they are counted apart and kept out of the shares.
PHYSICAL_CLASSES = ("CORE WELLTAP", "CORE SPACER", "ENDCAP")


def read_components(path):
    """Yields (instance, master) from the COMPONENTS section of a DEF."""
    inside = False
    statement = []
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == "COMPONENTS":
                    inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                return
            statement.extend(words)
            if statement[-1] == ";":
                if statement[0] != "-" or len(statement) < 3:
                    raise ValueError("unreadable component: %s" % " ".join(statement))
                yield statement[1], statement[2]
                statement = []
    if not inside:
        raise ValueError("no COMPONENTS section in %s" % path)
    raise ValueError("COMPONENTS section of %s is not closed" % path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--slvt-limit", type=float, default=28.0, help="percent of standard cells")
    parser.add_argument("def_file")
    args = parser.parse_args()

    try:
        masters = layout_read.read_lef_sizes(args.lef)
        counts = {name: 0 for name in VT_NAMES.values()}
        physical = {}
        macros = 0
        seen = 0
        for instance, master in read_components(args.def_file):
            seen += 1
            if master not in masters:
                raise ValueError("%s: master %s is in none of the LEFs" % (instance, master))
            kind = masters[master][2]
            if not kind.startswith("CORE") and not kind.startswith("ENDCAP"):
                macros += 1
                continue
            if kind.startswith(PHYSICAL_CLASSES):
                physical[kind] = physical.get(kind, 0) + 1
                continue
            suffix = VT_SUFFIX.search(master)
            if not suffix or suffix.group(1) not in VT_NAMES:
                raise ValueError("%s: no threshold group in master name %s" % (instance, master))
            counts[VT_NAMES[suffix.group(1)]] += 1
        if not seen:
            raise ValueError("no components in %s" % args.def_file)
    except (OSError, ValueError) as error:
        print("ERROR %s" % error)
        return 2

    cells = sum(counts.values())
    if not cells:
        print("ERROR no standard cells in %s" % args.def_file)
        return 2

    # SHARES
    print("%-6s %8s %8s" % ("vt", "cells", "share"))
    for name, count in counts.items():
        print("%-6s %8d %7.2f%%" % (name, count, 100.0 * count / cells))
    print("%-6s %8d" % ("total", cells))
    left_out = ", ".join("%d %s" % (count, kind) for kind, count in sorted(physical.items())) or "none"
    print("left out: %d macros; physical-only cells: %s" % (macros, left_out))

    slvt = 100.0 * counts["SLVT"] / cells
    verdict = "PASS" if slvt <= args.slvt_limit else "FAIL"
    print("%s SLVT %.2f%% of %d standard cells, limit %.0f%%" % (verdict, slvt, cells, args.slvt_limit))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
