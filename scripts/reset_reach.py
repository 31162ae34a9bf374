#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# reset_reach.py  raw reset ports' reach in functional mode
# ----------------------------------------------------------------------------

import argparse
import glob
import gzip
import json
import os
import re
import sys
from collections import Counter, defaultdict

from scan_shift import read_netlist, CheckError, ROOT, bit_name, split_top, tokens

# Reach is taken as a static timer takes it. From the port, nets are followed
# into cell inputs; at a combinational cell the constant inputs are put into
# the Liberty function, which is simplified locally (x&0=0, x|1=1, x&1=x,
# x|0=x, !const), and the output is reached only if the input is still in
# it. A consensus term therefore stays a path. Constants come from held
# ports, tie cells and literal connections, forward through the same rule.
# Flops, latches, clock gates, macros and output ports are endpoints.
#
# Each raw reset port may reach the D pin of its synchronizer's first stage,
# the bypass select, where test_mode blocks it, and the listed output ports:
# PORT:SYNCHRONIZER:OUTPUT,OUTPUT. Each of these must be reached.
RULES = ["rst_n:u_core_reset_sync:s_axis_tready,m_axis_tvalid",
         "presetn:u_apb_reset_sync:apb_pready"]
HOLDS = {"test_mode": 0}
FIRST_STAGE = "stage_first"
BYPASS = "u_bypass.u_select"

FAMILIES = ("AO", "OA", "SIMPLE", "INVBUF", "SEQ")
FLAVOURS = ("RVT", "LVT")
CONSTANT = re.compile(r"^(?:\d*'[sS]?[bBhHoOdD])?([01])$")
SHOWN = 20


# ----------------------------------------------------------------------------
# Liberty: pins, directions, functions and state groups of each cell
# ----------------------------------------------------------------------------

LIB_CELL = re.compile(r'cell\s*\(\s*"?([^\s")]+)"?\s*\)')
LIB_PIN = re.compile(r'(pin|pg_pin)\s*\(\s*"?([^\s")]+)"?\s*\)')
LIB_ATTRIBUTE = re.compile(r'(direction|function)\s*:\s*(.*?)\s*;?\s*$')
LIB_STATE = ("ff", "latch", "ff_bank", "latch_bank", "statetable", "clock_gating_integrated_cell")
LIB_WORDS = ("cell", "pin", "pg_pin", "direction", "function") + LIB_STATE


def kit_liberty(flow_home):
    folder = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    paths = []
    for family in FAMILIES:
        for flavour in FLAVOURS:
            found = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_%s_%s_TT_nldm_*.lib*" % (family, flavour))))
            found = [path for path in found if path.endswith((".lib", ".lib.gz"))]
            if not found:
                raise CheckError("no %s %s TT Liberty in %s" % (family, flavour, folder))
            paths.append(found[-1])
    return paths


def read_liberty(path, cells):
    if not os.path.isfile(path):
        raise CheckError("no Liberty %s" % path)
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    depth = 0
    cell = pin = None
    cell_depth = 0
    for line in text.split("\n"):
        word = line.lstrip()
        if word.startswith(LIB_WORDS):
            if cell is not None and depth == cell_depth + 1:
                found = LIB_PIN.match(word)
                if found:
                    if found.group(1) == "pg_pin":
                        cell["supplies"].add(found.group(2))
                    else:
                        pin = cell["pins"].setdefault(found.group(2), {"direction": None, "function": None})
                elif word.startswith(LIB_STATE) and re.match(r"\w+", word).group(0) in LIB_STATE:
                    cell["sequential"] = True
            elif pin is not None and depth == cell_depth + 2:
                found = LIB_ATTRIBUTE.match(word)
                if found and found.group(1) == "direction":
                    pin["direction"] = found.group(2).strip('"')
                elif found:
                    pin["function"] = found.group(2)
            elif word.startswith("cell"):
                found = LIB_CELL.match(word)
                if found:
                    name = found.group(1)
                    cell = {"pins": {}, "supplies": set(), "sequential": False}
                    if name not in cells:
                        cells[name] = cell
                    cell_depth = depth
        depth += line.count("{") - line.count("}")
        if cell is not None and depth <= cell_depth:
            cell = pin = None
        elif pin is not None and depth <= cell_depth + 1:
            pin = None
    if depth != 0:
        raise CheckError("%s: braces do not balance" % path)


# ----------------------------------------------------------------------------
# Liberty functions, simplified with the constant inputs of one instance
# ----------------------------------------------------------------------------

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([01])|([!'*&+|^()]))")


def parse_function(text):
    """Tree of ('v', name), ('c', value), ('!', x), ('&', [..]), ('|', [..]), ('^', a, b)."""
    if len(text) < 2 or text[0] != '"' or text[-1] != '"':
        raise ValueError("not a quoted string")
    text = text[1:-1]
    words = []
    position = 0
    while position < len(text.rstrip()):
        found = FUNCTION_TOKEN.match(text, position)
        if not found:
            raise ValueError("unread '%s'" % text[position:].strip()[:10])
        words.append(found.groups())
        position = found.end()
    index = [0]

    def peek():
        return words[index[0]] if index[0] < len(words) else (None, None, None)

    def primary():
        name, value, mark = peek()
        index[0] += 1
        if name:
            node = ("v", name)
        elif value:
            node = ("c", int(value))
        elif mark == "(":
            node = any_of()
            if peek()[2] != ")":
                raise ValueError("no ')'")
            index[0] += 1
        elif mark == "!":
            return ("!", primary())
        else:
            raise ValueError("unexpected '%s'" % (mark or "end"))
        while peek()[2] == "'":
            index[0] += 1
            node = ("!", node)
        return node

    def one_of():
        node = primary()
        while peek()[2] == "^":
            index[0] += 1
            node = ("^", node, primary())
        return node

    def all_of():
        items = [one_of()]
        while True:
            name, value, mark = peek()
            if mark in ("*", "&"):
                index[0] += 1
            elif not (name or value or mark in ("(", "!")):
                break
            items.append(one_of())
        return items[0] if len(items) == 1 else ("&", items)

    def any_of():
        items = [all_of()]
        while peek()[2] in ("+", "|"):
            index[0] += 1
            items.append(all_of())
        return items[0] if len(items) == 1 else ("|", items)

    tree = any_of()
    if index[0] != len(words):
        raise ValueError("unread '%s'" % "".join(item for item in words[index[0]] if item))
    return tree


def simplify(node, known):
    kind = node[0]
    if kind == "v":
        return ("c", known[node[1]]) if node[1] in known else node
    if kind == "c":
        return node
    if kind == "!":
        inner = simplify(node[1], known)
        return ("c", 1 - inner[1]) if inner[0] == "c" else ("!", inner)
    if kind == "^":
        left, right = simplify(node[1], known), simplify(node[2], known)
        if left[0] == "c" and right[0] == "c":
            return ("c", left[1] ^ right[1])
        if left[0] == "c" or right[0] == "c":
            value, other = (left[1], right) if left[0] == "c" else (right[1], left)
            return ("!", other) if value else other
        return ("^", left, right)
    # & and |: the dominant constant decides, the neutral one drops out
    dominant = 0 if kind == "&" else 1
    items = []
    for item in node[1]:
        item = simplify(item, known)
        if item[0] == "c":
            if item[1] == dominant:
                return item
            continue
        items.append(item)
    if not items:
        return ("c", 1 - dominant)
    return items[0] if len(items) == 1 else (kind, items)


def names_in(node, found):
    if node[0] == "v":
        found.add(node[1])
    elif node[0] in ("&", "|"):
        for item in node[1]:
            names_in(item, found)
    elif node[0] in ("!", "^"):
        for item in node[1:]:
            names_in(item, found)
    return found


class Functions:
    """Parsed functions and their simplified forms, kept by constant inputs."""

    def __init__(self):
        self.trees = {}
        self.results = {}

    def evaluate(self, master, pin, text, known):
        key = (text, known)
        if key not in self.results:
            if text not in self.trees:
                try:
                    self.trees[text] = parse_function(text)
                except (ValueError, IndexError) as error:
                    self.trees[text] = error
            tree = self.trees[text]
            if isinstance(tree, Exception):
                raise CheckError("function of %s/%s unread (%s): %s" % (master, pin, tree, text))
            simple = simplify(tree, dict(known))
            self.results[key] = (simple[1] if simple[0] == "c" else None, frozenset(names_in(simple, set())))
        return self.results[key]


# ----------------------------------------------------------------------------
# Netlist: cells, loads, ports
# ----------------------------------------------------------------------------

def read_ports(path, text):
    if re.search(r"\bmodule\s+\S+\s*\(\s*(input|output|inout)\b", text):
        raise CheckError("%s: ports declared in the module header, not read" % path)
    ports = {"input": set(), "output": set(), "inout": set()}
    for direction, body in re.findall(r"(?<=;)\s*(input|output|inout)\b([^;]*);", text):
        body = re.sub(r"^\s*(wire|reg|logic)\b", "", body)
        found = re.match(r"\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", body, re.S)
        for name in found.group(3).split(","):
            name = name.strip().lstrip("\\")
            if not re.match(r"^\S+$", name):
                raise CheckError("%s: unread %s declaration '%s'" % (path, direction, body.strip()[:60]))
            if found.group(1) is None:
                ports[direction].add(name)
            else:
                low, high = sorted((int(found.group(1)), int(found.group(2))))
                ports[direction].update("%s[%d]" % (name, bit) for bit in range(low, high + 1))
    return ports


def open_pins(path, text, instances):
    """Bits of the connections that read_netlist leaves open.

    read_netlist reads one bit per pin, so a concatenation on a macro's bus
    pin comes back as an open pin. Such pins are read again here, bit by bit,
    and anything else than an empty connection or a concatenation of bits is
    an error."""
    wanted = {name for name, (_, pins) in instances.items() if any(net is None for net in pins.values())}
    found = {}
    header = re.compile(r"(?:^|[;\s])(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    for match in header.finditer(text):
        name = match.group(2).lstrip("\\")
        if name in wanted and match.group(1).lstrip("\\") == instances[name][0]:
            end = text.find(";", match.end())
            found[name] = text[match.start(1):end + 1]
    bits = {}
    for name in wanted:
        if name not in found:
            raise CheckError("%s: instance %s not found again" % (path, name))
        statement = tokens(found[name])
        for connection in split_top(statement[3:-2], ","):
            if len(connection) < 4 or connection[0] != ("mark", "."):
                raise CheckError("%s: unread connection on %s" % (path, name))
            pin, inner = connection[1][1], connection[3:-1]
            if instances[name][1].get(pin, "") is not None or not inner:
                continue
            if inner[0] != ("mark", "{") or inner[-1] != ("mark", "}"):
                raise CheckError("%s: unread connection %s/%s" % (path, name, pin))
            parts = [bit_name(part) for part in split_top(inner[1:-1], ",")]
            if None in parts:
                raise CheckError("%s: unread concatenation on %s/%s" % (path, name, pin))
            for index, net in enumerate(parts):
                bits[(name, "%s[%d]" % (pin, len(parts) - 1 - index))] = net
    return bits


def macro_names(design_path):
    if not os.path.isfile(design_path):
        raise CheckError("no design description %s" % design_path)
    return set(json.load(open(design_path)).get("macros") or [])


class Design:
    def __init__(self, path, top, cells, macros, functions):
        self.path = path
        netlist = read_netlist(path, top)
        text = re.sub(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)", " ", open(path).read(), flags=re.S)
        self.ports = read_ports(path, text)
        self.instances = netlist["instances"]
        self.functions = functions
        buses = open_pins(path, text, self.instances)

        # assign target = source: the source drives the target
        self.assigned = defaultdict(list)
        for target, source in netlist["assigns"].items():
            self.assigned[source].append(target)

        self.kinds = {}
        self.outputs = {}
        self.loads = defaultdict(list)
        self.unknown = Counter()
        bused = {name for name, _ in buses}
        for (name, pin), net in buses.items():
            self.loads[net].append((name, pin))
        for name, (master, pins) in self.instances.items():
            cell = cells.get(master)
            if cell is None:
                kind = "macro" if master in macros else "unknown"
                if kind == "unknown":
                    self.unknown[master] += 1
                for pin, net in pins.items():
                    if net is not None:
                        self.loads[net].append((name, pin))
                self.kinds[name] = kind
                continue
            if name in bused:
                raise CheckError("%s: concatenation on standard cell %s" % (path, name))
            outputs = [(pin, entry["function"]) for pin, entry in sorted(cell["pins"].items())
                       if entry["direction"] == "output"]
            for pin, net in pins.items():
                if pin in cell["supplies"]:
                    continue
                entry = cell["pins"].get(pin)
                if entry is None:
                    raise CheckError("%s: %s (%s) has no pin %s in the Liberty" % (path, name, master, pin))
                if entry["direction"] != "output" and net is not None:
                    self.loads[net].append((name, pin))
            if cell["sequential"]:
                kind = "sequential"
            elif any(function is None for _, function in outputs) or not outputs:
                kind = "macro"
            else:
                kind = "logic"
                self.outputs[name] = outputs
            self.kinds[name] = kind

    def known_inputs(self, name, constants):
        pins = self.instances[name][1]
        return tuple(sorted((pin, constants[net]) for pin, net in pins.items()
                            if net is not None and net in constants))

    def propagate(self, holds):
        """Constant nets from the held ports, tie cells and constant connections."""
        constants = {}
        for port, value in holds.items():
            if port not in self.ports["input"]:
                raise CheckError("%s: held port %s is not an input" % (self.path, port))
            constants[port] = value
        for net in list(self.loads) + list(self.assigned):
            found = CONSTANT.match(net)
            if found:
                constants[net] = int(found.group(1))
        pending = list(constants)

        def evaluate(name):
            master, pins = self.instances[name]
            known = self.known_inputs(name, constants)
            for pin, function in self.outputs[name]:
                net = pins.get(pin)
                if net is None or net in constants:
                    continue
                try:
                    value, _ = self.functions.evaluate(master, pin, function, known)
                except CheckError:
                    # a cell whose function is unread fails the check when a
                    # reset reaches it; here it only drives no constant
                    continue
                if value is not None:
                    constants[net] = value
                    pending.append(net)

        for name in self.outputs:
            evaluate(name)
        while pending:
            net = pending.pop()
            for target in self.assigned.get(net, ()):
                if target not in constants:
                    constants[target] = constants[net]
                    pending.append(target)
            for name, _ in self.loads.get(net, ()):
                if self.kinds[name] == "logic":
                    evaluate(name)
        self.constants = constants
        return constants

    def reach(self, port):
        """Endpoints, blocked inputs and passed inputs forward of one port."""
        if port not in self.ports["input"]:
            raise CheckError("%s: reset port %s is not an input" % (self.path, port))
        if port in self.constants:
            raise CheckError("%s: reset port %s is held constant" % (self.path, port))
        endpoints, blocked, passed = set(), set(), set()
        seen = {port}
        pending = [port]
        while pending:
            net = pending.pop()
            if net in self.ports["output"] or net in self.ports["inout"]:
                endpoints.add(("port", net))
            for target in self.assigned.get(net, ()):
                if target not in seen:
                    seen.add(target)
                    pending.append(target)
            for name, pin in self.loads.get(net, ()):
                kind = self.kinds[name]
                master, pins = self.instances[name]
                if kind == "unknown":
                    raise CheckError("%s: %s reaches %s/%s of unknown cell %s" % (self.path, port, name, pin, master))
                if kind != "logic":
                    endpoints.add((name, pin))
                    continue
                known = self.known_inputs(name, self.constants)
                through = False
                for output, function in self.outputs[name]:
                    _, names = self.functions.evaluate(master, output, function, known)
                    if pin in names:
                        through = True
                        net_out = pins.get(output)
                        if net_out is not None and net_out not in seen:
                            seen.add(net_out)
                            pending.append(net_out)
                (passed if through else blocked).add((name, pin))
        return endpoints, blocked, passed


# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------

def read_rule(text):
    words = text.split(":")
    if len(words) != 3 or not words[0] or not words[1]:
        raise CheckError("rule '%s' is not PORT:SYNCHRONIZER:OUTPUT,..." % text)
    return words[0], words[1], [word for word in words[2].split(",") if word]


def read_holds(items):
    holds = dict(HOLDS)
    for item in items:
        found = re.match(r"^([^=\s]+)=([01])$", item)
        if not found:
            raise CheckError("hold '%s' is not PORT=0 or PORT=1" % item)
        holds[found.group(1)] = int(found.group(2))
    return holds


def listed(rows, status, texts, shown, rest):
    """Rows for the first of a list, and one row that counts the rest."""
    for index, text in enumerate(texts):
        if shown and index == shown:
            rows.append((status, "%d more: %s" % (len(texts) - shown, rest(texts[shown:]))))
            break
        rows.append((status, text))


def judge(design, rule, shown):
    """Rows of (status, text) and the faults of one port."""
    port, sync, outputs = rule
    endpoints, blocked, passed = design.reach(port)
    first = sync + "." + FIRST_STAGE
    bypass = sync + "." + BYPASS
    rows, faults = [], []

    def cell_pin(item):
        return "%s/%s (%s)" % (item[0], item[1], design.instances[item[0]][0])

    def kinds(items):
        counts = Counter("port" if item[0] == "port" else "%s/%s" % (
            re.sub(r"_ASAP7_75t_\w+$", "", design.instances[item[0]][0]), item[1]) for item in items)
        return ", ".join("%d %s" % (count, kind) for kind, count in counts.most_common())

    allowed = [item for item in endpoints
               if (item[0] != "port" and item[0].startswith(first) and item[1] == "D")
               or (item[0] == "port" and item[1] in outputs)]
    for item in sorted(allowed, key=lambda item: (item[0] == "port", item)):
        rows.append(("permitted", "port %s" % item[1] if item[0] == "port" else cell_pin(item)))
    stops = sorted(item for item in blocked if item[0] == bypass)
    for item in stops:
        rows.append(("permitted", cell_pin(item) + " blocked"))
    crossings = sorted(item for item in passed if item[0] == bypass)
    for item in crossings:
        rows.append(("NOT permitted", cell_pin(item) + " passes the bypass"))
    if crossings:
        faults.append("passes %s at %s" % (bypass, ", ".join(pin for _, pin in crossings)))

    wrong = sorted(set(endpoints) - set(allowed), key=lambda item: (item[0] != "port", item))
    texts = ["port %s" % item[1] if item[0] == "port" else cell_pin(item) for item in wrong]
    listed(rows, "NOT permitted", texts, shown, lambda rest: kinds(wrong[shown:]))
    if wrong:
        faults.append("%d endpoint%s not permitted" % (len(wrong), "" if len(wrong) == 1 else "s"))

    missing = []
    if not any(item[0] != "port" for item in allowed):
        missing.append("%s*/D" % first)
    if not stops and not crossings:
        missing.append(bypass)
    missing += ["port %s" % output for output in outputs if ("port", output) not in endpoints]
    for text in missing:
        rows.append(("missing", text))
    if missing:
        faults.append("not reached %s" % ", ".join(missing))

    # Other inputs where a held constant stops the reset: for information
    others = sorted(item for item in blocked if item[0] != bypass)
    listed(rows, "blocked", [cell_pin(item) for item in others], shown,
           lambda rest: "%d cell inputs" % len(rest))
    return rows, faults


def main():
    parser = argparse.ArgumentParser(description="Where the raw reset ports reach with test_mode held low, "
                                                 "by constant propagation through the cells' Liberty functions.")
    parser.add_argument("--netlist", action="append", required=True, help="flat gate-level netlist (repeatable)")
    parser.add_argument("--top", default="vouzela_fw")
    parser.add_argument("--rule", action="append", help="PORT:SYNCHRONIZER:OUTPUT,OUTPUT (repeatable; "
                                                        "default %s)" % " ".join(RULES))
    parser.add_argument("--hold", action="append", default=[], help="PORT=0|1 held constant, beside test_mode=0")
    parser.add_argument("--liberty", action="append", help="Liberty file (.lib or .lib.gz), instead of the kit's")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME") or "/opt/orfs/flow")
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"), help="names the macros")
    parser.add_argument("--show", type=int, default=SHOWN, help="endpoints not permitted listed per port, 0 all")
    args = parser.parse_args()

    try:
        rules = [read_rule(text) for text in (args.rule or RULES)]
        holds = read_holds(args.hold)
        macros = macro_names(args.design)
        cells = {}
        for path in args.liberty or kit_liberty(args.flow_home):
            read_liberty(path, cells)
        if not cells:
            raise CheckError("no cell in the Liberty files")
        functions = Functions()

        failures = []
        figures = []
        labels = []
        print("%-8s %-14s %s" % ("port", "status", "endpoint"))
        for path in args.netlist:
            label = os.path.relpath(os.path.abspath(path), ROOT)
            if label.startswith(".."):
                label = path
            design = Design(path, args.top, cells, macros, functions)
            constants = design.propagate(holds)
            labels.append(label)
            unknown = ""
            if design.unknown:
                unknown = ", %d of masters not in the Liberty: %s" % (
                    sum(design.unknown.values()), " ".join(sorted(design.unknown)))
            print("netlist %s: %d cells, %d constant nets (%s)%s" % (
                label, len(design.instances), len(constants),
                ", ".join("%s=%d" % item for item in sorted(holds.items())), unknown))
            for rule in rules:
                rows, faults = judge(design, rule, args.show)
                for status, text in rows:
                    print("%-8s %-14s %s" % (rule[0], status, text))
                if faults:
                    failures.append("%s %s: %s" % (label, rule[0], "; ".join(faults)))
                else:
                    figures.append(sum(1 for status, _ in rows if status == "permitted"))
    except (CheckError, OSError, UnicodeDecodeError, EOFError) as error:
        print("CHECK reset_reach FAIL %s" % " ".join(str(error).split()))
        return 1

    if failures:
        print("CHECK reset_reach FAIL %s" % " | ".join(failures))
        return 1
    print("CHECK reset_reach PASS %d reset ports in %d netlist%s reach only their %d permitted endpoints (%s)" % (
        len(rules), len(labels), "" if len(labels) == 1 else "s", sum(figures),
        ", ".join("%s=%d" % item for item in sorted(holds.items()))))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print("CHECK reset_reach FAIL %s: %s" % (type(error).__name__, " ".join(str(error).split())))
        sys.exit(1)
