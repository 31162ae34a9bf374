#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# congestion_map.py  picture of the global router's overflowed gcells
# ----------------------------------------------------------------------------
"""Draws the gcells that a global routing report lists as over capacity,
on the die outline and macros of a layout, one panel for each layout given.
Horizontal overflow (M2, M4, M6 in ASAP7) is red and vertical (M3, M5, M7)
blue. A gcell is 0.57 um wide, under one pixel of the picture, so each is
drawn as a square of --mark um around its centre. The first panel is on
top. The report lists each gcell once, so its count can be below the
router's total overflow, which counts each layer and track over.

A picture, not a check: it counts the listed gcells of each report and
prints them by 20 um region, and it stops if a report lists none or cannot
be read.

Usage: $PYTHON_EXE scripts/congestion_map.py --panel TITLE DEF REPORT
       [--panel ...] --kit build/kit/kit.tcl --out PICTURE.png
"""

import argparse
import collections
import re
import sys

import klayout.db as db
import klayout.lay as lay

VIOLATION = re.compile(r"violation type: (Horizontal|Vertical) congestion.*?"
                       r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)
COMPONENT = re.compile(r"^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;", re.M)

DIE, MACRO, HORIZONTAL, VERTICAL, LABEL = (1, 2, 3, 4, 5)


def fail(message):
    print("congestion_map: %s" % message)
    sys.exit(1)


def macro_sizes(kit):
    """Macro name to (width, height) in um from the LEFs that kit.tcl lists."""
    text = open(kit).read()
    match = re.search(r"set kit_macro_lefs \{([^}]*)\}", text)
    if not match:
        fail("no kit_macro_lefs in %s" % kit)
    sizes = {}
    for path in match.group(1).split():
        lef = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", lef, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    if not sizes:
        fail("no macro sizes in the LEFs of %s" % kit)
    return sizes


def read_def(path, sizes):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        fail("no units or die area in %s" % path)
    scale = float(units.group(1))
    outline = [int(value) / scale for value in die.groups()]
    macros = []
    for _, master, x, y, orient in COMPONENT.findall(text):
        if master in sizes:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            macros.append((int(x) / scale, int(y) / scale, width, height))
    if not macros:
        fail("no macro of the kit placed in %s" % path)
    return outline, macros


def read_report(path):
    cells = [(kind, [float(value) for value in box]) for kind, *box in VIOLATION.findall(open(path).read())]
    if not cells:
        fail("no overflowed gcell in %s" % path)
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--panel", nargs=3, action="append", metavar=("TITLE", "DEF", "REPORT"), required=True)
    parser.add_argument("--kit", required=True, help="kit.tcl that lists the macro LEFs")
    parser.add_argument("--mark", type=float, default=3.0, help="drawn size of a gcell in um")
    parser.add_argument("--width", type=int, default=900, help="picture width in pixels")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    sizes = macro_sizes(arguments.kit)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("congestion")
    layers = {number: layout.layer(number, 0) for number in (DIE, MACRO, HORIZONTAL, VERTICAL, LABEL)}

    offset = 0.0
    for title, def_path, report_path in arguments.panel:
        outline, macros = read_def(def_path, sizes)
        cells = read_report(report_path)
        x0, y0, x1, y1 = outline
        shift = db.DCplxTrans(1.0, 0, False, 0, offset - y0)
        edge = 0.6
        for box in (db.DBox(x0 - edge, y0 - edge, x1 + edge, y0), db.DBox(x0 - edge, y1, x1 + edge, y1 + edge),
                    db.DBox(x0 - edge, y0, x0, y1), db.DBox(x1, y0, x1 + edge, y1)):
            top.shapes(layers[DIE]).insert(box.transformed(shift))
        for x, y, width, height in macros:
            top.shapes(layers[MACRO]).insert(db.DBox(x, y, x + width, y + height).transformed(shift))
        regions = collections.Counter()
        half = arguments.mark / 2.0
        for kind, (bx0, by0, bx1, by1) in cells:
            cx, cy = (bx0 + bx1) / 2.0, (by0 + by1) / 2.0
            layer = layers[HORIZONTAL if kind == "Horizontal" else VERTICAL]
            top.shapes(layer).insert(db.DBox(cx - half, cy - half, cx + half, cy + half).transformed(shift))
            regions[(kind, int(cx // 20) * 20, int(cy // 20) * 20)] += 1
        label = "%s: %d gcells over capacity (%d horizontal, %d vertical)" % (
            title, len(cells), sum(1 for kind, _ in cells if kind == "Horizontal"),
            sum(1 for kind, _ in cells if kind == "Vertical"))
        text = db.DText(label, db.DTrans(db.DVector(x0, y1 + 4.0)))
        text.size = 6.0
        top.shapes(layers[LABEL]).insert(text.transformed(shift))
        print(label)
        for (kind, x, y), count in sorted(regions.items()):
            print("  %-10s x %3d-%3d um, y %3d-%3d um: %d" % (kind, x, x + 20, y, y + 20, count))
        offset -= (y1 - y0) + 24.0

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.set_config("default-text-size", "6")
    view.show_layout(layout, False)
    view.clear_layers()
    styles = {DIE: (0x000000, 0x000000, 0), MACRO: (0xb0b0b0, 0x606060, 0),
              HORIZONTAL: (0xe00000, 0xe00000, 0), VERTICAL: (0x0040e0, 0x0040e0, 0),
              LABEL: (0x000000, 0x000000, 0)}
    for number, (fill, frame, pattern) in styles.items():
        node = lay.LayerPropertiesNode()
        node.source = "%d/0@1" % number
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = pattern
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    box = view.box()
    height = int(arguments.width * box.height() / box.width())
    view.save_image(arguments.out, arguments.width, height)
    print("wrote %s" % arguments.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
