#!/usr/bin/env python3
import re
import sys

# Two flops far apart trade their SI nets, which splices two chains.
source, target = sys.argv[1], sys.argv[2]
with open(source) as netlist:
    text = netlist.read()
pins = list(re.finditer(r"\.SI\(([^()]*)\)", text))
if len(pins) < 20000:
    sys.exit(f"{source}: only {len(pins)} SI pins")
first, second = pins[1000], pins[20000]
pieces = [text[:first.start()], f".SI({second.group(1)})", text[first.end():second.start()],
          f".SI({first.group(1)})", text[second.end():]]
with open(target, "w") as broken:
    broken.write("".join(pieces))
print(f"SI nets {first.group(1).strip()} and {second.group(1).strip()} swapped")
