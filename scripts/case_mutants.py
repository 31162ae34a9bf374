#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# case_mutants.py  a bench run seen failing on mutants of the RTL
# ----------------------------------------------------------------------------
"""Runs one testbench run on the RTL and on each mutant of a folder of
patches, at every core period of the releases. The run must pass on the
RTL and fail on each mutant with the error that the patch names on its
'Expect:' line (a regular expression). Exit 0 when all of that holds."""

import argparse
import concurrent.futures
import glob
import json
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.dont_write_bytecode = True

from fw_case import CORE_PERIODS_NS  # noqa: E402

SIMULATE = os.path.join(ROOT, "tools", "simulate.sh")
CELLS = os.path.join("platforms", "asap7", "verilog", "stdcell", "asap7sc7p5t_SEQ_RVT_TT_220101.v")


class CheckError(Exception):
    pass


def expectation(patch):
    for line in open(patch):
        if line.startswith("Expect:"):
            return re.compile(line[len("Expect:"):].strip())
        if line.startswith("---"):
            break
    raise CheckError("%s has no Expect: line" % patch)


def sources(design, rtl_folder):
    """Cell and macro models, the design's files from rtl_folder, the bench."""
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set")
    cells = os.path.join(flow_home, CELLS)
    files = [cells] + [os.path.join(ROOT, "macros", name + ".v") for name in design.get("macros") or []]
    for path in design["files"]:
        files.append(os.path.join(rtl_folder, os.path.relpath(path, "rtl")) if path.startswith("rtl/")
                     else os.path.join(ROOT, path))
    files += [os.path.join(ROOT, path) for path in design["bench"]["files"]]
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        raise CheckError("missing source %s" % missing[0])
    return files


def run(files, folder, test, period):
    """One bench run. Returns (verdict line, errors, log path)."""
    os.makedirs(folder, exist_ok=True)
    listing = os.path.join(folder, "files.f")
    with open(listing, "w") as handle:
        handle.write("\n".join(files) + "\n")
    log = os.path.join(folder, "%s_%g.log" % (test, period))
    with open(log, "w") as handle:
        code = subprocess.call([SIMULATE, "random", "vouzela_fw_tb", listing, "+test=" + test,
                                "+period_ns=%g" % period], cwd=ROOT, stdout=handle,
                               stderr=subprocess.STDOUT, env=dict(os.environ, SIM_THREADS="2"))
    text = open(log).read()
    verdicts = re.findall(r"^BENCH (PASS|FAIL)\b.*$", text, re.M)
    if len(verdicts) != 1:
        raise CheckError("%s: no bench verdict (exit %d)" % (log, code))
    verdict = re.search(r"^BENCH .*$", text, re.M).group(0)
    # The bench reports its errors and ends with $finish, so a failed run
    # may exit 0; an exit other than 0 is a crash or a failed assertion
    if verdicts[0] == "PASS" and code != 0:
        raise CheckError("%s: verdict PASS with exit %d" % (log, code))
    errors = re.findall(r"^ERROR .*$", text, re.M)
    return verdict, errors, log


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--test", default="aging", help="bench run (default aging)")
    parser.add_argument("--mutants", default=os.path.join(ROOT, "tests", "cases", "prescaler_mutants"),
                        help="folder of mutant patches")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "case_mutants"), help="work folder")
    arguments = parser.parse_args()

    try:
        design = json.load(open(os.path.join(ROOT, "design.json")))
        patches = sorted(os.path.abspath(path) for path in glob.glob(os.path.join(arguments.mutants, "*.patch")))
        if not patches:
            raise CheckError("no patches in %s" % arguments.mutants)
        variants = [("rtl", None, None)] + [(os.path.basename(path)[:-len(".patch")], path, expectation(path))
                                            for path in patches]
        jobs = []
        for name, patch, _ in variants:
            folder = os.path.join(arguments.out, name)
            shutil.rmtree(folder, ignore_errors=True)
            rtl = os.path.join(folder, "rtl")
            shutil.copytree(os.path.join(ROOT, "rtl"), rtl)
            if patch:
                result = subprocess.run(["patch", "-p1", "-s", "-d", folder, "-i", patch],
                                        capture_output=True, text=True)
                if result.returncode != 0:
                    raise CheckError("%s does not apply: %s" % (patch, " ".join((result.stdout + result.stderr).split())))
            jobs.append((name, sources(design, rtl), folder))

        with concurrent.futures.ThreadPoolExecutor(max_workers=6) as pool:
            futures = {(name, period): pool.submit(run, files, folder, arguments.test, period)
                       for name, files, folder in jobs for period in CORE_PERIODS_NS}
            results = {key: future.result() for key, future in futures.items()}
    except CheckError as error:
        print("CHECK case_mutants FAIL %s" % error)
        return 1

    failed = 0
    for name, _, expect in variants:
        for period in CORE_PERIODS_NS:
            verdict, errors, log = results[(name, period)]
            if expect is None:
                good = verdict.startswith("BENCH PASS")
                detail = verdict
            else:
                seen = [line for line in errors if expect.search(line)]
                good = verdict.startswith("BENCH FAIL") and bool(seen)
                detail = seen[0] if seen else "%s, expected error not seen" % verdict
            failed += not good
            print("%-5s %-18s %6.3f ns  %s" % ("ok" if good else "MISS", name, period, detail))
    print("CHECK case_mutants %s run %s on the RTL and %d mutants at %d core periods, %d missed" % (
        "FAIL" if failed else "PASS", arguments.test, len(variants) - 1, len(CORE_PERIODS_NS), failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
