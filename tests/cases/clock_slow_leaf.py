#!/usr/bin/env python3
import re
import sys

# The leaf clock net of one port register gets a thousand times its wire
# resistance, so every register on that leaf is clocked late and the clock
# report must fail on its interface.
source, target, register = sys.argv[1], sys.argv[2], sys.argv[3]
escaped = re.sub(r"([.\[\]$])", r"\\\1", register)
text = open(source).read()
index = re.search(r"^\*(\d+) %s$" % re.escape(escaped), text, re.M)
if not index:
    sys.exit("%s is not in %s" % (register, source))
pin = "*%s:CLK" % index.group(1)

nets = list(re.finditer(r"^\*D_NET .*?^\*END$", text, re.M | re.S))
leaf = next((net for net in nets if re.search(r"^\*I %s " % re.escape(pin), net.group(0), re.M)), None)
if not leaf:
    sys.exit("no net reaches %s" % pin)
head, mark, tail = leaf.group(0).partition("*RES")
if not mark:
    sys.exit("the net of %s has no resistors" % pin)
resistors = re.sub(r"^(\d+ \S+ \S+ )(\S+)$", lambda row: row.group(1) + "%g" % (1000 * float(row.group(2))),
                   tail, flags=re.M)
with open(target, "w") as broken:
    broken.write(text[:leaf.start()] + head + mark + resistors + text[leaf.end():])
print("resistance of %s times 1000" % head.split()[1])
