#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# slvt_share.py  share of SLVT cells among the standard cells
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter

LIMIT_PERCENT = 32.0
CELL_PATTERN = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
PHYSICAL_PATTERN = re.compile(r"^(TAPCELL|FILLER|DECAP)")
DECLARATIONS = ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign")
INSTANCE = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.S)


class CheckError(Exception):
    pass


def read_modules(path):
    """Instance masters of each module, counted."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)", " ", text, flags=re.S)
    modules = {}
    module = None

    # Escaped names end at white space and may hold a semicolon, so the text
    # is cut into statements only outside them.
    statements = re.findall(r"(?:\\\S+\s|[^;\\])+;?", text)
    for statement in statements:
        statement = statement.strip()
        while statement.startswith("endmodule"):
            module = None
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        word = re.match(r"\S+", statement).group(0).rstrip(";")
        if word == "module":
            name = re.match(r"module\s+(\\\S+|\w+)", statement)
            if not name:
                raise CheckError("%s: unread module header '%s'" % (path, statement[:60]))
            module = modules.setdefault(name.group(1).lstrip("\\"), Counter())
            continue
        if module is None:
            raise CheckError("%s: text outside a module '%s'" % (path, statement[:60]))
        if word in DECLARATIONS:
            continue
        found = INSTANCE.match(statement)
        if not found or not statement.endswith(";"):
            raise CheckError("%s: unread statement '%s'" % (path, statement[:60]))
        module[found.group(1).lstrip("\\")] += 1
    if module is not None:
        raise CheckError("%s: module without endmodule" % path)
    return modules


def flat_counts(modules, top):
    counts = Counter()
    stack = [(top, 1, (top,))]
    while stack:
        name, weight, path = stack.pop()
        for master, number in modules[name].items():
            if master in modules:
                if master in path:
                    raise CheckError("module %s instantiates itself" % master)
                stack.append((master, weight * number, path + (master,)))
            else:
                counts[master] += weight * number
    return counts


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells in a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="vouzela_fw")
    parser.add_argument("--limit", type=float, default=LIMIT_PERCENT, help="highest SLVT share, percent")
    args = parser.parse_args()

    try:
        modules = read_modules(args.netlist)
        if args.top not in modules:
            raise CheckError("%s: no module %s" % (args.netlist, args.top))
        counts = flat_counts(modules, args.top)
    except (CheckError, OSError, UnicodeDecodeError) as error:
        print("CHECK slvt_share FAIL %s" % " ".join(str(error).split()))
        return 1

    flavours = Counter()
    physical = 0
    macros = Counter()
    for master, number in counts.items():
        found = CELL_PATTERN.match(master)
        if not found:
            macros[master] += number
        elif PHYSICAL_PATTERN.match(master):
            physical += number
        else:
            flavours[found.group(1)] += number
    cells = sum(flavours.values())
    if not cells:
        print("CHECK slvt_share FAIL no standard cell in %s" % args.netlist)
        return 1

    # Fill, decap and tap cells carry no logic and are left out of the share
    print("%-10s %8s %8s" % ("flavour", "cells", "share"))
    for flavour in ("R", "L", "SL"):
        print("%-10s %8d %7.1f%%" % (flavour, flavours[flavour], 100.0 * flavours[flavour] / cells))
    print("%-10s %8d" % ("physical", physical))
    for master, number in sorted(macros.items()):
        print("%-10s %8d  %s" % ("other", number, master))

    share = 100.0 * flavours["SL"] / cells
    verdict = "PASS" if share <= args.limit else "FAIL"
    print("CHECK slvt_share %s %.1f%% SLVT of %d standard cells (limit %g%%)" % (verdict, share, cells, args.limit))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print("CHECK slvt_share FAIL %s: %s" % (type(error).__name__, " ".join(str(error).split())))
        sys.exit(1)
