#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# reset_tick.py  reset value of TIME_PRESCALE and tick length by release
# ----------------------------------------------------------------------------

import argparse
import concurrent.futures
import os
import re
import sys

from scan_shift import ROOT, CheckError, kit_models, macro_models, prepare_netlist, simulate
from xcheck_reset import rtl_files

BENCH = os.path.join(ROOT, "tb", "reset_tick_tb.sv")

# Reset value of TIME_PRESCALE and core clock period of each release
RELEASES = {
    "1.0": (849, 1.176),
    "1.1": (849, 1.176),
    "2.0": (849, 1.0),
    "2.1": (999, 1.0),
    "3.0": (849, 1.176),
}

TICKS   = 160
WRITTEN = 0x5A5A


def read_result(text):
    """Prescale read after each reset, the written value read back, the
    tick length and the bench's errors."""
    prescale = {}
    written = tick = done = None
    errors = []
    unread = []
    for line in text.splitlines():
        if not line.startswith("RESET_TICK "):
            continue
        words = dict(re.findall(r"(\w+)=(\S+)", line))
        kind = line.split()[1]
        try:
            if kind == "PRESCALE":
                prescale[int(words["reset"])] = int(words["value"])
            elif kind == "WRITTEN":
                written = (int(words["value"]), int(words["read"]))
            elif kind == "TICK":
                tick = (int(words["length"]), int(words["candidates"]))
            elif kind == "DONE":
                done = int(words["errors"])
            elif kind == "ERROR":
                errors.append(line[len("RESET_TICK ERROR "):])
            elif kind != "START":
                unread.append(line)
        except (KeyError, ValueError):
            unread.append(line)

    # The bench's own errors explain an unknown value better than its line
    if errors:
        raise CheckError("; ".join(errors[:3]))
    if unread:
        raise CheckError("unread line '%s'" % unread[0])
    if done is None:
        raise CheckError("the simulation stopped before its result")
    if sorted(prescale) != [1, 2] or written is None or tick is None:
        raise CheckError("result incomplete")
    return [prescale[1], prescale[2]], written, tick


def run(label, path, args, expected_tick, period):
    folder = os.path.abspath(os.path.join(args.work, args.release, label))
    os.makedirs(folder, exist_ok=True)
    macros = macro_models(args.design)
    if path is None:
        files = rtl_files(args.design) + macros + kit_models(args.flow_home) + [BENCH]
        kind = "rtl"
    else:
        files = prepare_netlist(path, folder, args.flow_home) + macros + [BENCH]
        kind = "gate"
    limit = args.ticks * (expected_tick + expected_tick // 4) + 10000
    plusargs = ["+period_ns=%g" % period, "+ticks=%d" % args.ticks, "+written=%d" % WRITTEN,
                "+cycle_limit=%d" % limit]
    return read_result(simulate(kind, "reset_tick_tb", files, folder, plusargs))


def main():
    parser = argparse.ArgumentParser(description="Read TIME_PRESCALE after two core resets and measure the "
                                                 "tick from reset on a release's RTL or netlists.")
    parser.add_argument("--release", required=True, choices=sorted(RELEASES), help="release whose values to expect")
    parser.add_argument("--rtl", action="store_true", help="simulate the RTL of --design")
    parser.add_argument("--netlist", action="append", default=[], help="synthesized or final netlist")
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"), help="design description of the RTL")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "checks", "reset_tick"))
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", ""))
    parser.add_argument("--ticks", type=int, default=TICKS, help="tick edge that the polling brackets")
    parser.add_argument("--jobs", type=int, default=2, help="simulations at once")
    args = parser.parse_args()

    reset_value, period = RELEASES[args.release]
    expected_tick = reset_value + 1

    runs = []
    if args.rtl:
        runs.append(("rtl", None))
    for path in args.netlist:
        label = os.path.basename(os.path.dirname(os.path.abspath(path))) or "netlist"
        while label in [name for name, _ in runs]:
            label += "_next"
        runs.append((label, path))
    if not runs:
        print("CHECK reset_tick FAIL release %s: no RTL or netlist given" % args.release)
        return 1

    # Missing inputs fail before any simulation starts
    for label, path in runs:
        if path is not None and not os.path.isfile(path):
            print("reset_tick: %s %s FAIL no netlist %s" % (args.release, label, path))
            print("CHECK reset_tick FAIL release %s: missing netlist %s" % (args.release, path))
            return 1

    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = [(label, pool.submit(run, label, path, args, expected_tick, period)) for label, path in runs]

    failed = []
    for label, future in futures:
        try:
            prescale, written, (tick, candidates) = future.result()
        except (CheckError, OSError, ValueError, KeyError) as error:
            reason = " ".join(str(error).split())
            print("reset_tick: %s %s FAIL %s" % (args.release, label, reason))
            failed.append(label)
            continue
        problems = []
        if prescale != [reset_value, reset_value]:
            problems.append("prescale expected %d" % reset_value)
        if written[1] != written[0]:
            problems.append("written %d read back as %d" % written)
        if candidates != 1:
            problems.append("tick not resolved (%d lengths fit)" % candidates)
        elif tick != expected_tick:
            problems.append("tick expected %d" % expected_tick)
        good = not problems
        if not good:
            failed.append(label)
        print("reset_tick: %s %s %s prescale %d %d tick %d%s" % (
            args.release, label, "PASS" if good else "FAIL", prescale[0], prescale[1], tick,
            "" if good else ", " + ", ".join(problems)))

    figure = "release %s, %d run%s, prescale %d and tick %d cycles expected at %g ns" % (
        args.release, len(runs), "" if len(runs) == 1 else "s", reset_value, expected_tick, period)
    if failed:
        figure += ", failed %s" % " ".join(failed)
    print("CHECK reset_tick %s %s" % ("FAIL" if failed else "PASS", figure))
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print("CHECK reset_tick FAIL %s: %s" % (type(error).__name__, " ".join(str(error).split())))
        sys.exit(1)
