#!/usr/bin/env python3
import sys

import klayout.db as db

# A copy of the merged layout with one fault of each kind: a second top
# cell, a cell renamed, a cell emptied, a shape taken from a cell and one
# instance taken from the top. Each must fail the GDS check.
source, target, top_name = sys.argv[1], sys.argv[2], sys.argv[3]
layout = db.Layout()
layout.read(source)
top = layout.cell(top_name)
if top is None:
    sys.exit("no cell %s in %s" % (top_name, source))

# The most placed logic cells are the ones to break.
placed = {}
for instance in top.each_inst():
    if not instance.cell.name.startswith(("VIA", "FILLER", "DECAP", "TAPCELL")):
        placed[instance.cell.name] = placed.get(instance.cell.name, 0) + instance.size()
masters = sorted(placed, key=placed.get, reverse=True)
renamed, emptied, trimmed, thinned = (layout.cell(name) for name in masters[:4])

layout.create_cell("iau_spare")
renamed.name = renamed.name + "_OLD"
emptied.clear()
layer = next(index for index in layout.layer_indexes() if not trimmed.shapes(index).is_empty())
shapes = trimmed.shapes(layer)
shapes.erase(next(iter(shapes.each())))
instance = next(instance for instance in top.each_inst() if instance.cell.cell_index() == thinned.cell_index())
instance.delete()

layout.write(target)
print("second top iau_spare, renamed %s, emptied %s, trimmed %s, one %s taken out"
      % (renamed.name, emptied.name, trimmed.name, thinned.name))
