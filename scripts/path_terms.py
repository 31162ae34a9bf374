#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# path_terms.py  setup path terms of two layouts, endpoint by endpoint
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

from path_classes import CLASSES

EDGES = ("^", "v")
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
DRIVE = re.compile(r"x(\d+)[a-z]*_ASAP7")
TOLERANCE_PS = 0.05


class ReportError(Exception):
    pass


# ============================================================================
# Reading
# ============================================================================

def read_pins(path):
    pins = {}
    for number, line in enumerate(open(path), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 8:
            raise ReportError("%s:%d: %d fields, 8 expected" % (path, number, len(fields)))
        name, direction, master, x, y, net, length, fanout = fields
        place = None if x == "-" else (float(x), float(y))
        pins[name] = dict(direction=direction, master=master, place=place, net=net,
                          length=float(length), fanout=int(fanout))
    return pins


def split_paths(path):
    blocks, block = [], None
    for line in open(path):
        if line.startswith("Startpoint:"):
            block = []
            blocks.append(block)
        if block is not None:
            block.append(line.rstrip("\n"))
    if not blocks:
        raise ReportError("%s: no path" % path)
    return blocks


def parse_row(line):
    tokens = line.split()
    edge = next((index for index, token in enumerate(tokens) if token in EDGES), None)
    if line.endswith("external delay"):
        edge = None
    numbers = []
    for token in tokens[: edge if edge is not None else len(tokens)]:
        if token in EDGES:
            continue
        try:
            numbers.append(float(token))
        except ValueError:
            break
    if edge is not None:
        if len(numbers) < 2 or len(tokens) < edge + 3:
            raise ReportError("row unread: %r" % line)
        return dict(pin=tokens[edge + 1], cell=tokens[edge + 2].strip("()"),
                    delay=numbers[-2], time=numbers[-1])
    label = " ".join(token for token in tokens[len(numbers):] if token not in EDGES)
    return dict(label=label, numbers=numbers)


def parse_path(lines, pins):
    header = {}
    for line in lines[:6]:
        for key in ("Startpoint", "Endpoint", "Path Group"):
            if line.startswith(key + ":"):
                header[key] = line.split(":", 1)[1].strip()
    start_text = header.get("Startpoint", "")
    start = start_text.split(" ")[0]
    end = header.get("Endpoint", "").split(" ")[0]
    if not start or not end:
        raise ReportError("path header unread: %r" % lines[:3])

    section, source, target, labels = "source", [], [], defaultdict(list)
    for line in lines[6:]:
        if not line.strip() or line.startswith("---") or line.startswith("Fanout"):
            continue
        row = parse_row(line)
        if "label" in row:
            if row["label"] == "data arrival time":
                section = "target"
                continue
            if row["label"] == "data required time":
                section = "done"
                continue
            labels[(section, row["label"])].append(row["numbers"])
            if section == "source" and row["label"] == "input external delay":
                source.append(dict(external=row["numbers"][-2], time=row["numbers"][-1]))
            continue
        if section == "source":
            source.append(row)
        elif section == "target":
            target.append(row)

    slack_rows = [numbers for (section, label), rows in labels.items() if label.startswith("slack")
                  for numbers in rows]
    if not slack_rows:
        raise ReportError("%s: no slack row" % end)
    slack = slack_rows[0][-1]

    # Launch: the clock path up to the start register, or up to the port's
    # reference pin and its external delay. Without a clock path the port's
    # drive shows up in the time of the external delay row alone.
    external = drive = 0.0
    if "input port" in start_text:
        marks = [index for index, row in enumerate(source) if "external" in row]
        if marks:
            mark = marks[0]
            launch = source[mark - 1]["time"] if mark else 0.0
            external = source[mark]["external"]
            drive = source[mark]["time"] - launch - external
            data = source[mark + 1:]
        else:
            launch, data = 0.0, source
    else:
        instance = start
        clock_rows = [index for index, row in enumerate(source)
                      if "pin" in row and row["pin"].rsplit("/", 1)[0] == instance
                      and pins.get(row["pin"], {}).get("direction") == "input"]
        if not clock_rows:
            raise ReportError("%s: launch clock pin of %s not found" % (end, start))
        launch = source[clock_rows[0]]["time"]
        data = source[clock_rows[0] + 1:]
    edge_rows = labels.get(("target", "clock %s (rise edge)" % header.get("Path Group", "")), [])
    edge_rows = edge_rows or [numbers for (section, label), rows in labels.items()
                              if section == "target" and label.startswith("clock ") and "edge" in label
                              for numbers in rows]
    edge = edge_rows[0][-1] if edge_rows else 0.0
    capture = (target[-1]["time"] - edge) if target else 0.0

    def term(name):
        return sum(numbers[-2] for numbers in labels.get(("target", name), []))

    uncertainty = term("clock uncertainty")
    pessimism = term("clock reconvergence pessimism")
    check = term("library setup time") + term("output external delay")
    bound = term("max_delay")

    # Data path: an output row is a cell arc, an input row the wire into it
    cell_delay = wire_delay = 0.0
    port_delay = drive
    cells, nets = [], []
    for row in data:
        if "pin" not in row:
            raise ReportError("%s: data row without a pin" % end)
        pin = pins.get(row["pin"])
        if pin is None:
            raise ReportError("%s: pin %s missing from the pin list" % (end, row["pin"]))
        if pin["master"] == "port":
            port_delay += row["delay"]
            continue
        if pin["direction"] == "output":
            cell_delay += row["delay"]
            cells.append((row["pin"].rsplit("/", 1)[0], row["cell"], row["delay"]))
            nets.append((pin["net"], pin["length"]))
        else:
            wire_delay += row["delay"]
    if data and "pin" in data[-1]:
        end = data[-1]["pin"]
    arrival = launch + external + port_delay + cell_delay + wire_delay
    required = edge + capture + uncertainty + pessimism + check + bound
    if abs((required - arrival) - slack) > TOLERANCE_PS:
        raise ReportError("%s: terms give %.2f ps, the report %.2f ps" % (end, required - arrival, slack))
    return dict(start=start, end=end, group=header.get("Path Group", ""), slack=slack, launch=launch,
                capture=capture, skew=capture - launch, external=external, port=port_delay,
                cell=cell_delay, wire=wire_delay, check=check, uncertainty=uncertainty,
                pessimism=pessimism, cells=cells, stages=len(cells),
                length=sum(length for _, length in nets))


def read_layout(prefix):
    pins = read_pins(prefix + ".pins")
    paths = {}
    for block in split_paths(prefix + ".rpt"):
        path = parse_path(block, pins)
        # An endpoint reached from two path groups is reported once for each
        if path["end"] not in paths or path["slack"] < paths[path["end"]]["slack"]:
            paths[path["end"]] = path
    return paths


def path_class(path):
    for name, rule in CLASSES:
        if rule(path["end"], path["start"], path["group"]):
            return name
    return "other"


# ============================================================================
# Printing
# ============================================================================

def vt_share(cells, flavour):
    matched = [FLAVOUR.search(master) for _, master, _ in cells]
    count = sum(1 for match in matched if match)
    return 100.0 * sum(1 for match in matched if match and match.group(1) == flavour) / count if count else 0.0


def mean_drive(cells):
    drives = [int(match.group(1)) for match in (DRIVE.search(master) for _, master, _ in cells) if match]
    return sum(drives) / len(drives) if drives else 0.0


# Cell delay change on cells of the same name and master, on cells of the
# same name and another master, and on cells of one path only. A full adder
# can appear twice on one path, so delays add up by name.
def cell_split(one, two):
    first, second = {}, {}
    for cells, table in ((one["cells"], first), (two["cells"], second)):
        for name, master, delay in cells:
            table[name] = (master, table.get(name, (master, 0.0))[1] + delay)
    kept = resized = other = 0.0
    for name in first.keys() & second.keys():
        change = second[name][1] - first[name][1]
        if first[name][0] == second[name][0]:
            kept += change
        else:
            resized += change
    other += sum(delay for name, (_, delay) in second.items() if name not in first)
    other -= sum(delay for name, (_, delay) in first.items() if name not in second)
    return kept, resized, other


def print_pairs(names, before, after, label_before, label_after):
    print("Changes from %s to %s in ps, wire length in um" % (label_before, label_after))
    print("%-58s %-12s %7s %7s %7s %7s %7s %7s %7s %7s %7s %7s %7s" % (
        "endpoint", "class", "slack", "d_slack", "d_launch", "d_capt", "d_cell", "kept", "resized", "other",
        "d_wire", "d_um", "d_stage"))
    for end in names:
        one, two = before[end], after[end]
        print("%-58s %-12s %7.1f %+7.1f %+7.1f %+7.1f %+7.1f %+7.1f %+7.1f %+7.1f %+7.1f %+7.1f %+7d" % (
            end[:58], path_class(two)[:12], two["slack"], two["slack"] - one["slack"],
            two["launch"] - one["launch"], two["capture"] - one["capture"], two["cell"] - one["cell"],
            *cell_split(one, two), two["wire"] - one["wire"], two["length"] - one["length"],
            two["stages"] - one["stages"]))


def print_classes(names, before, after, label_before, label_after):
    groups = defaultdict(list)
    for end in names:
        groups[path_class(after[end])].append(end)
    groups["all"] = list(names)
    print("%-36s %5s  %-22s %-22s %-22s %-22s %-22s %-20s %-13s %-13s %-11s" % (
        "class (mean, %s / %s / change)" % (label_before, label_after), "count", "slack ps", "launch ps",
        "capture ps", "cell ps", "wire ps", "resized, other ps", "routed um", "SLVT %", "drive"))
    for name in [name for name, _ in CLASSES] + ["all"]:
        members = groups.get(name)
        if not members:
            continue

        def mean(layout, key):
            return sum(layout[end][key] for end in members) / len(members)

        columns = ["%7.1f %7.1f %+6.1f" % (mean(before, key), mean(after, key), mean(after, key) - mean(before, key))
                   for key in ("slack", "launch", "capture", "cell", "wire")]
        splits = [cell_split(before[end], after[end]) for end in members]
        columns.append("%9.1f %9.1f" % (sum(split[1] for split in splits) / len(members),
                                        sum(split[2] for split in splits) / len(members)))
        length = "%6.1f %6.1f" % (mean(before, "length"), mean(after, "length"))
        slvt = "%5.1f %5.1f" % (vt_share([cell for end in members for cell in before[end]["cells"]], "SL"),
                                vt_share([cell for end in members for cell in after[end]["cells"]], "SL"))
        drive = "%4.2f %4.2f" % (mean_drive([cell for end in members for cell in before[end]["cells"]]),
                                 mean_drive([cell for end in members for cell in after[end]["cells"]]))
        print("%-36s %5d  %s  %s  %s  %s  %s  %s  %s  %s  %s" % (name, len(members), *columns, length, slvt, drive))


def main():
    parser = argparse.ArgumentParser(description="setup path terms of two layouts")
    parser.add_argument("before", help="output prefix of flow/path_terms.tcl on the first layout")
    parser.add_argument("after", help="output prefix on the second layout")
    parser.add_argument("--labels", default="A,B", help="names of the two layouts")
    parser.add_argument("--worst", type=int, default=50, help="worst endpoints of each layout to compare")
    parser.add_argument("--paths", action="store_true", help="print every endpoint")
    args = parser.parse_args()
    label_before, label_after = args.labels.split(",")

    try:
        before = read_layout(args.before)
        after = read_layout(args.after)
    except (ReportError, OSError) as error:
        sys.exit("path_terms: %s" % error)

    chosen = []
    for layout in (before, after):
        for end in sorted(layout, key=lambda name: layout[name]["slack"])[: args.worst]:
            if end not in chosen:
                chosen.append(end)
    missing = [end for end in chosen if end not in before or end not in after]
    for end in missing:
        print("path_terms: %s is timed in one layout only" % end)
    names = [end for end in chosen if end not in missing]
    names.sort(key=lambda end: after[end]["slack"])

    print("%s worst %.2f ps, %s worst %.2f ps, %d endpoints in both" % (
        label_before, min(path["slack"] for path in before.values()), label_after,
        min(path["slack"] for path in after.values()), len(names)))
    if args.paths:
        print_pairs(names, before, after, label_before, label_after)
    print_classes(names, before, after, label_before, label_after)
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
