#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# netlist_compare.py  cells of two flat netlists by module and type
# ----------------------------------------------------------------------------

import argparse
import glob
import gzip
import json
import os
import re
import sys
from collections import Counter, defaultdict

from scan_shift import CheckError, ROOT, bit_name, split_top, statements, tokens

FAMILIES = ("AO", "OA", "SIMPLE", "INVBUF", "SEQ")
FLAVOURS = ("RVT", "LVT", "SLVT")
FLAVOUR = re.compile(r"_ASAP7_75t_\w+$")
PORTS = "(ports)"
TOP_LEVEL = "(top)"
NONE = "(none)"


# ----------------------------------------------------------------------------
# Liberty: pin directions and sequential cells
# ----------------------------------------------------------------------------

LIB_CELL = re.compile(r'\s*cell\s*\(\s*"?([^\s")]+)"?\s*\)')
LIB_PIN = re.compile(r'\s*(pin|pg_pin)\s*\(\s*"?([^\s")]+)"?\s*\)')
LIB_DIRECTION = re.compile(r'\s*direction\s*:\s*"?(\w+)"?\s*;')
LIB_STATE = re.compile(r"\s*(ff|latch|ff_bank|latch_bank|statetable|clock_gating_integrated_cell)\b")


def kit_liberty(flow_home):
    folder = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    paths = []
    for family in FAMILIES:
        for flavour in FLAVOURS:
            found = sorted(path for path in glob.glob(os.path.join(folder, "asap7sc7p5t_%s_%s_TT_nldm_*" % (
                family, flavour))) if path.endswith((".lib", ".lib.gz")))
            if not found:
                raise CheckError("no %s %s TT Liberty in %s" % (family, flavour, folder))
            paths.append(found[-1])
    return paths


def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    depth = 0
    cell = pin = None
    cell_depth = 0
    with opener(path, "rt") as handle:
        for line in handle:
            if cell is None:
                found = LIB_CELL.match(line)
                if found:
                    cell = cells.setdefault(found.group(1), {"pins": {}, "supplies": set(), "sequential": False})
                    cell_depth = depth
            elif depth == cell_depth + 1:
                found = LIB_PIN.match(line)
                if found and found.group(1) == "pg_pin":
                    cell["supplies"].add(found.group(2))
                elif found:
                    pin = found.group(2)
                    cell["pins"].setdefault(pin, None)
                elif LIB_STATE.match(line):
                    cell["sequential"] = True
            elif pin is not None and depth == cell_depth + 2:
                found = LIB_DIRECTION.match(line)
                if found:
                    cell["pins"][pin] = found.group(1)
            depth += line.count("{") - line.count("}")
            if cell is not None and depth <= cell_depth:
                cell = pin = None
            elif pin is not None and depth <= cell_depth + 1:
                pin = None
    if depth != 0:
        raise CheckError("%s: braces do not balance" % path)


def macro_names(path):
    if not os.path.isfile(path):
        raise CheckError("no design description %s" % path)
    return set(json.load(open(path)).get("macros") or [])


# ----------------------------------------------------------------------------
# Netlist: instances with every bit of their pins
# ----------------------------------------------------------------------------

def read_module(path, top):
    """Ports, assigns and instances of the one module of a flat netlist."""
    if not os.path.isfile(path):
        raise CheckError("no netlist %s" % path)
    found = None
    ports = {"input": set(), "output": set()}
    assigns = {}
    instances = {}
    module = None
    for statement in statements(tokens(open(path).read())):
        head = statement[0][1]
        if head == "module":
            if found is not None:
                raise CheckError("%s: hierarchical netlist, module %s beside %s" % (path, statement[1][1], found))
            found = module = statement[1][1]
            continue
        if head == "endmodule":
            module = None
            continue
        if module is None:
            raise CheckError("%s: text outside a module near '%s'" % (path, head))
        if head in ("input", "output"):
            words = statement[1:-1]
            bits = None
            if words[:1] == [("mark", "[")]:
                if len(words) < 6 or words[2] != ("mark", ":") or words[4] != ("mark", "]"):
                    raise CheckError("%s: unread %s declaration" % (path, head))
                bits = sorted((int(words[1][1]), int(words[3][1])))
                words = words[5:]
            for name in split_top(words, ","):
                if len(name) != 1 or name[0][0] != "id":
                    raise CheckError("%s: unread %s declaration" % (path, head))
                if bits is None:
                    ports[head].add(name[0][1])
                else:
                    ports[head].update("%s[%d]" % (name[0][1], bit) for bit in range(bits[0], bits[1] + 1))
            continue
        if head in ("inout", "wire", "reg", "supply0", "supply1", "tri"):
            continue
        if head == "assign":
            sides = split_top(statement[1:-1], "=")
            target = bit_name(sides[0]) if len(sides) == 2 else None
            source = bit_name(sides[1]) if len(sides) == 2 else None
            if target is None or source is None:
                raise CheckError("%s: unread assign '%s'" % (path, " ".join(word[1] for word in statement[:8])))
            assigns[target] = source
            continue
        if (len(statement) < 5 or statement[0][0] != "id" or statement[1][0] != "id"
                or statement[2] != ("mark", "(") or statement[-2:] != [("mark", ")"), ("mark", ";")]):
            raise CheckError("%s: unread statement at '%s'" % (path, " ".join(word[1] for word in statement[:4])))
        name = statement[1][1]
        pins = {}
        for connection in split_top(statement[3:-2], ","):
            if not connection:
                continue
            if len(connection) < 4 or connection[0] != ("mark", ".") or connection[2] != ("mark", "("):
                raise CheckError("%s: unread connection on %s" % (path, name))
            pin, inner = connection[1][1], connection[3:-1]
            if not inner:
                continue
            if inner[0] == ("mark", "{") and inner[-1] == ("mark", "}"):
                parts = [bit_name(part) for part in split_top(inner[1:-1], ",")]
                if None in parts:
                    raise CheckError("%s: unread concatenation on %s/%s" % (path, name, pin))
                for index, net in enumerate(parts):
                    pins["%s[%d]" % (pin, len(parts) - 1 - index)] = net
                continue
            net = bit_name(inner)
            if net is None:
                raise CheckError("%s: unread connection %s/%s" % (path, name, pin))
            pins[pin] = net
        if name in instances:
            raise CheckError("%s: instance %s twice" % (path, name))
        instances[name] = (statement[0][1], pins)
    if found != top:
        raise CheckError("%s: no module %s" % (path, top))
    return ports, assigns, instances


def module_of(name, depth):
    parts = re.split(r"\.(?![^\[]*\])", name)[:-1]
    return ".".join(parts[:depth]) if parts else TOP_LEVEL


class Netlist:
    def __init__(self, path, top, cells, macros):
        self.path = path
        ports, assigns, self.instances = read_module(path, top)

        # assign target = source: both name one net
        def net_of(net):
            seen = set()
            while net in assigns and net not in seen:
                seen.add(net)
                net = assigns[net]
            return net

        self.kinds = {}
        self.inputs = {}
        self.driven = {}
        self.driver = {}
        for name, (master, pins) in self.instances.items():
            cell = cells.get(master)
            if cell is None:
                if master not in macros:
                    raise CheckError("%s: %s is of cell %s, which is neither in the Liberty nor a macro"
                                     % (path, name, master))
                self.kinds[name] = "macro"
                self.inputs[name] = [net_of(net) for net in pins.values()]
                self.driven[name] = []
                continue
            inputs, driven = [], []
            for pin, net in pins.items():
                if pin in cell["supplies"]:
                    continue
                if pin not in cell["pins"]:
                    raise CheckError("%s: %s (%s) has no pin %s in the Liberty" % (path, name, master, pin))
                direction = cell["pins"][pin]
                if direction == "output":
                    driven.append(net_of(net))
                elif direction == "input":
                    inputs.append(net_of(net))
                else:
                    raise CheckError("%s: pin %s of %s has direction %s" % (path, pin, master, direction))
            self.kinds[name] = "register" if cell["sequential"] else "logic"
            self.inputs[name] = inputs
            self.driven[name] = driven
            for net in driven:
                if net in self.driver:
                    raise CheckError("%s: net %s has two drivers, %s and %s" % (path, net, self.driver[net], name))
                self.driver[net] = name
        self.outputs = {net_of(net) for net in ports["output"]}

        # A macro drives the nets on its pins that no cell or port drives
        sources = set(self.driver) | {net_of(net) for net in ports["input"]}
        for name, kind in self.kinds.items():
            if kind == "macro":
                self.driven[name] = [net for net in self.inputs[name] if net not in sources]
                self.inputs[name] = [net for net in self.inputs[name] if net in sources]
        self.loads = defaultdict(list)
        for name, nets in self.inputs.items():
            for net in nets:
                self.loads[net].append(name)

    # ------------------------------------------------------------------------
    # Modules of the combinational cells
    # ------------------------------------------------------------------------

    def attribute(self, depth):
        """Module of every instance.

        Registers and macros take the module of their own name. A logic cell
        takes the module of the nearest registers, macros or output ports in
        its fan-out; where several modules lie at the same distance, the one
        with most pins wins, and the name decides a tie. Cells that reach no
        endpoint are taken from their fan-in the same way."""
        modules = {}
        for name, kind in self.kinds.items():
            if kind != "logic":
                modules[name] = module_of(name, depth)

        def spread(seeds, step):
            frontier = seeds
            while frontier:
                following = defaultdict(Counter)
                for name, votes in frontier.items():
                    if name in modules:
                        continue
                    modules[name] = min(votes.items(), key=lambda item: (-item[1], item[0]))[0]
                for name in frontier:
                    for other in step(name):
                        if other not in modules:
                            following[other][modules[name]] += 1
                frontier = following

        def fan_in(name):
            return [self.driver[net] for net in self.inputs[name] if net in self.driver]

        def fan_out(name):
            return [load for net in self.driven[name] for load in self.loads.get(net, ())]

        seeds = defaultdict(Counter)
        for name, kind in self.kinds.items():
            if kind != "logic":
                for driver in fan_in(name):
                    if self.kinds[driver] == "logic":
                        seeds[driver][modules[name]] += 1
        for net in self.outputs:
            if self.kinds.get(self.driver.get(net)) == "logic":
                seeds[self.driver[net]][PORTS] += 1
        spread(seeds, lambda name: [driver for driver in fan_in(name) if self.kinds[driver] == "logic"])

        seeds = defaultdict(Counter)
        for name, kind in self.kinds.items():
            if kind != "logic":
                for load in fan_out(name):
                    if load not in modules:
                        seeds[load][modules[name]] += 1
        spread(seeds, lambda name: [load for load in fan_out(name) if self.kinds[load] == "logic"])

        for name in self.kinds:
            modules.setdefault(name, NONE)
        return modules


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def counts(netlist, modules, merge, only):
    by_module = Counter()
    registers = Counter()
    by_type = Counter()
    for name, (master, _) in netlist.instances.items():
        module = modules[name]
        by_module[module] += 1
        if netlist.kinds[name] == "register":
            registers[module] += 1
        if only is None or module == only:
            by_type[FLAVOUR.sub("", master) if merge else master] += 1
    return by_module, registers, by_type


def table(title, rows, labels, width, shown):
    print()
    print(title)
    print("%-*s %10s %10s %10s" % (width, "", labels[0], labels[1], "difference"))
    ordered = sorted(rows.items(), key=lambda item: (-abs(item[1][1] - item[1][0]), item[0]))
    for index, (key, (before, after)) in enumerate(ordered):
        if shown and index == shown:
            rest = ordered[shown:]
            print("%-*s %10d %10d %+10d" % (width, "%d more" % len(rest), sum(row[1][0] for row in rest),
                                           sum(row[1][1] for row in rest),
                                           sum(row[1][1] - row[1][0] for row in rest)))
            break
        print("%-*s %10d %10d %+10d" % (width, key, before, after, after - before))
    before = sum(row[0] for row in rows.values())
    after = sum(row[1] for row in rows.values())
    print("%-*s %10d %10d %+10d" % (width, "total", before, after, after - before))


def main():
    parser = argparse.ArgumentParser(description="Cells per module and per cell type of two flat netlists, "
                                                 "side by side. Combinational cells go to the module of the "
                                                 "nearest registers they drive.")
    parser.add_argument("before", help="flat gate-level netlist")
    parser.add_argument("after", help="flat gate-level netlist")
    parser.add_argument("--top", default="vouzela_fw")
    parser.add_argument("--depth", type=int, default=1, help="levels of the hierarchy that name a module")
    parser.add_argument("--merge-flavours", action="store_true", help="count R and L cells of a type together")
    parser.add_argument("--module", help="count cell types only in this module")
    parser.add_argument("--show", type=int, default=0, help="rows per table, 0 all")
    parser.add_argument("--liberty", action="append", help="Liberty file (.lib or .lib.gz), instead of the kit's")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME") or "/opt/orfs/flow")
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"), help="names the macros")
    args = parser.parse_args()

    try:
        macros = macro_names(args.design)
        cells = {}
        for path in args.liberty or kit_liberty(args.flow_home):
            read_liberty(path, cells)
        if not cells:
            raise CheckError("no cell in the Liberty files")

        figures = []
        for path in (args.before, args.after):
            netlist = Netlist(path, args.top, cells, macros)
            figures.append(counts(netlist, netlist.attribute(args.depth), args.merge_flavours, args.module))
    except (CheckError, OSError, EOFError, UnicodeDecodeError) as error:
        print("netlist_compare: %s" % " ".join(str(error).split()), file=sys.stderr)
        return 1

    labels = ("before", "after")
    print("before %s" % args.before)
    print("after  %s" % args.after)

    modules = sorted(set(figures[0][0]) | set(figures[1][0]))
    width = max([len(name) for name in modules] + [24])
    table("Cells per module", {name: (figures[0][0][name], figures[1][0][name]) for name in modules},
          labels, width, args.show)
    registers = {name: (figures[0][1][name], figures[1][1][name]) for name in modules
                 if figures[0][1][name] or figures[1][1][name]}
    table("Registers and clock gates per module", registers, labels, width, args.show)

    kinds = sorted(set(figures[0][2]) | set(figures[1][2]))
    title = "Cells per type" + (" in %s" % args.module if args.module else "")
    table(title, {name: (figures[0][2][name], figures[1][2][name]) for name in kinds},
          labels, max([len(name) for name in kinds] + [width]), args.show)
    return 0


if __name__ == "__main__":
    sys.exit(main())
