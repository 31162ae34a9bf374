#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gds_layers.py  no shape on the layers removed from the kit
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

REMOVED = ["M8", "M9", "V7", "V8"]
DEFAULT_MAP = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "KLayout", "asap7.lyp")


class CheckError(Exception):
    pass


def read_layer_map(path):
    """GDS layer numbers of each layer name, from a .lyp or .lyt file."""
    if not os.path.isfile(path):
        raise CheckError("no layer map %s" % path)
    numbers = {}
    if path.endswith(".lyp"):
        for entry in ElementTree.parse(path).getroot().iter("properties"):
            name = entry.findtext("name") or ""
            found = re.match(r"\s*(\d+)\s*/\s*(\d+)\s+(\w+)", name)
            if found:
                numbers.setdefault(found.group(3), set()).add(int(found.group(1)))
    elif path.endswith(".lyt"):
        text = open(path).read()
        for name, layer in re.findall(r"'\s*(\w+)(?:\.\w+)?\s*:\s*(\d+)\s*/\s*\d+\s*'", text):
            numbers.setdefault(name, set()).add(int(layer))
    else:
        raise CheckError("layer map %s is neither .lyp nor .lyt" % path)
    if not numbers:
        raise CheckError("no layer read from %s" % path)
    return numbers


def main():
    parser = argparse.ArgumentParser(description="Count shapes on the removed layers of a GDS.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--map", default=DEFAULT_MAP, help="the kit's .lyp or .lyt, before any cut")
    parser.add_argument("--layers", nargs="+", default=REMOVED)
    args = parser.parse_args()

    try:
        import klayout.db as db

        numbers = read_layer_map(args.map)
        missing = [name for name in args.layers if name not in numbers]
        if missing:
            raise CheckError("%s has no %s" % (args.map, ", ".join(missing)))
        removed = {}
        for name in args.layers:
            for number in numbers[name]:
                removed[number] = name

        if not os.path.isfile(args.gds):
            raise CheckError("no GDS %s" % args.gds)
        layout = db.Layout()
        layout.read(args.gds)
        total_shapes = sum(cell.shapes(index).size() for cell in layout.each_cell()
                           for index in layout.layer_indexes())
        if not total_shapes:
            raise CheckError("%s holds no shape" % args.gds)

        # Every datatype counts, so pins, labels and blockages on a removed
        # layer fail as drawing does.
        found = []
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer not in removed:
                continue
            for cell in layout.each_cell():
                shapes = cell.shapes(index).size()
                if shapes:
                    found.append((removed[info.layer], info.layer, info.datatype, cell.name, shapes))
    except (CheckError, OSError, RuntimeError, ElementTree.ParseError) as error:
        print("CHECK gds_layers FAIL %s" % " ".join(str(error).split()))
        return 1
    except ImportError:
        print("CHECK gds_layers FAIL no klayout module in %s" % sys.executable)
        return 1

    for name, layer, datatype, cell, shapes in found:
        print("%-4s %3d/%-3d %6d shapes in %s" % (name, layer, datatype, shapes, cell))
    count = sum(entry[4] for entry in found)
    layers = ", ".join(args.layers)
    if count:
        hit = sorted({entry[0] for entry in found})
        print("CHECK gds_layers FAIL %d shapes on %s in %d cells" % (count, ", ".join(hit),
                                                                     len({entry[3] for entry in found})))
        return 1
    print("CHECK gds_layers PASS 0 shapes on %s in %d cells" % (layers, layout.cells()))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print("CHECK gds_layers FAIL %s: %s" % (type(error).__name__, " ".join(str(error).split())))
        sys.exit(1)
