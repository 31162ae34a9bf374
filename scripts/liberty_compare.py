#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# liberty_compare.py  timing tables of two Liberty views of one block
# ----------------------------------------------------------------------------

import argparse
import re
import sys

TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")
PIN = re.compile(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)')
RELATED = re.compile(r'\s*related_pin\s*:\s*"([^"]+)"')
TYPE = re.compile(r'\s*timing_type\s*:\s*(\w+)')
TABLE = re.compile(r'\s*(\w+)\s*\(\s*[\w.]*\s*\)\s*\{')
NUMBER = re.compile(r'-?\d+(?:\.\d*)?(?:[eE]-?\d+)?')


def read_tables(path):
    """Every timing table's values, by pin, related pin, timing type and table."""
    tables = {}
    pin = related = kind = table = None
    lines = open(path).read().split("\n")
    index = 0
    while index < len(lines):
        line = lines[index]
        index += 1
        for pattern in (PIN, RELATED, TYPE):
            found = pattern.match(line)
            if found:
                if pattern is PIN:
                    pin, related, kind = found.group(1), None, None
                elif pattern is RELATED:
                    related = found.group(1)
                else:
                    kind = found.group(1)
        found = TABLE.match(line)
        if found and found.group(1) in TABLES:
            table = found.group(1)
        if table and re.match(r"\s*values\s*\(", line):
            text = line
            while ";" not in text:
                text += lines[index]
                index += 1
            # A pin may hold two arcs of one kind, with and without a condition
            key = (pin, related, kind, table)
            while key in tables:
                key = key[:3] + (key[3] + "'",)
            tables[key] = [float(word) for word in NUMBER.findall(text.split("(", 1)[1])]
            table = None
    if not tables:
        raise ValueError("%s: no timing table" % path)
    return tables


def main():
    parser = argparse.ArgumentParser(description="Compare the timing tables of two Liberty views.")
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()

    first, second = read_tables(args.first), read_tables(args.second)
    for key in sorted(set(first) - set(second)):
        print("only in the first:  %s" % " ".join(map(str, key)))
    for key in sorted(set(second) - set(first)):
        print("only in the second: %s" % " ".join(map(str, key)))
    differences = []
    for key in sorted(set(first) & set(second)):
        if len(first[key]) != len(second[key]):
            print("other size:         %s" % " ".join(map(str, key)))
            continue
        largest = max(abs(a - b) for a, b in zip(first[key], second[key]))
        if largest:
            differences.append((largest, key, first[key][0], second[key][0]))
    print("%d tables in the first, %d in the second, %d of the common ones differ"
          % (len(first), len(second), len(differences)))
    for largest, key, old, new in sorted(differences, reverse=True)[:8]:
        print("%8.2f  %-40s first entry %.2f -> %.2f" % (largest, " ".join(map(str, key)), old, new))
    return 0


if __name__ == "__main__":
    sys.exit(main())
