#!/bin/bash
set -euo pipefail

if [ $# -ne 4 ]; then
    echo "usage: $0 NEW_SYNTH_NETLIST START_NETLIST WORK_DIR DIFFERENCE_JSON" >&2
    exit 5
fi

# The start's routed netlist against the new synthesized netlist, registers
# paired, twice. The first run is one sweep that decides every compare point
# and counts those that differ; it ends without a verdict (exit 2). The
# second searches each difference and lists it with a witness (exit 1).
# A difference is what the ECO is for, so any other exit stops here.
tools=$(dirname "$0")
status=0
EQUIVALENCE_MAX_DIFFERENCES=100000 EQUIVALENCE_SEARCH=points \
    bash "$tools/equivalence_paired.sh" "$1" "$2" "$3/points" || status=$?
if [ $status -ne 2 ] && [ $status -ne 1 ]; then
    echo "eco_compare: eqcheck exit $status in the sweep" >&2
    exit 5
fi
status=0
EQUIVALENCE_MAX_DIFFERENCES=100000 bash "$tools/equivalence_paired.sh" "$1" "$2" "$3/witness" || status=$?
if [ $status -ne 1 ]; then
    echo "eco_compare: eqcheck exit $status in the search; a change needs exit 1 (not equivalent)" >&2
    exit 5
fi

# The points that differ and their witnesses, in the neutral form that
# scripts/eco_diff.py reads: registers by instance name, ports by name.
python3 - "$3/points/report.json" "$3/witness/report.json" "$4" <<'PYTHON'
import json
import re
import sys

sweep = json.load(open(sys.argv[1]))
search = json.load(open(sys.argv[2]))
count = re.search(r"(\d+) compare points seem to differ and (\d+) are not decided", sweep.get("why", ""))
if not count or count.group(2) != "0":
    sys.exit(f"eco_compare: the sweep left points open: {sweep.get('why')}")
differences = search.get("comparison", {}).get("differences") or []
if search.get("verdict") != "NOT-EQUIVALENT" or len(differences) != int(count.group(1)):
    sys.exit(f"eco_compare: {len(differences)} differences listed, {count.group(1)} counted by the sweep")


def endpoint(name):
    instance, _, kind = name.rpartition(":")
    if kind == "data" and instance:
        return f"register {instance}"
    sys.exit(f"eco_compare: cannot read the point {name}")


# A register's leaf is the value at its output pin. The kit's flops have
# only QN, so the stored value is the complement. Macro outputs are named
# by cell, not instance, and are left to random values.
def leaf(name, value):
    instance, _, kind = name.rpartition(":")
    if kind == "q" and instance:
        return f"register:{instance}", 1 - int(value)
    if ":" not in name:
        return f"port:{name}", int(value)
    return None


changed = []
patterns = []
for item in differences:
    if item["golden"] != item["candidate"]:
        sys.exit(f"eco_compare: points {item['golden']} and {item['candidate']} are not one register")
    changed.append(endpoint(item["golden"]))
    pattern = {}
    for name, value in item.get("witness", {}).items():
        entry = leaf(name, value)
        if entry:
            pattern[entry[0]] = entry[1]
    patterns.append(pattern)
if len(set(changed)) != len(changed):
    sys.exit("eco_compare: a point is listed twice")
json.dump({"changed": sorted(changed), "patterns": patterns}, open(sys.argv[3], "w"), indent=1)
print(f"eco_compare: {len(changed)} points differ")
PYTHON
