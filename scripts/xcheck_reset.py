#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# xcheck_reset.py  unknown control outputs after the minimum resets
# ----------------------------------------------------------------------------

import argparse
import json
import os
import re
import sys

from scan_shift import ROOT, CheckError, kit_models, macro_models, prepare_netlist, simulate

OUTPUTS = ["s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "apb_pready", "apb_pslverr"]
BENCH = os.path.join(ROOT, "tb", "xcheck_tb.sv")


def rtl_files(design_path):
    if not os.path.isfile(design_path):
        raise CheckError("no design description %s" % design_path)
    design = json.load(open(design_path))
    lines = ["+incdir+" + os.path.join(ROOT, folder) for folder in design.get("inc") or []]
    lines += ["+define+" + name for name in design.get("defines") or []]
    for name in design["files"]:
        path = os.path.join(ROOT, name)
        if not os.path.isfile(path):
            raise CheckError("no source %s" % name)
        lines.append(path)
    return lines


def read_result(text):
    counts = {}
    done = None
    for line in text.splitlines():
        if line.startswith("XCHECK COUNT"):
            words = line.split()
            if len(words) != 4 or words[2] not in OUTPUTS:
                raise CheckError("unread line '%s'" % line)
            counts[words[2]] = int(words[3])
        elif line.startswith("XCHECK DONE"):
            done = dict(re.findall(r"(\w+)=(\d+)", line))
    if done is None or set(counts) != set(OUTPUTS):
        raise CheckError("the simulation stopped before its result")
    if int(done["core_cycles"]) == 0 or int(done["apb_cycles"]) == 0:
        raise CheckError("no cycle was sampled after reset")
    return int(done["core_cycles"]), int(done["apb_cycles"]), counts


def main():
    parser = argparse.ArgumentParser(description="Simulate from unknown state through both minimum resets "
                                                 "and look for unknown control outputs.")
    parser.add_argument("--rtl", action="store_true", help="simulate the RTL (the default without --netlist)")
    parser.add_argument("--netlist", action="append", default=[], help="synthesized or final netlist")
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"))
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "checks", "xcheck_reset"))
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", ""))
    parser.add_argument("--pclk-cycles", type=int, default=300, help="pclk cycles after both resets")
    args = parser.parse_args()

    runs = []
    if args.rtl or not args.netlist:
        runs.append(("rtl", None))
    for path in args.netlist:
        label = os.path.basename(os.path.dirname(os.path.abspath(path))) or "netlist"
        while label in [run[0] for run in runs]:
            label += "_next"
        runs.append((label, path))

    total = 0
    failed_runs = []
    broken_runs = []
    culprits = set()
    print("%-12s %-12s %-11s %-8s %s" % ("run", "core cycles", "apb cycles", "unknown", "outputs"))
    for label, path in runs:
        folder = os.path.abspath(os.path.join(args.work, label))
        try:
            os.makedirs(folder, exist_ok=True)
            macros = macro_models(args.design)
            if path is None:
                files = rtl_files(args.design) + macros + kit_models(args.flow_home) + [BENCH]
                kind = "rtl"
            else:
                files = prepare_netlist(path, folder, args.flow_home) + macros + [BENCH]
                kind = "gate"
            text = simulate(kind, "xcheck_tb", files, folder, ["+pclk_cycles=%d" % args.pclk_cycles])
            core_cycles, apb_cycles, counts = read_result(text)
        except (CheckError, OSError, ValueError, KeyError) as error:
            reason = " ".join(str(error).split())
            print("%-12s %s" % (label, reason))
            failed_runs.append(label)
            broken_runs.append("%s (%s)" % (label, reason))
            continue
        unknown = sum(counts.values())
        names = [name for name in OUTPUTS if counts[name]]
        total += unknown
        culprits.update(names)
        if unknown:
            failed_runs.append(label)
        print("%-12s %-12d %-11d %-8d %s" % (label, core_cycles, apb_cycles, unknown, " ".join(names) or "-"))

    finished = len(runs) - len(broken_runs)
    figure = "%d unknown samples in %d run%s" % (total, finished, "" if finished == 1 else "s")
    if culprits:
        figure += " (%s)" % ", ".join(name for name in OUTPUTS if name in culprits)
    if broken_runs:
        figure += ", unfinished %s" % ", ".join(broken_runs)
    print("CHECK xcheck_reset %s %s" % ("FAIL" if failed_runs else "PASS", figure))
    return 1 if failed_runs else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print("CHECK xcheck_reset FAIL %s: %s" % (type(error).__name__, " ".join(str(error).split())))
        sys.exit(1)
