#!/usr/bin/env python3
import re
import sys

# The idle pin dump with every clock gate of the RTL held open: each gate's
# enable stays high and its gated clock follows its own clock pin, as if the
# gating were lost. The power ratio must fail on it.
source, target = sys.argv[1], sys.argv[2]
pins = {}
with open(source) as dump, open(target, "w") as out:
    for line in dump:
        match = re.match(r"\$var wire 1 (\S+) (\S+)/(ENA|GCLK|CLK) \$end", line)
        if match and match.group(2).endswith("u_icg"):
            code, gate, pin = match.groups()
            pins.setdefault(gate, {})[pin] = code
        out.write(line)
        if line.startswith("$enddefinitions"):
            break

    gates = [gate for gate, found in pins.items() if len(found) == 3]
    if not gates:
        sys.exit("no clock gate of the RTL in %s" % source)
    enables = {pins[gate]["ENA"] for gate in gates}
    gated = {pins[gate]["GCLK"] for gate in gates}
    followers = {}
    for gate in gates:
        followers.setdefault(pins[gate]["CLK"], []).append(pins[gate]["GCLK"])

    first = True
    for line in dump:
        if line.startswith("#"):
            out.write(line)
            if first:
                out.writelines("1%s\n" % code for code in sorted(enables))
                first = False
            continue
        code = line[1:].strip()
        if code in enables or code in gated:
            continue
        out.write(line)
        for follower in followers.get(code, ()):
            out.write("%s%s\n" % (line[0], follower))
print("%d gates held open" % len(gates))
