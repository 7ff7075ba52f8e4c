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
# The search runs on ECO_SEARCH_THREADS threads (EQUIVALENCE_THREADS if
# unset). How many points it lists is a race inside eqcheck on any number of
# threads: on release 1.6's 1.1 GHz comparison, 2 of 40 searches listed 469
# points and the rest 1, with the same inputs, and release 1.4's lists 42 or
# all 43. The patch follows the witnesses (507 or 515 gates removed there).
# Searches are therefore run ECO_SEARCH_PARALLEL at a time, in order, until
# one lists every point that the sweep counts, at most ECO_SEARCH_ATTEMPTS
# in all, and the last in order of the searches that listed the most
# stands; scripts/eco_diff.py must then find the rest by simulation.
# A release whose witnesses are recorded (ECO_WITNESS_RECORD) takes them
# in place of the search, once the sweep agrees with them, so that its
# patch does not hang on the race.
if [ -n "${ECO_WITNESS_RECORD:-}" ]; then
    python3 "$tools/eco_witnesses.py" --sweep "$3/points/report.json" --recorded "$ECO_WITNESS_RECORD" - "$4"
    exit 0
fi

search_threads=${ECO_SEARCH_THREADS:-${EQUIVALENCE_THREADS:-4}}
attempts=${ECO_SEARCH_ATTEMPTS:-100}
parallel=${ECO_SEARCH_PARALLEL:-4}
most=-1
listed=0
count=-1
first=1
while [ "$first" -le "$attempts" ] && [ "$listed" -ne "$count" ]; do
    last=$(( first + parallel - 1 ))
    if [ "$last" -gt "$attempts" ]; then
        last=$attempts
    fi
    for attempt in $(seq "$first" "$last"); do
        ( status=0
          EQUIVALENCE_THREADS=$search_threads EQUIVALENCE_MAX_DIFFERENCES=100000 \
              bash "$tools/equivalence_paired.sh" "$1" "$3/start.v" "$3/search_$attempt" > "$3/search_$attempt.log" 2>&1 \
              || status=$?
          echo $status > "$3/search_$attempt.status" ) &
    done
    wait

    for attempt in $(seq "$first" "$last"); do
        status=$(cat "$3/search_$attempt.status")
        if [ "$status" -ne 1 ]; then
            cat "$3/search_$attempt.log" >&2
            echo "eco_compare: eqcheck exit $status in search $attempt; a change needs exit 1 (not equivalent)" >&2
            exit 5
        fi

        # The count, the points listed and their witnesses, in the neutral
        # form that scripts/eco_diff.py reads.
        python3 "$tools/eco_witnesses.py" --sweep "$3/points/report.json" "$3/search_$attempt/report.json" "$3/attempt.json"
        counts=$(python3 -c 'import json, sys; found = json.load(open(sys.argv[1])); print(len(found["changed"]), found["count"])' "$3/attempt.json")
        read -r listed count <<< "$counts"
        echo "eco_compare: search $attempt listed $listed of the $count points that the sweep counts"
        if [ "$listed" -ge "$most" ]; then
            cp "$3/attempt.json" "$4"
            most=$listed
        fi
        if [ "$listed" -eq "$count" ]; then
            break
        fi
    done
    rm -rf "$3"/search_*/in
    first=$(( last + 1 ))
done
echo "eco_compare: the most listed by a search, $most points, stands"
