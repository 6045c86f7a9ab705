#!/usr/bin/env python3
import re
import sys

# Every LVT and RVT standard cell of the layout becomes its SLVT twin, which
# the Vt mix check must fail.
source, target = sys.argv[1], sys.argv[2]
renamed = 0
inside = False
with open(source) as layout, open(target, "w") as broken:
    for line in layout:
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            inside = False
        elif inside:
            line, count = re.subn(r"^(\s*- \S+ (?!TAPCELL|FILLER|DECAP)\S+_ASAP7_75t_)(L|R)\b", r"\1SL", line)
            renamed += count
        broken.write(line)
print("%d cells renamed to SLVT" % renamed)
sys.exit(0 if renamed else 1)
