#!/bin/sh
# Run the held-gap bench once on one RTL source folder at one core period.
# Usage: probe_reset_held.sh SOURCE PERIOD_NS WORK_DIR [PLUSARGS...]
set -eu

simulator=${SIMULATOR:-poppy}
source=$1
period=$2
work=$3
shift 3
models=${CELL_MODEL_DIR:-$FLOW_HOME/platforms/asap7/verilog/stdcell}
memories=${PROBE_MODELS:-$(dirname "$source")/tb/models}
[ -d "$memories" ] || memories=tb/models

ls "$source"/*.v > /dev/null
mkdir -p "$work"
python3 scripts/cell_models.py "$models" "$work/asap7_cells.v"
{
    echo tb/reset_held_tb.sv
    ls "$source"/*.v
    echo "$memories/fakeram_256x128.v"
    echo "$memories/fakeram_256x64.v"
    echo "$memories/fakeram7_64x256.v"
    echo -v "$work/asap7_cells.v"
} > "$work/files.f"

# The gap of the late_two setting at its stop 2200, as the reset and report
# probe runs it at 0.909 ns.
settings="+setting=late_two_gap +sat_mask=03 +delay_first=100 +delay_step=0 +symbols=2 +occasion_period=4 +loop=1
 +domains=c +stop_first=2200 +stall=period +stall_period=512 +stall_low=400 +seed=43 +offset_first=4919 +offset_last=4930"
$simulator sim -f "$work/files.f" --top reset_held_tb --threads 1 +period_ns="$period" $settings "$@" \
    > "$work/reset_held.log" 2>&1 || true
grep -h '^held: done' "$work/reset_held.log" || { echo "held: no result in $work/reset_held.log"; exit 1; }
tail -n 1 "$work/reset_held.log" | grep -q '^BENCH PASS$'
