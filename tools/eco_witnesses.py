#!/usr/bin/env python3
"""Points that differ and their witnesses, from eqcheck's report of a search.

The neutral form that scripts/eco_diff.py reads: registers by instance name,
ports by name. With --sweep, the count of differing points and the names that it gives come
from the sweep's report, which must leave no point undecided; without it,
they are those of the points listed.
"""

import argparse
import json
import re
import sys


def endpoint(name):
    instance, _, kind = name.rpartition(":")
    if kind == "data" and instance:
        return f"register {instance}"
    sys.exit(f"eco_witnesses: cannot read the point {name}")


# A register's leaf is the value at its output pin. The kit's flops have
# only QN, so the stored value is the complement. Macro outputs are named
# by cell, not instance, and are left to random values.
def pattern(values):
    found = {}
    for name, value in values.items():
        instance, _, kind = name.rpartition(":")
        if kind == "q" and instance:
            found[f"register:{instance}"] = 1 - int(value)
        elif ":" not in name:
            found[f"port:{name}"] = int(value)
    return found


# The sweep's count, and the names of the points that differ. The names
# come from the reason that gives the count, which lists every point; the
# diagnosis lists them only in some runs, and sometimes a few, so it is the
# fallback.
def read_sweep(path):
    sweep = json.load(open(path))
    match = re.search(r"(\d+) compare points seem to differ and (\d+) are not decided", sweep.get("why", ""))
    if not match or match.group(2) != "0":
        sys.exit(f"eco_witnesses: the sweep left points open: {sweep.get('why')}")
    count = int(match.group(1))
    named = set()
    for reason in sweep.get("reasons") or []:
        for item in reason.get("objects") or []:
            if item.startswith("differs "):
                named.add(endpoint(item[len("differs "):]))
    if len(named) != count:
        named = {endpoint(item["golden"]) for item in sweep.get("diagnosis", {}).get("failing") or []}
    return count, sorted(named)


# A recorded comparison stands only for the sweep that it was drawn from:
# the same count and the same names. Its witnesses are checked again by the
# difference script, which must see every listed point differ under them.
def take_recorded(args):
    if not args.sweep:
        sys.exit("eco_witnesses: --recorded needs the sweep's report")
    recorded = json.load(open(args.recorded))
    comparison = recorded.get("comparison")
    if not comparison or not comparison.get("changed") or len(comparison.get("patterns", [])) != len(comparison["changed"]):
        sys.exit(f"eco_witnesses: {args.recorded} holds no comparison with a witness for each point")
    count, swept = read_sweep(args.sweep)
    strays = sorted((set(comparison["changed"]) | set(comparison.get("swept", []))) - set(swept))
    if count != comparison.get("count") or len(swept) != count or strays:
        sys.exit(f"eco_witnesses: the sweep counts {count} points and names {len(swept)}, and {args.recorded} was "
                 f"recorded for {comparison.get('count')} with names the sweep lacks, such as {strays[:3]}; "
                 f"record it anew")
    json.dump(comparison, open(args.output, "w"), indent=1)
    print(f"eco_witnesses: {count} points differ, {len(comparison['changed'])} listed with a witness, "
          f"as recorded in {args.recorded}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sweep", help="report of the sweep that counts the differing points")
    parser.add_argument("--recorded", help="witnesses recorded from an earlier search of the same comparison, "
                        "taken in place of the search when the sweep agrees with them")
    parser.add_argument("search", help="report of the search that lists points with witnesses (- with --recorded)")
    parser.add_argument("output")
    args = parser.parse_args()

    if args.recorded:
        return take_recorded(args)
    search = json.load(open(args.search))
    if search.get("verdict") != "NOT-EQUIVALENT":
        sys.exit(f"eco_witnesses: the search gave {search.get('verdict')}")
    points = {}
    for item in search.get("comparison", {}).get("differences") or []:
        if item["golden"] != item["candidate"]:
            sys.exit(f"eco_witnesses: points {item['golden']} and {item['candidate']} are not one register")
        points.setdefault(endpoint(item["golden"]), pattern(item.get("witness", {})))
    if not points:
        sys.exit("eco_witnesses: the search listed no difference")

    count = len(points)
    if args.sweep:
        count, swept = read_sweep(args.sweep)
    else:
        swept = sorted(points)
    json.dump({"count": count, "changed": sorted(points), "patterns": [points[key] for key in sorted(points)],
               "swept": swept}, open(args.output, "w"), indent=1)
    print(f"eco_witnesses: {count} points differ, {len(points)} listed with a witness")
    return 0


if __name__ == "__main__":
    sys.exit(main())
