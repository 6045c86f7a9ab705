#!/usr/bin/env python3
import re
import sys

source, target, padding = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(source).read()
padded = set(re.search(r"set padded_masters \{(.*)\}", open(padding).read()).group(1).split())
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

# PADDING
# The right-hand neighbour of a padded cell moves one site past the padded
# cell's origin, into the cell and its padding.
placements = re.findall(r"- (\S+) (\S+) \+ PLACED \( (\d+) (\d+) \) (\S+) ;", text)
by_row = {}
for name, master, x, y, orient in placements:
    by_row.setdefault(y, []).append((int(x), name, master, orient))
done = False
for y, cells in by_row.items():
    cells.sort()
    for (x, name, master, orient), (nx, nname, nmaster, norient) in zip(cells, cells[1:]):
        if master in padded and not nmaster.startswith(("FILLER", "DECAP", "TAPCELL")):
            old = "- %s %s + PLACED ( %d %s ) %s ;" % (nname, nmaster, nx, y, norient)
            new = "- %s %s + PLACED ( %d %s ) %s ;" % (nname, nmaster, x + 54 * units // 1000, y, norient)
            text = text.replace(old, new, 1)
            done = True
            break
    if done:
        break

# WIRING
# A signal wire along a reserved M6 track and a long M3 wire on the clock
# trunk.
m6 = re.search(r"TRACKS Y (\d+) DO \d+ STEP (\d+) LAYER M6", text)
track_y = int(m6.group(1)) + 3 * int(m6.group(2)) + 40 * 4 * int(m6.group(2))
net = re.search(r"^\s*- (\S+) \( PIN req_valid \)", text, re.M).group(1)


def add_route(net_name, route):
    global text
    nets = re.search(r"^NETS \d+ ;", text, re.M).end()
    start = re.compile(r"^\s*- %s " % re.escape(net_name), re.M).search(text, nets)
    end = text.index(";", start.end())
    text = text[:end] + route + text[end:]


add_route(net, " + ROUTED M6 ( 20000 %d ) ( 60000 %d )" % (track_y, track_y))
add_route("clk", " + ROUTED M3 ( 100000 100000 ) ( 100000 200000 )")
open(target, "w").write(text)
