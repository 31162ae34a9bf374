#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# dump_check.py  worst slack of a path dump against a timing report
# ----------------------------------------------------------------------------

import argparse
import re
import sys

UNITS = {"ns": 1000.0, "ps": 1.0}


def fail(message):
    sys.exit("dump_check: FAIL " + message)


# Slack in ps, endpoint, startpoint, group (which can hold a space), cells
def read_dump(path):
    rows = []
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split(" ")
        if len(fields) < 5:
            fail("%s:%d: %d fields, 5 or more expected" % (path, number, len(fields)))
        try:
            slack = float(fields[0])
        except ValueError:
            fail("%s:%d: slack %r unread" % (path, number, fields[0]))
        rows.append((slack, fields[1], fields[2]))
    if not rows:
        fail("%s holds no endpoint" % path)
    return rows


# Every path of a report_checks report: slack in ps, endpoint, startpoint
def read_report(path, path_delay, unit):
    text = open(path).read()
    blocks = re.split(r"^Startpoint: ", text, flags=re.M)[1:]
    if not blocks:
        fail("%s holds no path" % path)
    paths = []
    for number, block in enumerate(blocks, 1):
        start = block.split()[0]
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        kind = re.search(r"^Path Type: (\S+)", block, re.M)
        slack = re.search(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not (end and kind and slack):
            fail("%s: path %d (from %s) unread" % (path, number, start))
        if kind.group(1) != path_delay:
            fail("%s: path %d is of type %s, not %s" % (path, number, kind.group(1), path_delay))
        paths.append((float(slack.group(1)) * UNITS[unit], end.group(1), start))
    return paths


# A report names a register by its instance, the dump by its pin
def same(dump_name, report_name):
    return dump_name == report_name or dump_name.rsplit("/", 1)[0] == report_name


def main():
    parser = argparse.ArgumentParser(description="worst slack of a path dump against a timing report")
    parser.add_argument("dump", help="endpoint list of flow/path_dump.tcl")
    parser.add_argument("report", help="report_checks report, such as a sign-off run's setup.rpt")
    parser.add_argument("--path-delay", choices=("max", "min"), default="max")
    parser.add_argument("--unit", choices=sorted(UNITS), default="ns", help="time unit of the report")
    parser.add_argument("--tolerance", type=float, default=1.0, help="ps")
    args = parser.parse_args()

    rows = read_dump(args.dump)
    paths = read_report(args.report, args.path_delay, args.unit)
    dump_worst = min(rows)
    report_worst = min(paths)
    print("dump_check: dump   %8.1f ps  %s from %s" % dump_worst)
    print("dump_check: report %8.1f ps  %s from %s" % report_worst)

    failures = []
    gap = dump_worst[0] - report_worst[0]
    if abs(gap) > args.tolerance:
        failures.append("worst slacks differ by %+.1f ps" % gap)

    # The report's worst path must be in the dump with the same slack, since
    # two endpoints within a tenth of a ps can swap places.
    matches = [row for row in rows if same(row[1], report_worst[1]) and same(row[2], report_worst[2])]
    if not matches:
        failures.append("the report's worst path, %s from %s, is not in the dump" % report_worst[1:])
    else:
        match_gap = min(matches)[0] - report_worst[0]
        print("dump_check: the report's worst path is in the dump at %+.1f ps" % match_gap)
        if abs(match_gap) > args.tolerance:
            failures.append("the report's worst path differs by %+.1f ps" % match_gap)

    for failure in failures:
        print("dump_check: FAIL " + failure)
    if failures:
        sys.exit(1)
    print("dump_check: PASS within %.1f ps" % args.tolerance)


if __name__ == "__main__":
    main()
