#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py  shift simulation through every scan chain
# ----------------------------------------------------------------------------

import argparse
import json
import os
import re
import subprocess
import sys

CHAINS = 16
KIT_MODELS = ["asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
              "asap7sc7p5t_SEQ_RVT_TT_220101.v", "empty.v"]
CELL_PATTERN = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
OUTPUT_DELAY_NS = 0.01
HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
SIMULATE = os.path.join(ROOT, "tools", "simulate.sh")


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][\w$]*)|(\d+'[sS]?[bBoOdDhH][\w?]+|\d+)|(.))", re.S)


def tokens(text):
    text = re.sub(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)", " ", text, flags=re.S)
    words = []
    for found in TOKEN.finditer(text):
        escaped, name, number, mark = found.groups()
        if escaped:
            words.append(("id", escaped[1:]))
        elif name:
            words.append(("id", name))
        elif number:
            words.append(("num", number))
        elif mark and not mark.isspace():
            words.append(("mark", mark))
    return words


def statements(words):
    current = []
    for word in words:
        current.append(word)
        if word == ("mark", ";") or word == ("id", "endmodule"):
            yield current
            current = []
    if current:
        yield current


def bit_name(parts):
    # name, name [ index ], constant
    if len(parts) == 1:
        return parts[0][1]
    if len(parts) == 4 and parts[1] == ("mark", "[") and parts[3] == ("mark", "]"):
        return "%s[%s]" % (parts[0][1], parts[2][1])
    return None


def split_top(words, separator):
    groups, current, depth = [], [], 0
    for word in words:
        if word[0] == "mark" and word[1] in "([{":
            depth += 1
        elif word[0] == "mark" and word[1] in ")]}":
            depth -= 1
        if depth == 0 and word == ("mark", separator):
            groups.append(current)
            current = []
        else:
            current.append(word)
    groups.append(current)
    return groups


def read_netlist(path, top):
    """Instances and assigns of the top module, one bit per pin."""
    if not os.path.isfile(path):
        raise CheckError("no netlist %s" % path)
    modules = {}
    module = None
    for statement in statements(tokens(open(path).read())):
        head = statement[0][1]
        if head == "module":
            module = {"instances": {}, "assigns": {}}
            modules[statement[1][1]] = module
            continue
        if head == "endmodule":
            module = None
            continue
        if module is None:
            raise CheckError("%s: text outside a module near '%s'" % (path, head))
        if head in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
            continue
        if head == "assign":
            sides = split_top(statement[1:-1], "=")
            target = bit_name(sides[0]) if len(sides) == 2 else None
            source = bit_name(sides[1]) if len(sides) == 2 else None
            if target is None or source is None:
                text = " ".join(word[1] for word in statement[:8])
                raise CheckError("%s: unread assign '%s'" % (path, text))
            module["assigns"][target] = source
            continue
        if (len(statement) < 5 or statement[0][0] != "id" or statement[1][0] != "id"
                or statement[2] != ("mark", "(") or statement[-2:] != [("mark", ")"), ("mark", ";")]):
            raise CheckError("%s: unread statement at '%s'" % (path, " ".join(word[1] for word in statement[:4])))
        pins = {}
        for connection in split_top(statement[3:-2], ","):
            if not connection:
                continue
            if connection[0] != ("mark", ".") or connection[2] != ("mark", "("):
                raise CheckError("%s: unread connection on %s" % (path, statement[1][1]))
            pins[connection[1][1]] = bit_name(connection[3:-1]) if len(connection) > 4 else None
        module["instances"][statement[1][1]] = (statement[0][1], pins)
    if top not in modules:
        raise CheckError("%s: no module %s" % (path, top))
    if len(modules) > 1:
        raise CheckError("%s: hierarchical netlist, %d modules" % (path, len(modules)))
    return modules[top]


# ----------------------------------------------------------------------------
# Chains from the stitching
# ----------------------------------------------------------------------------

def trace_chains(netlist):
    drivers = {}
    for name, (master, pins) in netlist["instances"].items():
        found = CELL_PATTERN.match(master)
        base = found.group(1) if found else master
        for pin in ("QN", "Q", "Y"):
            if pins.get(pin):
                drivers[pins[pin]] = (name, base, pin)

    chains = []
    for chain in range(CHAINS):
        net = "scan_out[%d]" % chain
        flops, latches, inverted = 0, 0, False
        seen = set()
        while True:
            while net in netlist["assigns"] and net not in seen:
                seen.add(net)
                net = netlist["assigns"][net]
            if net.startswith("scan_in["):
                break
            if net in seen:
                raise CheckError("chain %d: loops at %s" % (chain, net))
            if net not in drivers:
                raise CheckError("chain %d: no driver for %s" % (chain, net))
            seen.add(net)
            name, base, pin = drivers[net]
            pins = netlist["instances"][name][1]
            if base.startswith("SDFH") and pin == "QN":
                flops += 1
                inverted = not inverted
                net = pins.get("SI")
            elif base.startswith("DLL") and pin == "Q":
                latches += 1
                net = pins.get("D")
            elif re.match(r"(BUF|HB)", base) and pin == "Y":
                net = pins.get("A")
            elif re.match(r"(INV|CKINV)", base) and pin == "Y":
                inverted = not inverted
                net = pins.get("A")
            else:
                raise CheckError("chain %d: passes through %s (%s)" % (chain, name, base))
            if net is None:
                raise CheckError("chain %d: open input on %s" % (chain, name))
        if net != "scan_in[%d]" % chain:
            raise CheckError("chain %d: starts at %s" % (chain, net))
        chains.append({"length": flops, "inverted": inverted, "latches": latches})
    return chains


def read_chain_report(path):
    if not os.path.isfile(path):
        raise CheckError("no chain report %s" % path)
    report = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split()[:4] != ["chain", "index", "domain", "inverted"]:
        raise CheckError("%s: no header" % path)
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        if len(words) != 5 or not words[0].isdigit() or words[3] not in ("0", "1"):
            raise CheckError("%s:%d: unread line" % (path, number))
        entry = report.setdefault(int(words[0]), {"length": 0, "inverted": None})
        if words[1] == "out":
            entry["inverted"] = words[3] == "1"
        elif not words[4].startswith("scan_lockup_"):
            entry["length"] += 1
    return report


# ----------------------------------------------------------------------------
# Simulation set-up
# ----------------------------------------------------------------------------

def kit_models(flow_home):
    folder = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")
    paths = [os.path.join(folder, name) for name in KIT_MODELS]
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        raise CheckError("no cell model %s" % missing[0])
    return paths


def model_ports(paths):
    """Port order and directions of each sequential model."""
    ports = {}
    for path in paths:
        text = open(path).read()
        for found in re.finditer(r"\bmodule\s+(\w+)\s*\(([^)]*)\);(.*?)\bendmodule", text, re.S):
            name, order, body = found.groups()
            if "altos_dff" not in body and "altos_latch" not in body:
                continue
            outputs = set()
            for line in re.findall(r"^\s*output\s+([^;]*);", body, re.M):
                outputs.update(word.strip() for word in line.split(","))
            ports[name] = [(port.strip(), port.strip() in outputs) for port in order.split(",")]
    return ports


def prepare_netlist(path, folder, flow_home):
    """Netlist copy on RVT models, with a delay on register outputs."""
    models = kit_models(flow_home)
    sequential = model_ports(models)
    if not os.path.isfile(path):
        raise CheckError("no netlist %s" % path)

    # Every threshold flavour maps onto the RVT model, which has the same
    # function. Flops and latches drive through a short delay, so that a flop
    # whose clock arrives a few zero-delay steps late, behind a clock gate or
    # tree buffers, still samples the value from before the edge.
    used = set()

    def rename(found):
        master = found.group(2) + "_ASAP7_75t_R"
        if master in sequential and not master.startswith("ICG"):
            used.add(master)
            master += "_delayed"
        return found.group(1) + master + found.group(4)

    os.makedirs(folder, exist_ok=True)
    pattern = re.compile(r"^(\s*)(\w+)_ASAP7_75t_(R|L|SL)(\s)", re.M)
    copy = os.path.join(folder, "netlist.v")
    with open(copy, "w") as handle:
        handle.write(pattern.sub(rename, open(path).read()))

    wrappers = os.path.join(folder, "delayed_cells.v")
    with open(wrappers, "w") as handle:
        handle.write("`timescale 1ns/1ps\n")
        for master in sorted(used):
            ports = sequential[master]
            names = [port for port, _ in ports]
            handle.write("module %s_delayed (%s);\n" % (master, ", ".join(names)))
            for port, is_output in ports:
                handle.write("    %s %s;\n" % ("output" if is_output else "input", port))
                if is_output:
                    handle.write("    wire %s_cell;\n" % port)
            links = ", ".join(".%s(%s)" % (port, port + "_cell" if is_output else port)
                              for port, is_output in ports)
            handle.write("    %s model (%s);\n" % (master, links))
            for port, is_output in ports:
                if is_output:
                    handle.write("    assign #%g %s = %s_cell;\n" % (OUTPUT_DELAY_NS, port, port))
            handle.write("endmodule\n")
    return [copy, wrappers] + models


def macro_models(design_path):
    design = json.load(open(design_path))
    paths = [os.path.join(ROOT, "macros", name + ".v") for name in design.get("macros") or []]
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        raise CheckError("no macro model %s" % missing[0])
    return paths


def simulate(kind, top, files, folder, plusargs):
    listing = os.path.join(folder, "files.f")
    with open(listing, "w") as handle:
        for path in files:
            handle.write((path if path.startswith("+") else os.path.abspath(path)) + "\n")
    log = os.path.join(folder, "sim.log")
    with open(log, "w") as handle:
        result = subprocess.run([SIMULATE, kind, top, listing] + plusargs, stdout=handle,
                                stderr=subprocess.STDOUT, cwd=folder)
    text = open(log).read()
    if result.returncode != 0:
        tail = " | ".join(text.strip().splitlines()[-3:])
        raise CheckError("simulation ended with code %d: %s" % (result.returncode, tail))
    return text


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def read_trace(text, cycles):
    driven, seen = [], []
    done = False
    for line in text.splitlines():
        if not line.startswith("SHIFT"):
            continue
        words = line.split()
        if words[1] == "DONE":
            done = int(words[2]) == cycles
            continue
        if len(words) != 4 or int(words[1]) != len(driven) or len(words[2]) != CHAINS or len(words[3]) != CHAINS:
            raise CheckError("unread trace line '%s'" % line)
        driven.append(words[2][::-1])
        seen.append(words[3][::-1])
    if not done or len(driven) != cycles:
        raise CheckError("trace ends after %d of %d cycles" % (len(driven), cycles))
    return driven, seen


def stream_errors(driven, seen, chain, length, inverted):
    flip = {"0": "1", "1": "0"}
    errors = 0
    for cycle in range(len(driven) - length):
        expected = driven[cycle][chain]
        if inverted:
            expected = flip[expected]
        if seen[cycle + length][chain] != expected:
            errors += 1
    return errors


def best_match(driven, seen, chain, longest):
    """Length and polarity that the observed stream fits best."""
    best = None
    for length in range(0, min(len(driven) - 32, longest * 2)):
        for inverted in (False, True):
            errors = stream_errors(driven, seen, chain, length, inverted)
            rate = errors / (len(driven) - length)
            if best is None or rate < best[0]:
                best = (rate, length, inverted)
    return best


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("--netlist", required=True, help="scan-stitched or final netlist")
    parser.add_argument("--chains", help="chain report of the stitching, checked against the netlist")
    parser.add_argument("--top", default="vouzela_fw")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "checks", "scan_shift"))
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", ""))
    parser.add_argument("--margin", type=int, default=64, help="cycles compared beyond one chain length")
    args = parser.parse_args()

    try:
        netlist = read_netlist(args.netlist, args.top)
        chains = trace_chains(netlist)
        flops = sum(chain["length"] for chain in chains)
        if args.chains:
            report = read_chain_report(args.chains)
            for index, chain in enumerate(chains):
                entry = report.get(index)
                if entry is None or entry["length"] != chain["length"] or entry["inverted"] != chain["inverted"]:
                    raise CheckError("chain %d: report says %s, netlist has %d flops%s" % (
                        index, entry and "%d flops%s" % (entry["length"], ", inverted" if entry["inverted"] else ""),
                        chain["length"], ", inverted" if chain["inverted"] else ""))
            if set(report) - set(range(CHAINS)):
                raise CheckError("report has chains beyond %d" % (CHAINS - 1))

        longest = max(chain["length"] for chain in chains)
        cycles = 2 * longest + args.margin
        folder = os.path.abspath(args.work)
        files = prepare_netlist(args.netlist, folder, args.flow_home)
        files += macro_models(os.path.join(ROOT, "design.json")) + [os.path.join(HERE, "scan_shift.sv")]
        text = simulate("gate", "scan_shift_tb", files, folder, ["+cycles=%d" % cycles])
        driven, seen = read_trace(text, cycles)

        failed = 0
        print("%-6s %-7s %-9s %-8s %s" % ("chain", "flops", "inverted", "lockups", "result"))
        for index, chain in enumerate(chains):
            errors = stream_errors(driven, seen, index, chain["length"], chain["inverted"])
            if errors:
                failed += 1
                rate, length, inverted = best_match(driven, seen, index, longest)
                if rate < 0.01:
                    result = "FAIL, pattern emerges after %d cycles%s" % (length, ", inverted" if inverted else "")
                else:
                    result = "FAIL, %d of %d bits wrong, no shift fits" % (errors, cycles - chain["length"])
            else:
                result = "%d bits" % (cycles - chain["length"])
            print("%-6d %-7d %-9s %-8d %s" % (index, chain["length"], "yes" if chain["inverted"] else "no",
                                            chain["latches"], result))
    except (CheckError, OSError, ValueError) as error:
        print("CHECK scan_shift FAIL %s" % " ".join(str(error).split()))
        return 1

    figure = "%d of %d chains shift, %d flops, %d to %d long" % (
        CHAINS - failed, CHAINS, flops, min(chain["length"] for chain in chains), longest)
    print("CHECK scan_shift %s %s" % ("FAIL" if failed else "PASS", figure))
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print("CHECK scan_shift FAIL %s: %s" % (type(error).__name__, " ".join(str(error).split())))
        sys.exit(1)
