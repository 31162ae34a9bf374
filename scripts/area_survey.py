#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# area_survey.py  summary of the area survey tables
# ----------------------------------------------------------------------------

import argparse
import csv
import os
import re
import statistics
import sys
from collections import defaultdict

KINDS = ["logic", "flop", "clock", "hold", "repair", "port_buffer", "scan_enable", "tap"]
KIND_TITLES = {
    "logic": "logic",
    "flop": "flops and latches",
    "clock": "clock tree buffers and gates",
    "hold": "hold buffers",
    "repair": "repair buffers",
    "port_buffer": "port buffers",
    "scan_enable": "scan enable tree",
    "tap": "tap cells",
}
LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
HORIZONTAL = {"M2", "M4", "M6"}

# Final layer table of the global router: layer, resource, demand, usage,
# largest horizontal and vertical overflow, overflowed gcell edges
LAYER_ROW = re.compile(r"^(M\d+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$")
VIOLATION = re.compile(r"violation type: (Horizontal|Vertical) congestion.*?"
                       r"capacity:(\d+) usage:(\d+) congestion:(\d+).*?"
                       r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)


def fail(message):
    print("area_survey: %s" % message)
    sys.exit(1)


def read_table(folder, name):
    path = os.path.join(folder, name)
    if not os.path.isfile(path):
        fail("no table %s" % path)
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        fail("table %s is empty" % path)
    return rows


def box(row):
    return tuple(float(row[key]) for key in ("x0_um", "y0_um", "x1_um", "y1_um"))


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return width * height if width > 0 and height > 0 else 0.0


def clip(rect, window):
    x0, y0 = max(rect[0], window[0]), max(rect[1], window[1])
    x1, y1 = min(rect[2], window[2]), min(rect[3], window[3])
    return (x0, y0, x1, y1) if x1 > x0 and y1 > y0 else None


def union_area(rects, window):
    """Exact area of the union of rectangles inside a window."""
    rects = [r for r in (clip(rect, window) for rect in rects) if r]
    if not rects:
        return 0.0
    xs = sorted({value for rect in rects for value in (rect[0], rect[2])})
    ys = sorted({value for rect in rects for value in (rect[1], rect[3])})
    area = 0.0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            xm, ym = (x0 + x1) / 2, (y0 + y1) / 2
            if any(r[0] <= xm <= r[2] and r[1] <= ym <= r[3] for r in rects):
                area += (x1 - x0) * (y1 - y0)
    return area


class Layout:
    def __init__(self, folder):
        outline = {row["item"]: row for row in read_table(folder, "outline.csv")}
        for item in ("die", "core", "grid"):
            if item not in outline:
                fail("outline.csv has no %s line" % item)
        if "pin_channel" not in outline:
            fail("outline.csv has no pin_channel line")
        self.pin_channel = float(outline["pin_channel"]["value"])
        self.die = box(outline["die"])
        self.core = box(outline["core"])
        self.columns, self.rows, self.fine = (int(value) for value in outline["grid"]["value"].split())
        self.macros = read_table(folder, "macros.csv")
        blockages = read_table(folder, "blockages.csv")
        self.hard = [box(row) for row in blockages if row["kind"] == "hard"]
        # A soft blockage on a macro's flank, as tall as the macro, is its pin
        # channel; any other soft blockage is a corridor kept free of logic
        flanks = set()
        for macro in self.macro_boxes():
            flanks.add((round(macro[1], 3), round(macro[3], 3), round(macro[0], 3)))
            flanks.add((round(macro[1], 3), round(macro[3], 3), round(macro[2], 3)))
        self.soft, self.corridors = [], []
        for row in blockages:
            if row["kind"] == "soft":
                found = box(row)
                edges = {(round(found[1], 3), round(found[3], 3), round(found[0], 3)),
                         (round(found[1], 3), round(found[3], 3), round(found[2], 3))}
                (self.soft if edges & flanks else self.corridors).append(found)
        if len(self.hard) != len(self.macros) or len(self.soft) != len(self.macros):
            fail("%d hard blockages and %d pin channels for %d macros" % (len(self.hard), len(self.soft), len(self.macros)))
        for index, first in enumerate(self.soft):
            for second in self.soft[index + 1:]:
                if overlap(first, second) > 0:
                    fail("pin channels %s and %s overlap" % (first, second))
        self.cells = read_table(folder, "cells.csv")
        filler = read_table(folder, "fillers.csv")[0]
        self.filler_count, self.filler_area = int(filler["count"]), float(filler["area_um2"])
        self.bin_width = (self.core[2] - self.core[0]) / self.columns
        self.bin_height = (self.core[3] - self.core[1]) / self.rows

    def bin_box(self, column, row):
        x0 = self.core[0] + column * self.bin_width
        y0 = self.core[1] + row * self.bin_height
        return (x0, y0, x0 + self.bin_width, y0 + self.bin_height)

    def macro_boxes(self):
        return [box(row) for row in self.macros]

    def placeable(self, window):
        window = clip(window, self.core)
        if not window:
            return 0.0
        return (window[2] - window[0]) * (window[3] - window[1]) - union_area(self.hard, window)

    def cell_area(self, window, kinds=None):
        total = 0.0
        for cell in self.cells:
            if kinds is None or cell["kind"] in kinds:
                total += overlap(box(cell), window)
        return total

    def channel_area(self, window):
        """Pin channel area outside the hard halos, inside a window."""
        total = 0.0
        for channel in self.soft:
            part = clip(channel, window)
            if part:
                total += (part[2] - part[0]) * (part[3] - part[1]) - union_area(self.hard, part)
        return total

    def cells_in_channels(self, window):
        total = 0.0
        for channel in self.soft:
            part = clip(channel, window)
            if part:
                total += self.cell_area(part)
        return total


def area_shares(layout):
    core = layout.core
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = union_area(layout.macro_boxes(), core)
    halo_area = union_area(layout.hard, core) - macro_area
    channel_area = layout.channel_area(core)
    in_channels = layout.cells_in_channels(core)
    by_kind = defaultdict(float)
    for cell in layout.cells:
        part = clip(box(cell), core)
        if part:
            by_kind[cell["kind"]] += (part[2] - part[0]) * (part[3] - part[1])
    cells_total = sum(by_kind.values())
    free = core_area - macro_area - halo_area - channel_area - (cells_total - in_channels)

    rows = [("macros", macro_area), ("hard halos", halo_area),
            ("pin channels, empty", channel_area - in_channels)]
    rows += [(KIND_TITLES[kind], by_kind[kind]) for kind in KINDS]
    rows.append(("free placeable area", free))
    print("## Core area by use\n")
    print("Core %.2f x %.2f um = %.1f um2. Cells in pin channels are counted with their kind.\n"
          % (core[2] - core[0], core[3] - core[1], core_area))
    print("| Use | Area (um2) | Share of core |")
    print("|---|---:|---:|")
    for title, area in rows:
        print("| %s | %.1f | %.2f%% |" % (title, area, 100 * area / core_area))
    print("| **total** | %.1f | %.2f%% |" % (sum(area for _, area in rows), 100 * sum(area for _, area in rows) / core_area))
    print()
    print("Pin channels %.1f um2 outside the halos, %.1f um2 of it (%.1f%%) holding cells. "
          "Cells other than fillers %.1f um2 (taps included), fillers %d cells, %.1f um2. "
          "Cells, taps and macros %.1f um2 = %.2f%% of the core.\n"
          % (channel_area, in_channels, 100 * in_channels / channel_area, cells_total,
             layout.filler_count, layout.filler_area, cells_total + macro_area,
             100 * (cells_total + macro_area) / core_area))
    return core_area


def print_map(title, values, layout, form="%5.0f"):
    print("%s, north at the top, columns of %.2f um from x = %.2f um:\n"
          % (title, layout.bin_width, layout.core[0]))
    print("```")
    header = "  y_um  " + "".join("%6d" % column for column in range(layout.columns))
    print(header)
    for row in reversed(range(layout.rows)):
        line = "%6.1f  " % (layout.core[1] + row * layout.bin_height)
        for column in range(layout.columns):
            value = values.get((column, row))
            line += " " + (form % value if value is not None else "    -")
        print(line)
    print("```\n")


def named_regions(layout):
    """Regions by the macros round them, as rectangles in um."""
    core = layout.core
    groups = defaultdict(list)
    for macro in layout.macros:
        groups[macro["group"]].append(box(macro))
    halo = max(0.0, min(m[0] - h[0] for m, h in zip(layout.macro_boxes(), layout.hard)))
    state = sorted(groups["state_bank"])
    keys = groups["key_bank"]
    slices = groups["delay_slice"]
    displacement = groups["displacement"][0]
    west_state = min(rect[0] for rect in state) - halo
    east_state = max(rect[2] for rect in state) + halo
    key_bottom = min(rect[1] for rect in keys) - halo
    slice_top = max(rect[3] for rect in slices) + halo
    stream_top = 30.0
    disp_bottom = displacement[1] - halo
    channel = [c for c in layout.soft if overlap(c, displacement) == 0 and abs(c[3] - displacement[3]) < 1e-6
               and (abs(c[2] - displacement[0]) < 1e-6 or abs(c[0] - displacement[2]) < 1e-6)]
    disp_west = min([displacement[0] - halo] + [c[0] for c in channel])
    disp_east = max([displacement[2] + halo] + [c[2] for c in channel])
    middle = (core[0] + core[2]) / 2
    west_centre = max(rect[2] for rect in state if rect[2] < middle) + layout.pin_channel
    east_centre = min(rect[0] for rect in state if rect[0] > middle) - layout.pin_channel
    return [
        ("delay-line band (y below the slice halos)", (core[0], core[1], core[2], slice_top)),
        ("band above the delay-line slices", (core[0], slice_top, core[2], stream_top)),
        ("west corner, under K0 P0 K1 P1", (core[0], stream_top, west_state, key_bottom)),
        ("west macro row, between K0 P0 K1 P1", (core[0], key_bottom, west_state, core[3])),
        ("east corner, under K2 P2 K3 P3", (east_state, stream_top, core[2], key_bottom)),
        ("east macro row, between K2 P2 K3 P3", (east_state, key_bottom, core[2], core[3])),
        ("centre column under the displacement table", (disp_west, stream_top, disp_east, disp_bottom)),
        ("centre between the state columns", (west_centre, stream_top, east_centre, core[3])),
    ]


def density(layout):
    print("## Cell density\n")
    print("Density is the area of cells other than fillers (taps included) over the placeable "
          "area, which is the core less macros and hard halos. Pin channels count as placeable.\n")
    values = {}
    for column in range(layout.columns):
        for row in range(layout.rows):
            window = layout.bin_box(column, row)
            placeable = layout.placeable(window)
            if placeable > 0.05 * layout.bin_width * layout.bin_height:
                values[(column, row)] = 100 * layout.cell_area(window) / placeable
    print_map("Density in %% by bin of %.2f x %.2f um (- where macros and halos leave under 5%% of "
              "the bin)" % (layout.bin_width, layout.bin_height), values, layout, "%5.1f")

    print("| Region | x0 | y0 | x1 | y1 | Placeable (um2) | Cells (um2) | Density |")
    print("|---|---:|---:|---:|---:|---:|---:|---:|")
    for title, window in named_regions(layout):
        placeable = layout.placeable(window)
        cells = layout.cell_area(window)
        print("| %s | %.2f | %.2f | %.2f | %.2f | %.1f | %.1f | %.1f%% |"
              % ((title,) + window + (placeable, cells, 100 * cells / placeable if placeable else 0)))
    channel = layout.channel_area(layout.core)
    in_channels = layout.cells_in_channels(layout.core)
    print("| pin channels, all 24 | | | | | %.1f | %.1f | %.1f%% |" % (channel, in_channels, 100 * in_channels / channel))
    total = layout.placeable(layout.core)
    cells = layout.cell_area(layout.core)
    print("| whole core | %.2f | %.2f | %.2f | %.2f | %.1f | %.1f | %.1f%% |"
          % (layout.core + (total, cells, 100 * cells / total)))
    print()


def routing(layout, folder):
    rows = read_table(folder, "routing.csv")
    fine = layout.fine
    sums = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    fine_height = layout.bin_height / fine
    bands = [("south stream band, y < 30", lambda y: y < 30.0),
             ("middle, 30 to 88.9", lambda y: 30.0 <= y < 88.92),
             ("north macro row, y >= 88.9", lambda y: y >= 88.92)]
    band_sums = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    for row in rows:
        layer = row["layer"]
        column, grid_row = int(row["column"]), int(row["row"])
        values = [float(row[key]) for key in ("tracks_um", "straps_um", "macros_um", "wire_um")]
        key = (layer, column // fine, grid_row // fine)
        centre = layout.core[1] + (grid_row + 0.5) * fine_height
        for index, value in enumerate(values):
            sums[key][index] += value
        for title, test in bands:
            if test(centre):
                for index, value in enumerate(values):
                    band_sums[(layer, title)][index] += value
    if not sums:
        fail("routing.csv holds no grid cells")

    print("## Routing utilization\n")
    print("Utilization is the routed signal wire on a layer (clock nets included, vias not) over "
          "the track length left on that layer once power straps, rails and macro obstructions "
          "are taken off the track grid. Wire off the preferred direction counts against the "
          "same tracks. Spacing round the straps is not taken off, so the free tracks are a little "
          "fewer than shown.\n")
    print("| Layer | Tracks (um) | Straps (um) | Macros (um) | Wire (um) | Utilization |")
    print("|---|---:|---:|---:|---:|---:|")
    for layer in LAYERS:
        total = [sum(sums[(layer, c, r)][i] for c in range(layout.columns) for r in range(layout.rows))
                 for i in range(4)]
        free = total[0] - total[1] - total[2]
        print("| %s | %.0f | %.0f | %.0f | %.0f | %.1f%% |" % (layer, total[0], total[1], total[2], total[3],
                                                              100 * total[3] / free))
    print()
    print("| Layer | " + " | ".join(title for title, _ in bands) + " |")
    print("|---|" + "---:|" * len(bands))
    for layer in LAYERS:
        cells = []
        for title, _ in bands:
            tracks, straps, macros, wire = band_sums[(layer, title)]
            free = tracks - straps - macros
            cells.append("%.1f%%" % (100 * wire / free) if free > 0 else "-")
        print("| %s | %s |" % (layer, " | ".join(cells)))
    print()
    for layer in LAYERS:
        values = {}
        for column in range(layout.columns):
            for row in range(layout.rows):
                tracks, straps, macros, wire = sums[(layer, column, row)]
                free = tracks - straps - macros
                if free > 0.05 * tracks:
                    values[(column, row)] = 100 * wire / free
        print_map("%s utilization in %% by bin (- where under 5%% of the tracks are free)" % layer,
                  values, layout)


def global_route(layout, log_path, report_path):
    print("## Global route overflow\n")
    if not os.path.isfile(log_path):
        fail("no global route log %s" % log_path)
    table = []
    for line in open(log_path):
        match = LAYER_ROW.match(line.strip())
        if match:
            table.append(match.groups())
    if not table:
        fail("no layer table in %s" % log_path)
    # The log holds one table, the final one; a second would be a rerun
    layers = [row[0] for row in table]
    if len(set(layers)) != len(layers):
        fail("%s holds more than one layer table" % log_path)
    print("Final layer table of the global route (%s):\n" % log_path)
    print("| Layer | Resource | Demand | Usage | Max H | Max V | Overflowed edges |")
    print("|---|---:|---:|---:|---:|---:|---:|")
    for row in table:
        print("| %s | %s | %s | %s%% | %s | %s | %s |" % row)
    print()
    if not os.path.isfile(report_path):
        fail("no congestion report %s" % report_path)
    entries = VIOLATION.findall(open(report_path).read())
    listed = open(report_path).read().count("violation type:")
    if listed != len(entries):
        fail("%s: %d of %d entries read" % (report_path, len(entries), listed))
    print("Overflowed gcells listed in %s: %d.\n" % (report_path, len(entries)))
    if entries:
        print("| Direction | Capacity | Usage | Over | x0 | y0 | x1 | y1 | Bin (column, row) |")
        print("|---|---:|---:|---:|---:|---:|---:|---:|---|")
        for direction, capacity, usage, over, x0, y0, x1, y1 in entries:
            xm, ym = (float(x0) + float(x1)) / 2, (float(y0) + float(y1)) / 2
            column = min(max(int((xm - layout.core[0]) // layout.bin_width), 0), layout.columns - 1)
            row = min(max(int((ym - layout.core[1]) // layout.bin_height), 0), layout.rows - 1)
            print("| %s | %s | %s | %s | %s | %s | %s | %s | %d, %d |"
                  % (direction, capacity, usage, over, x0, y0, x1, y1, column, row))
        print()


def groups(folder):
    wires = read_table(folder, "groups.csv")
    slacks = read_table(folder, "slack.csv")
    print("## Bus groups\n")
    print("Nets are found by connectivity in the flat netlist. A cone runs from the outputs of the "
          "named registers or macros through logic and buffers up to the next registers, macros or "
          "ports (a cone back from ports runs the other way). Clock and power nets are left out.\n")
    print("| Group | Rule | Nets | Total (um) | Mean (um) | Max (um) | M2 | M3 | M4 | M5 | M6 | M7 |")
    print("|---|---|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|")
    for row in wires:
        total = float(row["total_um"])
        shares = ["%.0f%%" % (100 * float(row[layer]) / total) if total else "-" for layer in LAYERS]
        print("| %s | %s | %s | %s | %s | %s | %s |" % (row["group"], row["rule"].replace("|", "\\|"),
                                                       row["nets"], row["total_um"], row["mean_um"],
                                                       row["max_um"], " | ".join(shares)))
    print()
    print("| Paths | Worst setup slack (ps) | Endpoint | Startpoint |")
    print("|---|---:|---|---|")
    for row in slacks:
        print("| %s | %s | %s | %s |" % (row["rule"], row["slack_ps"], row["endpoint"].replace("$", "\\$"),
                                       row["startpoint"].replace("$", "\\$")))
    print()


def macro_pull(layout, folder):
    cells = read_table(folder, "macro_cells.csv")
    by_macro = defaultdict(lambda: defaultdict(list))
    for cell in cells:
        by_macro[cell["macro"]][cell["level"]].append((float(cell["x_um"]), float(cell["y_um"])))
    print("## Logic round the macros\n")
    print("Direct cells sit on a macro pin net. Logic cells are the first cells past chains of "
          "buffers and inverters from there. Distance is from a cell centre to the nearest point "
          "of the macro, in um (Manhattan).\n")
    print("| Macro | Group | x0 | y0 | x1 | y1 | Direct cells | Direct centroid | Logic cells | "
          "Logic centroid | Median distance | 90th percentile |")
    print("|---|---|---:|---:|---:|---:|---:|---|---:|---|---:|---:|")
    group_rows = defaultdict(list)
    for macro in sorted(layout.macros, key=lambda m: (m["group"], float(m["x0_um"]))):
        rect = box(macro)
        name = re.sub(r"\.g_macro\.u_macro$", "", macro["name"])
        direct = by_macro[macro["name"]]["direct"]
        logic = by_macro[macro["name"]]["logic"]
        if not direct or not logic:
            fail("no cells found on the pins of %s" % macro["name"])
        distances = sorted(max(rect[0] - x, 0, x - rect[2]) + max(rect[1] - y, 0, y - rect[3]) for x, y in logic)
        centroid = lambda points: "%.1f, %.1f" % (statistics.fmean(p[0] for p in points),
                                                 statistics.fmean(p[1] for p in points))
        median = statistics.median(distances)
        tail = distances[int(0.9 * (len(distances) - 1))]
        group_rows[macro["group"]].append((rect, logic, median))
        print("| %s | %s | %.2f | %.2f | %.2f | %.2f | %d | %s | %d | %s | %.1f | %.1f |"
              % ((name, macro["group"]) + rect + (len(direct), centroid(direct), len(logic), centroid(logic),
                                                  median, tail)))
    print()
    print("| Group | Macros | Bounding box | Logic centroid | Median distance |")
    print("|---|---:|---|---|---:|")
    for group, entries in sorted(group_rows.items()):
        x0 = min(rect[0] for rect, _, _ in entries)
        y0 = min(rect[1] for rect, _, _ in entries)
        x1 = max(rect[2] for rect, _, _ in entries)
        y1 = max(rect[3] for rect, _, _ in entries)
        points = [point for _, logic, _ in entries for point in logic]
        print("| %s | %d | %.2f, %.2f to %.2f, %.2f | %.1f, %.1f | %.1f |"
              % (group, len(entries), x0, y0, x1, y1, statistics.fmean(p[0] for p in points),
                 statistics.fmean(p[1] for p in points), statistics.median(m for _, _, m in entries)))
    print()


def main():
    parser = argparse.ArgumentParser(description="Prints the area survey of a routed block.")
    parser.add_argument("--tables", required=True, help="folder of the survey tables")
    parser.add_argument("--global-log", required=True, help="log of the global route")
    parser.add_argument("--congestion", required=True, help="congestion report of the global route")
    args = parser.parse_args()

    layout = Layout(args.tables)
    totals = read_table(args.tables, "wire_totals.csv")[0]
    print("# Area survey\n")
    print("Tables from %s. Die %.2f x %.2f um. %s routed signal nets, %.0f um of wire.\n"
          % (args.tables, layout.die[2] - layout.die[0], layout.die[3] - layout.die[1],
             totals["routed_nets"], float(totals["net_length_um"])))
    area_shares(layout)
    density(layout)
    routing(layout, args.tables)
    global_route(layout, args.global_log, args.congestion)
    groups(args.tables)
    macro_pull(layout, args.tables)


if __name__ == "__main__":
    main()
