#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# path_classes.py  setup endpoints by class, with the Vt mix of each
# ----------------------------------------------------------------------------
#
# Reads the endpoint list of flow/path_dump.tcl (slack, endpoint, startpoint,
# path group, data-path cells) and sorts each endpoint into the first class
# whose rule matches, in the order below. Prints per class the count, the
# worst slack and the threshold-voltage mix of the cells on its worst paths,
# and fails on a line it cannot read.

import argparse
import re
import sys
from collections import Counter

# Class, rule on (endpoint, startpoint, group); the first match wins
CLASSES = [
    ("stream ports and m_axis_tready",
     lambda end, start, group: re.match(r"[sm]_axis_", end) or re.match(r"[sm]_axis_", start)),
    ("APB crossing bounds",
     lambda end, start, group: group == "path delay" or start.startswith("u_apb_if.")
     or end.startswith("u_apb_if.") or re.match(r"apb_", end) or re.match(r"apb_", start)),
    ("drop counters",
     lambda end, start, group: end.startswith("u_csr.g_counter")),
    ("flow-state loop",
     lambda end, start, group: end.startswith("u_flow_state.") and start.startswith("u_flow_state.")),
    ("macro address and data pins",
     lambda end, start, group: re.search(r"\.u_macro/", end)),
    ("crossbar and key compare",
     lambda end, start, group: re.match(r"u_(byte_xbar|parse_window|hash|lookup)\.", end)),
    ("register access in the core domain",
     lambda end, start, group: end.startswith("u_csr.")),
    ("test ports in functional mode",
     lambda end, start, group: re.match(r"scan_", end) or re.match(r"scan_", start)),
    ("other",
     lambda end, start, group: True),
]

FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")


def read(path):
    rows = []
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split(" ")
        if len(fields) != 5:
            sys.exit("path_classes: %s:%d: %d fields, 5 expected" % (path, number, len(fields)))
        try:
            slack = float(fields[0])
        except ValueError:
            sys.exit("path_classes: %s:%d: slack %r unread" % (path, number, fields[0]))
        rows.append((slack, fields[1], fields[2], fields[3], fields[4].split(",")))
    return rows


def mix(paths):
    count = Counter()
    for cells in paths:
        for cell in cells:
            match = FLAVOUR.search(cell)
            count[match.group(1) if match else "macro"] += 1
    total = sum(count[name] for name in ("R", "L", "SL")) or 1
    return " ".join("%s %d%%" % (name, round(100.0 * count[name] / total)) for name in ("R", "L", "SL"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("endpoints", help="endpoint list of flow/path_dump.tcl")
    parser.add_argument("--worst", type=int, default=10, help="paths per class for the Vt mix")
    args = parser.parse_args()

    rows = read(args.endpoints)
    by_class = {name: [] for name, _ in CLASSES}
    for row in rows:
        slack, end, start, group, cells = row
        for name, rule in CLASSES:
            if rule(end, start, group):
                by_class[name].append(row)
                break
    print("%-36s %6s %9s %9s  %s" % ("class", "count", "worst_ps", "tns_ns", "Vt mix of the worst paths"))
    for name, _ in CLASSES:
        members = sorted(by_class[name])
        if not members:
            print("%-36s %6d %9s %9s" % (name, 0, "-", "-"))
            continue
        worst = members[: args.worst]
        print("%-36s %6d %9.1f %9.2f  %s" % (
            name, len(members), members[0][0], sum(min(row[0], 0.0) for row in members) / 1000.0,
            mix(row[4] for row in worst)))
    print("%-36s %6d %9s %9.2f  %s" % ("all", len(rows), "%.1f" % min(row[0] for row in rows) if rows else "-",
                                       sum(min(row[0], 0.0) for row in rows) / 1000.0, mix(row[4] for row in rows)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
