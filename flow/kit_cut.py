#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# kit_cut.py  run-time ASAP7 kit with the stack cut to M7
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

REMOVED = ("M8", "M9", "V7", "V8", "V9", "Pad")


# ----------------------------------------------------------------------------
# Technology LEF
# ----------------------------------------------------------------------------

def cut_lef(text):
    # Whole LAYER, VIA and VIARULE blocks go: a via definition that names a
    # removed layer cannot stand on its own once that layer is gone.
    lines = text.splitlines(keepends=True)
    out = []
    index = 0
    removed_blocks = []
    while index < len(lines):
        line = lines[index]
        head = re.match(r"^\s*(LAYER|VIA|VIARULE)\s+(\S+)", line)
        if head and not line.strip().endswith(";"):
            kind, name = head.groups()
            end = index + 1
            while end < len(lines) and not re.match(r"^\s*END\s+%s\s*$" % re.escape(name), lines[end]):
                end += 1
            block = lines[index:end + 1]
            layers = set()
            for entry in block:
                found = re.match(r"^\s*LAYER\s+(\S+)\s*;", entry)
                if found:
                    layers.add(found.group(1))
            if (kind == "LAYER" and name in REMOVED) or (kind != "LAYER" and layers & set(REMOVED)):
                removed_blocks.append("%s %s" % (kind, name))
                index = end + 1
                continue
            out.extend(block)
            index = end + 1
            continue
        out.append(line)
        index += 1
    return "".join(out), removed_blocks


# ----------------------------------------------------------------------------
# RC settings and tracks
# ----------------------------------------------------------------------------

def cut_tcl(text):
    kept = []
    dropped = []
    for line in text.splitlines(keepends=True):
        words = line.split()
        names = [words[i + 1] for i, word in enumerate(words[:-1]) if word in ("-layer", "-via")]
        if (names and names[0] in REMOVED) or (words[:1] == ["make_tracks"] and words[1] in REMOVED):
            dropped.append(line.strip())
            continue
        kept.append(line)
    return "".join(kept), dropped


# ----------------------------------------------------------------------------
# KLayout technology
# ----------------------------------------------------------------------------

def cut_lyt(text):
    dropped = []

    def map_entry(match):
        entries = match.group(1).split(";")
        kept = []
        for entry in entries:
            name = entry.strip("'").split(":")[0].strip().split(".")[0]
            if name in REMOVED:
                dropped.append(entry)
            else:
                kept.append(entry)
        return "layer_map(%s)" % ";".join(kept)

    text = re.sub(r"layer_map\(([^)]*)\)", map_entry, text)
    kept = []
    for line in text.splitlines(keepends=True):
        connection = re.match(r"^\s*<connection>([^<]*)</connection>", line)
        symbol = re.match(r"^\s*<symbols>(\w+)=", line)
        if connection and set(connection.group(1).split(",")) & set(REMOVED):
            dropped.append(line.strip())
            continue
        if symbol and symbol.group(1) in REMOVED:
            dropped.append(line.strip())
            continue
        kept.append(line)
    return "".join(kept), dropped


# ----------------------------------------------------------------------------
# Run-time paths
# ----------------------------------------------------------------------------

MACROS = ("fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64", "fakeregfile_32x46")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")


def tcl_list(items):
    return "{\n    " + "\n    ".join(items) + "\n}"


def kit_paths(platform, out):
    lib_dir = os.path.join(platform, "lib", "NLDM")
    lines = ["set kit_dir      %s" % os.path.abspath(out),
             "set kit_tech_lef $kit_dir/tech.lef",
             "set kit_tracks   $kit_dir/make_tracks.tcl",
             "set kit_rc       $kit_dir/setRC.tcl",
             "set kit_lyt      $kit_dir/asap7.lyt",
             "set kit_rc_rules %s" % os.path.join(platform, "rcx_patterns.rules"),
             ""]
    for flavour, name in FLAVOURS.items():
        lef = os.path.join(platform, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % flavour)
        gds = os.path.join(platform, "gds", "asap7sc7p5t_28_%s_220121a.gds" % flavour)
        lines.append("dict set kit_cell_lef %-2s %s" % (flavour, lef))
        lines.append("dict set kit_cell_gds %-2s %s" % (flavour, gds))
        for corner in ("SS", "TT", "FF"):
            libs = []
            for group in GROUPS:
                pattern = re.compile(r"asap7sc7p5t_%s_%s_%s_nldm_\d+\.lib(\.gz)?$" % (group, name, corner))
                found = sorted(entry for entry in os.listdir(lib_dir) if pattern.match(entry))
                if not found:
                    sys.exit("kit_cut: no %s %s %s library" % (group, name, corner))
                libs.append(os.path.join(lib_dir, found[0]))
            lines.append("dict set kit_cell_libs %s %-2s %s" % (corner, flavour, tcl_list(libs)))
        lines.append("")
    lefs = [os.path.join(platform, "lef", macro + ".lef") for macro in MACROS]
    libs = [os.path.join(lib_dir, macro + ".lib") for macro in MACROS]
    for path in lefs + libs:
        if not os.path.exists(path):
            sys.exit("kit_cut: missing %s" % path)
    lines.append("set kit_macro_lefs %s" % tcl_list(lefs))
    lines.append("set kit_macro_libs %s" % tcl_list(libs))
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    platform = args.platform
    os.makedirs(args.out, exist_ok=True)
    report = []

    with open(os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")) as handle:
        lef, blocks = cut_lef(handle.read())
    write(os.path.join(args.out, "tech.lef"), lef)
    report += ["tech.lef: " + block for block in blocks]

    with open(os.path.join(platform, "setRC.tcl")) as handle:
        rc, lines = cut_tcl(handle.read())
    write(os.path.join(args.out, "setRC.tcl"), rc)
    report += ["setRC.tcl: " + line for line in lines]

    with open(os.path.join(platform, "openRoad", "make_tracks.tcl")) as handle:
        tracks, lines = cut_tcl(handle.read())
    write(os.path.join(args.out, "make_tracks.tcl"), tracks)
    report += ["make_tracks.tcl: " + line for line in lines]

    with open(os.path.join(platform, "KLayout", "asap7.lyt")) as handle:
        lyt, entries = cut_lyt(handle.read())
    write(os.path.join(args.out, "asap7.lyt"), lyt)
    report += ["asap7.lyt: " + entry for entry in entries]
    with open(os.path.join(platform, "KLayout", "asap7.lyp")) as handle:
        write(os.path.join(args.out, "asap7.lyp"), handle.read())

    for name in REMOVED:
        pattern = re.compile(r"\b%s\b" % name)
        for kept in ("tech.lef", "setRC.tcl", "make_tracks.tcl"):
            with open(os.path.join(args.out, kept)) as handle:
                for number, line in enumerate(handle, 1):
                    if pattern.search(line) and not line.lstrip().startswith("#"):
                        sys.exit("kit_cut: %s still names %s at line %d" % (kept, name, number))

    write(os.path.join(args.out, "kit.tcl"), kit_paths(platform, args.out))
    write(os.path.join(args.out, "removed.txt"), "\n".join(report) + "\n")
    print("kit_cut: %d items removed, listed in %s" % (len(report), os.path.join(args.out, "removed.txt")))


if __name__ == "__main__":
    main()
