#!/bin/bash
set -euo pipefail

if [ $# -ne 4 ]; then
    echo "usage: $0 NEW_SYNTH_NETLIST START_NETLIST WORK_DIR DIFFERENCE_JSON" >&2
    exit 5
fi

# The start's routed netlist against the new synthesized netlist, registers
# paired. The first run is one sweep that decides every compare point and
# counts those that differ; it ends without a verdict (exit 2). A search then
# lists differences, each with a witness (exit 1). The search may list only
# some of them: scripts/eco_diff.py finds the rest by simulation from the
# witnesses and must reach the sweep's count.
tools=$(dirname "$0")
mkdir -p "$3"

# Registers that only the new netlist has get a partner in a copy of the
# start: a flop of the same cell on the clock net of a register that shares
# the new one's clock, with its data tied low and its output unused. Every
# register then pairs, the new registers' inputs count among the points that
# differ, and the points that read them are compared in full.
python3 - "$1" "$2" "$3/start.v" <<'PYTHON'
import re
import sys

new_path, start_path, output = sys.argv[1:]
flop = re.compile(r"^\s*((?:ASYNC_)?S?DF\w*_ASAP7_75t_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)


def flops(path):
    found = {}
    for cell, name, body in flop.findall(open(path).read()):
        pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^)]*?)\s*\)", body))
        found[name.lstrip("\\")] = (cell, pins)
    return found


new = flops(new_path)
start = flops(start_path)
if not new or not start:
    sys.exit("eco_compare: no flip-flop found in one of the netlists")
missing = sorted(set(start) - set(new))
if missing:
    sys.exit(f"eco_compare: registers of the start that the new netlist lacks, such as {missing[:3]}")
added = sorted(set(new) - set(start))
lines = []
for name in added:
    cell, pins = new[name]
    peers = [other for other, (_, other_pins) in new.items()
             if other in start and other_pins.get("CLK") == pins.get("CLK")]
    if not peers:
        sys.exit(f"eco_compare: no register of the start shares the clock of {name}")
    clock = start[min(peers)][1]["CLK"]
    lines.append(f"  {cell} \\{name}  (.CLK({clock}), .D(1'b0));")
    print(f"eco_compare: new register {name}, partner clocked by {clock} as {min(peers)}")
text = open(start_path).read()
position = text.rindex("endmodule")
open(output, "w").write(text[:position] + "\n".join(lines) + ("\n" if lines else "") + text[position:])
PYTHON

status=0
EQUIVALENCE_MAX_DIFFERENCES=100000 EQUIVALENCE_SEARCH=points \
    bash "$tools/equivalence_paired.sh" "$1" "$3/start.v" "$3/points" || status=$?
if [ $status -ne 2 ] && [ $status -ne 1 ]; then
    echo "eco_compare: eqcheck exit $status in the sweep" >&2
    exit 5
fi
status=0
EQUIVALENCE_MAX_DIFFERENCES=100000 bash "$tools/equivalence_paired.sh" "$1" "$3/start.v" "$3/search" || status=$?
if [ $status -ne 1 ]; then
    echo "eco_compare: eqcheck exit $status in the search; a change needs exit 1 (not equivalent)" >&2
    exit 5
fi

# The count, the points listed and their witnesses, in the neutral form that
# scripts/eco_diff.py reads: registers by instance name, ports by name.
python3 - "$3" "$4" <<'PYTHON'
import json
import re
import sys

folder, output = sys.argv[1], sys.argv[2]
sweep = json.load(open(f"{folder}/points/report.json"))
search = json.load(open(f"{folder}/search/report.json"))
count = re.search(r"(\d+) compare points seem to differ and (\d+) are not decided", sweep.get("why", ""))
if not count or count.group(2) != "0":
    sys.exit(f"eco_compare: the sweep left points open: {sweep.get('why')}")
if search.get("verdict") != "NOT-EQUIVALENT":
    sys.exit(f"eco_compare: the search gave {search.get('verdict')}")


def endpoint(name):
    instance, _, kind = name.rpartition(":")
    if kind == "data" and instance:
        return f"register {instance}"
    sys.exit(f"eco_compare: cannot read the point {name}")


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


points = {}
for item in search.get("comparison", {}).get("differences") or []:
    if item["golden"] != item["candidate"]:
        sys.exit(f"eco_compare: points {item['golden']} and {item['candidate']} are not one register")
    points.setdefault(endpoint(item["golden"]), pattern(item.get("witness", {})))
if not points:
    sys.exit("eco_compare: the search listed no difference")
json.dump({"count": int(count.group(1)), "changed": sorted(points),
           "patterns": [points[key] for key in sorted(points)]}, open(output, "w"), indent=1)
print(f"eco_compare: {count.group(1)} points differ, {len(points)} listed with a witness")
PYTHON
