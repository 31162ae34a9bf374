#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# handoff_sdc.py  hand-off SDC by mode, and its read-back check
# ----------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
import tempfile
import textwrap

CHECK_SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "handoff_sdc_check.tcl")

SDC_COMMANDS = {
    "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency",
    "set_clock_transition", "set_propagated_clock", "set_clock_groups", "set_clock_sense",
    "set_case_analysis", "set_timing_derate", "set_operating_conditions", "set_units",
    "set_driving_cell", "set_drive", "set_input_transition", "set_load", "set_fanout_load",
    "set_input_delay", "set_output_delay", "set_max_delay", "set_min_delay", "set_false_path",
    "set_multicycle_path", "set_disable_timing", "set_max_transition", "set_max_capacitance",
    "set_max_fanout", "current_design",
}
QUERIES = {
    "get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells", "get_lib_pins",
    "all_inputs", "all_outputs", "all_clocks", "all_registers",
}
EXCEPTIONS = {
    "set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path", "set_clock_groups",
    "set_disable_timing",
}
HELPERS = re.compile(r"\b(at_mean_arrival|mean_clock_arrival|clock_arrival)\b")
VARIABLE = re.compile(r"(\{\*\})?\$(\w+)")
RULE = re.compile(r"#\s*[=-]{10,}\s*$")
REFERENCE = re.compile(r"-clock\s+(\S+)\s+-reference_pin\s+\[get_pins\s+\{([^}]+)\}\]")


class HandoffError(Exception):
    pass


def read_lines(path):
    """Lines of a Tcl file, with continued lines joined."""
    lines = []
    pending = ""
    with open(path) as handle:
        for line in handle.read().split("\n"):
            if line.endswith("\\") and not line.lstrip().startswith("#"):
                pending += line[:-1] + " "
                continue
            lines.append(pending + line)
            pending = ""
    if pending:
        raise HandoffError("%s: continued line at the end of the file" % path)
    while lines and not lines[-1].strip():
        lines.pop()
    return lines


def unbraced(text):
    """Text with every brace-quoted word removed, since names may hold '$'."""
    result = []
    depth = 0
    for character in text:
        if character == "{":
            depth += 1
        elif character == "}":
            depth = max(depth - 1, 0)
        elif not depth:
            result.append(character)
    return "".join(result)


def text_faults(lines):
    """Faults of plain SDC: commands, queries, variables, helpers and reasons."""
    faults = []
    reason = False
    for number, line in enumerate(lines, 1):
        stripped = line.strip()
        if not stripped:
            reason = False
            continue
        if stripped.startswith("#"):
            reason = not RULE.match(stripped)
            continue
        words = stripped.split()
        bare = unbraced(stripped)
        if words[0] == "source":
            faults.append("line %d sources %s" % (number, " ".join(words[1:])))
        elif words[0] not in SDC_COMMANDS:
            faults.append("line %d: %s is not a plain SDC command" % (number, words[0]))
        if HELPERS.search(bare):
            faults.append("line %d calls a helper: %s" % (number, HELPERS.search(bare).group(1)))
        if "$" in bare:
            faults.append("line %d uses a Tcl variable" % number)
        for query in re.findall(r"\[\s*([^\s\]]+)", bare):
            if query not in QUERIES:
                faults.append("line %d: [%s ...] is not an object query" % (number, query))
        if words[0] in EXCEPTIONS and not reason:
            faults.append("line %d: %s without a reason above it" % (number, words[0]))
    return faults


# ============================================================================
# Hand-off SDC
# ============================================================================

def read_pins(path):
    pins = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 2:
                raise HandoffError("%s line %d: expected a clock and a pin" % (path, number))
            pins[words[0]] = words[1]
    if not pins:
        raise HandoffError("%s: no reference pin" % path)
    return pins


def handoff_lines(source, pins, out, corner):
    """The source constraints with each helper line and variable written out."""
    lines = read_lines(source)
    objects = {}
    arrivals = {}
    described = set()
    last_clock = None
    result = []

    # Banner with the hand-off file name, and where it came from
    banner = re.match(r"#\s+\S+\.sdc\s+(.*)", lines[1]) if len(lines) > 2 else None
    if not banner or not lines[0].startswith("# ---") or not lines[2].startswith("# ---"):
        raise HandoffError("%s: no banner in the first three lines" % source)
    result += [lines[0], "# %s  %s" % (os.path.basename(out), banner.group(1)), lines[2], ""]
    result += textwrap.wrap("Written by scripts/handoff_sdc.py from %s. The reference pins were resolved "
                            "on the routed block at %s with its parasitics." % (source, corner),
                            width=78, initial_indent="# ", subsequent_indent="# ")

    for number, line in enumerate(lines[3:], 4):
        stripped = line.strip()
        words = stripped.split()
        if not words or words[0].startswith("#"):
            result.append(line)
            continue
        if words[0] == "source":
            continue

        # Object lists are written out where used, and arrivals become pins
        assignment = re.match(r"set\s+(\w+)\s+(\[.*\])$", stripped)
        if words[0] == "set":
            if not assignment:
                raise HandoffError("%s line %d: unread assignment '%s'" % (source, number, stripped))
            name, value = assignment.groups()
            helper = re.match(r"\[at_mean_arrival\s+(\w+)\]$", value)
            if helper:
                clock = helper.group(1)
                if clock not in pins:
                    raise HandoffError("%s line %d: no reference pin for %s" % (source, number, clock))
                arrivals[name] = clock
            else:
                objects[name] = value
            continue

        comment = []

        def expand(found):
            name = found.group(2)
            if name in arrivals:
                clock = arrivals[name]
                if clock not in described:
                    described.add(clock)
                    comment.extend([
                        "# The %s port delays refer to the register clock pin whose arrival lies" % clock,
                        "# nearest the mean %s arrival of the routed block." % clock,
                    ])
                return "-clock %s -reference_pin [get_pins {%s}]" % (clock, pins[clock])
            if name in objects and not found.group(1):
                return objects[name]
            raise HandoffError("%s line %d: unknown variable %s" % (source, number, name))

        line = VARIABLE.sub(expand, line)
        if comment and result and result[-1].strip() and not result[-1].lstrip().startswith("#"):
            result.append("")
        result += comment + [line]
        if words[0] == "create_clock":
            last_clock = len(result)

    if not arrivals or last_clock is None:
        raise HandoffError("%s: no at_mean_arrival line or no create_clock" % source)

    # Propagated clocks, after the paragraph of the last clock
    following = last_clock
    while following < len(result) and result[following].strip():
        following += 1
    result[following:following] = [
        "",
        "# The block is routed, so its clocks are propagated and the reference pins",
        "# take their arrival from the tree.",
        "set_propagated_clock [all_clocks]",
    ]

    compact = []
    for line in result:
        if line.strip() or (compact and compact[-1].strip()):
            compact.append(line)
    return compact


def write(args):
    pins = read_pins(args.pins)
    lines = handoff_lines(args.sdc, pins, args.out, args.corner)
    faults = text_faults(lines)
    if faults:
        raise HandoffError("%s: %s" % (args.out, "; ".join(faults)))
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    used = sorted(set(REFERENCE.findall("\n".join(lines))))
    print("handoff_sdc: wrote %s, %d lines, %s" % (
        args.out, len(lines), ", ".join("%s at %s" % pair for pair in used)))
    return 0


# ============================================================================
# Read-back check
# ============================================================================

def check(args):
    label = "%s at %s" % (os.path.basename(args.sdc), args.corner or "given Liberty")
    try:
        lines = read_lines(args.sdc)
    except (HandoffError, OSError, UnicodeDecodeError) as error:
        print("CHECK handoff_sdc FAIL %s" % " ".join(str(error).split()))
        return 1
    faults = text_faults(lines)
    for fault in faults:
        print("handoff: miss text: %s" % fault)
    references = sorted(set(REFERENCE.findall("\n".join(lines))))

    for path in [args.netlist] + ([args.spef] if args.spef else []) + (args.liberty or []):
        if not os.path.isfile(path):
            print("CHECK handoff_sdc FAIL %s: no file %s" % (label, path))
            return 1
    if not args.corner and not args.liberty:
        print("CHECK handoff_sdc FAIL %s: name a corner or Liberty files" % label)
        return 1

    environment = dict(os.environ)
    environment.update({
        "HANDOFF_SDC": args.sdc,
        "HANDOFF_NETLIST": args.netlist,
        "HANDOFF_TOP": args.top,
        "HANDOFF_SPEF": args.spef or "",
        "HANDOFF_CORNER": args.corner or "",
        "HANDOFF_LIBERTY": " ".join(args.liberty or []),
        "HANDOFF_REFERENCES": " ".join("%s {%s}" % pair for pair in references),
    })
    log = args.log or os.devnull
    if args.log:
        os.makedirs(os.path.dirname(os.path.abspath(args.log)), exist_ok=True)
    with tempfile.TemporaryDirectory(prefix="handoff_sdc_") as scratch, open(log, "w") as handle:
        environment["HANDOFF_WORK"] = args.work or scratch
        process = subprocess.run([args.sta, "-no_init", "-no_splash", "-exit", CHECK_SCRIPT],
                                 stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                 env=environment, universal_newlines=True)
        handle.write(process.stdout)

    session = process.stdout.split("\n")
    misses = [line for line in session if line.startswith("handoff: miss ")]
    unmatched = sum(1 for line in misses if line.startswith("handoff: miss sdc") or "reference pin" in line)
    unconstrained = 0
    for line in misses:
        if line.startswith("handoff: miss timing"):
            count = re.search(r"There (?:are|is) (\d+)", line)
            unconstrained += int(count.group(1)) if count else 1
    for line in session:
        if line.startswith(("handoff: miss ", "handoff: timing: ")):
            print(line)
    if process.returncode or "handoff: done" not in session:
        tail = [line for line in session if line.strip()][-3:]
        print("CHECK handoff_sdc FAIL %s: timing session did not finish, exit %d (%s)"
              % (label, process.returncode, " | ".join(tail)))
        return 1
    total = len(faults) + len(misses)
    verdict = "FAIL" if total else "PASS"
    print("CHECK handoff_sdc %s %s: %d unmatched objects, %d unconstrained or unclocked, %d text faults, "
          "%d reference pins" % (verdict, label, unmatched, unconstrained, len(faults), len(references)))
    return 1 if total else 0


def main():
    parser = argparse.ArgumentParser(description="Hand-off SDC of the routed block, and its read-back check.")
    commands = parser.add_subparsers(dest="command")

    writer = commands.add_parser("write", help="write the hand-off SDC of one mode")
    writer.add_argument("--sdc", required=True, help="constraints of the mode")
    writer.add_argument("--pins", required=True, help="clock and resolved reference pin, one pair a line")
    writer.add_argument("--out", required=True)
    writer.add_argument("--corner", default="SS", help="corner the pins were resolved at")

    checker = commands.add_parser("check", help="read a hand-off SDC back in OpenSTA")
    checker.add_argument("--sdc", required=True)
    checker.add_argument("--netlist", required=True)
    checker.add_argument("--top", default="vouzela_fw")
    checker.add_argument("--spef")
    checker.add_argument("--corner", help="corner whose cell and macro Liberty flow/settings.tcl names")
    checker.add_argument("--liberty", action="append", help="Liberty file, instead of a corner")
    checker.add_argument("--log", help="session log")
    checker.add_argument("--work", help="folder for mended Liberty copies, a temporary one if not given")
    checker.add_argument("--sta", default="sta")
    args = parser.parse_args()

    if args.command == "write":
        try:
            return write(args)
        except Exception as error:
            print("handoff_sdc: %s" % " ".join(str(error).split()))
            return 1
    if args.command == "check":
        return check(args)
    parser.print_usage()
    return 2


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print("CHECK handoff_sdc FAIL %s: %s" % (type(error).__name__, " ".join(str(error).split())))
        sys.exit(1)
