#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

FIGURE = re.compile(r"^FIGURE (\S+) (\S+)$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\[\d+(?::\d+)?\]|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\S")
NET_LINE = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$")
DECLARATIONS = {"input", "output", "inout", "wire", "assign", "supply0", "supply1"}
CLOCK_PINS = {"CLK", "clk"}
CLOCK_TOLERANCE = 0.01


class ActivityError(Exception):
    pass


def saif_name(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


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
        raise ActivityError("%s has no BENCH PASS line, so its activity is not used" % log_path)

    def resolve(value):
        try:
            return float(value)
        except ValueError:
            if value not in figures:
                raise ActivityError("%s prints no FIGURE %s" % (log_path, value))
            return float(figures[value])

    window = resolve(start), resolve(end)
    if window[1] <= window[0]:
        raise ActivityError("empty window %.1f to %.1f ns" % window)
    return window


# NETLIST
def bits(name, bounds):
    if bounds is None:
        return [name]
    high, low = (int(value) for value in bounds.strip("[]").split(":"))
    step = -1 if high >= low else 1
    return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]


class Netlist:
    """Port bits, the pins on each net and the master of each cell of one flat module."""

    def __init__(self, path, top):
        with open(path) as netlist:
            text = netlist.read()
        header = re.search(r"^\s*module\s+%s\b" % re.escape(top), text, re.M)
        if not header:
            raise ActivityError("no module %s in %s" % (top, path))
        tokens = TOKEN.findall(text, header.end(), text.find("endmodule", header.end()))
        self.ports = []
        self.pins = {}
        self.masters = {}
        position = tokens.index(";") + 1
        while position < len(tokens):
            end = tokens.index(";", position)
            statement = tokens[position:end]
            position = end + 1
            if statement[0] in DECLARATIONS:
                if statement[0] == "assign":
                    raise ActivityError("%s has an assign statement, which this reader does not follow" % path)
                if statement[0] in ("input", "output", "inout"):
                    bounds = statement[1] if statement[1].startswith("[") else None
                    for name in statement[2 if bounds else 1:]:
                        if name != ",":
                            self.ports += bits(name.lstrip("\\"), bounds)
                continue
            self.instance(statement)
        if not self.masters:
            raise ActivityError("no cells in module %s of %s" % (top, path))

    def instance(self, statement):
        if len(statement) < 4 or statement[2] != "(" or statement[-1] != ")":
            raise ActivityError("unreadable statement %s" % " ".join(statement[:8]))
        name = statement[1].lstrip("\\")
        self.masters[name] = statement[0]
        index = 3
        while index < len(statement) - 1:
            if statement[index] == ",":
                index += 1
                continue
            if statement[index] != "." or statement[index + 2] != "(":
                raise ActivityError("unreadable connection of %s near %s" % (name, " ".join(statement[index:index + 4])))
            pin = statement[index + 1]
            close = statement.index(")", index + 3)
            nets = self.expression(statement[index + 3:close], name)
            if len(nets) == 1:
                self.connect(nets[0], name, pin)
            else:
                for bit, net in zip(range(len(nets) - 1, -1, -1), nets):
                    self.connect(net, name, "%s[%d]" % (pin, bit))
            index = close + 1

    @staticmethod
    def expression(tokens, instance):
        nets = []
        for token in tokens:
            if token in "{},":
                continue
            if token.startswith("["):
                if not nets or ":" in token:
                    raise ActivityError("unreadable bit select on %s" % instance)
                nets[-1] += token
            elif "'" in token:
                nets.append(None)
            else:
                nets.append(token.lstrip("\\"))
        return nets

    def connect(self, net, instance, pin):
        if net is not None:
            self.pins.setdefault(net, []).append((instance, pin))


# ACTIVITY
class Activity:
    """Net durations of one scope of a SAIF file that the simulator wrote."""

    def __init__(self, path, scope):
        self.nets = {}
        self.duration = None
        self.timescale_ps = None
        wanted = scope.split(".")
        stack = []
        with open(path) as saif:
            for line in saif:
                line = line.strip()
                if line.startswith("(INSTANCE "):
                    stack.append(line.split(None, 1)[1].replace("\\", ""))
                elif line == "(NET":
                    stack.append(None)
                elif line == ")":
                    if stack:
                        stack.pop()
                elif line.startswith("(DURATION "):
                    self.duration = int(line.split()[1].rstrip(")"))
                elif line.startswith("(TIMESCALE "):
                    match = re.match(r"\(TIMESCALE (\d+) ?(fs|ps|ns)\)", line)
                    if not match:
                        raise ActivityError("unreadable %s" % line)
                    self.timescale_ps = int(match.group(1)) * {"fs": 1e-3, "ps": 1.0, "ns": 1e3}[match.group(2)]
                elif stack == wanted + [None]:
                    match = NET_LINE.match(line)
                    if not match:
                        raise ActivityError("unreadable net line %s" % line)
                    self.nets[match.group(1).replace("\\", "")] = tuple(int(value) for value in match.groups()[1:])
        if self.duration is None or self.timescale_ps is None:
            raise ActivityError("%s gives no DURATION or TIMESCALE" % path)
        if not self.nets:
            raise ActivityError("no net below scope %s in %s" % (scope, path))


# PIN FILE
def write_pins(netlist, activity, scope, out_path):
    """Gives every pin the durations of its net, and returns the pins written."""
    by_instance = {}
    missing = []
    for net, pins in netlist.pins.items():
        if net not in activity.nets:
            missing.append(net)
            continue
        for instance, pin in pins:
            by_instance.setdefault(instance, []).append((pin, activity.nets[net]))
    for port in netlist.ports:
        if port not in activity.nets:
            missing.append(port)
    if missing:
        raise ActivityError("%d nets have no activity, first %s" % (len(missing), missing[0]))

    def entry(name, durations):
        return "(%s (T0 %d) (T1 %d) (TX %d) (TC %d))\n" % ((saif_name(name),) + durations)

    written = 0
    with open(out_path, "w") as out:
        out.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n(DIVIDER / )\n')
        out.write("(TIMESCALE 1 ps)\n(DURATION %d)\n" % round(activity.duration * activity.timescale_ps))
        scale = activity.timescale_ps
        for part in scope.split("."):
            out.write("(INSTANCE %s\n" % saif_name(part))
        out.write("(NET\n")
        for port in netlist.ports:
            out.write(entry(port, tuple(round(value * scale) for value in activity.nets[port])))
            written += 1
        out.write(")\n")
        for instance in sorted(by_instance):
            out.write("(INSTANCE %s\n(NET\n" % saif_name(instance))
            for pin, durations in by_instance[instance]:
                out.write(entry(pin, tuple(round(value * scale) for value in durations)))
                written += 1
            out.write(")\n)\n")
        out.write(")\n" * (len(scope.split(".")) + 1))
    return written


# CELL MODELS
# The kit models only the regular-threshold cells. A cell of another
# threshold has the same function, so each module is copied under its _L and
# its _SL name. User primitives stay in the original file, where they are
# defined once.
def low_threshold_models(sources, out_dir):
    os.makedirs(out_dir, exist_ok=True)
    files = []
    for source in sources:
        with open(source) as model:
            text = model.read()
        text = re.sub(r"\bprimitive\b.*?\bendprimitive\b", "", text, flags=re.S)
        files.append(os.path.abspath(source))
        for suffix, group in (("L", "_LVT_"), ("SL", "_SLVT_")):
            copy = os.path.join(os.path.abspath(out_dir), os.path.basename(source).replace("_RVT_", group))
            with open(copy, "w") as target:
                target.write(re.sub(r"\b(\w+)_ASAP7_75t_R\b", r"\1_ASAP7_75t_%s" % suffix, text))
            files.append(copy)
    return files


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    models = commands.add_parser("models", help="write low-threshold copies and list every model file")
    models.add_argument("--out", required=True)
    models.add_argument("source", nargs="+")

    window = commands.add_parser("window", help="print the window's start in ps and its end in ns")
    window.add_argument("--log", required=True)
    window.add_argument("--from-ns", dest="start", required=True)
    window.add_argument("--to-ns", dest="end", required=True)

    pins = commands.add_parser("pins", help="give each pin of the netlist its net's activity")
    pins.add_argument("--saif", required=True, help="net activity of the window, as the simulator wrote it")
    pins.add_argument("--log", required=True, help="the full run's log")
    pins.add_argument("--from-ns", dest="start", required=True, help="a time, or a FIGURE of the log")
    pins.add_argument("--to-ns", dest="end", required=True, help="a time, or a FIGURE of the log")
    pins.add_argument("--netlist", required=True)
    pins.add_argument("--top", default="iau")
    pins.add_argument("--scope", default="iau_tb.dut", help="instance of the netlist in the bench")
    pins.add_argument("--design", required=True, help="design.json, for the clocks and their periods")
    pins.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        if args.command == "models":
            print("\n".join(low_threshold_models(args.source, args.out)))
            return 0
        start_ns, end_ns = window_of(args.log, args.start, args.end)
        if args.command == "window":
            print("%d %.3f" % (round(start_ns * 1e3), end_ns))
            return 0

        with open(args.design) as design:
            clocks = {clock["port"]: clock["period_ns"] for clock in json.load(design)["clocks"]}
        activity = Activity(args.saif, args.scope)
        length_ps = activity.duration * activity.timescale_ps
        if abs(length_ps - (end_ns - start_ns) * 1e3) > 1.0:
            raise ActivityError("the activity covers %.1f ns, the window %.1f to %.1f ns" % (length_ps / 1e3, start_ns, end_ns))
        netlist = Netlist(args.netlist, args.top)
        written = write_pins(netlist, activity, args.scope, args.out)
    except (OSError, ValueError, KeyError, ActivityError) as error:
        print("ERROR %s" % error)
        return 2

    # SUMMARY
    unknown = [net for net in netlist.pins if activity.nets[net][2] == activity.duration]
    partly = [net for net in netlist.pins if 0 < activity.nets[net][2] < activity.duration]
    clock_nets = {net for net, pins in netlist.pins.items() if any(pin in CLOCK_PINS for instance, pin in pins)}
    unknown_clocks = sorted(net for net in clock_nets if activity.nets[net][2] > 0)
    print("window %.1f to %.1f ns, cells %d, nets %d, pins %d" % (start_ns, end_ns, len(netlist.masters), len(netlist.pins), written))
    print("toggles %d, nets unknown throughout %d, unknown in part %d, clock nets %d"
          % (sum(activity.nets[net][3] for net in netlist.pins), len(unknown), len(partly), len(clock_nets)))
    failed = False
    if unknown_clocks:
        print("ERROR %d clock nets are unknown in the window, first %s" % (len(unknown_clocks), unknown_clocks[0]))
        failed = True
    for name, period in sorted(clocks.items()):
        toggles = activity.nets[name][3]
        measured = 2 * length_ps / toggles / 1e3 if toggles else float("inf")
        print("clock %s period %.4f ns, constraint %.4f ns" % (name, measured, period))
        if abs(measured / period - 1) > CLOCK_TOLERANCE:
            print("ERROR clock %s runs at %.4f ns in the window, not %.4f ns" % (name, measured, period))
            failed = True
    return 2 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
