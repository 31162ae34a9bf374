#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# lef_check.py  abstract LEF layers, pins and supply strap ends
# ----------------------------------------------------------------------------

import argparse
import math
import sys

from pin_order_check import CheckError, Report, read_pin_order

REMOVED = {"M8", "M9", "V7", "V8"}
TOP_LAYER = "M7"
SUPPLY_PITCH = 12.0
SUPPLY_CENTRES = {"VDD": 5.4, "VSS": 6.6}
SUPPLY_USES = {"VDD": "POWER", "VSS": "GROUND"}
STRAP_WIDTH = 0.544
TOLERANCE_UM = 0.005
EXACT_UM = 0.0005

# pdn.tcl cuts each strap end as deep as the strap is wide
PIN_DEPTH = STRAP_WIDTH


# ----------------------------------------------------------------------------
# LEF reading
# ----------------------------------------------------------------------------

def lef_tokens(path):
    """Words of a LEF file, with quoted strings kept whole and comments dropped."""
    words = []
    with open(path) as handle:
        text = handle.read()
    index = 0
    length = len(text)
    while index < length:
        char = text[index]
        if char.isspace():
            index += 1
        elif char == "#":
            end = text.find("\n", index)
            index = length if end < 0 else end
        elif char == '"':
            end = text.find('"', index + 1)
            if end < 0:
                raise CheckError("%s: string without its closing quote" % path)
            words.append(text[index:end + 1])
            index = end + 1
        else:
            end = index
            while end < length and not text[end].isspace() and text[end] != '"':
                end += 1
            word = text[index:end]
            if word.endswith(";") and len(word) > 1:
                words += [word[:-1], ";"]
            else:
                words.append(word)
            index = end
    return words


class Cursor:
    def __init__(self, words, path):
        self.words = words
        self.path = path
        self.index = 0

    def peek(self):
        return self.words[self.index] if self.index < len(self.words) else None

    def take(self):
        word = self.peek()
        if word is None:
            raise CheckError("%s: file ends inside a statement" % self.path)
        self.index += 1
        return word

    def statement(self):
        """Words up to the next ';', which is consumed."""
        found = []
        while True:
            word = self.take()
            if word == ";":
                return found
            found.append(word)

    def skip_block(self, name):
        while True:
            word = self.take()
            if word == "END" and self.peek() == name:
                self.take()
                return


def number(word, cursor):
    try:
        return float(word)
    except ValueError:
        raise CheckError("%s: '%s' is not a number" % (cursor.path, word))


def read_via(cursor, name):
    """Layers of a VIA definition, cut layers of a generated via included."""
    layers = []
    while True:
        word = cursor.take()
        if word == "END" and cursor.peek() == name:
            cursor.take()
            return layers
        if word == "LAYER":
            layers.append(cursor.take())
        elif word == "LAYERS":
            layers += cursor.statement()


def read_tech(path):
    """Layer names in stack order and the layers of each via."""
    cursor = Cursor(lef_tokens(path), path)
    layers = []
    vias = {}
    while cursor.peek() is not None:
        word = cursor.take()
        if word == "LAYER":
            name = cursor.take()
            layers.append(name)
            cursor.skip_block(name)
        elif word == "VIA":
            name = cursor.take()
            vias[name] = read_via(cursor, name)
        elif word in ("VIARULE", "SITE", "MACRO", "NONDEFAULTRULE"):
            cursor.skip_block(cursor.take())
        elif word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
            cursor.skip_block(word)
        elif word == "END":
            cursor.take()
        else:
            cursor.statement()
    if TOP_LAYER not in layers:
        raise CheckError("%s: no layer %s" % (path, TOP_LAYER))
    return layers, vias


def read_geometry(cursor, owner):
    """Shapes up to the END of a PORT or OBS: (kind, layer or via, box)."""
    shapes = []
    layer = None
    while True:
        word = cursor.take()
        if word == "END":
            return shapes
        words = cursor.statement()
        if word == "LAYER":
            layer = words[0]
        elif word in ("RECT", "POLYGON", "PATH"):
            if layer is None:
                raise CheckError("%s: %s %s before any LAYER" % (cursor.path, owner, word))
            if words[:1] == ["MASK"]:
                words = words[2:]
            if words[:1] == ["ITERATE"]:
                raise CheckError("%s: %s has an iterated shape" % (cursor.path, owner))
            values = [number(value, cursor) for value in words]
            if word == "PATH":
                values = values[1:]
            if len(values) < 4 or len(values) % 2:
                raise CheckError("%s: %s has an unread %s" % (cursor.path, owner, word))
            xs = values[0::2]
            ys = values[1::2]
            shapes.append((word, layer, (min(xs), min(ys), max(xs), max(ys))))
        elif word == "VIA":
            if words[:1] == ["MASK"]:
                words = words[2:]
            if words[:1] == ["ITERATE"] or len(words) != 3:
                raise CheckError("%s: %s has an unread VIA" % (cursor.path, owner))
            x, y = number(words[0], cursor), number(words[1], cursor)
            shapes.append(("VIA", words[2], (x, y, x, y)))
        elif word in ("WIDTH", "CLASS"):
            continue
        else:
            raise CheckError("%s: %s has an unread statement %s" % (cursor.path, owner, word))


def read_pin(cursor, name):
    pin = {"use": "SIGNAL", "ports": []}
    while True:
        word = cursor.take()
        if word == "END":
            if cursor.take() != name:
                raise CheckError("%s: pin %s ends under another name" % (cursor.path, name))
            return pin
        if word == "PORT":
            pin["ports"].append(read_geometry(cursor, "pin " + name))
        elif word == "USE":
            pin["use"] = cursor.statement()[0]
        else:
            cursor.statement()


def read_abstract(path):
    cursor = Cursor(lef_tokens(path), path)
    macros = {}
    vias = {}
    while cursor.peek() is not None:
        word = cursor.take()
        if word == "MACRO":
            name = cursor.take()
            macro = {"size": None, "origin": (0.0, 0.0), "pins": {}, "obstructions": []}
            macros[name] = macro
            while True:
                word = cursor.take()
                if word == "END":
                    if cursor.take() != name:
                        raise CheckError("%s: macro %s ends under another name" % (path, name))
                    break
                if word == "PIN":
                    pin_name = cursor.take()
                    if pin_name in macro["pins"]:
                        raise CheckError("%s: pin %s written twice" % (path, pin_name))
                    macro["pins"][pin_name] = read_pin(cursor, pin_name)
                elif word == "OBS":
                    macro["obstructions"] += read_geometry(cursor, "OBS")
                elif word == "SIZE":
                    words = cursor.statement()
                    if len(words) != 3 or words[1] != "BY":
                        raise CheckError("%s: unread SIZE" % path)
                    macro["size"] = (number(words[0], cursor), number(words[2], cursor))
                elif word == "ORIGIN":
                    words = cursor.statement()
                    macro["origin"] = (number(words[0], cursor), number(words[1], cursor))
                else:
                    cursor.statement()
        elif word == "VIA":
            name = cursor.take()
            vias[name] = read_via(cursor, name)
        elif word in ("UNITS", "PROPERTYDEFINITIONS"):
            cursor.skip_block(word)
        elif word in ("SITE", "VIARULE", "NONDEFAULTRULE"):
            cursor.skip_block(cursor.take())
        elif word == "END":
            cursor.take()
        else:
            cursor.statement()
    return macros, vias


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def bounding_box(shapes):
    return (min(shape[2][0] for shape in shapes), min(shape[2][1] for shape in shapes),
            max(shape[2][2] for shape in shapes), max(shape[2][3] for shape in shapes))


def check_layers(macro, vias, tech_layers, report):
    allowed = set(tech_layers[:tech_layers.index(TOP_LAYER) + 1]) - REMOVED
    places = [("pin " + name, shape) for name, pin in macro["pins"].items()
              for port in pin["ports"] for shape in port]
    places += [("OBS", shape) for shape in macro["obstructions"]]
    found = []
    for owner, (kind, layer, box) in places:
        if kind == "VIA" and layer not in vias:
            found.append("%s via %s, not defined" % (owner, layer))
            continue
        layers = vias[layer] if kind == "VIA" else [layer]
        above = [name for name in layers if name not in allowed]
        if above:
            label = "%s via %s" % (owner, layer) if kind == "VIA" else "%s %s" % (owner, kind)
            found.append("%s on %s" % (label, ", ".join(above)))
    report.check(places and not found, "%d of %d pin shapes, obstructions and vias on the kit's layers up to %s"
                 % (len(places) - len(found), len(places), TOP_LAYER), found)


def check_signal_pins(macro, rows, report, tolerance):
    width, height = macro["size"]
    signal = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    listed = {}
    for name, edge, position, line in rows:
        listed.setdefault(name, []).append((edge, position))

    missing = [name for name in listed if name not in signal]
    report.check(not missing, "%d pins of the pin-order file in the LEF" % (len(listed) - len(missing)), missing)
    extra = [name for name in signal if name not in listed]
    report.check(not extra, "%d signal pins of the LEF in the pin-order file" % (len(signal) - len(extra)), extra)
    twice = [name for name, places in listed.items() if len(places) > 1]
    report.check(not twice, "no pin listed twice in the pin-order file", twice)

    astray = []
    outside = []
    for name, pin in sorted(signal.items()):
        shapes = [shape for port in pin["ports"] for shape in port]
        if not shapes:
            astray.append("%s has no shape" % name)
            continue
        x1, y1, x2, y2 = bounding_box(shapes)
        if x1 < -EXACT_UM or y1 < -EXACT_UM or x2 > width + EXACT_UM or y2 > height + EXACT_UM:
            outside.append(name)
        if name not in listed:
            continue
        edge, position = listed[name][0]
        touches = abs(y1) <= EXACT_UM if edge == "south" else abs(y2 - height) <= EXACT_UM
        centre = (x1 + x2) / 2.0
        if not touches or abs(centre - position) > tolerance:
            astray.append("%s at x %.3f, y %.3f to %.3f (file %s %.3f)" % (name, centre, y1, y2, edge, position))
    report.check(not outside, "signal pins inside the %.3f x %.3f um die" % (width, height), outside)
    report.check(not astray, "signal pins on their edge at the file's position within %g um" % tolerance, astray)


def strap_ends(name, width, height):
    """Boxes of the strap-end pins of one supply."""
    half = STRAP_WIDTH / 2.0
    boxes = []
    for k in range(int(math.floor(width / SUPPLY_PITCH)) + 1):
        centre = SUPPLY_PITCH * k + SUPPLY_CENTRES[name]
        if centre - half < -EXACT_UM or centre + half > width + EXACT_UM:
            continue
        boxes.append((centre - half, 0.0, centre + half, PIN_DEPTH))
        boxes.append((centre - half, height - PIN_DEPTH, centre + half, height))
    return boxes


def same_box(first, second):
    return all(abs(a - b) <= EXACT_UM for a, b in zip(first, second))


def check_supply_pins(macro, report):
    width, height = macro["size"]
    for name in ("VDD", "VSS"):
        pin = macro["pins"].get(name)
        if pin is None:
            report.check(False, "%s pin in the LEF" % name)
            continue
        wanted = strap_ends(name, width, height)
        unmatched = list(wanted)
        stray = []
        for port in pin["ports"]:
            for kind, layer, box in port:
                match = None
                if kind == "RECT" and layer == TOP_LAYER:
                    match = next((index for index, end in enumerate(unmatched) if same_box(end, box)), None)
                if match is None:
                    stray.append("%s %s %.3f %.3f %.3f %.3f" % (kind, layer, *box))
                else:
                    unmatched.pop(match)
        absent = ["%.3f %.3f %.3f %.3f" % box for box in unmatched]
        report.check(pin["use"] == SUPPLY_USES[name], "%s is USE %s" % (name, pin["use"]))
        report.check(not absent, "%s has %d of its %d strap ends (%s, %.3f um wide, %.3f um deep)"
                     % (name, len(wanted) - len(absent), len(wanted), TOP_LAYER, STRAP_WIDTH, PIN_DEPTH), absent)
        report.check(not stray, "%s has no shape besides its strap ends" % name, stray)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Abstract LEF against the kit, the pin order and the supply straps.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--tech", required=True, help="the cut kit's technology LEF")
    parser.add_argument("--top", default="vouzela_fw")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_UM, help="pin position tolerance, um")
    args = parser.parse_args()

    report = Report("lef_check")
    try:
        tech_layers, tech_vias = read_tech(args.tech)
        macros, vias = read_abstract(args.lef)
        rows = read_pin_order(args.pin_order)
        if list(macros) != [args.top]:
            raise CheckError("%s holds macros %s, not %s alone" % (args.lef, ", ".join(macros) or "none", args.top))
        macro = macros[args.top]
        if macro["size"] is None:
            raise CheckError("%s: %s has no SIZE" % (args.lef, args.top))
        if macro["origin"] != (0.0, 0.0):
            raise CheckError("%s: %s has its origin at %g %g" % ((args.lef, args.top) + macro["origin"]))
    except (CheckError, OSError, UnicodeDecodeError) as error:
        print("CHECK lef_check FAIL %s" % " ".join(str(error).split()))
        return 1

    # Vias defined in the abstract itself come ahead of the kit's
    known_vias = dict(tech_vias)
    known_vias.update(vias)

    check_layers(macro, known_vias, tech_layers, report)
    check_signal_pins(macro, rows, report, args.tolerance)
    check_supply_pins(macro, report)

    verdict = "FAIL" if report.failures else "PASS"
    supply = sum(len(port) for name in ("VDD", "VSS") if name in macro["pins"]
                 for port in macro["pins"][name]["ports"])
    print("CHECK lef_check %s %d failures, %d pins and %d supply shapes on %.3f x %.3f um"
          % (verdict, report.failures, len(macro["pins"]), supply, *macro["size"]))
    return 1 if report.failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print("CHECK lef_check FAIL %s: %s" % (type(error).__name__, " ".join(str(error).split())))
        sys.exit(1)
