#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# reset_reach.py  raw reset ports' reach in functional mode
# ----------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
import tempfile
from collections import Counter

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = os.path.join(ROOT, "build", "kit", "kit.tcl")

# Each raw reset port may reach the D pin of its synchronizer's first stage,
# the bypass select, where test_mode blocks it, and the listed output ports.
# Each of these must be reached.
RULES = [("rst_n", "u_core_reset_sync", ["s_axis_tready", "m_axis_tvalid"]),
         ("presetn", "u_apb_reset_sync", ["apb_pready"])]
HOLDS = {"test_mode": 0}
FIRST_STAGE = "stage_first"
BYPASS = "u_bypass.u_select"
SHOWN = 20


# ----------------------------------------------------------------------------
# Timer session
# ----------------------------------------------------------------------------

# Every flavour of the kit's TT cells is read, so a netlist on any mix of
# RVT, LVT and SLVT cells links.
SESSION = r"""
source {%(kit)s}
foreach flavour [dict keys [dict get $kit_cell_libs TT]] {
    foreach library [dict get $kit_cell_libs TT $flavour] {
        read_liberty $library
    }
}
foreach library $kit_macro_libs {
    read_liberty $library
}
puts "reach: libraries read"

read_verilog {%(netlist)s}
link_design {%(top)s}
%(holds)s
puts "reach: cells [llength [get_cells *]]"

# Where a path ends: a port, a check or arc-less pin, an input whose arcs the
# held constants disable, an unloaded driver, or a cut made by the timer
proc stop_kind {pin} {
    if {[get_property $pin is_port]} {
        return port
    }
    foreach edge [get_timing_edges -to $pin] {
        if {[$edge role] in {setup hold recovery removal nochange skew}} {
            return end
        }
    }
    set edges [get_timing_edges -from $pin]
    if {$edges eq ""} {
        return [expr {[get_property $pin direction] eq "output" ? "open" : "end"}]
    }
    set kind blocked
    foreach edge $edges {
        set constant [expr {[$edge is_disabled_constant] || [$edge is_disabled_cond_default]}]
        set other [expr {[$edge is_disabled_loop] || [$edge is_disabled_constraint]
                         || [$edge is_disabled_bidirect_inst_path] || [$edge is_disabled_preset_clear]}]
        if {!$constant && !$other} {
            return end
        }
        if {$other} {
            set kind cut
        }
    }
    return $kind
}

# Every pin may be an endpoint, so the path count never truncates the list
set limit [expr {[llength [get_pins -hierarchical *]] + [llength [get_ports *]]}]
foreach {port bypass} {%(rules)s} {
    set source [get_ports -quiet $port]
    if {$source eq "" || [get_property $source direction] ne "input"} {
        puts "reach: absent\t$port"
        continue
    }
    foreach path [find_timing_paths -from $source -unconstrained -group_path_count $limit -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        set master port
        if {![get_property $pin is_port]} {
            set master [get_property [get_cells -of_objects $pin] ref_name]
        }
        puts [join [list "reach: end" $port [stop_kind $pin] [get_full_name $pin] $master] "\t"]
    }
    foreach pin [get_pins -quiet -of_objects [get_cells -quiet $bypass] -filter "direction == input"] {
        if {[find_timing_paths -from $source -through $pin -unconstrained] ne ""} {
            puts [join [list "reach: through" $port [get_full_name $pin]] "\t"]
        }
    }
}
puts "reach: done"
"""


class CheckError(Exception):
    pass


def run_timer(args, netlist):
    """Endpoints and bypass inputs reached, by port, from one timer session."""
    rules = " ".join("%s {%s.%s}" % (port, sync, BYPASS) for port, sync, _ in RULES)
    holds = "\n".join("set_case_analysis %d [get_ports {%s}]" % (value, port) for port, value in sorted(HOLDS.items()))
    text = SESSION % {"kit": os.path.abspath(args.kit), "netlist": os.path.abspath(netlist), "top": args.top,
                      "holds": holds, "rules": rules}
    with tempfile.TemporaryDirectory(prefix="reset_reach_") as scratch:
        script = os.path.join(scratch, "reach.tcl")
        with open(script, "w") as handle:
            handle.write(text)
        process = subprocess.run([args.sta, "-no_init", "-no_splash", "-exit", script], stdout=subprocess.PIPE,
                                 stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL, universal_newlines=True)
    if args.log:
        with open(args.log, "a") as handle:
            handle.write(process.stdout)

    lines = process.stdout.split("\n")
    if "reach: done" not in lines or process.returncode:
        tail = [line for line in lines if line.strip()][-2:]
        raise CheckError("%s: timer session did not finish, exit %d (%s)"
                         % (netlist, process.returncode, " | ".join(tail)))

    # Liberty warnings of the kit are expected. After the libraries, every
    # line must be the session's own, so a black box or a missed hold fails.
    reached = {port: {"end": [], "through": []} for port, _, _ in RULES}
    cells = None
    libraries = False
    for line in lines:
        if line.startswith("Error"):
            raise CheckError("%s: %s" % (netlist, line))
        if not libraries:
            libraries = line == "reach: libraries read"
            continue
        words = line.split("\t")
        if line.startswith("Warning"):
            raise CheckError("%s: %s" % (netlist, line))
        if line.startswith("reach: cells "):
            cells = int(line.split()[-1])
        elif words[0] == "reach: end" and len(words) == 5 and words[1] in reached:
            reached[words[1]]["end"].append(tuple(words[2:]))
        elif words[0] == "reach: through" and len(words) == 3 and words[1] in reached:
            reached[words[1]]["through"].append(words[2])
        elif words[0] == "reach: absent":
            raise CheckError("%s: reset port %s is not an input" % (netlist, words[1]))
        elif line not in ("reach: done", ""):
            raise CheckError("%s: unread timer line '%s'" % (netlist, line.strip()[:120]))
    if cells is None:
        raise CheckError("%s: design not linked" % netlist)
    return cells, reached


# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------

def listed(rows, status, texts, shown, rest):
    """Rows for the first of a list, and one row that counts the rest."""
    for index, text in enumerate(texts):
        if shown and index == shown:
            rows.append((status, "%d more: %s" % (len(texts) - shown, rest(texts[shown:]))))
            break
        rows.append((status, text))


def judge(reached, rule, shown):
    """Rows of (status, text) and the faults of one port."""
    port, sync, outputs = rule
    first = sync + "." + FIRST_STAGE
    bypass = sync + "." + BYPASS
    ends = sorted(set(reached["end"]), key=lambda item: (item[0] != "port", item[1]))
    rows, faults = [], []

    def text(item):
        return "port %s" % item[1] if item[0] == "port" else "%s (%s)" % (item[1], item[2])

    def instance(item):
        return item[1].rsplit("/", 1)[0]

    def kinds(items):
        counts = Counter("port" if item[0] == "port" else "%s/%s" % (
            re.sub(r"_ASAP7_75t_\w+$", "", item[2]), item[1].rsplit("/", 1)[-1]) for item in items)
        return ", ".join("%d %s" % (count, kind) for kind, count in counts.most_common())

    allowed = [item for item in ends
               if (item[0] == "end" and instance(item).startswith(first) and item[1].endswith("/D"))
               or (item[0] == "port" and item[1] in outputs)]
    for item in sorted(allowed, key=lambda item: (item[0] == "port", item[1])):
        rows.append(("permitted", text(item)))
    stops = [item for item in ends if item[0] == "blocked" and instance(item) == bypass]
    for item in stops:
        rows.append(("permitted", text(item) + " blocked"))
    crossings = sorted(set(reached["through"]) - {item[1] for item in stops})
    for pin in crossings:
        rows.append(("NOT permitted", pin + " passes the bypass"))
    if crossings:
        faults.append("passes %s at %s" % (bypass, ", ".join(pin.rsplit("/", 1)[-1] for pin in crossings)))

    wrong = [item for item in ends if item[0] in ("port", "end") and item not in allowed]
    listed(rows, "NOT permitted", [text(item) for item in wrong], shown, lambda rest: kinds(wrong[shown:]))
    if wrong:
        faults.append("%d endpoint%s not permitted" % (len(wrong), "" if len(wrong) == 1 else "s"))

    # A loop the timer broke may hide reach beyond it
    cuts = [item for item in ends if item[0] == "cut"]
    for item in cuts:
        rows.append(("cut", text(item)))
    if cuts:
        faults.append("%d path%s cut by the timer" % (len(cuts), "" if len(cuts) == 1 else "s"))

    missing = []
    if not any(item[0] == "end" for item in allowed):
        missing.append("%s*/D" % first)
    if not stops and not crossings:
        missing.append(bypass)
    missing += ["port %s" % output for output in outputs if ("port", output, "port") not in ends]
    for item in missing:
        rows.append(("missing", item))
    if missing:
        faults.append("not reached %s" % ", ".join(missing))

    # Other stops, for information
    others = [item for item in ends if item[0] == "blocked" and instance(item) != bypass]
    listed(rows, "blocked", [text(item) for item in others], shown, lambda rest: "%d cell inputs" % len(rest))
    for item in ends:
        if item[0] == "open":
            rows.append(("unloaded", text(item)))
    return rows, faults


def main():
    parser = argparse.ArgumentParser(description="Where the raw reset ports reach with test_mode held low, "
                                                 "as the static timer finds it.")
    parser.add_argument("--netlist", action="append", required=True, help="flat gate-level netlist (repeatable)")
    parser.add_argument("--top", default="vouzela_fw")
    parser.add_argument("--kit", default=KIT, help="kit settings that list the Liberty files")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--log", help="timer session log")
    parser.add_argument("--show", type=int, default=SHOWN, help="endpoints not permitted listed per port, 0 all")
    args = parser.parse_args()
    held = ", ".join("%s=%d" % item for item in sorted(HOLDS.items()))

    try:
        if not os.path.isfile(args.kit):
            raise CheckError("no kit settings %s" % args.kit)
        if args.log:
            open(args.log, "w").close()
        failures = []
        figures = []
        print("%-8s %-14s %s" % ("port", "status", "endpoint"))
        for path in args.netlist:
            label = os.path.relpath(os.path.abspath(path), ROOT)
            if label.startswith(".."):
                label = path
            if not os.path.isfile(path):
                raise CheckError("no netlist %s" % label)
            cells, reached = run_timer(args, path)
            print("netlist %s: %d cells (%s)" % (label, cells or 0, held))
            for rule in RULES:
                rows, faults = judge(reached[rule[0]], rule, args.show)
                for status, text in rows:
                    print("%-8s %-14s %s" % (rule[0], status, text))
                if faults:
                    failures.append("%s %s: %s" % (label, rule[0], "; ".join(faults)))
                else:
                    figures.append(sum(1 for status, _ in rows if status == "permitted"))
    except (CheckError, OSError) as error:
        print("CHECK reset_reach FAIL %s" % " ".join(str(error).split()))
        return 1

    if failures:
        print("CHECK reset_reach FAIL %s" % " | ".join(failures))
        return 1
    print("CHECK reset_reach PASS %d reset ports in %d netlist%s reach only their %d permitted endpoints (%s)" % (
        len(RULES), len(args.netlist), "" if len(args.netlist) == 1 else "s", sum(figures), held))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print("CHECK reset_reach FAIL %s: %s" % (type(error).__name__, " ".join(str(error).split())))
        sys.exit(1)
