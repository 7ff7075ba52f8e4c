#!/bin/sh
# Run the reset and report probe bench once for every setting of the sweep
# file, side by side, on one RTL source folder or one netlist at one core
# period, then write the report. Usage:
# probe_reset_report.sh rtl|netlist SOURCE PERIOD_NS WORK_DIR REPORT
# SOURCE is an RTL folder or a netlist file. A netlist takes its memory
# models from PROBE_MODELS. PROBE_BENCH, PROBE_TOP and PROBE_SCRIPT give
# another bench of the same sweep columns and its report writer.
set -eu

simulator=${SIMULATOR:-poppy}
limit=${PROBE_TIMEOUT:-1800}
bench=${PROBE_BENCH:-tb/reset_report_probe_tb.sv}
top=${PROBE_TOP:-reset_report_probe_tb}

# ONE SETTING
# Called again by the script itself for each line of the run list. The exit
# status of the run is kept beside its log for the report.
if [ "$1" = --one ]; then
    work=$2
    period=$3
    name=$4
    shift 4
    status=0
    timeout --kill-after=30 "$limit" \
        $simulator sim -f "$work/files.f" --top "$top" --threads 1 $(cat "$work/options") \
        +period_ns="$period" "$@" > "$work/$name.log" 2>&1 || status=$?
    echo "$status" > "$work/$name.status"
    echo "probe: $name exit $status, $(grep -h '^probe: summary' "$work/$name.log" || echo 'no summary')"
    exit 0
fi

kind=$1
source=$2
period=$3
work=$4
report=$5
sweep=${PROBE_SWEEP:-tests/probe/reset_report_sweep.txt}
jobs=${PROBE_JOBS:-4}
models=${CELL_MODEL_DIR:-$FLOW_HOME/platforms/asap7/verilog/stdcell}

case $kind in
    rtl)
        ls "$source"/*.v > /dev/null
        memories=${PROBE_MODELS:-$(dirname "$source")/tb/models}
        [ -d "$memories" ] || memories=tb/models
        ;;
    netlist)
        [ -f "$source" ] || { echo "probe: netlist $source is missing"; exit 1; }
        memories=${PROBE_MODELS:?a netlist run needs PROBE_MODELS}
        ;;
    *)
        echo "probe: kind $kind is neither rtl nor netlist"
        exit 1
        ;;
esac
for file in "$sweep" "$bench" "$memories/fakeram_256x128.v" "$memories/fakeram_256x64.v" "$memories/fakeram7_64x256.v"; do
    [ -f "$file" ] || { echo "probe: $file is missing"; exit 1; }
done

mkdir -p "$work" "$(dirname "$report")"
rm -f "$work"/*.log "$work"/*.status "$report"
python3 scripts/cell_models.py "$models" "$work/asap7_cells.v"

# A netlist runs with zero delay, and its flops without a reset start from
# random values, as in the gate-level checks.
{
    if [ "$kind" = netlist ]; then
        echo -nospecify
        echo +define+NETLIST
    fi
    echo "$bench"
    if [ "$kind" = netlist ]; then
        echo "$source"
    else
        ls "$source"/*.v
    fi
    echo "$memories/fakeram_256x128.v"
    echo "$memories/fakeram_256x64.v"
    echo "$memories/fakeram7_64x256.v"
    echo -v "$work/asap7_cells.v"
} > "$work/files.f"
if [ "$kind" = netlist ]; then
    echo "-initreg random:1 --x-initial 0" > "$work/options"
else
    : > "$work/options"
fi

# RUNS
begin=$(date +%s)
# A sweep may add a last column of further plusargs, "-" for none.
tail -n +2 "$sweep" | grep -v '^ *$' | while read -r name mask delay step symbols period loop domains first stops last \
        stride fine stall percent cycle low seed options; do
    [ "$options" = - ] && options=
    echo "$name +setting=$name +sat_mask=$mask +delay_first=$delay +delay_step=$step +symbols=$symbols" \
        "+occasion_period=$period +loop=$loop +domains=$domains +stop_first=$first +stop_step=$stops +stop_last=$last" \
        "+stride=$stride +fine=$fine +stall=$stall +stall_percent=$percent +stall_period=$cycle +stall_low=$low +seed=$seed" \
        "$options ${PROBE_PLUSARGS:-}"
done | sed 's/ *$//' > "$work/runs.txt"
[ -s "$work/runs.txt" ] || { echo "probe: no setting in $sweep"; exit 1; }
xargs -P "$jobs" -L 1 sh "$0" --one "$work" "$period" < "$work/runs.txt"
seconds=$(( $(date +%s) - begin ))

python3 "${PROBE_SCRIPT:-scripts/reset_report_probe.py}" --sweep "$sweep" --work "$work" --sources "$source" --period "$period" \
    --seconds "$seconds" --jobs "$jobs" --output "$report"
