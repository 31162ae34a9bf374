#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cell_compare.py  cell moves and master changes between two DEFs
# ----------------------------------------------------------------------------

import argparse
import re
import statistics
import sys
from collections import Counter

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+)")
HEADER = re.compile(r"^COMPONENTS (\d+) ;")
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
MOVE_STEPS_UM = (0.0, 0.5, 1.0, 2.0, 5.0, 10.0)


def read_def(path):
    cells, per_um, expected, count, inside = {}, None, None, 0, False
    for line in open(path):
        if per_um is None and UNITS.match(line):
            per_um = float(UNITS.match(line).group(1))
        header = HEADER.match(line)
        if header:
            expected, inside = int(header.group(1)), True
            continue
        if not inside:
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not line.lstrip().startswith("- "):
            continue
        match = COMPONENT.match(line)
        if not match:
            sys.exit("cell_compare: %s: component unread: %s" % (path, line.strip()[:80]))
        count += 1
        name, master, x, y = match.groups()
        if master.startswith(PHYSICAL):
            continue
        cells[name] = (master, int(x) / per_um, int(y) / per_um)
    if expected is None or per_um is None:
        sys.exit("cell_compare: %s: no units or no COMPONENTS section" % path)
    if count != expected:
        sys.exit("cell_compare: %s: %d components read, %d declared" % (path, count, expected))
    return cells


def flavour(master):
    match = FLAVOUR.search(master)
    return match.group(1) if match else "other"


def base_name(master):
    return FLAVOUR.sub("", master)


def main():
    parser = argparse.ArgumentParser(description="cell moves and master changes between two DEFs")
    parser.add_argument("before", help="first DEF")
    parser.add_argument("after", help="second DEF")
    parser.add_argument("--labels", default="A,B", help="names of the two layouts")
    args = parser.parse_args()
    label_before, label_after = args.labels.split(",")

    before, after = read_def(args.before), read_def(args.after)
    both = before.keys() & after.keys()
    print("%s %d cells, %s %d, %d in both, %d in %s only, %d in %s only" % (
        label_before, len(before), label_after, len(after), len(both),
        len(before.keys() - after.keys()), label_before, len(after.keys() - before.keys()), label_after))

    # Names that synthesis gave stand for the same logic in both layouts.
    # Names that repair gave are numbered in order and can be reused.
    synthesized = sorted(name for name in both if name.startswith(("_", "u_")))
    moves = [abs(before[name][1] - after[name][1]) + abs(before[name][2] - after[name][2])
             for name in synthesized]
    print("%d cells named by synthesis in both, mean move %.2f um" % (
        len(synthesized), statistics.mean(moves) if moves else 0.0))
    for step in MOVE_STEPS_UM:
        print("  moved more than %4.1f um  %6d" % (step, sum(1 for move in moves if move > step)))

    changes = Counter()
    for name in synthesized:
        first, second = before[name][0], after[name][0]
        if first == second:
            continue
        if base_name(first) == base_name(second):
            changes["flavour %s to %s" % (flavour(first), flavour(second))] += 1
        elif flavour(first) == flavour(second):
            changes["size"] += 1
        else:
            changes["size and flavour"] += 1
    print("%d of them with another master" % sum(changes.values()))
    for change, number in sorted(changes.items(), key=lambda item: -item[1]):
        print("  %-24s %6d" % (change, number))

    print("%-8s %8s %8s" % ("flavour", label_before, label_after))
    counts = [Counter(flavour(master) for master, _, _ in layout.values()) for layout in (before, after)]
    for name in ("R", "L", "SL", "other"):
        print("%-8s %8d %8d" % (name, counts[0][name], counts[1][name]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
