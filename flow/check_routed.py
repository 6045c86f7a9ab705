#!/usr/bin/env python3
"""Holds the routed design's slack and router violations to signoff/pending.

A figure that misses may stand only while its row in signoff/pending lists
it, and only up to the figure that the row gives. Such a row starts with that
figure, as the route stage reports it: a slack in ps, or a count of router
violations. The flow repeats exactly at its fixed thread count, so the figure
moves only when an input changes; a change that makes it worse by more than
the tolerance below fails here until the row gives the new figure.
"""
import re
import sys

# A slack may be this much worse than its row's figure: room for the 0.1 ps
# rounding of both figures and for arithmetic that differs between machines,
# and less than the routed repair's 8 ps margin, the smallest step of the
# flow that the run records judge.
SLACK_TOLERANCE_PS = 5.0
# Router violations may not exceed the row's count.
MARKER_TOLERANCE = 0

SLACK_ROWS = {"setup_wns_ps": "flow_setup_slack", "hold_wns_ps": "flow_hold_slack"}
MARKER_ROW = "flow_router_drc"
NUMBER = r"-?\d+(?:\.\d+)?"


def read_summary(path):
    figures = {}
    for line in open(path):
        line = line.strip()
        if not line:
            continue
        parts = re.fullmatch(r"(\w+) +(" + NUMBER + r"|\w+)", line)
        if not parts:
            sys.exit(f"FAIL unparsed line in {path}: {line!r}")
        figures[parts[1]] = parts[2]
    for key in SLACK_ROWS:
        if key not in figures:
            sys.exit(f"FAIL {path} has no {key}")
        if not re.fullmatch(NUMBER, figures[key]):
            sys.exit(f"FAIL {path} gives {key} as {figures[key]!r}, not a number")
    return figures


def count_markers(path):
    text = open(path).read()
    return len(re.findall(r"^\s*violation type", text, re.M | re.I))


def pending_rows(path):
    rows = {}
    for line in open(path):
        if line.strip() and not line.startswith("#"):
            parts = line.split(None, 1)
            rows[parts[0]] = parts[1].strip() if len(parts) > 1 else ""
    return rows


def row_figure(rows, key, unit):
    """The figure at the start of a row; a row without one stops the check."""
    pattern = r"(" + NUMBER + r")" + (r" " + unit if unit else r"") + r"\b"
    parts = re.match(pattern, rows[key])
    if not parts:
        sys.exit(f"FAIL signoff/pending row {key} does not start with its figure"
                 f"{' in ' + unit if unit else ''}: {rows[key][:60]!r}")
    return float(parts[1])


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: check_routed.py SUMMARY DRC_REPORT PENDING")
    summary, drc_report, pending = sys.argv[1:]
    figures = read_summary(summary)
    rows = pending_rows(pending)
    failed = False

    # SLACK
    for key, row in SLACK_ROWS.items():
        value = float(figures[key])
        if value >= 0:
            print(f"PASS {key} {value:.1f}")
        elif row not in rows:
            print(f"FAIL {key} {value:.1f}, and signoff/pending has no row {row}")
            failed = True
        else:
            listed = row_figure(rows, row, "ps")
            if value < listed - SLACK_TOLERANCE_PS:
                print(f"FAIL {key} {value:.1f}, worse than the {listed:.1f} ps of row {row}"
                      f" by more than {SLACK_TOLERANCE_PS:.1f} ps")
                failed = True
            else:
                print(f"OPEN {key} {value:.1f}, listed as {row} at {listed:.1f} ps")

    # ROUTER VIOLATIONS
    markers = count_markers(drc_report)
    if markers == 0:
        print("PASS router_violations 0")
    elif MARKER_ROW not in rows:
        print(f"FAIL router_violations {markers}, and signoff/pending has no row {MARKER_ROW}")
        failed = True
    else:
        listed = row_figure(rows, MARKER_ROW, "")
        if markers > listed + MARKER_TOLERANCE:
            print(f"FAIL router_violations {markers}, more than the {listed:.0f} of row {MARKER_ROW}")
            failed = True
        else:
            print(f"OPEN router_violations {markers}, listed as {MARKER_ROW} at {listed:.0f}")

    sys.exit(1 if failed else 0)


main()
