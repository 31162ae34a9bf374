#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_map.py  picture of the spare groups and the spares in use
# ----------------------------------------------------------------------------
"""Draws the die outline, the macros and every spare group of a layout, and
marks the spares whose output drives a net. A group is 6.4 um by one row,
under a pixel tall, so each is drawn --mark um tall around its row. Groups
are red and spares in use blue.

A picture, not a check: it stops if the DEF holds no spare or cannot be
read.

Usage: $PYTHON_EXE scripts/spare_map.py --def DEF --kit build/kit/kit.tcl
       --title TITLE --out PICTURE.png
"""

import argparse
import collections
import re
import sys

import klayout.db as db
import klayout.lay as lay

from congestion_map import fail, macro_sizes, read_def

SPARE = re.compile(r"^\s*- (spare_(\d+)_(\d+)_\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) \S+ ;", re.M)
OUTPUT = re.compile(r"\( (spare_\d+_\d+_(?!tie)\S+) (?:Y|QN) \)")

DIE, MACRO, GROUP, USED, LABEL = (1, 2, 3, 4, 5)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--kit", required=True, help="kit.tcl that lists the macro LEFs")
    parser.add_argument("--title", required=True)
    parser.add_argument("--mark", type=float, default=3.0, help="drawn height of a group in um")
    parser.add_argument("--width", type=int, default=900, help="picture width in pixels")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    outline, macros = read_def(arguments.def_path, macro_sizes(arguments.kit))
    text = open(arguments.def_path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    spares = SPARE.findall(text)
    if not spares:
        fail("no spare cell in %s" % arguments.def_path)
    nets = text[text.index("\nNETS"):]
    used = set(OUTPUT.findall(nets))

    groups = collections.defaultdict(list)
    places = {}
    for name, column, row, master, x, y in spares:
        groups[(int(column), int(row))].append((int(x) / scale, int(y) / scale))
        places[name] = (int(x) / scale, int(y) / scale)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("spares")
    layers = {number: layout.layer(number, 0) for number in (DIE, MACRO, GROUP, USED, LABEL)}

    x0, y0, x1, y1 = outline
    edge = 0.6
    for box in (db.DBox(x0 - edge, y0 - edge, x1 + edge, y0), db.DBox(x0 - edge, y1, x1 + edge, y1 + edge),
                db.DBox(x0 - edge, y0, x0, y1), db.DBox(x1, y0, x1 + edge, y1)):
        top.shapes(layers[DIE]).insert(box)
    for x, y, width, height in macros:
        top.shapes(layers[MACRO]).insert(db.DBox(x, y, x + width, y + height))
    half = arguments.mark / 2.0
    for cells in groups.values():
        left = min(x for x, _ in cells)
        right = max(x for x, _ in cells) + 1.08
        row = cells[0][1] + 0.135
        top.shapes(layers[GROUP]).insert(db.DBox(left, row - half, right, row + half))
    for name in sorted(used):
        x, y = places[name]
        top.shapes(layers[USED]).insert(db.DBox(x - 0.5, y + 0.135 - half - 1.0, x + 1.0, y + 0.135 + half + 1.0))

    label = "%s: %d spare groups, %d spare cells, %d in use" % (
        arguments.title, len(groups), len(spares), len(used))
    caption = db.DText(label, db.DTrans(db.DVector(x0, y1 + 4.0)))
    caption.size = 6.0
    top.shapes(layers[LABEL]).insert(caption)
    print(label)
    for name in sorted(used):
        print("  in use: %s at (%.3f, %.3f)" % ((name,) + places[name]))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.set_config("default-text-size", "6")
    view.show_layout(layout, False)
    view.clear_layers()
    styles = {DIE: (0x000000, 0x000000), MACRO: (0xb0b0b0, 0x606060), GROUP: (0xe00000, 0xe00000),
              USED: (0x0040e0, 0x0040e0), LABEL: (0x000000, 0x000000)}
    for number, (fill, frame) in styles.items():
        node = lay.LayerPropertiesNode()
        node.source = "%d/0@1" % number
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = 0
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
