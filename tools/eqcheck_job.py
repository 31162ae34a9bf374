#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eqcheck_job.py  reference, netlist copy and eqcheck job file
# ----------------------------------------------------------------------------

import argparse
import os
import re
import shutil
import subprocess
import sys

REMOVED_PORT = "scan_out"


def read_sources(path):
    includes, defines, files = [], [], []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            if line.startswith("+incdir+"):
                includes.append(line[len("+incdir+"):])
            elif line.startswith("+define+"):
                defines.append(line[len("+define+"):])
            else:
                files.append(line)
    return includes, defines, files


def kit_libs(kit, flavours, corner):
    text = open(kit).read()
    libs = []
    for flavour in flavours:
        found = re.search(r"dict set kit_cell_libs %s %s\s+\{([^}]*)\}" % (corner, flavour), text)
        libs += found.group(1).split()
    macros = re.search(r"set kit_macro_libs \{([^}]*)\}", text).group(1).split()
    return libs, macros


def flavours_of(settings):
    found = re.search(r"^set\s+cell_flavours\s+\{([^}]*)\}", open(settings).read(), re.M)
    return found.group(1).split()


def strip_port(text, port):
    # The scan outputs stand in the netlist but are tied low in the RTL, so
    # both sides lose them before the comparison.
    text = re.sub(r"^\s*assign\s+%s\b.*;\s*$\n" % port, "", text, flags=re.M)
    text = re.sub(r"^\s*output\s+(\[[^\]]*\]\s*)?%s\s*;\s*$\n" % port, "", text, flags=re.M)
    header_end = text.index(");")
    header = text[:header_end]
    header = re.sub(r",\s*%s\s*$" % port, "", header)
    header = re.sub(r"\b%s\s*,\s*" % port, "", header)
    return header + text[header_end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--sources", required=True)
    parser.add_argument("--kit", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--stages", default="build/synth/stages")
    parser.add_argument("--out", required=True)
    parser.add_argument("--wall", type=int, default=1200)
    parser.add_argument("--threads", type=int, default=8)
    args = parser.parse_args()

    # eqcheck refuses linked paths and inputs in its own folder, so it runs in
    # the resolved folder with every input one folder below.
    work = os.path.realpath(args.out)
    inputs = os.path.join(work, "in")
    if os.path.isdir(work):
        shutil.rmtree(work)
    os.makedirs(inputs)

    includes, defines, files = read_sources(args.sources)
    cell_libs, macro_libs = kit_libs(args.kit, flavours_of(args.settings), "SS")
    macros = [os.path.splitext(os.path.basename(lib))[0] for lib in macro_libs]

    reference = os.path.join(inputs, "ref.v")
    command = ["gatesyn", "ref", "--top", args.top, "-o", reference, "--remove-port", REMOVED_PORT,
               "--findings", os.path.join(inputs, "ref.findings")]
    for lib in cell_libs + macro_libs:
        command += ["--lib", lib]
    for macro in macros:
        command += ["--blackbox", macro]
    for include in includes:
        command += ["-I", include]
    for define in defines:
        command += ["-D", define]
    command += [os.path.abspath(path) for path in files]
    print(" ".join(command))
    subprocess.run(command, check=True)

    netlist = os.path.join(inputs, "net.v")
    with open(args.netlist) as handle:
        text = strip_port(handle.read(), REMOVED_PORT)
    with open(netlist, "w") as handle:
        handle.write(text)

    stages = os.path.join(inputs, "stages")
    shutil.copytree(os.path.realpath(args.stages), stages)

    boxes = reference + ".boxes"
    libs = ", ".join("'%s'" % lib for lib in cell_libs + macro_libs)
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']" if os.path.exists(boxes) else "  - ['in/ref.v']",
        "  - ['in/net.v', 'in/ref.v.boxes']" if os.path.exists(boxes) else "  - ['in/net.v']",
        "verilog_design1_top: '%s'" % args.top,
        "verilog_design2_top: '%s'" % args.top,
        "liberty_files: [%s]" % libs,
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: ['clk', 'pclk']",
        "control_rule: off",
        "constants: {scan_en: 0}",
        "hints: ['in/stages']",
        "budget_wall_s: %d" % args.wall,
        "threads: %d" % args.threads,
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")
    print("eqcheck_job: job in %s" % os.path.join(work, "job.yaml"))


if __name__ == "__main__":
    sys.exit(main())
