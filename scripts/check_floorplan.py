#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py  placed design against floorplan and scan targets
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

STREAM_LANES = 32
CONTROL_GROUP = (["s_axis_tvalid", "s_axis_tready", "s_axis_tlast"]
                 + ["s_axis_tuser[%d]" % bit for bit in range(11)]
                 + ["m_axis_tvalid", "m_axis_tready", "m_axis_tlast"]
                 + ["m_axis_tuser[%d]" % bit for bit in range(32)])
NORTH_PREFIXES = ("apb_", "clk", "rst_n", "pclk", "presetn", "scan_", "test_mode")
BANK_PATTERN = r"%s\W*(\d+)"


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
            if found:
                settings[found.group(1)] = found.group(2).strip("{}")
    return settings


def read_kit(path, flavours):
    lefs = []
    text = open(path).read()
    for flavour in flavours:
        found = re.search(r"dict set kit_cell_lef %s\s+(\S+)" % flavour, text)
        lefs.append(found.group(1))
    macros = re.search(r"set kit_macro_lefs \{([^}]*)\}", text)
    lefs += macros.group(1).split()
    return lefs


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[:1] == ["END"] and words[1:2] == [macro]:
                    macro = None
    return sizes


def statements(handle):
    # DEF statements run from '-' to ';' over any number of lines
    buffer = []
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "END" and not buffer:
            yield words
            continue
        buffer += words
        if buffer[-1] == ";":
            yield buffer
            buffer = []


def read_def(path):
    design = {"units": 1000, "components": {}, "pins": {}, "nets": {}, "layers": set(), "die": None,
              "stripes": {}}
    section = None
    with open(path) as handle:
        for words in statements(handle):
            if words[0] == "END":
                section = None
                continue
            if words[:2] == ["UNITS", "DISTANCE"]:
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in words if re.match(r"^-?\d+$", value)]
                design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES") and words[-1] == ";" and len(words) == 3:
                section = words[0]
            elif section == "COMPONENTS" and words[0] == "-":
                place = None
                for index, word in enumerate(words):
                    if word in ("PLACED", "FIXED", "COVER"):
                        place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
                design["components"][words[1]] = (words[2], place)
            elif section == "PINS" and words[0] == "-":
                layer = None
                place = None
                for index, word in enumerate(words):
                    if word == "LAYER" and layer is None:
                        layer = words[index + 1]
                    if word in ("PLACED", "FIXED"):
                        place = (int(words[index + 2]), int(words[index + 3]))
                design["pins"][words[1]] = (layer, place)
            elif section == "NETS" and words[0] == "-":
                terms = []
                index = 2
                while index < len(words) and words[index] == "(":
                    terms.append((words[index + 1], words[index + 2]))
                    index += 4
                design["nets"][words[1]] = terms
            elif section == "SPECIALNETS":
                for index, word in enumerate(words):
                    if word in ("ROUTED", "NEW"):
                        design["layers"].add(words[index + 1])
                        # Horizontal M6 stripes by rail: y, x from and to
                        shape = words[index + 1:index + 14]
                        if len(shape) == 13 and shape[0] == "M6" and shape[4] == "STRIPE" and shape[7] == shape[11]:
                            design["stripes"].setdefault(words[1], []).append(
                                (int(shape[7]), int(shape[6]), int(shape[10]), int(shape[1])))
    return design


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, text):
        print("check_floorplan: %s %s" % ("pass" if passed else "FAIL", text))
        if not passed:
            self.failures += 1


def unescape(name):
    return name.replace("\\", "")


def check_outline(design, settings, sizes, report):
    units = float(design["units"])
    x1, y1, x2, y2 = design["die"]
    width = (x2 - x1) / units
    height = (y2 - y1) / units
    margin = float(settings["core_margin"])
    core = (width - 2 * margin) * (height - 2 * margin)
    ratio = width / height
    report.check(abs(ratio - float(settings["aspect_ratio"])) <= 0.02,
                 "outline %.3f x %.3f um, ratio %.3f" % (width, height, ratio))

    area = 0.0
    for master, place in design["components"].values():
        if master in sizes:
            area += sizes[master][0] * sizes[master][1]
    target = float(settings["core_utilization"])
    band = float(settings["utilization_band"])
    utilization = area / core
    report.check(abs(utilization - target) <= band,
                 "utilization %.1f%% (target %.0f%% +- %.0f)" % (100 * utilization, 100 * target, 100 * band))
    return utilization


def macro_role(name, master):
    plain = unescape(name)
    for role, word, kind in (("K", "g_key_bank", "fakeram_256x128"), ("P", "g_policy_bank", "fakeram_256x64"),
                             ("S", "g_state_bank", "fakeregfile_128x64"), ("DL", "g_dl", "fakeregfile_32x46")):
        found = re.search(BANK_PATTERN % word, plain)
        if found and master == kind:
            return role, int(found.group(1))
    if "u_disp_ram" in plain and master == "fakeram_256x64":
        return "D", 0
    return None, None


def check_macros(design, settings, sizes, report):
    units = float(design["units"])
    x1, y1, x2, y2 = design["die"]
    centre = (x1 + x2) / 2.0
    margin = float(settings["core_margin"]) * units
    core_top = y2 - margin
    halo = float(settings["macro_halo"]) * units
    grid = float(settings["macro_grid_y"]) * units
    found = defaultdict(list)
    tops = {}
    boxes = []
    for name, (master, place) in design["components"].items():
        if master not in sizes or not master.startswith("fake"):
            continue
        role, index = macro_role(name, master)
        if role is None:
            report.check(False, "macro %s is not one of the planned 24" % unescape(name))
            continue
        found[role].append(index)
        if place is None:
            report.check(False, "macro %s is not placed" % unescape(name))
            continue
        x, y, orient = place
        width = sizes[master][0] * units
        height = sizes[master][1] * units
        boxes.append((x - halo, y - halo, x + width + halo, y + height + halo))
        if role in ("K", "P", "S"):
            west = x + width / 2.0 < centre
            wanted = "FN" if west else "N"
            report.check(orient == wanted, "%s%d faces %s (%s half, wants %s)"
                         % (role, index, orient, "west" if west else "east", wanted))
            tops["%s%d" % (role, index)] = (y + height, y)
        elif role == "DL":
            wanted = "FN" if index < 3 else "N"
            report.check(orient == wanted, "DL%d faces %s (wants %s)" % (index, orient, wanted))
        elif role == "D" and settings.get("displacement_side") == "west":
            report.check(orient == "FN" and x + width / 2.0 < centre and 0 <= core_top - (y + height) < grid,
                         "displacement macro west of the centre at the core top, facing east")
        elif role == "D":
            report.check(abs(x + width / 2.0 - centre) < 2 * units, "displacement macro at the centre")
    # Each column of the macro row hangs from the core top, a stacked macro
    # one gap below the one above it
    gap = float(settings["state_gap"]) * units
    for column in settings["west_columns"].split() + settings["east_columns"].split():
        above = None
        for name in column.split("/"):
            if name not in tops:
                continue
            top, bottom = tops[name]
            if above is None:
                report.check(0 <= core_top - top < grid, "%s top at the core top" % name)
            else:
                report.check(0 <= above - gap - top < grid, "%s %.2f um below the macro above it" % (name, gap / units))
            above = bottom
    for role, count in (("K", 4), ("P", 4), ("S", 8), ("DL", 7), ("D", 1)):
        report.check(sorted(found[role]) == list(range(count)) if role != "D" else found[role] == [0],
                     "%d %s macros found" % (len(found[role]), role))

    # Keep-outs: no cell centre inside a macro or its halo
    intruders = 0
    for name, (master, place) in design["components"].items():
        if master in sizes and not master.startswith("fake") and place:
            width, height = sizes[master]
            cx = place[0] + width * units / 2.0
            cy = place[1] + height * units / 2.0
            for bx1, by1, bx2, by2 in boxes:
                if bx1 < cx < bx2 and by1 < cy < by2:
                    intruders += 1
                    break
    report.check(intruders == 0, "%d cells inside macro keep-outs" % intruders)


def check_grid(design, settings, report):
    # Each rail's outermost full-width M6 stripe lies near each core edge, so
    # that the strap ends at the pins meet the mesh at once
    units = float(design["units"])
    x1, y1, x2, y2 = design["die"]
    margin = float(settings["core_margin"]) * units
    reach = float(settings["m6_edge_gap_max"]) * units
    for rail in ("VDD", "VSS"):
        rows = [y for y, left, right, width in design["stripes"].get(rail, []) if right - left > (x2 - x1) / 2.0]
        if not rows:
            report.check(False, "no M6 stripe of %s" % rail)
            continue
        south = min(rows) - (y1 + margin)
        north = (y2 - margin) - max(rows)
        report.check(south <= reach and north <= reach,
                     "%s M6 stripes %.2f um inside the south and %.2f um inside the north core edge"
                     % (rail, south / units, north / units))


def lane_pins(lane):
    return (["s_axis_tdata[%d]" % (8 * lane + bit) for bit in range(8)] + ["s_axis_tkeep[%d]" % lane]
            + ["m_axis_tdata[%d]" % (8 * lane + bit) for bit in range(8)] + ["m_axis_tkeep[%d]" % lane])


def check_pins(design, settings, report):
    x1, y1, x2, y2 = design["die"]
    pins = design["pins"]
    low = int(settings["min_routing_layer"][1:])
    high = int(settings["max_routing_layer"][1:])

    def edge(name):
        layer, place = pins.get(name, (None, None))
        if place is None:
            return None
        if place[1] <= y1 + 1000:
            return "south"
        if place[1] >= y2 - 1000:
            return "north"
        return "side"

    signal = [name for name in pins if name not in ("VDD", "VSS")]
    stream = [name for name in signal if name.startswith(("s_axis", "m_axis"))]
    north = [name for name in signal if name.startswith(NORTH_PREFIXES)]
    report.check(all(edge(name) == "south" for name in stream) and len(stream) == 625,
                 "%d stream pins on the south edge" % len(stream))
    report.check(all(edge(name) == "north" for name in north) and len(north) == 123,
                 "%d APB, clock, reset and test pins on the north edge" % len(north))

    # Lane order from the west, control group between lanes 15 and 16
    sequence = []
    for lane in range(STREAM_LANES):
        if lane == 16:
            sequence += CONTROL_GROUP
        sequence += lane_pins(lane)
    positions = [pins[name][1][0] if name in pins and pins[name][1] else None for name in sequence]
    ordered = None not in positions and all(a < b for a, b in zip(positions, positions[1:]))
    report.check(ordered, "stream pins in lane order with the control group between lanes 15 and 16")

    # South pins evenly spaced at the pin pitch, or closer on tracks where the
    # core edge is shorter than the row of pins at that pitch
    if None not in positions:
        units = float(design["units"])
        track = 0.048
        margin = float(settings["core_margin"])
        span = (x2 - x1) / units - 2 * margin - 2 * float(settings["pin_channel"])
        expected = min(float(settings["pin_pitch"]), int(span / (len(sequence) - 1) / track + 1e-9) * track)
        gaps = {positions[index + 1] - positions[index] for index in range(len(positions) - 1)}
        report.check(gaps == {int(round(expected * units))},
                     "south pins at %s um (expected %.3f um)"
                     % (", ".join("%.3f" % (gap / units) for gap in sorted(gaps)[:4]), expected))

    if north and all(pins[name][1] for name in north):
        xs = [pins[name][1][0] for name in north]
        middle = (min(xs) + max(xs)) / 2.0
        centre = (x1 + x2) / 2.0
        report.check(abs(middle - centre) < 0.05 * (x2 - x1) and max(xs) - min(xs) < 0.5 * (x2 - x1),
                     "north group centred (span %.1f um)" % ((max(xs) - min(xs)) / design["units"]))

    layers = {pins[name][0] for name in signal}
    report.check(all(layer and low <= int(layer[1:]) <= high for layer in layers),
                 "signal pins on %s" % ", ".join(sorted(str(layer) for layer in layers)))
    special = {layer for layer in design["layers"] if layer.startswith("M")}
    report.check(all(int(layer[1:]) <= high for layer in special),
                 "supply wires on %s" % ", ".join(sorted(special)))
    supply = [pins[name] for name in ("VDD", "VSS") if name in pins]
    report.check(len(supply) == 2 and all(layer == settings["max_routing_layer"] for layer, place in supply),
                 "supply pins on %s" % settings["max_routing_layer"])


def check_scan(design, settings, report):
    components = design["components"]
    loads = defaultdict(list)
    port_of = {}
    pin_net = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            if inst == "PIN":
                port_of.setdefault(net, []).append(pin)
            else:
                loads[net].append((inst, pin))
                pin_net[(inst, pin)] = net
    port_net = {}
    for net, ports in port_of.items():
        for port in ports:
            port_net[port] = net

    excluded = re.compile(settings["scan_exclude"])
    scan_flops = {name for name, (master, place) in components.items() if master.startswith("SDFH")}
    count = int(settings["scan_chain_count"])
    lengths = []
    seen = set()
    broken = []
    bad_ends = []
    for chain in range(count):
        net = port_net.get("scan_in[%d]" % chain)
        length = 0
        last = None
        for step in range(len(components) + 1):
            if net is None:
                broken.append(chain)
                break
            # Repair may put buffers between a flop and the next scan input
            following = []
            reached = set()
            pending = [net]
            while pending:
                current = pending.pop()
                if current in reached:
                    continue
                reached.add(current)
                for inst, pin in loads[current]:
                    if pin == "SI" and inst in scan_flops:
                        following.append((inst, pin))
                    elif pin == "D" and components[inst][0].startswith("DLL"):
                        following.append((inst, pin))
                    elif pin == "A" and components[inst][0].startswith(("BUF", "HB", "INV")):
                        pending.append(pin_net.get((inst, "Y")))
            at_port = any("scan_out[%d]" % chain in port_of.get(current, []) for current in reached)
            if at_port and not following:
                break
            if len(following) != 1:
                broken.append(chain)
                break
            inst, pin = following[0]
            if pin == "SI":
                length += 1
                seen.add(inst)
                last = inst
                net = pin_net.get((inst, "QN"))
            else:
                net = pin_net.get((inst, "Q"))
        if last and excluded.search(unescape(last)):
            bad_ends.append(chain)
        lengths.append(length)

    report.check(not broken, "%d chains traced from scan_in to scan_out%s"
                 % (count - len(set(broken)), "" if not broken else ", broken: %s" % sorted(set(broken))))
    mean = sum(lengths) / float(len(lengths)) if lengths else 0
    spread = max(abs(length - mean) for length in lengths) / mean if mean else 1
    report.check(mean > 0 and spread <= float(settings["scan_balance"]),
                 "chain lengths %d to %d, %.1f%% from the mean" % (min(lengths), max(lengths), 100 * spread))
    report.check(seen == scan_flops and scan_flops,
                 "%d of %d scan flops on a chain" % (len(seen & scan_flops), len(scan_flops)))
    report.check(not bad_ends, "no chain ends on a synchronizer")

    # scan_en reaches every scan flop through buffers
    reached = set()
    pending = [port_net.get("scan_en")]
    while pending:
        net = pending.pop()
        for inst, pin in loads.get(net, []):
            if components[inst][0].startswith(("BUF", "HB", "INV")) and pin == "A":
                pending.append(pin_net.get((inst, "Y")))
            elif pin == "SE":
                reached.add(inst)
    report.check(scan_flops <= reached, "scan_en reaches %d of %d scan flops" % (len(reached & scan_flops), len(scan_flops)))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True, action="append",
                        help="settings file; a later one overrides an earlier one")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--kit", required=True)
    args = parser.parse_args()

    settings = {}
    for path in args.settings:
        settings.update(read_settings(path))
    sizes = read_sizes(read_kit(args.kit, settings["cell_flavours"].split()))
    design = read_def(args.def_file)
    report = Report()

    report.check(settings["min_routing_layer"] == "M2" and settings["max_routing_layer"] == "M7",
                 "routing layers %s to %s" % (settings["min_routing_layer"], settings["max_routing_layer"]))
    if design["die"] is None:
        report.check(False, "no die area")
    else:
        check_outline(design, settings, sizes, report)
        check_macros(design, settings, sizes, report)
        check_pins(design, settings, report)
        check_grid(design, settings, report)
        check_scan(design, settings, report)

    print("check_floorplan: %d failures" % report.failures)
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
