#!/bin/sh
# Dump the activity of a netlist over one window of the workload run, with
# the kit's cell models and zero delay. The window runs between two counts of
# samples sent by the bench, at the given core period (default 1.0 ns).
# Usage:
# power_activity.sh busy|idle NETLIST FROM_SAMPLE TO_SAMPLE VCD [PERIOD_NS]
set -eu
# The released bench and SRAM models (a patched copy for a later release).
bench_dir=${SIM_BENCH_DIR:-tb}

kind=$1
netlist=$2
from=$3
to=$4
vcd=$5
period=${6:-1.0}
simulator=${SIMULATOR:-poppy}
seed=${SIM_SEED:-1}
threads=${SIM_THREADS:-4}
models=${CELL_MODEL_DIR:-$FLOW_HOME/platforms/asap7/verilog/stdcell}
work=$(dirname "$vcd")/$kind

fail() {
    rm -f "$vcd.part"
    echo "FAIL $kind window: $1"
    exit 1
}

if ! [ "$to" -gt "$from" ] 2>/dev/null; then
    fail "sample counts $from to $to do not give a window"
fi

mkdir -p "$work"
python3 scripts/cell_models.py "$models" "$work/asap7_cells.v"
cat > "$work/files.f" <<FILES
-nospecify
+define+NETLIST
tb/power_activity_tb.sv
$bench_dir/doubs_prp_tb.sv
$netlist
$bench_dir/models/fakeram_256x128.v
$bench_dir/models/fakeram_256x64.v
$bench_dir/models/fakeram7_64x256.v
-v $work/asap7_cells.v
FILES

# The flops without a reset start from random values, as in silicon. From X,
# the cell models carry it into the activity enable, which then stays
# unknown for the rest of the run.
log=$work/activity.log
rm -f "$vcd" "$vcd.part"
$simulator sim -f "$work/files.f" --top power_activity_tb --seed "$seed" --threads "$threads" \
    -initreg "random:$seed" --x-initial 0 -G FROM_SAMPLE="$from" -G TO_SAMPLE="$to" -G VCD_FILE="\"$vcd.part\"" \
    +test=workload +period_ns="$period" > "$log" 2>&1 || { grep -E '^(activity:|ERROR)' "$log" | tail -20; fail "the simulator stopped"; }
if grep -q '^ERROR' "$log" || ! grep -q '^activity: DONE' "$log"; then
    grep -E '^(activity:|ERROR)' "$log" | tail -20
    fail "the workload run did not reach the end of the window"
fi

# The busy window must have every idle-gated branch running, the idle window
# none of them.
edges=$(grep '^activity: edges' "$log")
set -- $(echo "$edges" | sed -E 's/^activity: edges core free ([0-9]+) idle ([0-9]+), div2 free ([0-9]+) idle ([0-9]+), div4 free ([0-9]+) idle ([0-9]+)$/\1 \2 \3 \4 \5 \6/')
if [ $# -ne 6 ]; then
    fail "edge counts not understood: $edges"
fi
case $kind in
    busy) ok=$([ "$2" -eq "$1" ] && [ "$4" -eq "$3" ] && [ "$6" -eq "$5" ] && [ "$1" -gt 0 ] && echo 1 || echo 0) ;;
    idle) ok=$([ "$2" -eq 0 ] && [ "$4" -eq 0 ] && [ "$6" -eq 0 ] && [ "$1" -gt 0 ] && echo 1 || echo 0) ;;
    *) fail "no such window" ;;
esac
window=$(grep '^activity: window samples' "$log" | sed 's/^activity: window //')
echo "$kind window $window, core period $period ns: $edges" | sed 's/activity: //'
if [ "$ok" -ne 1 ]; then
    fail "the idle-gated branches are not all $([ "$kind" = busy ] && echo running || echo stopped)"
fi
mv "$vcd.part" "$vcd"
