#!/usr/bin/env python3
"""Holds the routed design's slack and router violations to signoff/pending."""
import re
import sys

KEYS = {"setup_wns_ps": "flow_setup_slack", "hold_wns_ps": "flow_hold_slack"}


def read_summary(path):
    figures = {}
    for line in open(path):
        line = line.strip()
        if not line:
            continue
        parts = re.fullmatch(r"(\w+) +(-?\d+(?:\.\d+)?|\w+)", line)
        if not parts:
            sys.exit(f"FAIL unparsed line in {path}: {line!r}")
        figures[parts[1]] = parts[2]
    for key in KEYS:
        if key not in figures:
            sys.exit(f"FAIL {path} has no {key}")
    return figures


def count_markers(path):
    text = open(path).read()
    return len(re.findall(r"^\s*violation type", text, re.M | re.I))


def pending_keys(path):
    keys = set()
    for line in open(path):
        if line.strip() and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: check_routed.py SUMMARY DRC_REPORT PENDING")
    summary, drc_report, pending = sys.argv[1:]
    figures = read_summary(summary)
    listed = pending_keys(pending)
    failed = False

    # SLACK
    for key, row in KEYS.items():
        value = float(figures[key])
        if value >= 0:
            print(f"PASS {key} {value:.1f}")
        elif row in listed:
            print(f"OPEN {key} {value:.1f}, listed as {row}")
        else:
            print(f"FAIL {key} {value:.1f}, and signoff/pending has no row {row}")
            failed = True

    # ROUTER VIOLATIONS
    markers = count_markers(drc_report)
    if markers == 0:
        print("PASS router_violations 0")
    elif "flow_router_drc" in listed:
        print(f"OPEN router_violations {markers}, listed as flow_router_drc")
    else:
        print(f"FAIL router_violations {markers}, and signoff/pending has no row flow_router_drc")
        failed = True

    sys.exit(1 if failed else 0)


main()
