#!/bin/bash
set -euo pipefail

if [ $# -ne 4 ]; then
    echo "usage: $0 NEW_SYNTH_NETLIST PATCHED_NETLIST WORK_DIR WITNESS_JSON" >&2
    exit 5
fi

# The start with the ECO's edits made, against the new synthesized netlist,
# registers paired. Exit 0 when they are equivalent. When they differ, the
# points found and their witnesses go to WITNESS_JSON and the exit is 1, so
# that the difference can be drawn again with those patterns. Any other
# outcome is exit 5.
tools=$(dirname "$0")
rm -f "$4"
status=0
# The witnesses of a difference on as many threads as the comparison's search
EQUIVALENCE_THREADS=${ECO_SEARCH_THREADS:-${EQUIVALENCE_THREADS:-4}} EQUIVALENCE_MAX_DIFFERENCES=100000 \
    bash "$tools/equivalence_paired.sh" "$1" "$2" "$3" || status=$?
case $status in
    0)
        echo "eco_verify: the patched start is equivalent to the new netlist"
        exit 0
        ;;
    1)
        python3 "$tools/eco_witnesses.py" "$3/report.json" "$4" || exit 5
        exit 1
        ;;
    *)
        echo "eco_verify: eqcheck exit $status" >&2
        exit 5
        ;;
esac
