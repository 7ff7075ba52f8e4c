#!/bin/sh
# Run the occasion-count probe for every line of the sweep file whose period
# is the one given or "any", on one RTL source folder and on a copy of it in
# which slot 7's occasion count falls back on the edge after each increment.
# Usage: probe_reset_count.sh SOURCE_RTL PERIOD_NS WORK_DIR
set -eu

simulator=${SIMULATOR:-poppy}
limit=${PROBE_TIMEOUT:-1800}

# ONE SETTING
if [ "$1" = --one ]; then
    work=$2
    period=$3
    copy=$4
    name=$5
    shift 5
    status=0
    timeout --kill-after=30 "$limit" \
        $simulator sim -f "$work/$copy.f" --top reset_count_probe_tb --threads 1 \
        +period_ns="$period" +setting="$name" "$@" > "$work/$copy.$name.log" 2>&1 || status=$?
    echo "$status" > "$work/$copy.$name.status"
    exit 0
fi

source=$1
period=$2
work=$3
sweep=${COUNT_SWEEP:-tests/probe/reset_count_sweep.txt}
jobs=${PROBE_JOBS:-4}
models=${CELL_MODEL_DIR:-$FLOW_HOME/platforms/asap7/verilog/stdcell}
memories=$(dirname "$source")/tb/models
[ -d "$memories" ] || memories=tb/models
ls "$source"/prp_config.v > /dev/null
[ -f "$sweep" ] || { echo "count: $sweep is missing"; exit 1; }

# BENCH AND MUTANT
mkdir -p "$work"
rm -rf "$work"/*.log "$work"/*.status "$work/mutant_rtl"
cp tb/reset_held_tb.sv "$work/reset_count_probe_tb.sv"
patch -s "$work/reset_count_probe_tb.sv" < tests/probe/reset_count_probe.patch
cp -r "$source" "$work/mutant_rtl"
sed -i 's/else if (ends & ~adds & (count != 2.d0))/else if (((slot == 7) ? ~ends : ends) \& ~adds \& (count != 2'"'"'d0))/' \
    "$work/mutant_rtl/prp_config.v"
changed=$(diff "$source/prp_config.v" "$work/mutant_rtl/prp_config.v" | grep -c '^>' || true)
[ "$changed" = 1 ] || { echo "count: mutant not planted ($changed lines changed)"; exit 1; }
python3 scripts/cell_models.py "$models" "$work/asap7_cells.v"
for copy in design mutant; do
    rtl=$source
    [ "$copy" = mutant ] && rtl=$work/mutant_rtl
    {
        echo "$work/reset_count_probe_tb.sv"
        ls "$rtl"/*.v
        echo "$memories/fakeram_256x128.v"
        echo "$memories/fakeram_256x64.v"
        echo "$memories/fakeram7_64x256.v"
        echo -v "$work/asap7_cells.v"
    } > "$work/$copy.f"
done

# RUNS
tail -n +2 "$sweep" | awk -v period="$period" '$2 == period || $2 == "any"' | while read -r name _ options; do
    echo "design $name $options"
    echo "mutant $name $options"
done > "$work/runs.txt"
[ -s "$work/runs.txt" ] || { echo "count: no setting in $sweep for $period ns"; exit 1; }
xargs -P "$jobs" -L 1 sh "$0" --one "$work" "$period" < "$work/runs.txt"

# VERDICT
# A point is apart when the witness after it carries the reset flag on one
# copy and not on the other.
failed=0
apart=0
for name in $(awk '{print $2}' "$work/runs.txt" | uniq); do
    for copy in design mutant; do
        if ! grep -q '^held: done' "$work/$copy.$name.log" || [ "$(cat "$work/$copy.$name.status")" != 0 ]; then
            echo "count: $copy $name did not finish"
            failed=$((failed + 1))
        fi
    done
    grep '^held: offset' "$work/design.$name.log" | cut -d' ' -f3,5,8 > "$work/design.$name.flags" || true
    grep '^held: offset' "$work/mutant.$name.log" | cut -d' ' -f3,5,8 > "$work/mutant.$name.flags" || true
    points=$(wc -l < "$work/design.$name.flags")
    differ=$(paste -d' ' "$work/design.$name.flags" "$work/mutant.$name.flags" | awk '$3 != $6' | wc -l)
    flagged=$(awk 'substr($3, 1, 1) ~ /[2367abef]/' "$work/design.$name.flags" | wc -l)
    gaps=$(grep -h '^monitor: slot 7' "$work/design.$name.log" || echo "monitor: no summary")
    echo "count: $name: $points points, design flagged $flagged, apart $differ; $gaps"
    paste -d' ' "$work/design.$name.flags" "$work/mutant.$name.flags" | awk -v n="$name" '$3 != $6 {print "count: " n " offset " $1 " phase " $2 " design " $3 " mutant " $6}'
    apart=$((apart + differ))
done
if [ "$failed" -ne 0 ]; then
    echo "count: FAIL: $failed runs did not finish"
    exit 1
fi
echo "count: done: $apart points apart"
