#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_read  # noqa: E402

BUFFERS = re.compile(r"^(BUF|INV|CKINV|HB)")
GATES = re.compile(r"^ICG")


def read_tcl_sets(path):
    values = {}
    for line in open(path):
        match = re.match(r"set (\w+) \{?(.*?)\}?\s*$", line.strip())
        if match:
            values[match.group(1)] = match.group(2).split()
    return values


def trunk_nets(layout, root_port, gate_pattern):
    """Nets on a path from the root port through buffers to a root-level clock gate."""
    drivers = {}
    loads = {}
    for name, net in layout.nets.items():
        for inst, pin in net["connections"]:
            if inst == "PIN":
                continue
            if pin in ("Y", "GCLK", "QN", "Q"):
                drivers[inst] = name
            loads.setdefault(name, []).append((inst, pin))
    root = layout.pins[root_port]["net"].replace("\\", "")
    found = set()
    known = {}

    def reaches_gate(net, depth):
        if net in known:
            return known[net]
        known[net] = False
        hit = False
        for inst, pin in loads.get(net, []):
            master = layout.components[inst]["master"]
            if GATES.match(master) and pin == "CLK" and fnmatch.fnmatchcase(inst, gate_pattern):
                hit = True
            elif BUFFERS.match(master) and pin == "A" and inst in drivers and depth < 64:
                if reaches_gate(drivers[inst], depth + 1):
                    hit = True
        if hit:
            found.add(net)
        known[net] = hit
        return hit

    reaches_gate(root, 0)
    return found


def segments(wire):
    points = wire["points"]
    return list(zip(points, points[1:]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--rules", required=True, help="folder of the derived rules")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cells")
    parser.add_argument("--routed", action="store_true", help="the DEF must hold signal wiring")
    parser.add_argument("--access", type=float, default=1.0, help="um around a trunk net's cells for pin access")
    parser.add_argument("--gates", default="*", help="instance pattern of the root-level clock gates")
    args = parser.parse_args()

    layout = layout_read.Def(args.def_file)
    layers = layout_read.read_lef_layers(args.lef[0])
    vias = layout_read.read_lef_vias(args.lef[0])
    sizes = layout_read.read_lef_sizes(args.lef[1:])
    reserved = read_tcl_sets(os.path.join(args.rules, "reserved_tracks.tcl"))
    padded = set(read_tcl_sets(os.path.join(args.rules, "padding.tcl"))["padded_masters"])
    every = int(reserved["reserved_every"][0])
    phase = int(reserved["reserved_phase"][0])
    widths = dict(zip(reserved["reserved_widths"][0::2], map(float, reserved["reserved_widths"][1::2])))

    wired = sum(1 for net in layout.nets.values() if any(w["points"] for w in net["wires"]))
    if args.routed and wired == 0:
        print("FAIL: the DEF holds no signal wiring, so the wire counts cannot be taken")
        return 2

    # RESERVED TRACK BANDS
    bands = {}
    for name, width in widths.items():
        axis = "Y" if layers[name]["direction"] == "HORIZONTAL" else "X"
        start, count, step = layout.tracks[(name, axis)][0]
        reach = width / 2 + float(layers[name]["spacing"]) - 1e-4
        bands[name] = (axis, start, step, reach)

    def on_reserved(layer, xlo, ylo, xhi, yhi):
        if layer not in bands:
            return False
        axis, start, step, reach = bands[layer]
        low, high = (ylo, yhi) if axis == "Y" else (xlo, xhi)
        index = int(-(-(low - reach - start) // step))
        while start + index * step < high + reach:
            if index % every == phase:
                return True
            index += 1
        return False

    # 1. CLOCK TRUNK BELOW M6
    trunk = trunk_nets(layout, "clk", args.gates)
    low_layers = {"M1", "M2", "M3", "M4", "M5"}
    trunk_low = 0.0
    for name in trunk:
        net = layout.nets[name]
        zones = []
        for inst, _pin in net["connections"]:
            if inst == "PIN":
                continue
            component = layout.components[inst]
            width, height, _ = sizes[component["master"]]
            zones.append((component["x"] - args.access, component["y"] - args.access,
                          component["x"] + width + args.access, component["y"] + height + args.access))
        for wire in net["wires"]:
            if wire["layer"] not in low_layers:
                continue
            for (x0, y0), (x1, y1) in segments(wire):
                inside = any(zx0 <= min(x0, x1) and max(x0, x1) <= zx1 and zy0 <= min(y0, y1) and max(y0, y1) <= zy1
                             for zx0, zy0, zx1, zy1 in zones)
                if not inside:
                    trunk_low += abs(x1 - x0) + abs(y1 - y0)

    # 2. SIGNAL WIRE ON RESERVED TRACKS
    reserved_hits = 0
    for name, net in layout.nets.items():
        for wire in net["wires"]:
            layer = wire["layer"]
            if layer in bands:
                half = float(layers[layer]["width"]) / 2
                for (x0, y0), (x1, y1) in segments(wire):
                    if on_reserved(layer, min(x0, x1) - half, min(y0, y1) - half,
                                   max(x0, x1) + half, max(y0, y1) + half):
                        reserved_hits += 1
            if wire["points"] and wire["vias"]:
                x, y = wire["points"][-1]
                for via in wire["vias"]:
                    for vlayer, vx0, vy0, vx1, vy1 in vias.get(via, []):
                        if on_reserved(vlayer, x + vx0, y + vy0, x + vx1, y + vy1):
                            reserved_hits += 1

    # 3. PADDED CELLS MISSING THEIR SITES
    site = layout.rows[0][3]
    rows = {}
    for name, component in layout.components.items():
        if component["x"] is None:
            continue
        width, height, kind = sizes.get(component["master"], (0, 0, "BLOCK"))
        if kind.startswith("BLOCK") or kind == "CORE SPACER":
            continue
        rows.setdefault(round(component["y"], 3), []).append((component["x"], component["x"] + width, name))
    missing = 0
    examples = []
    for cells in rows.values():
        cells.sort()
        for index, (x0, x1, name) in enumerate(cells):
            if layout.components[name]["master"] not in padded:
                continue
            left = index > 0 and cells[index - 1][1] > x0 - site + 1e-4
            right = index + 1 < len(cells) and cells[index + 1][0] < x1 + site - 1e-4
            if left or right:
                missing += 1
                if len(examples) < 5:
                    examples.append(name)

    print(f"clock trunk nets: {len(trunk)}")
    print(f"signal nets with wiring: {wired}")
    print(f"1. clock trunk wire below M6: {trunk_low:.1f} um")
    print(f"2. signal wire on reserved tracks: {reserved_hits} shapes")
    print(f"3. padded cells missing their sites: {missing}" + (f" (such as {', '.join(examples)})" if examples else ""))
    if not args.routed:
        print("note: a placed DEF has no wiring, so counts 1 and 2 only cover wiring that is there")
    failed = trunk_low > 0 or reserved_hits > 0 or missing > 0
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
