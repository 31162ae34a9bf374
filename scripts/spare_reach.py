#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_reach.py  distance from every logic cell to a spare group
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

from check_floorplan import read_def, read_kit, read_sizes

GROUP = re.compile(r"^spare_(\d+)_(\d+)_")
SKIPPED = ("TAPCELL", "FILLER", "DECAP")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--kit", required=True)
    parser.add_argument("--flavours", default="R L")
    parser.add_argument("--max-um", type=float, required=True, help="largest Manhattan distance allowed")

    args = parser.parse_args()

    sizes = read_sizes(read_kit(args.kit, args.flavours.split()))
    design = read_def(args.def_file)
    units = float(design["units"])

    def centre(master, place):
        width, height = sizes[master]
        return place[0] / units + width / 2.0, place[1] / units + height / 2.0

    members = defaultdict(list)
    flops = set()
    cells = []
    for name, (master, place) in design["components"].items():
        if place is None or master not in sizes or master.startswith("fake"):
            continue
        found = GROUP.match(name.replace("\\", ""))
        if found:
            key = (int(found.group(1)), int(found.group(2)))
            members[key].append(centre(master, place))
            if master.startswith("DFF"):
                flops.add(key)
        elif not master.startswith(SKIPPED):
            cells.append((name, centre(master, place)))
    if not members or not cells:
        print("CHECK spare_reach FAIL %d groups and %d logic cells in %s" % (len(members), len(cells), args.def_file))
        return 1

    # A group's centre is the middle of its cells' span in its row
    centres = []
    for key, points in members.items():
        xs = [x for x, y in points]
        centres.append((key, (min(xs) + max(xs)) / 2.0, points[0][1]))

    farthest = (0.0, None, None)
    beyond = 0
    for name, (x, y) in cells:
        key, distance = min(((key, abs(gx - x) + abs(gy - y)) for key, gx, gy in centres), key=lambda item: item[1])
        if distance > farthest[0]:
            farthest = (distance, name, key)
        if distance > args.max_um:
            beyond += 1

    # The groups in the pin channels are the ones without a flop
    channel = sum(1 for key in members if key not in flops)
    verdict = "PASS" if beyond == 0 else "FAIL"
    print("CHECK spare_reach %s %d logic cells, %d groups (%d in pin channels), farthest %.2f um from a group "
          "(%s, group %d_%d), %d beyond %.1f um"
          % (verdict, len(cells), len(members), channel, farthest[0], farthest[1].replace("\\", ""),
             farthest[2][0], farthest[2][1], beyond, args.max_um))
    return 0 if beyond == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
