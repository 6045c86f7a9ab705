#!/usr/bin/env python3
import argparse
import json
import re
import sys

FLIP_FLOP = re.compile(r"^(S?DFF|SDF|ASYNC_DFF)")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
BIT = re.compile(r"^(.*)\[(\d+)\]$")
FIGURE = re.compile(r"^FIGURE (\S+) (\S+)$")
CLOCK_TOLERANCE = 0.01


class MappingError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def escape(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


# BENCH LOG
def window_of(log_path, start, end):
    """Window in ns; each end is a number or the name of a FIGURE in the log."""
    figures = {}
    passed = False
    with open(log_path) as log:
        for line in log:
            line = line.strip()
            match = FIGURE.match(line)
            if match:
                figures[match.group(1)] = match.group(2)
            passed = passed or line == "BENCH PASS"
    if not passed:
        raise MappingError("%s has no BENCH PASS line, so its dump is not used" % log_path)

    def resolve(value):
        try:
            return float(value)
        except ValueError:
            if value not in figures:
                raise MappingError("%s prints no FIGURE %s" % (log_path, value))
            return float(figures[value])

    window = resolve(start), resolve(end)
    if window[1] <= window[0]:
        raise MappingError("empty window %.1f to %.1f ns" % window)
    return window


# LAYOUT
def read_components(path):
    components = []
    inside = False
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                words = line.split()
                if len(words) >= 3 and words[0] == "-":
                    components.append((unescape(words[1]), words[2]))
    if not components:
        raise MappingError("no components in %s" % path)
    return components


def read_ports(path):
    """Signal ports of a DEF; supply pins are left out."""
    ports = []
    inside = False
    statement = ""
    with open(path) as layout:
        for line in layout:
            if line.startswith("PINS"):
                inside = True
            elif line.startswith("END PINS"):
                break
            elif inside:
                statement += line
                if line.rstrip().endswith(";"):
                    match = re.match(r"\s*- (\S+) ", statement)
                    if match and not re.search(r"\+ USE (POWER|GROUND)", statement):
                        ports.append(unescape(match.group(1)))
                    statement = ""
    if not ports:
        raise MappingError("no pins in %s" % path)
    return ports


def read_lef_pins(paths):
    pins = {}
    master = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) == 2 and words[0] == "MACRO":
                    master = words[1]
                    pins[master] = set()
                elif master and len(words) == 2 and words[0] == "PIN":
                    pins[master].add(unescape(words[1]))
    return pins


# RTL DUMP
class Signals:
    """Variables of a VCD below one scope, by dotted name."""

    def __init__(self, path, scope):
        self.path = path
        self.by_name = {}
        self.header_end = 0
        self.timescale_ps = None
        stack = []
        depth = len(scope.split("."))
        with open(path) as dump:
            for line in dump:
                self.header_end += len(line)
                words = line.split()
                if not words:
                    continue
                if words[0] == "$scope":
                    stack.append(words[2])
                elif words[0] == "$upscope":
                    stack.pop()
                elif words[0] == "$timescale":
                    text = " ".join(words[1:])
                    while "$end" not in text:
                        following = next(dump)
                        self.header_end += len(following)
                        text += " " + following.strip()
                    match = re.match(r"(\d+)\s*(fs|ps|ns)", text)
                    if not match:
                        raise MappingError("unreadable timescale %s" % text)
                    self.timescale_ps = int(match.group(1)) * {"fs": 1e-3, "ps": 1.0, "ns": 1e3}[match.group(2)]
                elif words[0] == "$var":
                    here = ".".join(stack)
                    if here != scope and not here.startswith(scope + "."):
                        continue
                    width, code, name = int(words[2]), words[3], words[4]
                    high, low = width - 1, 0
                    if len(words) > 6 and words[5].startswith("["):
                        bounds = words[5].strip("[]").split(":")
                        high, low = int(bounds[0]), int(bounds[-1])
                    local = ".".join(stack[depth:] + [name])
                    self.by_name.setdefault(local, (code, width, high, low))
                elif words[0] == "$enddefinitions":
                    break
        if self.timescale_ps is None:
            raise MappingError("no timescale in %s" % path)
        if not self.by_name:
            raise MappingError("no variable below scope %s in %s" % (scope, path))

    def bit(self, name, index):
        """(code, position in the value string, width) of one bit, or None."""
        if name not in self.by_name:
            return None
        code, width, high, low = self.by_name[name]
        if index is None:
            return (code, 0, width) if width == 1 else None
        if not min(high, low) <= index <= max(high, low):
            return None
        return code, (high - index) if high >= low else (index - high), width


# PIN MAP
def pin_map(components, signals, lef_pins):
    """(pin, code, position, width, inverted) for each layout pin that has a signal."""
    pins = []
    flops = 0
    unmatched = []
    for instance, master in components:
        if FLIP_FLOP.match(master):
            flops += 1
            register = REGISTER_SUFFIX.sub("", instance)
            match = BIT.match(register)
            found = signals.bit(match.group(1), int(match.group(2))) if match else signals.bit(register, None)
            if found is None:
                unmatched.append(instance)
                continue
            output = "Q" if "Q" in lef_pins.get(master, ()) else "QN"
            pins.append(("%s/%s" % (escape(instance), output),) + found + (output == "QN",))
            continue

        # Cells that the RTL instantiates by name keep their pins' signals.
        for pin in sorted(lef_pins.get(master, ())):
            match = BIT.match(pin)
            name = "%s.%s" % (instance, match.group(1) if match else pin)
            found = signals.bit(name, int(match.group(2)) if match else None)
            if found is not None:
                pins.append(("%s/%s" % (escape(instance), pin),) + found + (False,))
    return pins, flops, unmatched


def port_map(ports, signals):
    pins = []
    for name in ports:
        match = BIT.match(name)
        found = signals.bit(match.group(1), int(match.group(2))) if match else signals.bit(name, None)
        if found is None:
            raise MappingError("port %s has no signal in the dump" % name)
        pins.append((name if match else escape(name),) + found + (False,))
    return pins


# WINDOW
def code_of(number):
    text = ""
    number += 1
    while number:
        number, digit = divmod(number - 1, 94)
        text += chr(33 + digit)
    return text


class Window:
    """Writes the pins' values from start to end, with time counted from start.

    An unknown or floating value holds the pin's last known value, and a pin
    that is unknown from the start reads 0 until it is first known. The RTL
    gives unknowns to registers that were never loaded and to macro outputs
    between reads, and neither switches the real cells.
    """

    def __init__(self, signals, pins, clocks):
        self.signals = signals
        self.pins = pins
        self.by_code = {}
        for number, (pin, code, position, width, inverted) in enumerate(pins):
            self.by_code.setdefault(code, []).append((code_of(number), position, width, inverted))
        self.clock_codes = {}
        for name in clocks:
            found = signals.bit(name, None)
            if found is None:
                raise MappingError("clock %s has no signal in the dump" % name)
            self.clock_codes[found[0]] = name
        self.rises = {name: [] for name in clocks}
        self.toggles = 0
        self.held = 0
        self.never_known = 0

    def value_of(self, text, position, width, inverted):
        if len(text) < width:
            text = (text[0] if text[0] in "xz" else "0") * (width - len(text)) + text
        bit = text[position]
        if bit not in "01":
            return None
        if inverted:
            bit = "1" if bit == "0" else "0"
        return bit

    def write(self, start_ps, end_ps, out_path, scope):
        current = {}
        written = {}
        changed = set()
        scale = self.signals.timescale_ps
        last_clock = {}

        def flush(at, lines):
            for code in changed:
                for out_code, position, width, inverted in self.by_code[code]:
                    bit = self.value_of(current[code], position, width, inverted)
                    if bit is None:
                        if out_code in written:
                            self.held += 1
                            continue
                        bit = "0"
                        self.never_known += 1
                    if written.get(out_code) != bit:
                        if out_code in written:
                            self.toggles += 1
                        written[out_code] = bit
                        lines.append("%s%s\n" % (bit, out_code))
            changed.clear()
            if lines:
                out.write("#%d\n" % at)
                out.writelines(lines)

        with open(self.signals.path) as dump, open(out_path, "w") as out:
            out.write("$timescale 1ps $end\n")
            for part in scope.split("."):
                out.write("$scope module %s $end\n" % part)
            for number, (pin, code, position, width, inverted) in enumerate(self.pins):
                out.write("$var wire 1 %s %s $end\n" % (code_of(number), pin))
            for _ in scope.split("."):
                out.write("$upscope $end\n")
            out.write("$enddefinitions $end\n")

            dump.seek(self.signals.header_end)
            time = 0
            begun = False
            finished = False
            for line in dump:
                head = line[0]
                if head == "#":
                    moment = int(line[1:]) * scale
                    if begun:
                        flush(round(time - start_ps), [])
                    elif moment > start_ps:
                        changed.update(code for code in self.by_code if code in current)
                        flush(0, [])
                        begun = True
                    if moment > end_ps:
                        finished = True
                        break
                    time = moment
                    continue
                if head in "01xzXZ":
                    code = line[1:].strip()
                    value = head.lower()
                elif head in "bB":
                    value, code = line[1:].split()
                    value = value.lower()
                else:
                    continue
                current[code] = value
                if begun and code in self.by_code:
                    changed.add(code)
                if code in self.clock_codes:
                    if value == "1" and last_clock.get(code) == "0" and time >= start_ps:
                        self.rises[self.clock_codes[code]].append(time)
                    last_clock[code] = value
            if not finished:
                raise MappingError("the dump ends at %.1f ns, before the window's end at %.1f ns" % (time / 1e3, end_ps / 1e3))
            out.write("#%d\n" % round(end_ps - start_ps))
        return [pin for number, (pin, code, position, width, inverted) in enumerate(self.pins) if code_of(number) not in written]

    def clock_periods(self):
        periods = {}
        for name, rises in self.rises.items():
            if len(rises) < 3:
                raise MappingError("clock %s rises %d times in the window" % (name, len(rises)))
            periods[name] = (rises[-1] - rises[0]) / (len(rises) - 1) / 1e3
        return periods


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vcd", required=True, help="RTL dump of the testbench")
    parser.add_argument("--log", required=True, help="the same run's log")
    parser.add_argument("--from-ns", dest="start", required=True, help="a time, or a FIGURE of the log")
    parser.add_argument("--to-ns", dest="end", required=True, help="a time, or a FIGURE of the log")
    parser.add_argument("--dut", default="iau_tb.dut", help="scope of the design in the dump")
    parser.add_argument("--design", required=True, help="design.json, for the clocks and their periods")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        with open(args.design) as design:
            clocks = {clock["port"]: clock["period_ns"] for clock in json.load(design)["clocks"]}
        start_ns, end_ns = window_of(args.log, args.start, args.end)
        signals = Signals(args.vcd, args.dut)
        pins, flops, unmatched = pin_map(read_components(args.layout), signals, read_lef_pins(args.lef))
        if unmatched:
            raise MappingError("%d of %d flip-flops have no register in the dump, first %s" % (len(unmatched), flops, unmatched[0]))
        pins += port_map(read_ports(args.layout), signals)
        window = Window(signals, pins, clocks)
        missing = window.write(start_ns * 1e3, end_ns * 1e3, args.out, args.dut)
        if missing:
            raise MappingError("%d pins have no value in the window, first %s" % (len(missing), missing[0]))
        periods = window.clock_periods()
    except (OSError, ValueError, KeyError, MappingError) as error:
        print("ERROR %s" % error)
        return 2

    print("window %.1f to %.1f ns, flip-flops %d, pins %d" % (start_ns, end_ns, flops, len(pins)))
    print("toggles %d, unknown values held %d, pins unknown from the start %d" % (window.toggles, window.held, window.never_known))
    failed = False
    for name, period in sorted(periods.items()):
        print("clock %s period %.4f ns, constraint %.4f ns" % (name, period, clocks[name]))
        if abs(period / clocks[name] - 1) > CLOCK_TOLERANCE:
            print("ERROR clock %s runs at %.4f ns in the dump, not %.4f ns" % (name, period, clocks[name]))
            failed = True
    return 2 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
