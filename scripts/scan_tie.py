#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_tie.py  scan outputs of the RTL held low in every mode
# ----------------------------------------------------------------------------
#
# Runs tb/scan_tie_tb.sv in four states on the RTL of a design description,
# or on a copy of it with a patch applied (a bad input). Every sample of
# scan_out, at both edges of both clocks, must be 0000 in each phase: the
# resets, functional mode, shift mode, capture cycles and the resets in test
# mode. A phase without samples, a bench error or a missing result fails.

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

from scan_shift import ROOT, CheckError, kit_models, macro_models, simulate
from xcheck_reset import rtl_files

BENCH = os.path.join(ROOT, "tb", "scan_tie_tb.sv")
PHASES = ["reset", "func", "shift", "capture", "test_reset"]
PHASE_CYCLES = 600


def read_result(text):
    """Samples by phase, scan input changes, mismatches and bench errors,
    and the first mismatch line."""
    done = None
    first = None
    errors = []
    unread = []
    for line in text.splitlines():
        if not line.startswith("SCAN_TIE "):
            continue
        kind = line.split()[1]
        if kind == "MISMATCH":
            if first is None:
                first = line[len("SCAN_TIE MISMATCH "):]
        elif kind == "ERROR":
            errors.append(line[len("SCAN_TIE ERROR "):])
        elif kind == "DONE":
            words = dict(re.findall(r"(\w+)=(\d+)", line))
            try:
                done = {name: int(words[name]) for name in PHASES + ["scan_in_changes", "beats_in", "beats_out", "mismatches", "errors"]}
            except KeyError:
                unread.append(line)
        elif kind != "START":
            unread.append(line)
    if unread:
        raise CheckError("unread line '%s'" % unread[0])
    if done is None:
        raise CheckError("the simulation stopped before its result")
    if done["errors"] != len(errors):
        raise CheckError("the bench counts %d errors and printed %d" % (done["errors"], len(errors)))
    if done["mismatches"] and first is None:
        raise CheckError("the bench counts %d mismatches and printed none" % done["mismatches"])
    return done, first, errors


def patched_design(design_path, patch, folder):
    """A copy of the design's sources under folder/src with the patch
    applied, and the list of the copy's files in the design's order."""
    files = rtl_files(design_path)
    source = os.path.join(folder, "src")
    shutil.rmtree(source, ignore_errors=True)
    copies = []
    for path in files:
        if path.startswith("+"):
            copies.append(path)
            continue
        relative = os.path.relpath(path, ROOT)
        if relative.startswith(".."):
            raise CheckError("source %s lies outside the project" % path)
        target = os.path.join(source, relative)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(path, target)
        copies.append(target)
    with open(patch) as handle:
        result = subprocess.run(["patch", "-p1", "-s", "-d", source], stdin=handle,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        raise CheckError("patch %s does not apply: %s" % (patch, " ".join(result.stdout.split())[:200]))
    return copies


def main():
    parser = argparse.ArgumentParser(description="Sample scan_out of the RTL in every mode, in four states, "
                                                 "and require 0000 at every clock edge.")
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"), help="design description of the RTL")
    parser.add_argument("--patch", help="simulate a copy of the RTL with this patch applied (a bad input)")
    parser.add_argument("--label", default="rtl", help="name of the run in the result")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "checks", "scan_tie"))
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", ""))
    parser.add_argument("--period-ns", type=float, help="core clock period (the design's clk by default)")
    parser.add_argument("--phase-cycles", type=int, default=PHASE_CYCLES, help="core cycles of each functional phase")
    args = parser.parse_args()

    if args.period_ns is None:
        clocks = [clock for clock in json.load(open(args.design)).get("clocks") or [] if clock.get("port") == "clk"]
        if len(clocks) != 1:
            raise CheckError("no single clk period in %s" % args.design)
        args.period_ns = float(clocks[0]["period_ns"])
    design_name = os.path.relpath(os.path.abspath(args.design), ROOT)

    folder = os.path.abspath(os.path.join(args.work, args.label))
    os.makedirs(folder, exist_ok=True)
    if args.patch:
        sources = patched_design(args.design, args.patch, folder)
    else:
        sources = rtl_files(args.design)
    files = sources + macro_models(args.design) + kit_models(args.flow_home) + [BENCH]
    plusargs = ["+period_ns=%g" % args.period_ns, "+phase_cycles=%d" % args.phase_cycles]
    done, first, errors = read_result(simulate("rtl", "scan_tie_tb", files, folder, plusargs))

    problems = []
    empty = [name for name in PHASES if done[name] == 0]
    if empty:
        problems.append("no sample in %s" % ", ".join(empty))
    if done["scan_in_changes"] == 0:
        problems.append("scan_in never changed")
    if done["beats_in"] == 0:
        problems.append("no stream beat entered the block")
    if errors:
        problems.append("bench errors: %s" % "; ".join(errors[:3]))
    if done["mismatches"]:
        problems.append("%d not 0000, first %s" % (done["mismatches"], first))
    total = sum(done[name] for name in PHASES)
    counts = " ".join("%s %d" % (name, done[name]) for name in PHASES)
    print("scan_tie: %s %s samples %s, %d beats in and %d out in functional mode" % (
        args.label, "FAIL" if problems else "PASS", counts, done["beats_in"], done["beats_out"]))
    for problem in problems:
        print("scan_tie: %s %s" % (args.label, problem))
    figure = "%s, %s%s at %g ns, %d samples of scan_out" % (
        args.label, design_name, " with %s" % args.patch if args.patch else "", args.period_ns, total)
    if problems:
        print("CHECK scan_tie FAIL %s: %s" % (figure, problems[-1] if done["mismatches"] else problems[0]))
        return 1
    print("CHECK scan_tie PASS %s, all 0000" % figure)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print("CHECK scan_tie FAIL %s: %s" % (type(error).__name__, " ".join(str(error).split())))
        sys.exit(1)
