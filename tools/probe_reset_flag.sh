#!/bin/sh
# Run the reset-flag probe bench once for every setting of the sweep file,
# side by side, on one RTL source folder at one core period, then write the
# report. Usage:
# probe_reset_flag.sh RTL_DIR PERIOD_NS WORK_DIR REPORT
set -eu

simulator=${SIMULATOR:-poppy}
limit=${PROBE_TIMEOUT:-1800}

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
        $simulator sim -f "$work/files.f" --top reset_flag_probe_tb --threads 1 +period_ns="$period" "$@" \
        > "$work/$name.log" 2>&1 || status=$?
    echo "$status" > "$work/$name.status"
    echo "probe: $name exit $status, $(grep -h '^probe: summary' "$work/$name.log" || echo 'no summary')"
    exit 0
fi

rtl=$1
period=$2
work=$3
report=$4
sweep=${PROBE_SWEEP:-tests/probe/reset_flag_sweep.txt}
jobs=${PROBE_JOBS:-4}
models=${CELL_MODEL_DIR:-$FLOW_HOME/platforms/asap7/verilog/stdcell}

# Each release carries its own copy of the memory models next to its RTL.
memories=$(dirname "$rtl")/tb/models
[ -d "$memories" ] || memories=tb/models
for file in "$sweep" "$memories/fakeram_256x128.v" "$memories/fakeram_256x64.v" "$memories/fakeram7_64x256.v"; do
    [ -f "$file" ] || { echo "probe: $file is missing"; exit 1; }
done
ls "$rtl"/*.v > /dev/null

mkdir -p "$work" "$(dirname "$report")"
rm -f "$work"/*.log "$work"/*.status "$report"
python3 scripts/cell_models.py "$models" "$work/asap7_cells.v"
{
    echo tb/reset_flag_probe_tb.sv
    ls "$rtl"/*.v
    echo "$memories/fakeram_256x128.v"
    echo "$memories/fakeram_256x64.v"
    echo "$memories/fakeram7_64x256.v"
    echo -v "$work/asap7_cells.v"
} > "$work/files.f"

# RUNS
begin=$(date +%s)
tail -n +2 "$sweep" | grep -v '^ *$' | while read -r name mask delay step symbols stops stall percent cycle low stride seed; do
    echo "$name +setting=$name +sat_mask=$mask +delay_first=$delay +delay_step=$step +symbols=$symbols +stop_step=$stops +stall=$stall +stall_percent=$percent +stall_period=$cycle +stall_low=$low +stride=$stride +seed=$seed"
done > "$work/runs.txt"
[ -s "$work/runs.txt" ] || { echo "probe: no setting in $sweep"; exit 1; }
xargs -P "$jobs" -L 1 sh "$0" --one "$work" "$period" < "$work/runs.txt"
seconds=$(( $(date +%s) - begin ))

python3 scripts/reset_flag_report.py --sweep "$sweep" --work "$work" --sources "$rtl" --period "$period" \
    --seconds "$seconds" --jobs "$jobs" --output "$report"
