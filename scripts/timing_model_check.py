#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# timing_model_check.py  block Liberty view against flat port timing
# ----------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys

TOP = "vouzela_fw"
CORNERS = ("SS", "FF")

# Port groups and the clock of each
GROUPS = {
    "stream_in": "clk",
    "apb_in": "pclk",
    "stream_out": "clk",
    "apb_out": "pclk",
}
PORT_PATTERNS = {
    "stream_in": re.compile(r"(s_axis_(tdata|tkeep|tuser)\[\d+\]|s_axis_tlast|s_axis_tvalid|m_axis_tready)$"),
    "apb_in": re.compile(r"(apb_psel|apb_penable|apb_pwrite|apb_paddr\[\d+\]|apb_pwdata\[\d+\])$"),
    "stream_out": re.compile(r"(m_axis_(tdata|tkeep|tuser)\[\d+\]|m_axis_tlast|m_axis_tvalid|s_axis_tready)$"),
    "apb_out": re.compile(r"(apb_prdata\[\d+\]|apb_pready|apb_pslverr)$"),
}
INPUT_ARCS = ("setup", "hold")
OUTPUT_ARCS = ("late", "early")

# Limit on the difference of one arc: a fixed part for table interpolation
# and rounding, and a share of the path span for the cell delays on which the
# view's timer and the flat one differ.
TOLERANCE_PS = 5.0
TOLERANCE_PERCENT = 1.0

MACRO_PATTERN = re.compile(r"\((fakeram|fakeregfile)\w*\)")
FLAT_COLUMNS = ("corner", "group", "port", "arc", "edge", "clock", "clock_edge", "flat_ps", "span_ps",
                "clock_slew", "data_slew", "load", "estimate", "point")


class CheckError(Exception):
    pass


# ============================================================================
# Liberty reader
# ============================================================================

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def tokens_of(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = text.replace("\\\n", " ")
    position = 0
    found = []
    for match in TOKEN.finditer(text):
        gap = text[position:match.start()]
        if gap.strip():
            raise CheckError("%s: unread text '%s'" % (path, gap.strip()[:40]))
        found.append(match.group(0))
        position = match.end()
    if text[position:].strip():
        raise CheckError("%s: unread text at the end" % path)
    return found


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def read_liberty(path):
    """Groups as dicts of type, args, attrs, complex and groups."""
    tokens = tokens_of(path)
    root = {"type": "file", "args": [], "attrs": {}, "complex": {}, "groups": []}
    stack = [root]
    index = 0
    count = len(tokens)

    def expect(position, value):
        if position >= count or tokens[position] != value:
            near = tokens[position] if position < count else "end of file"
            raise CheckError("%s: expected '%s' near '%s'" % (path, value, near))

    while index < count:
        token = tokens[index]
        if token == "}":
            if len(stack) == 1:
                raise CheckError("%s: unmatched '}'" % path)
            stack.pop()
            index += 1
            continue
        if token == ";":
            index += 1
            continue
        name = token
        if index + 1 >= count:
            raise CheckError("%s: statement cut off after '%s'" % (path, name))
        if tokens[index + 1] == ":":
            end = index + 2
            while end < count and tokens[end] not in (";", "}"):
                end += 1
            if end == index + 2:
                raise CheckError("%s: attribute '%s' without a value" % (path, name))
            stack[-1]["attrs"][name] = " ".join(unquote(item) for item in tokens[index + 2:end])
            index = end
            continue
        expect(index + 1, "(")
        end = index + 2
        args = []
        while end < count and tokens[end] != ")":
            if tokens[end] != ",":
                args.append(unquote(tokens[end]))
            end += 1
        expect(end, ")")
        end += 1
        if end < count and tokens[end] == "{":
            group = {"type": name, "args": args, "attrs": {}, "complex": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
            index = end + 1
        else:
            stack[-1]["complex"].setdefault(name, []).append(args)
            index = end
    if len(stack) != 1:
        raise CheckError("%s: group '%s' not closed" % (path, stack[-1]["type"]))
    return root


def numbers(text, where):
    try:
        return [float(item) for item in text.replace(",", " ").split()]
    except ValueError:
        raise CheckError("unread numbers in %s: '%s'" % (where, text[:40]))


class Table:
    def __init__(self, group, templates, where):
        self.where = where
        template_name = group["args"][0] if group["args"] else ""
        self.variables = []
        self.axes = []
        if template_name != "scalar":
            if template_name not in templates:
                raise CheckError("%s: unknown template '%s'" % (where, template_name))
            template = templates[template_name]
            for number in (1, 2, 3):
                variable = template["attrs"].get("variable_%d" % number)
                if variable is None:
                    break
                index_name = "index_%d" % number
                source = group["complex"].get(index_name) or template["complex"].get(index_name)
                if not source:
                    raise CheckError("%s: no %s" % (where, index_name))
                self.variables.append(variable)
                self.axes.append(numbers(" ".join(source[0]), where))
        rows = group["complex"].get("values")
        if not rows:
            raise CheckError("%s: no values" % where)
        values = [numbers(row, where) for row in rows[0]]
        if len(self.axes) == 0:
            shape_ok = len(values) == 1 and len(values[0]) == 1
        elif len(self.axes) == 1:
            shape_ok = len(values) == 1 and len(values[0]) == len(self.axes[0])
        elif len(self.axes) == 2:
            shape_ok = len(values) == len(self.axes[0]) and all(len(row) == len(self.axes[1]) for row in values)
        else:
            shape_ok = False
        if not shape_ok:
            raise CheckError("%s: values do not match the index sizes" % where)
        for axis in self.axes:
            if any(later <= earlier for earlier, later in zip(axis, axis[1:])):
                raise CheckError("%s: index not increasing" % where)
        self.values = values

    def lookup(self, inputs):
        """Bilinear interpolation, and linear extrapolation past the index."""
        weights = []
        for variable, axis in zip(self.variables, self.axes):
            if variable not in inputs:
                raise CheckError("%s: no figure for %s" % (self.where, variable))
            value = inputs[variable]
            if len(axis) == 1:
                weights.append([(0, 1.0)])
                continue
            low = 0
            while low < len(axis) - 2 and value > axis[low + 1]:
                low += 1
            share = (value - axis[low]) / (axis[low + 1] - axis[low])
            weights.append([(low, 1.0 - share), (low + 1, share)])
        if not self.axes:
            return self.values[0][0]
        if len(self.axes) == 1:
            return sum(weight * self.values[0][spot] for spot, weight in weights[0])
        return sum(first_weight * second_weight * self.values[first][second]
                   for first, first_weight in weights[0] for second, second_weight in weights[1])


def model_arcs(path, top):
    """{(port, arc, edge, clock, clock_edge): Table} of the block's cell."""
    library = read_liberty(path)
    libraries = [group for group in library["groups"] if group["type"] == "library"]
    if len(libraries) != 1:
        raise CheckError("%s: expected one library group" % path)
    library = libraries[0]
    templates = {group["args"][0]: group for group in library["groups"]
                 if group["type"] == "lu_table_template" and group["args"]}
    cells = [group for group in library["groups"] if group["type"] == "cell" and group["args"] == [top]]
    if len(cells) != 1:
        raise CheckError("%s: no cell %s" % (path, top))

    pins = []
    for group in cells[0]["groups"]:
        if group["type"] == "pin":
            pins.append(group)
        elif group["type"] == "bus":
            pins.extend(member for member in group["groups"] if member["type"] == "pin")

    arcs = {}
    for pin in pins:
        if not pin["args"]:
            raise CheckError("%s: pin without a name" % path)
        port = pin["args"][0]
        for timing in pin["groups"]:
            if timing["type"] != "timing":
                continue
            kind = timing["attrs"].get("timing_type", "combinational")
            related = timing["attrs"].get("related_pin", "")
            found = re.match(r"(setup|hold)_(rising|falling)$", kind)
            if found:
                arc = found.group(1)
                clock_edge = "rise" if found.group(2) == "rising" else "fall"
                names = {"rise": "rise_constraint", "fall": "fall_constraint"}
            elif kind in ("rising_edge", "falling_edge"):
                # Early times stand in the groups with an sdf_cond
                arc = "early" if "sdf_cond" in timing["attrs"] else "late"
                clock_edge = "rise" if kind == "rising_edge" else "fall"
                names = {"rise": "cell_rise", "fall": "cell_fall"}
            else:
                continue
            for edge, name in names.items():
                tables = [group for group in timing["groups"] if group["type"] == name]
                if not tables:
                    continue
                if len(tables) > 1:
                    raise CheckError("%s: %s %s has %d %s tables" % (path, port, kind, len(tables), name))
                key = (port, arc, edge, related, clock_edge)
                if key in arcs:
                    raise CheckError("%s: %s has two %s %s arcs from %s" % (path, port, arc, edge, related))
                where = "%s %s %s %s" % (os.path.basename(path), port, kind, name)
                arcs[key] = Table(tables[0], templates, where)
    return arcs


# ============================================================================
# Flat session
# ============================================================================

ROW = re.compile(r"^\s*((?:-?\d+\.\d+\s+)*)(?:([\^v])\s+)?(\S.*?)\s*$")


def parse_rows(lines):
    rows = []
    for line in lines:
        found = ROW.match(line)
        if not found:
            raise CheckError("unread report line '%s'" % line.strip()[:60])
        rows.append(([float(item) for item in found.group(1).split()], found.group(2), found.group(3)))
    return rows


def parse_paths(text, where):
    """Paths of one report as dicts of the header fields and the two row sections."""
    paths = []
    for chunk in re.split(r"\n(?=Startpoint: )", "\n" + text)[1:]:
        lines = chunk.split("\n")
        header = {}
        body = None
        for number, line in enumerate(lines):
            found = re.match(r"(Startpoint|Endpoint|Path Group|Path Type): (.*)", line)
            if found:
                header[found.group(1)] = found.group(2).strip()
            if line.startswith("-----"):
                body = number + 1
                break
        if body is None or len(header) != 4:
            raise CheckError("%s: path without its header" % where)
        data = []
        capture = []
        slack = None
        section = data
        for line in lines[body:]:
            if not line.strip() or line.startswith("-----") or line.startswith("Warning"):
                continue
            if re.search(r"\bslack \((MET|VIOLATED)\)", line):
                slack = float(line.split()[0])
                break
            if section is data and line.strip().endswith("data arrival time"):
                section = capture
                continue
            if section is capture and line.strip().endswith("data required time"):
                section = None
                continue
            if section is not None:
                section.append(line)
        if slack is None or section is not None:
            raise CheckError("%s: path cut off" % where)
        paths.append({"start": header["Startpoint"], "end": header["Endpoint"],
                      "group": header["Path Group"], "type": header["Path Type"],
                      "data": parse_rows(data), "capture": parse_rows(capture), "slack": slack})
    return paths


def clock_of(rows):
    for values, marker, text in rows:
        found = re.match(r"clock (\S+) \((rise|fall) edge\)$", text)
        if found:
            return found.group(1), found.group(2)
    return None, None


def first_port_row(rows, suffix):
    for values, marker, text in rows:
        if text.endswith(suffix) and len(values) >= 3:
            return values
    return None


def row_of(rows, name):
    for position, (values, marker, text) in enumerate(rows):
        if text == name and len(values) >= 3:
            return position
    return None


def input_figure(path, port, clock):
    """Setup or hold of the port against the clock pin, as a Liberty constraint states it."""
    capture_clock, capture_edge = clock_of(path["capture"])
    descriptions = [text for values, marker, text in path["capture"]]
    if "library setup time" in descriptions:
        arc = "setup"
    elif "library hold time" in descriptions:
        arc = "hold"
    else:
        return None
    if capture_clock != clock:
        return None
    position = row_of(path["data"], port + " (in)")
    clock_row = first_port_row(path["capture"], " (in)")
    if position is None or clock_row is None:
        raise CheckError("%s: no port row in the %s path" % (port, arc))
    port_row = path["data"][position][0]

    # Both times are taken after the driving cell, at the block's pins. The
    # clock uncertainty of the SDC is taken out, because a Liberty constraint
    # leaves it to the constraints of the level above.
    arrival = port_row[-1]
    clock_arrival = clock_row[-1]
    uncertainty = sum(values[-2] for values, marker, text in path["capture"] if text == "clock uncertainty")
    if arc == "setup":
        value = clock_arrival - arrival - path["slack"] + uncertainty
    else:
        value = arrival - path["slack"] - clock_arrival - uncertainty

    # Span of data path and capture clock together, for the limit
    clock_pins = [values for values, marker, text in path["capture"] if marker]
    span = path["data"][-1][0][-1] - arrival + clock_pins[-1][-1] - clock_arrival
    estimate = any(MACRO_PATTERN.search(text) for values, marker, text in path["data"][position:] + path["capture"])
    return {"arc": arc, "clock": capture_clock, "clock_edge": capture_edge, "flat_ps": value, "span_ps": span,
            "clock_slew": clock_row[-3], "data_slew": port_row[-3], "load": None,
            "estimate": estimate, "point": path["end"].split()[0]}


def output_figure(path, port, clock):
    """Clock pin to output port, late or early."""
    if "input port" in path["start"]:
        return None
    launch_clock, launch_edge = clock_of(path["data"])
    if launch_clock != clock:
        return None
    position = row_of(path["data"], port + " (out)")
    clock_row = first_port_row(path["data"], " (in)")
    if position is None or clock_row is None:
        raise CheckError("%s: no port row in the %s path" % (port, path["type"]))
    driver = [values for values, marker, text in path["data"][:position] if len(values) == 4]
    if not driver:
        raise CheckError("%s: no driver row before the port" % port)
    estimate = any(MACRO_PATTERN.search(text) for values, marker, text in path["data"])
    delay = path["data"][position][0][-1] - clock_row[-1]
    return {"arc": "late" if path["type"] == "max" else "early", "clock": launch_clock,
            "clock_edge": launch_edge, "flat_ps": delay, "span_ps": delay,
            "clock_slew": clock_row[-3], "data_slew": None, "load": driver[-1][0],
            "estimate": estimate, "point": path["start"].split()[0]}


def flat_figures(report, corner):
    """Worst figure of each port, arc and edge from the session's report."""
    text = open(report).read()
    blocks = re.split(r"^@@ ", text, flags=re.M)
    if not blocks[-1].startswith("end"):
        raise CheckError("%s: report cut off" % report)
    if blocks[0].split() != ["corner", corner]:
        raise CheckError("%s: not a report of corner %s" % (report, corner))
    figures = []
    derated = True
    for block in blocks[1:-1]:
        head, _, body = block.partition("\n")
        if head.strip() == "derates unset":
            derated = False
            continue
        fields = head.split()
        if len(fields) != 3 or fields[0] not in GROUPS or fields[2] not in ("rise", "fall"):
            raise CheckError("%s: unread block '%s'" % (report, head))
        group, port, edge = fields
        clock = GROUPS[group]
        is_input = group.endswith("_in")
        if not is_input and derated:
            raise CheckError("%s: outputs timed with the derates of the SDC" % report)
        best = {}
        for path in parse_paths(body, "%s %s %s" % (report, port, edge)):
            figure = input_figure(path, port, clock) if is_input else output_figure(path, port, clock)
            if figure is None:
                continue
            arc = figure["arc"]
            if arc in best:
                worse = figure["flat_ps"] < best[arc]["flat_ps"] if arc == "early" else \
                    figure["flat_ps"] > best[arc]["flat_ps"]
                if not worse:
                    continue
            best[arc] = figure
        for arc in (INPUT_ARCS if is_input else OUTPUT_ARCS):
            if arc not in best:
                raise CheckError("%s: no flat %s path of %s %s against %s" % (corner, arc, port, edge, clock))
            figure = dict(best[arc], corner=corner, group=group, port=port, edge=edge)
            figures.append(figure)
    return figures


def run_sessions(args, corners):
    os.makedirs(args.work, exist_ok=True)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "timing_model_check.tcl")
    sessions = []
    for corner in corners:
        report = os.path.join(args.work, "flat_%s.rpt" % corner)
        log = os.path.join(args.work, "flat_%s.log" % corner)
        environment = dict(os.environ, MODEL_CHECK_CORNER=corner, MODEL_CHECK_NETLIST=args.netlist,
                           MODEL_CHECK_SPEF=args.spef.format(corner=corner), MODEL_CHECK_SDC=args.sdc,
                           MODEL_CHECK_REPORT=report)
        for name in ("MODEL_CHECK_NETLIST", "MODEL_CHECK_SPEF", "MODEL_CHECK_SDC"):
            if not os.path.isfile(environment[name]):
                raise CheckError("missing input %s" % environment[name])
        if os.path.exists(report):
            os.remove(report)
        handle = open(log, "w")
        process = subprocess.Popen([args.sta, "-no_splash", "-exit", script], env=environment,
                                   stdout=handle, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL)
        sessions.append((corner, process, handle, report, log))
    codes = []
    for corner, process, handle, report, log in sessions:
        codes.append(process.wait())
        handle.close()
    for (corner, process, handle, report, log), code in zip(sessions, codes):
        if code != 0 or not os.path.isfile(report):
            raise CheckError("flat session %s ended with code %d, see %s" % (corner, code, log))
    figures = []
    for corner, process, handle, report, log in sessions:
        found = flat_figures(report, corner)
        write_figures(os.path.join(args.work, "flat_%s.tsv" % corner), found)
        figures.extend(found)
    return figures


def write_figures(path, figures):
    with open(path, "w") as target:
        target.write("\t".join(FLAT_COLUMNS) + "\n")
        for figure in figures:
            cells = []
            for column in FLAT_COLUMNS:
                value = figure[column]
                if value is None:
                    cells.append("-")
                elif isinstance(value, bool):
                    cells.append("1" if value else "0")
                elif isinstance(value, float):
                    cells.append("%.4f" % value)
                else:
                    cells.append(str(value))
            target.write("\t".join(cells) + "\n")


def read_figures(path, corner):
    figures = []
    with open(path) as source:
        lines = [(number, line) for number, line in enumerate(source, 1)
                 if line.strip() and not line.startswith("#")]
        if not lines or tuple(lines[0][1].rstrip("\n").split("\t")) != FLAT_COLUMNS:
            raise CheckError("%s: unread header" % path)
        for number, line in lines[1:]:
            cells = line.rstrip("\n").split("\t")
            if len(cells) != len(FLAT_COLUMNS):
                raise CheckError("%s:%d: %d fields" % (path, number, len(cells)))
            figure = dict(zip(FLAT_COLUMNS, cells))
            try:
                for column in ("flat_ps", "span_ps", "clock_slew", "data_slew", "load"):
                    figure[column] = None if figure[column] == "-" else float(figure[column])
            except ValueError:
                raise CheckError("%s:%d: unread number" % (path, number))
            if figure["corner"] != corner or figure["group"] not in GROUPS or \
                    figure["arc"] not in INPUT_ARCS + OUTPUT_ARCS or figure["edge"] not in ("rise", "fall"):
                raise CheckError("%s:%d: unread line" % (path, number))
            figure["estimate"] = figure["estimate"] == "1"
            figures.append(figure)
    return figures


# ============================================================================
# Comparison
# ============================================================================

def model_value(arcs, figure):
    key = (figure["port"], figure["arc"], figure["edge"], figure["clock"], figure["clock_edge"])
    if key not in arcs:
        raise KeyError(key)
    table = arcs[key]
    if figure["arc"] in INPUT_ARCS:
        inputs = {"related_pin_transition": figure["clock_slew"],
                  "constrained_pin_transition": figure["data_slew"]}
    else:
        inputs = {"input_net_transition": figure["clock_slew"],
                  "total_output_net_capacitance": figure["load"]}
    return table.lookup(inputs)


def limit_of(figure, args):
    return args.tolerance_ps + args.tolerance_percent / 100.0 * abs(figure["span_ps"])


def worst(entries, arc, key):
    if arc == "early":
        return min(entries, key=key)
    return max(entries, key=key)


def label(entry):
    return "%s%s %s" % ("*" if entry["estimate"] else "", entry["port"], entry["edge"])


def compare(figures, models, corners, args):
    """Model figure of every flat figure, and the misses."""
    misses = []
    for corner in corners:
        flat_ports = {figure["port"] for figure in figures if figure["corner"] == corner}
        model_ports = {key[0] for key in models[corner]}
        for group, pattern in PORT_PATTERNS.items():
            if not any(figure["corner"] == corner and figure["group"] == group for figure in figures):
                misses.append("%s %s: no port in the flat timing" % (corner, group))
            for port in sorted(model_ports - flat_ports):
                if pattern.match(port):
                    misses.append("%s %s: port of the view missing in the flat timing" % (corner, port))

    compared = []
    for figure in figures:
        arcs = models[figure["corner"]]
        try:
            value = model_value(arcs, figure)
        except KeyError:
            what = "arc" if any(key[0] == figure["port"] for key in arcs) else "port"
            misses.append("%s %s: missing %s, %s %s against %s %s" % (
                figure["corner"], figure["port"], what, figure["arc"], figure["edge"],
                figure["clock"], figure["clock_edge"]))
            continue
        except CheckError as error:
            misses.append("%s %s" % (figure["corner"], error))
            continue
        compared.append(dict(figure, model_ps=value, difference=value - figure["flat_ps"],
                             limit=limit_of(figure, args)))
    return compared, misses


def report_groups(compared, corners, args):
    """Worst flat and worst model figure of each group; the groups above the limit."""
    print("%-6s %-10s %-5s %5s  %-26s %8s  %-26s %8s %7s %7s  %-26s %7s" % (
        "corner", "group", "arc", "arcs", "flat worst", "ps", "model worst", "ps",
        "diff", "limit", "largest difference", "ps"))
    over = []
    for corner in corners:
        for group in GROUPS:
            for arc in (INPUT_ARCS if group.endswith("_in") else OUTPUT_ARCS):
                entries = [entry for entry in compared
                           if entry["corner"] == corner and entry["group"] == group and entry["arc"] == arc]
                if not entries:
                    continue
                flat = worst(entries, arc, lambda entry: entry["flat_ps"])
                model = worst(entries, arc, lambda entry: entry["model_ps"])
                largest = max(entries, key=lambda entry: abs(entry["difference"]))
                difference = model["model_ps"] - flat["flat_ps"]
                limit = limit_of(flat, args)
                if abs(difference) > limit:
                    over.append("%s %s %s" % (corner, group, arc))
                print("%-6s %-10s %-5s %5d  %-26s %8.1f  %-26s %8.1f %7.1f %7.1f  %-26s %7.1f" % (
                    corner, group, arc, len(entries), label(flat), flat["flat_ps"],
                    label(model), model["model_ps"], difference, limit, label(largest), largest["difference"]))
    return over


def report_largest(compared, count):
    print("%-6s %-26s %-5s %8s %8s %7s %7s %6s %6s %6s  %s" % (
        "corner", "port", "arc", "flat", "model", "diff", "limit", "clock", "slew", "load", "path point"))
    for entry in sorted(compared, key=lambda entry: -abs(entry["difference"]))[:count]:
        print("%-6s %-26s %-5s %8.1f %8.1f %7.1f %7.1f %6.1f %6s %6s  %s" % (
            entry["corner"], label(entry), entry["arc"], entry["flat_ps"], entry["model_ps"],
            entry["difference"], entry["limit"], entry["clock_slew"],
            "-" if entry["data_slew"] is None else "%.1f" % entry["data_slew"],
            "-" if entry["load"] is None else "%.1f" % entry["load"], entry["point"]))


def main():
    parser = argparse.ArgumentParser(description="Liberty view of the block against the flat timing of its ports.")
    parser.add_argument("--liberty", required=True, help="view per corner, with {corner} in the path")
    parser.add_argument("--top", default=TOP)
    parser.add_argument("--corner", action="append", help="corners to compare (SS and FF)")
    parser.add_argument("--flat", help="flat figures per corner, with {corner}, instead of a session")
    parser.add_argument("--netlist")
    parser.add_argument("--spef", help="parasitics per corner, with {corner}")
    parser.add_argument("--sdc")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--work", default="build/checks/timing_model")
    parser.add_argument("--tolerance-ps", type=float, default=TOLERANCE_PS)
    parser.add_argument("--tolerance-percent", type=float, default=TOLERANCE_PERCENT,
                        help="share of the path span added to the limit")
    parser.add_argument("--listing", type=int, default=12, help="largest differences listed")
    args = parser.parse_args()
    corners = args.corner or list(CORNERS)

    try:
        if args.flat:
            figures = []
            for corner in corners:
                path = args.flat.format(corner=corner)
                if not os.path.isfile(path):
                    raise CheckError("missing flat figures %s" % path)
                figures.extend(read_figures(path, corner))
        else:
            if not (args.netlist and args.spef and args.sdc):
                raise CheckError("give --flat, or --netlist, --spef and --sdc for a session")
            figures = run_sessions(args, corners)
        models = {}
        for corner in corners:
            path = args.liberty.format(corner=corner)
            if not os.path.isfile(path):
                raise CheckError("missing view %s" % path)
            models[corner] = model_arcs(path, args.top)
    except (CheckError, OSError, UnicodeDecodeError) as error:
        print("CHECK timing_model FAIL %s" % " ".join(str(error).split()))
        return 1

    compared, misses = compare(figures, models, corners, args)

    print("Model minus flat in ps, at the flat session's slews and loads. Setup and hold are taken at")
    print("the block's pins without the clock uncertainty, late and early run from the clock pin to")
    print("the output without derates. * marks a figure resting on the typical-only macro views, an")
    print("estimate. The limit is %g ps and %g%% of the path span." % (args.tolerance_ps, args.tolerance_percent))
    print()
    groups_over = report_groups(compared, corners, args)
    print()
    report_largest(compared, args.listing)
    print()

    estimates = [entry for entry in compared if entry["estimate"]]
    for entry in estimates[:args.listing]:
        print("estimate: %s %s %s %s, %s" % (entry["corner"], entry["port"], entry["arc"], entry["edge"], entry["point"]))
    over = [entry for entry in compared if abs(entry["difference"]) > entry["limit"]]
    for entry in over[:args.listing]:
        print("above the limit: %s %s %s %s, %.1f ps against %.1f ps" % (
            entry["corner"], entry["port"], entry["arc"], entry["edge"], entry["difference"], entry["limit"]))
    for group in groups_over:
        print("above the limit: worst of %s" % group)
    for miss in misses[:args.listing]:
        print("missing: %s" % miss)
    if len(misses) > args.listing:
        print("missing: %d more" % (len(misses) - args.listing))

    if not compared:
        print("CHECK timing_model FAIL no arc compared")
        return 1
    largest = max(compared, key=lambda entry: abs(entry["difference"]))
    figure = "largest difference %.1f ps at %s %s %s %s (limit %.1f ps)" % (
        largest["difference"], largest["corner"], largest["port"], largest["arc"], largest["edge"], largest["limit"])
    if misses or over or groups_over:
        print("CHECK timing_model FAIL %d missing, %d of %d arcs and %d group worsts above the limit, %s" % (
            len(misses), len(over), len(compared), len(groups_over), figure))
        return 1
    print("CHECK timing_model PASS %d arcs at %s, %d resting on macro views, %s" % (
        len(compared), " and ".join(corners), len(estimates), figure))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print("CHECK timing_model FAIL %s: %s" % (type(error).__name__, " ".join(str(error).split())))
        sys.exit(1)
