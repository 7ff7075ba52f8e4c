#!/usr/bin/env python3
import argparse
import collections
import pathlib
import re
import sys

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
THRESHOLD = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("--limit-pct", type=float, default=32.0)
    parser.add_argument("--macros", default="fakeram")
    args = parser.parse_args()
    if not args.netlist.is_file():
        sys.exit(f"FAIL SLVT share: {args.netlist} is missing")

    # CELLS BY THRESHOLD
    counts = collections.Counter()
    unknown = collections.Counter()
    modules = 0
    for line in args.netlist.read_text().splitlines():
        if line.lstrip().startswith("module "):
            modules += 1
        match = INSTANCE.match(line)
        if not match or match.group(1) in KEYWORDS:
            continue
        cell = match.group(1)
        threshold = THRESHOLD.search(cell)
        if threshold:
            counts[threshold.group(1)] += 1
        elif cell.startswith(args.macros):
            counts["macro"] += 1
        else:
            unknown[cell] += 1
    if modules != 1:
        sys.exit(f"FAIL SLVT share: {args.netlist} holds {modules} modules, expected one flat module")
    if unknown:
        sys.exit(f"FAIL SLVT share: cells of no known threshold {dict(unknown.most_common(5))}")
    cells = counts["R"] + counts["L"] + counts["SL"]
    if cells == 0:
        sys.exit(f"FAIL SLVT share: no standard cell found in {args.netlist}")

    # VERDICT
    share = 100.0 * counts["SL"] / cells
    line = (f"{counts['SL']} SLVT of {cells} standard cells, {share:.1f} % (at most {args.limit_pct:.0f} %); "
            f"RVT {counts['R']}, LVT {counts['L']}, macros {counts['macro']}")
    if share > args.limit_pct:
        sys.exit(f"FAIL SLVT share: {line}")
    print(f"PASS SLVT share: {line}")


if __name__ == "__main__":
    main()
