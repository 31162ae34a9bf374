#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# design_json.py  design description of a patched copy of the sources
# ----------------------------------------------------------------------------
#
# The patched copy keeps the repository's layout under its own folder. Paths
# in the description are relative to the project's root, so every file that
# the copy holds is named by its place in the copy, and the rest by its place
# in the repository. A copy may hold the bench, model and cases as well.

import argparse
import json
import os
import sys


def moved(path, copy):
    candidate = os.path.join(copy, path)
    return candidate if os.path.exists(candidate) else path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--copy", required=True, help="folder of the patched copy, from the project's root")
    parser.add_argument("--out", required=True)
    parser.add_argument("--local", help="also write the description with the copy's paths taken from the copy's parent folder")
    args = parser.parse_args()

    source = os.path.join(args.copy, "design.json")
    design = json.load(open(source))
    design["files"] = [moved(name, args.copy) for name in design["files"]]
    design["inc"] = [moved(name, args.copy) for name in design.get("inc") or []]
    flow = design.get("flow") or {}
    if "sdc" in flow:
        flow["sdc"] = [moved(name, args.copy) for name in flow["sdc"]]
    bench = design.get("bench") or {}
    for key in ("files", "inc", "data"):
        if key in bench:
            bench[key] = [moved(name, args.copy) for name in bench[key]]
    if "model" in design:
        design["model"] = moved(design["model"], args.copy)
    missing = [name for name in design["files"] + flow.get("sdc", []) + bench.get("files", [])
               if not os.path.isfile(name)]
    if missing:
        print("design_json: no file %s" % ", ".join(missing), file=sys.stderr)
        return 1
    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    if args.local:
        parent = os.path.dirname(os.path.normpath(args.copy))
        local = dict(design)
        local["files"] = [os.path.relpath(name, parent) if name.startswith(args.copy) else name
                          for name in design["files"]]
        local["inc"] = [os.path.relpath(name, parent) if name.startswith(args.copy) else name
                        for name in design["inc"]]
        with open(args.local, "w") as handle:
            json.dump(local, handle, indent=2)
            handle.write("\n")
    print("design_json: wrote %s, %d files, %d from the copy" % (
        args.out, len(design["files"]), sum(name.startswith(args.copy) for name in design["files"])))
    return 0


if __name__ == "__main__":
    sys.exit(main())
