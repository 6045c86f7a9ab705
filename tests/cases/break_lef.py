#!/usr/bin/env python3
import re
import sys

# One fault of each kind in a copy of the abstract: a pin renamed, a pin on
# another layer, a pin moved along its edge, a pin moved to the far edge,
# the M9 obstruction taken out and one free M6 track closed. Each must fail
# the LEF check.
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
width = float(re.search(r"^\s*SIZE\s+(\S+)\s+BY", text, re.M).group(1))


def pin_block(name):
    match = re.search(r"^  PIN %s\n.*?^  END %s\n" % (re.escape(name), re.escape(name)), text, re.M | re.S)
    if not match:
        sys.exit("no pin %s in %s" % (name, source))
    return match


def replace_pin(name, change):
    global text
    match = pin_block(name)
    changed = change(match.group(0))
    if changed == match.group(0):
        sys.exit("pin %s did not change" % name)
    text = text[:match.start()] + changed + text[match.end():]


# NAME
replace_pin("req_valid", lambda block: block.replace("req_valid", "req_valid_renamed"))

# LAYER
replace_pin("req_op[0]", lambda block: re.sub(r"LAYER M4 ;", "LAYER M6 ;", block))

# SHAPE
def shift_up(block):
    def moved(match):
        x1, y1, x2, y2 = (float(value) for value in match.groups())
        return "RECT  %g %g %g %g ;" % (x1, y1 + 0.048, x2, y2 + 0.048)
    return re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", moved, block, count=1)


replace_pin("req_tag[0]", shift_up)

# SIDE
# A west pin is drawn at the east edge, on the same height.
def to_east(block):
    def moved(match):
        x1, y1, x2, y2 = (float(value) for value in match.groups())
        return "RECT  %g %g %g %g ;" % (width - (x2 - x1), y1, width, y2)
    return re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", moved, block, count=1)


replace_pin("req_mask[0]", to_east)

# OBSTRUCTION
obs = re.search(r"^  OBS\n.*?^  END\n", text, re.M | re.S)
if not obs:
    sys.exit("no OBS in %s" % source)
block, count = re.subn(r"^\s*LAYER M9 ;\n(\s*RECT [^\n]*\n)+", "", obs.group(0), flags=re.M)
if count != 1:
    sys.exit("no M9 obstruction to take out")


# FREE TRACK
# The first M6 stripe is widened over the free track above it.
def close_track(match):
    x1, y1, x2, y2 = (float(value) for value in match.groups())
    return "LAYER M6 ;\n     RECT  %g %g %g %g ;" % (x1, y1, x2, y2 + 0.096)


block, count = re.subn(r"LAYER M6 ;\n\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", close_track, block, count=1)
if count != 1:
    sys.exit("no M6 obstruction to widen")
text = text[:obs.start()] + block + text[obs.end():]

open(target, "w").write(text)
print("wrote %s with six faults" % target)
