#!/bin/sh
# Run the held-gap bench for every line of the sweep file whose period is the
# one given or "any", side by side, on one RTL source folder or one netlist.
# Usage: probe_reset_held.sh rtl|netlist SOURCE PERIOD_NS WORK_DIR [PLUSARGS...]
# A netlist takes its memory models from PROBE_MODELS.
set -eu

simulator=${SIMULATOR:-poppy}
limit=${PROBE_TIMEOUT:-3600}

# ONE SETTING
if [ "$1" = --one ]; then
    work=$2
    period=$3
    name=$4
    shift 4
    status=0
    timeout --kill-after=30 "$limit" \
        $simulator sim -f "$work/files.f" --top reset_held_tb --threads 1 $(cat "$work/options") \
        +period_ns="$period" +setting="$name" "$@" > "$work/$name.log" 2>&1 || status=$?
    echo "$status" > "$work/$name.status"
    exit 0
fi

kind=$1
source=$2
period=$3
work=$4
shift 4
sweep=${HELD_SWEEP:-tests/probe/reset_held_sweep.txt}
jobs=${PROBE_JOBS:-4}
models=${CELL_MODEL_DIR:-$FLOW_HOME/platforms/asap7/verilog/stdcell}

case $kind in
    rtl)
        ls "$source"/*.v > /dev/null
        memories=${PROBE_MODELS:-$(dirname "$source")/tb/models}
        [ -d "$memories" ] || memories=tb/models
        ;;
    netlist)
        [ -f "$source" ] || { echo "held: netlist $source is missing"; exit 1; }
        memories=${PROBE_MODELS:?a netlist run needs PROBE_MODELS}
        ;;
    *)
        echo "held: kind $kind is neither rtl nor netlist"
        exit 1
        ;;
esac
[ -f "$sweep" ] || { echo "held: $sweep is missing"; exit 1; }

mkdir -p "$work"
rm -f "$work"/*.log "$work"/*.status
python3 scripts/cell_models.py "$models" "$work/asap7_cells.v"
{
    if [ "$kind" = netlist ]; then
        echo -nospecify
        echo +define+NETLIST
    fi
    echo tb/reset_held_tb.sv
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
tail -n +2 "$sweep" | awk -v period="$period" '$2 == period || $2 == "any"' | while read -r name _ options; do
    echo "$name $options $*"
done | sed 's/ *$//' > "$work/runs.txt"
[ -s "$work/runs.txt" ] || { echo "held: no setting in $sweep for $period ns"; exit 1; }
xargs -P "$jobs" -L 1 sh "$0" --one "$work" "$period" < "$work/runs.txt"

# VERDICT
failed=0
judged=0
missing=0
while read -r name _; do
    line=$(grep -h '^held: done' "$work/$name.log" || true)
    code=$(cat "$work/$name.status" 2>/dev/null || echo none)
    echo "held: $name: ${line:-no result}, exit $code"
    if [ -z "$line" ] || [ "$code" != 0 ] || [ "$(tail -n 1 "$work/$name.log")" != "BENCH PASS" ]; then
        failed=$((failed + 1))
    fi
    if [ -n "$line" ]; then
        judged=$((judged + $(echo "$line" | sed 's/.*witnesses judged \([0-9]*\),.*/\1/')))
        missing=$((missing + $(echo "$line" | sed 's/.*without the reset flag \([0-9]*\)$/\1/')))
    fi
done < "$work/runs.txt"
if [ "$failed" -eq 0 ]; then
    echo "held: PASS: $(wc -l < "$work/runs.txt") settings, $judged witnesses judged, every one with the reset flag"
else
    echo "held: FAIL: $failed of $(wc -l < "$work/runs.txt") settings fail, $missing of $judged witnesses without the reset flag"
    exit 1
fi
