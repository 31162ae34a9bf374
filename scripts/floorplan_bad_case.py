#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# floorplan_bad_case.py  a placed DEF broken for the floorplan check
# ----------------------------------------------------------------------------
"""Writes a copy of a placed DEF with three faults that the floorplan check
must find: the lowest macro of a stacked column moved up by 1 um, one stream
pin moved by one M5 track, and the northmost full-width M6 stripe of VDD
taken out.

Usage: scripts/floorplan_bad_case.py --def PLACED.def --macro NAME
       --pin PIN --out BAD.def
"""

import argparse
import re
import sys


def fail(message):
    sys.exit("floorplan_bad_case: %s" % message)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--macro", required=True, help="component to move up, as the DEF names it")
    parser.add_argument("--pin", required=True, help="stream pin to move by one track")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    # Macro up by 1 um
    pattern = re.compile(r"(- %s \S+ \+ FIXED \( )(-?\d+) (-?\d+)( \) \S+ ;)" % re.escape(args.macro))
    text, count = pattern.subn(lambda m: "%s%s %d%s" % (m.group(1), m.group(2), int(m.group(3)) + units,
                                                       m.group(4)), text)
    if count != 1:
        fail("macro %s found %d times" % (args.macro, count))

    # Pin by one M5 track
    pattern = re.compile(r"(- %s \+ NET .*?\+ (?:PLACED|FIXED) \( )(-?\d+)( -?\d+ \))" % re.escape(args.pin), re.S)
    text, count = pattern.subn(lambda m: "%s%d%s" % (m.group(1), int(m.group(2)) + 48 * units // 1000,
                                                     m.group(3)), text, count=1)
    if count != 1:
        fail("pin %s not found" % args.pin)

    # Northmost full-width M6 stripe of VDD
    start = text.index("\nSPECIALNETS")
    end = text.index("\nEND SPECIALNETS")
    section = text[start:end]
    net = re.search(r"\n\s*- VDD .*?;", section, re.S)
    if net is None:
        fail("no VDD special net")
    stripes = list(re.finditer(r"\n\s*NEW M6 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                               net.group(0)))
    full = [match for match in stripes if int(match.group(4)) - int(match.group(2)) > 100 * units]
    if not full:
        fail("no full-width M6 stripe of VDD")
    top = max(full, key=lambda match: int(match.group(3)))
    body = net.group(0)[:top.start()] + net.group(0)[top.end():]
    section = section[:net.start()] + body + section[net.end():]
    text = text[:start] + section + text[end:]

    open(args.out, "w").write(text)
    print("floorplan_bad_case: wrote %s (%s up 1 um, %s one track east, VDD M6 stripe at y = %.3f um out)"
          % (args.out, args.macro, args.pin, int(top.group(3)) / float(units)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
