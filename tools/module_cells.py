#!/usr/bin/env python3
import re
import sys


def parse(path):
    modules = {}
    name = None
    for line in open(path):
        header = re.match(r"=== (.+) ===", line)
        if header:
            name = header.group(1)
            if " " not in name:
                modules[name] = {"cells": 0, "area": 0.0, "flops": 0, "children": {}}
            continue
        if name is None or " " in name:
            continue
        cell = re.match(r"\s+(\d+)\s+([\d.]+)\s+(\S+)$", line)
        child = re.match(r"\s+(\d+)\s+-\s+(\S+)$", line)
        if cell and cell.group(3) != "cells":
            count, area, master = int(cell.group(1)), float(cell.group(2)), cell.group(3)
            modules[name]["cells"] += count
            modules[name]["area"] += area
            if master.startswith(("DFF", "SDF")):
                modules[name]["flops"] += count
        elif child and child.group(2) not in ("ports", "port", "submodules"):
            modules[name]["children"][child.group(2)] = int(child.group(1))
    return modules


def total(modules, name, memo):
    if name not in memo:
        cells, area, flops = modules[name]["cells"], modules[name]["area"], modules[name]["flops"]
        for child, count in modules[name]["children"].items():
            sub = total(modules, child, memo)
            cells += count * sub[0]
            area += count * sub[1]
            flops += count * sub[2]
        memo[name] = (cells, area, flops)
    return memo[name]


def main():
    modules = parse(sys.argv[1])
    memo = {}
    rows = {}
    for name in modules:
        base = name.split("$")[0]
        cells, area, flops = total(modules, name, memo)
        row = rows.setdefault(base, [0, 0, 0.0, 0])
        row[0] += 1
        row[1] += cells
        row[2] += area
        row[3] += flops
    print(f"{'module':<18} {'variants':>8} {'cells':>8} {'flops':>7} {'area_um2':>10}")
    for base, (copies, cells, area, flops) in sorted(rows.items(), key=lambda item: -item[1][1]):
        print(f"{base:<18} {copies:>8} {cells:>8} {flops:>7} {area:>10.1f}")


if __name__ == "__main__":
    main()
