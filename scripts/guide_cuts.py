#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# guide_cuts.py  global-route demand across vertical cuts by layer
# ----------------------------------------------------------------------------
"""Counts the global-route guides of the horizontal layers that run across a
vertical cut at x, by stretch of the cut: over a macro, or open and above or
below a given height. A guide box wider than it is tall is one gcell row of
one net's horizontal run, so the count is the tracks that the route asks
for there; boxes of one gcell (pin access, vias) are not counted. The capacity is the
layer's tracks in the stretch less those taken by the DEF's M6 stripes (a
track within the spacing rule of a stripe counts as taken), less the
router's layer adjustment. M2 and M4 are not given over a macro, whose
obstructions cover them. Rails on M2 are not taken off.

Usage: scripts/guide_cuts.py --guide route.guide --def DEF --kit kit.tcl
       --settings flow/settings.tcl [--settings VARIANT] --cut X [--cut X]
       [--above Y] [--max-share S]
"""

import argparse
import sys
from collections import defaultdict

from check_floorplan import read_def, read_kit, read_settings, read_sizes

PITCH = {"M2": 0.036, "M4": 0.048, "M6": 0.064}
STRIPE_SPACING = 0.072
MIN_WIDTH = {"M2": 0.018, "M4": 0.024, "M6": 0.032}


def fail(message):
    print("CHECK guide_cuts FAIL %s" % message)
    sys.exit(1)


def read_guides(path):
    guides = []
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 1 and words[0] not in ("(", ")"):
                net = words[0]
            elif len(words) == 5:
                guides.append((net, int(words[0]), int(words[1]), int(words[2]), int(words[3]), words[4]))
    if not guides:
        fail("no guide in %s" % path)
    return guides


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--guide", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--kit", required=True)
    parser.add_argument("--settings", action="append", required=True)
    parser.add_argument("--cut", type=float, action="append", required=True, help="x of a cut in um")
    parser.add_argument("--above", type=float, default=0.0, help="height in um that splits the open stretches")
    parser.add_argument("--max-share", type=float, default=1.0, help="largest demand over adjusted capacity")
    args = parser.parse_args()

    settings = {}
    for path in args.settings:
        settings.update(read_settings(path))
    adjustment = {"M2": float(settings["m2_adjustment"]), "M4": float(settings["upper_adjustment"]),
                  "M6": float(settings["upper_adjustment"])}
    sizes = read_sizes(read_kit(args.kit, settings["cell_flavours"].split()))
    design = read_def(args.def_file)
    units = float(design["units"])
    x1, y1, x2, y2 = [value / units for value in design["die"]]
    margin = float(settings["core_margin"])
    bottom, top = y1 + margin, y2 - margin
    guides = read_guides(args.guide)

    macros = []
    for name, (master, place) in design["components"].items():
        if master.startswith("fake") and place:
            width, height = sizes[master]
            left, low = place[0] / units, place[1] / units
            if place[2] in ("E", "W", "FE", "FW"):
                width, height = height, width
            macros.append((left, low, left + width, low + height))
    stripes = [(y / units, left / units, right / units, width / units) for rows in design["stripes"].values()
               for y, left, right, width in rows]

    worst = 0.0
    print("%-8s %-22s %-6s %8s %8s %9s %7s" % ("cut_um", "stretch_um", "layer", "guides", "tracks", "adjusted",
                                                  "share"))
    for cut in args.cut:
        # Stretches of the cut, split at the macros it meets and at --above
        edges = {bottom, top, args.above}
        over = [(low, high) for left, low, right, high in macros if left < cut < right]
        for low, high in over:
            edges.update((max(bottom, low), min(top, high)))
        edges = sorted(edge for edge in edges if bottom <= edge <= top)
        for low, high in zip(edges, edges[1:]):
            middle = (low + high) / 2.0
            covered = any(lo <= middle <= hi for lo, hi in over)
            kind = "macro" if covered else ("open" if low >= args.above else "open below")
            counts = defaultdict(int)
            for net, gx1, gy1, gx2, gy2, layer in guides:
                if (layer in PITCH and gx2 - gx1 > gy2 - gy1 and gx1 / units < cut < gx2 / units
                        and low <= (gy1 + gy2) / 2.0 / units < high):
                    counts[layer] += 1
            for layer in ("M2", "M4", "M6"):
                if covered and layer in ("M2", "M4"):
                    continue
                tracks = (high - low) / PITCH[layer]
                if layer == "M6":
                    taken = sum((width + 2 * STRIPE_SPACING + MIN_WIDTH["M6"]) / PITCH["M6"]
                                for y, left, right, width in stripes if left < cut < right and low <= y < high)
                    tracks = max(0.0, tracks - taken)
                adjusted = tracks * (1.0 - adjustment[layer])
                share = counts[layer] / adjusted if adjusted else (float("inf") if counts[layer] else 0.0)
                worst = max(worst, share)
                print("%-8.2f %-22s %-6s %8d %8.0f %9.0f %6.0f%%" % (
                    cut, "%.1f-%.1f %s" % (low, high, kind), layer, counts[layer], tracks, adjusted, 100 * share))
    verdict = "PASS" if worst <= args.max_share else "FAIL"
    print("CHECK guide_cuts %s worst share %.0f%% of adjusted capacity, bound %.0f%%"
          % (verdict, 100 * worst, 100 * args.max_share))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
