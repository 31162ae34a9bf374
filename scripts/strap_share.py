#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# strap_share.py  M6 and M7 track shares of the power straps
# ----------------------------------------------------------------------------

import argparse
import re
import sys

LIMITS = {"M6": 0.20, "M7": 0.30}
SUPPLY_PITCH = 12.0
SUPPLY_CENTRES = {"VDD": 5.4, "VSS": 6.6}
M7_WIDTH = 0.544


def lef_rules(path):
    rules = {}
    layer = None
    in_table = False
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ; ").split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                layer = words[1]
                rules.setdefault(layer, {"table": []})
            elif words[:1] == ["END"] and layer and words[1:2] == [layer]:
                layer = None
            elif layer and words[:1] == ["SPACINGTABLE"]:
                in_table = True
            elif layer and in_table:
                # Spacing by the width of the wider wire, at any parallel run
                if words[:1] == ["WIDTH"] and len(words) >= 3:
                    rules[layer]["table"].append((float(words[1]), float(words[2])))
                if ";" in words:
                    in_table = False
            elif layer and words[:1] in (["WIDTH"], ["SPACING"]) and len(words) >= 3 and words[2] == ";":
                rules[layer].setdefault(words[0].lower(), float(words[1]))
            elif layer and words[:1] == ["DIRECTION"]:
                rules[layer]["direction"] = words[1]
    return rules


def wide_spacing(rule, width):
    spacing = rule["spacing"]
    for table_width, table_spacing in rule["table"]:
        if width >= table_width:
            spacing = max(spacing, table_spacing)
    return spacing


def read_def(path):
    units = 1000
    die = None
    tracks = {}
    stripes = []
    net = None
    in_special = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:2] == ["UNITS", "DISTANCE"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[:1] == ["TRACKS"]:
                # TRACKS X start DO count STEP step LAYER name
                tracks.setdefault(words[8], {})[words[1]] = (int(words[2]), int(words[4]), int(words[6]))
            elif words[:1] == ["SPECIALNETS"]:
                in_special = True
            elif words[:2] == ["END", "SPECIALNETS"]:
                in_special = False
            elif in_special:
                if words[:1] == ["-"]:
                    net = words[1]
                found = re.search(r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)\s.*?\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", line)
                if found and int(found.group(2)) > 0:
                    layer, width = found.group(1), int(found.group(2))
                    x1, y1 = int(found.group(3)), int(found.group(4))
                    x2 = x1 if found.group(5) == "*" else int(found.group(5))
                    y2 = y1 if found.group(6) == "*" else int(found.group(6))
                    stripes.append((net, layer, width, x1, y1, x2, y2))
    return units, die, tracks, stripes


def merged_length(intervals):
    total = 0
    end = None
    for low, high in sorted(intervals):
        if end is None or low > end:
            total += high - low
            end = high
        elif high > end:
            total += high - end
            end = high
    return total


def share(layer, rules, units, die, tracks, stripes):
    vertical = rules[layer]["direction"] == "VERTICAL"
    axis = "X" if vertical else "Y"
    start, count, step = tracks[layer][axis]
    track_width = rules[layer]["width"] * units
    length = (die[3] - die[1]) if vertical else (die[2] - die[0])
    blocked = 0
    for index in range(count):
        position = start + index * step
        intervals = []
        for net, wire_layer, width, x1, y1, x2, y2 in stripes:
            if wire_layer != layer:
                continue
            if vertical and x1 == x2:
                centre, low, high = x1, min(y1, y2), max(y1, y2)
            elif not vertical and y1 == y2:
                centre, low, high = y1, min(x1, x2), max(x1, x2)
            else:
                continue
            spacing = wide_spacing(rules[layer], width / float(units)) * units
            if abs(position - centre) < width / 2 + spacing + track_width / 2:
                intervals.append((low, high))
        blocked += merged_length(intervals)
    return blocked / float(count * length)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    args = parser.parse_args()

    rules = lef_rules(args.lef)
    units, die, tracks, stripes = read_def(args.def_file)
    failed = False

    for layer, limit in LIMITS.items():
        value = share(layer, rules, units, die, tracks, stripes)
        verdict = "pass" if value <= limit else "FAIL"
        failed |= value > limit
        print("strap_share: %s %5.1f%% of tracks (limit %.0f%%) %s" % (layer, 100 * value, 100 * limit, verdict))

    # Strap pairs that reach both die edges carry the supply pins and must
    # repeat every 12 um from the west die edge. Inner straps stop short of
    # the edges, so the top level cannot meet them.
    misplaced = 0
    pairs = {"VDD": 0, "VSS": 0}
    inner = {"VDD": 0, "VSS": 0}
    for net, layer, width, x1, y1, x2, y2 in stripes:
        if layer != "M7" or x1 != x2 or net not in pairs:
            continue
        if min(y1, y2) > die[1] or max(y1, y2) < die[3]:
            inner[net] += 1
            continue
        pairs[net] += 1
        offset = ((x1 - die[0]) / units) % SUPPLY_PITCH
        if abs(offset - SUPPLY_CENTRES[net]) > 0.001 or abs(width / units - M7_WIDTH) > 0.001:
            misplaced += 1
            print("strap_share: %s strap at x %.3f um, width %.3f um, off its place" % (net, x1 / units, width / units))
    print("strap_share: M7 edge-to-edge straps VDD %d, VSS %d, misplaced %d; inner straps VDD %d, VSS %d"
          % (pairs["VDD"], pairs["VSS"], misplaced, inner["VDD"], inner["VSS"]))
    if misplaced or not pairs["VDD"] or pairs["VDD"] != pairs["VSS"]:
        failed = True

    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
