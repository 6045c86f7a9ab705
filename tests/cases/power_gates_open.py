#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow"))
from power_activity import NET_LINE, Activity, Netlist, saif_name

# The idle activity of the netlist with every clock gate of the RTL held open:
# each gate's enable net stays high, and its gated clock, with the tree of
# buffers and inverters below it, follows the gate's own clock pin, as if the
# gating were lost. The power ratio must fail on it.
parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--scope", default="iau_tb.dut")
parser.add_argument("source")
parser.add_argument("target")
args = parser.parse_args()

netlist = Netlist(args.netlist, "iau")
activity = Activity(args.source, args.scope)
net_of = {}
for net, pins in netlist.pins.items():
    for instance, pin in pins:
        net_of[instance, pin] = net

# GATES AND THEIR TREES
gates = [name for name, master in netlist.masters.items() if name.endswith("u_icg") and master.startswith("ICG")]
if not gates:
    sys.exit("no clock gate of the RTL in %s" % args.netlist)
changed = {}
for gate in gates:
    high = activity.nets[net_of[gate, "CLK"]]
    low = (high[1], high[0], high[2], high[3])
    changed[net_of[gate, "ENA"]] = (0, activity.duration, 0, 0)
    pending = [(net_of[gate, "GCLK"], False)]
    while pending:
        net, inverted = pending.pop()
        changed[net] = low if inverted else high
        for instance, pin in netlist.pins[net]:
            master = netlist.masters[instance]
            if pin == "A" and master.startswith(("BUF", "INV")) and (instance, "Y") in net_of:
                pending.append((net_of[instance, "Y"], inverted != master.startswith("INV")))

# REWRITE
wanted = args.scope.split(".")
stack = []
with open(args.source) as source, open(args.target, "w") as target:
    for line in source:
        text = line.strip()
        if text.startswith("(INSTANCE "):
            stack.append(text.split(None, 1)[1].replace("\\", ""))
        elif text == "(NET":
            stack.append(None)
        elif text == ")" and stack:
            stack.pop()
        elif stack == wanted + [None]:
            match = NET_LINE.match(text)
            name = match.group(1).replace("\\", "") if match else None
            if name in changed:
                line = "(%s (T0 %d) (T1 %d) (TX %d) (TC %d))\n" % ((saif_name(name),) + changed[name])
        target.write(line)
print("%d gates held open, %d nets changed" % (len(gates), len(changed)))
