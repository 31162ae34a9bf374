#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pin_order_check.py  pin-order view against the routed DEF
# ----------------------------------------------------------------------------

import argparse
import re
import sys

HEADER = ["pin", "edge", "position_um"]
EDGES = ("south", "north")
LANES = 32
TOLERANCE_UM = 0.005
CONTROL_SCALARS = ["s_axis_tvalid", "s_axis_tready", "s_axis_tlast", "m_axis_tvalid", "m_axis_tready", "m_axis_tlast"]
CONTROL_BUSES = ["s_axis_tuser", "m_axis_tuser"]
NORTH_SCALARS = ["pclk", "clk", "rst_n", "presetn", "scan_en", "test_mode"]
NORTH_BUSES = ["scan_in", "scan_out"]
SUPPLY_USES = ("POWER", "GROUND")

# DEF orientation as a map of a point relative to the pin's origin
ORIENTS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
    "FW": lambda x, y: (y, x),
}


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Pin-order view
# ----------------------------------------------------------------------------

def read_pin_order(path):
    """Rows of (pin, edge, position in um, line number), in file order."""
    rows = []
    header = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if not header:
                if words != HEADER:
                    raise CheckError("%s:%d: header is not '%s'" % (path, number, " ".join(HEADER)))
                header = True
                continue
            if len(words) != 3 or words[1] not in EDGES:
                raise CheckError("%s:%d: unread line '%s'" % (path, number, line.strip()))
            try:
                position = float(words[2])
            except ValueError:
                raise CheckError("%s:%d: position '%s' is not a number" % (path, number, words[2]))
            rows.append((words[0], words[1], position, number))
    if not rows:
        raise CheckError("%s holds no pin" % path)
    return rows


# ----------------------------------------------------------------------------
# DEF pins
# ----------------------------------------------------------------------------

def def_tokens(lines):
    for line in lines:
        line = line.split("#", 1)[0]
        for word in line.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split():
            yield word


def take_point(words, index):
    if words[index] != "(" or words[index + 3] != ")":
        raise CheckError("unread point near '%s'" % " ".join(words[index:index + 4]))
    return int(words[index + 1]), int(words[index + 2]), index + 4


def parse_pin(words):
    """Name, use and the absolute boxes of a DEF pin statement."""
    name = words[1]
    use = "SIGNAL"
    ports = [{"shapes": [], "place": None}]
    index = 2
    while index < len(words):
        word = words[index]
        if word == "+":
            index += 1
            continue
        if word == "PORT":
            if ports[-1]["shapes"] or ports[-1]["place"]:
                ports.append({"shapes": [], "place": None})
            index += 1
        elif word == "USE":
            use = words[index + 1]
            index += 2
        elif word == "LAYER":
            layer = words[index + 1]
            index += 2
            while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            x1, y1, index = take_point(words, index)
            x2, y2, index = take_point(words, index)
            ports[-1]["shapes"].append((layer, [(x1, y1), (x2, y2)]))
        elif word == "POLYGON":
            layer = words[index + 1]
            index += 2
            while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            points = []
            while words[index] == "(":
                x, y, index = take_point(words, index)
                points.append((x, y))
            ports[-1]["shapes"].append((layer, points))
        elif word == "VIA":
            x, y, index = take_point(words, index + 2)
            ports[-1]["shapes"].append((words[index - 5], [(x, y), (x, y)]))
        elif word in ("FIXED", "PLACED", "COVER"):
            x, y, index = take_point(words, index + 1)
            ports[-1]["place"] = (x, y, words[index])
            index += 1
        elif word in ("NET", "DIRECTION"):
            index += 2
        elif word == "SPECIAL":
            index += 1
        elif word == ";":
            break
        else:
            # Antenna and supply-sensitivity fields carry no geometry
            index += 1

    boxes = []
    for port in ports:
        if not port["shapes"]:
            continue
        if port["place"] is None:
            raise CheckError("pin %s has a shape but no placement" % name)
        origin_x, origin_y, orient = port["place"]
        if orient not in ORIENTS:
            raise CheckError("pin %s has orientation %s" % (name, orient))
        turn = ORIENTS[orient]
        for layer, points in port["shapes"]:
            moved = [turn(x, y) for x, y in points]
            xs = [origin_x + x for x, y in moved]
            ys = [origin_y + y for x, y in moved]
            boxes.append((layer, min(xs), min(ys), max(xs), max(ys)))
    return name, use, boxes


def read_def_pins(path):
    """Units, die box and pins of a DEF, which may hold the PINS section alone."""
    units = None
    die = None
    section = []
    inside = False
    closed = False
    with open(path) as handle:
        for line in handle:
            words = line.split("#", 1)[0].split()
            if inside:
                if words[:2] == ["END", "PINS"]:
                    closed = True
                    break
                section.append(line)
            elif words[:2] == ["UNITS", "DISTANCE"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[:1] == ["PINS"]:
                inside = True
    if units is None or die is None:
        raise CheckError("%s: no UNITS or DIEAREA ahead of the pins" % path)
    if not closed:
        raise CheckError("%s: no complete PINS section" % path)

    pins = {}
    statement = []
    for word in def_tokens(section):
        statement.append(word)
        if word != ";":
            continue
        if statement[0] != "-" or len(statement) < 3:
            raise CheckError("%s: unread pin statement '%s'" % (path, " ".join(statement[:8])))
        name, use, boxes = parse_pin(statement)
        if name in pins:
            raise CheckError("%s: pin %s written twice" % (path, name))
        pins[name] = {"use": use, "boxes": boxes}
        statement = []
    if statement:
        raise CheckError("%s: pin statement without ';' '%s'" % (path, " ".join(statement[:8])))
    return units, die, pins


def pin_place(pin, units, die):
    """Edge and position along it in um, or (None, None) off the edges."""
    if not pin["boxes"]:
        return None, None
    x1 = min(box[1] for box in pin["boxes"])
    y1 = min(box[2] for box in pin["boxes"])
    x2 = max(box[3] for box in pin["boxes"])
    y2 = max(box[4] for box in pin["boxes"])
    centre = (x1 + x2) / 2.0 / units
    if y1 == die[1]:
        return "south", centre
    if y2 == die[3]:
        return "north", centre
    return None, None


# ----------------------------------------------------------------------------
# Pin groups
# ----------------------------------------------------------------------------

def bus(name, low, high):
    return ["%s[%d]" % (name, bit) for bit in range(low, high + 1)]


def ingress(lane):
    return bus("s_axis_tdata", 8 * lane, 8 * lane + 7) + ["s_axis_tkeep[%d]" % lane]


def egress(lane):
    return bus("m_axis_tdata", 8 * lane, 8 * lane + 7) + ["m_axis_tkeep[%d]" % lane]


def bus_bits(ports, name):
    return sorted(port for port in ports if re.match(r"^%s\[\d+\]$" % re.escape(name), port))


class Report:
    def __init__(self, name):
        self.name = name
        self.failures = 0

    def check(self, passed, text, offenders=()):
        if offenders:
            listed = sorted(offenders)
            text += ": " + ", ".join(listed[:6]) + (" and %d more" % (len(listed) - 6) if len(listed) > 6 else "")
        print("%s: %s %s" % (self.name, "pass" if passed else "FAIL", text))
        if not passed:
            self.failures += 1


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_file_against_def(rows, places, report, tolerance):
    counts = {}
    for name, edge, position, number in rows:
        counts[name] = counts.get(name, 0) + 1
    twice = [name for name, count in counts.items() if count > 1]
    report.check(not twice, "%d rows, no pin listed twice" % len(rows), twice)

    missing = [name for name in places if name not in counts]
    report.check(not missing, "%d signal ports of the DEF in the file" % (len(places) - len(missing)), missing)
    unknown = [name for name in counts if name not in places]
    report.check(not unknown, "every pin of the file is a signal port of the DEF", unknown)

    moved = []
    for name, edge, position, number in rows:
        if name not in places:
            continue
        def_edge, def_position = places[name]
        if def_edge != edge or abs(def_position - position) > tolerance:
            where = "off the edges" if def_edge is None else "%s %.3f" % (def_edge, def_position)
            moved.append("%s (file %s %.3f, DEF %s)" % (name, edge, position, where))
    report.check(not moved, "edge and position of every pin as in the DEF, within %g um" % tolerance, moved)


def check_file_order(rows, report):
    # South rows come first, then north rows, each from west to east
    edges = [edge for name, edge, position, number in rows]
    grouped = edges == sorted(edges, key=EDGES.index)
    backwards = []
    for previous, row in zip(rows, rows[1:]):
        if previous[1] == row[1] and row[2] <= previous[2]:
            backwards.append("%s at line %d" % (row[0], row[3]))
    report.check(grouped and not backwards, "file lists south then north pins, each from west to east", backwards)


def check_stream(places, lanes, report):
    south = sorted((position, name) for name, (edge, position) in places.items() if edge == "south")
    slot = {name: index for index, (position, name) in enumerate(south)}

    lane_pins = [ingress(lane) + egress(lane) for lane in range(lanes)]
    absent = [name for pins in lane_pins for name in pins if name not in places]
    report.check(not absent, "%d lanes of %d stream pins each in the DEF" % (lanes, len(lane_pins[0])), absent)
    off_south = [name for pins in lane_pins for name in pins if name in places and name not in slot]
    report.check(not off_south, "lane pins on the south edge", off_south)
    if absent or off_south:
        return

    split = []
    for lane in range(lanes):
        slots = sorted(slot[name] for name in lane_pins[lane])
        inward = sorted(slot[name] for name in ingress(lane))
        outward = sorted(slot[name] for name in egress(lane))
        together = slots[-1] - slots[0] == len(slots) - 1
        bytes_whole = inward[-1] - inward[0] == len(inward) - 1 and outward[-1] - outward[0] == len(outward) - 1
        if not (together and bytes_whole):
            split.append("lane %d" % lane)
    report.check(not split, "each lane's ingress and egress bytes side by side, nothing between", split)

    order = []
    for lane in range(lanes - 1):
        if max(slot[name] for name in lane_pins[lane]) > min(slot[name] for name in lane_pins[lane + 1]):
            order.append("lane %d east of lane %d" % (lane, lane + 1))
    report.check(not order, "lanes 0 to %d from west to east" % (lanes - 1), order)

    control = list(CONTROL_SCALARS)
    for name in CONTROL_BUSES:
        control += bus_bits(places, name)
    absent = [name for name in CONTROL_SCALARS if name not in places]
    absent += [name + "[*]" for name in CONTROL_BUSES if not bus_bits(places, name)]
    report.check(not absent, "%d control pins in the DEF" % len(control), absent)

    west = lanes // 2 - 1
    west_end = max(slot[name] for name in lane_pins[west])
    east_start = min(slot[name] for name in lane_pins[west + 1])
    astray = [name for name in control if name in places and not west_end < slot.get(name, -1) < east_start]
    report.check(not astray, "control group between lanes %d and %d" % (west, west + 1), astray)


def check_north(places, report):
    group = [name for name in places if name.startswith("apb_")] + list(NORTH_SCALARS)
    for name in NORTH_BUSES:
        group += bus_bits(places, name)
    absent = [name for name in NORTH_SCALARS if name not in places]
    absent += [name + "[*]" for name in NORTH_BUSES if not bus_bits(places, name)]
    if not any(name.startswith("apb_") for name in places):
        absent.append("apb_*")
    report.check(not absent, "%d APB, clock, reset and scan pins in the DEF" % len(group), absent)
    astray = [name for name in group if name in places and places[name][0] != "north"]
    report.check(not astray, "APB, clock, reset and scan pins on the north edge", astray)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Pin-order view against the routed DEF.")
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lanes", type=int, default=LANES, help="stream lanes of 8 data bits and a keep bit")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_UM, help="position tolerance, um")
    args = parser.parse_args()

    report = Report("pin_order_check")
    try:
        rows = read_pin_order(args.pin_order)
        units, die, pins = read_def_pins(args.def_file)
    except (CheckError, OSError, UnicodeDecodeError, ValueError, IndexError) as error:
        print("CHECK pin_order_check FAIL %s" % " ".join(str(error).split()))
        return 1
    if args.lanes < 2 or args.lanes % 2:
        print("CHECK pin_order_check FAIL lane count %d is not even" % args.lanes)
        return 1

    # Supply pins are the strap ends, which the LEF check covers
    places = {}
    for name, pin in pins.items():
        if pin["use"] not in SUPPLY_USES:
            places[name] = pin_place(pin, units, die)

    check_file_against_def(rows, places, report, args.tolerance)
    check_file_order(rows, report)
    check_stream(places, args.lanes, report)
    check_north(places, report)

    verdict = "FAIL" if report.failures else "PASS"
    south = sum(1 for edge, position in places.values() if edge == "south")
    north = sum(1 for edge, position in places.values() if edge == "north")
    print("CHECK pin_order_check %s %d failures, %d south and %d north pins, %d lanes"
          % (verdict, report.failures, south, north, args.lanes))
    return 1 if report.failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print("CHECK pin_order_check FAIL %s: %s" % (type(error).__name__, " ".join(str(error).split())))
        sys.exit(1)
