#!/usr/bin/env python3
import re
import sys

# A copy of a block's timing view with two arcs off by 20 ps: the clock to
# output delay of rsp_data[0] shorter, and the setup of req_addr[0] longer.
# The Liberty check must fail on both ports.
source, target = sys.argv[1], sys.argv[2]
shift = 20.0
text = open(source).read()


def block(text, start):
    """End of the group whose opening brace is the first after start."""
    depth, index = 0, text.index("{", start)
    while True:
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1


def shifted(tables, names, amount):
    def values(match):
        numbers = re.sub(r"-?\d+(\.\d+)?", lambda number: "%g" % (float(number.group(0)) + amount), match.group(2))
        return match.group(1) + numbers
    pattern = r"((?:%s)\([^)]*\)\s*\{\s*values\()([^;]*)" % "|".join(names)
    return re.subn(pattern, values, tables)


def break_pin(name, timing_type, names, amount):
    global text
    start = text.find('pin("%s")' % name)
    if start < 0:
        sys.exit("no pin %s in %s" % (name, source))
    end = block(text, start)
    pin = text[start:end]
    changed, count = "", 0
    position = 0
    for match in re.finditer(r"timing\(\)\s*\{", pin):
        group_end = block(pin, match.start())
        group = pin[match.start():group_end]
        if "timing_type : %s;" % timing_type in group:
            group, found = shifted(group, names, amount)
            count += found
        changed += pin[position:match.start()] + group
        position = group_end
    changed += pin[position:]
    if not count:
        sys.exit("no %s arcs on pin %s" % (timing_type, name))
    text = text[:start] + changed + text[end:]
    print("%s: %d %s tables moved by %+g ps" % (name, count, timing_type, amount))


break_pin("rsp_data[0]", "rising_edge", ["cell_rise", "cell_fall"], -shift)
break_pin("req_addr[0]", "setup_rising", ["rise_constraint", "fall_constraint"], shift)
open(target, "w").write(text)
