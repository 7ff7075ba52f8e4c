#!/bin/sh
# Run the clock and reset sequence of the testbench under the monitor of
# tb/netlist_sequence_tb.sv, on the RTL or on a netlist, with the kit's cell
# models and zero delay. Usage:
# check_sequence.sh rtl|netlist WORK_DIR REPORT FILE...
set -eu

kind=$1
work=$2
report=$3
shift 3
simulator=${SIMULATOR:-poppy}
seed=${SIM_SEED:-1}
threads=${SIM_THREADS:-4}
limit=${SEQUENCE_TIMEOUT:-600}
test=${SEQUENCE_TEST:-sequence}
plusargs=${SEQUENCE_PLUSARGS:-}
models=${CELL_MODEL_DIR:-$FLOW_HOME/platforms/asap7/verilog/stdcell}

mkdir -p "$work" "$(dirname "$report")"
python3 scripts/cell_models.py "$models" "$work/asap7_cells.v"
{
    if [ "$kind" = netlist ]; then
        echo -nospecify
        echo +define+NETLIST
    fi
    echo tb/netlist_sequence_tb.sv
    echo tb/doubs_prp_tb.sv
    for file in "$@"; do
        echo "$file"
    done
    echo tb/models/fakeram_256x128.v
    echo tb/models/fakeram_256x64.v
    echo tb/models/fakeram7_64x256.v
    echo -v "$work/asap7_cells.v"
} > "$work/files.f"

# Flops without a reset start from random values, as in silicon, and the
# variables of the bench and the RTL from 0. From X the phase counter and
# the activity enable of the netlist would stay unknown.
log=$work/netlist_sequence.log
rm -f "$report"
start=$(date +%s)
status=0
timeout --kill-after=30 "$limit" \
    $simulator sim -f "$work/files.f" --top netlist_sequence_tb --seed "$seed" --threads "$threads" \
    -initreg "random:$seed" --x-initial 0 -G REPORT_FILE="\"$report\"" \
    +test="$test" +seed="$seed" $plusargs > "$log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))

# VERDICT
# Every cause of a failure is listed, so one run shows them all.
causes=""
case $status in
    0) ;;
    124|137) causes="$causes; time-out after $limit s" ;;
    *) causes="$causes; the simulator exited with $status" ;;
esac
if [ ! -s "$report" ]; then
    causes="$causes; no report written"
    echo "Clock and reset sequence: no report from the run" > "$report"
else
    grep -q '^Monitor verdict: PASS$' "$report" || causes="$causes; the monitor's verdict is not PASS"
    cycles=$(sed -n -E 's/^Run length: ([0-9]+) core cycles.*/\1/p' "$report")
    if [ -z "$cycles" ]; then
        causes="$causes; run length not reported"
    elif [ "$cycles" -gt 100000 ]; then
        causes="$causes; $cycles core cycles, over 100000"
    fi
fi
grep -q '^BENCH PASS$' "$log" || causes="$causes; no BENCH PASS from the testbench"
if grep -q '^ERROR' "$log"; then
    causes="$causes; $(grep -c '^ERROR' "$log") testbench errors"
fi

events=$(grep '^sequence: ' "$log" | sed 's/^sequence: /  /' || true)
{
    echo
    echo "Scenario events"
    echo "${events:-  none printed}"
    echo
    echo "Run time: $seconds s with $threads threads"
    if [ -z "$causes" ]; then
        echo "Verdict: PASS"
    else
        echo "Verdict: FAIL:${causes#;}"
    fi
} >> "$report"

grep -E '^(ERROR|monitor: (MISS|[0-9]))' "$log" | tail -20 || true
tail -1 "$report"
[ -z "$causes" ]
