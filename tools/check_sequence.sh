#!/bin/sh
# Run the clock and reset sequence of the testbench under the monitor of
# tb/netlist_sequence_tb.sv, on the RTL or on a netlist, with the kit's cell
# models and zero delay, at the core period SIM_PERIOD_NS (default 1.0).
# Usage:
# check_sequence.sh rtl|netlist WORK_DIR REPORT FILE...
set -eu
# The released bench and SRAM models (a patched copy for a later release).
bench_dir=${SIM_BENCH_DIR:-tb}

kind=$1
work=$2
report=$3
shift 3
simulator=${SIMULATOR:-poppy}
seed=${SIM_SEED:-1}
starts=${SEQUENCE_STARTS:-1 2 3 4}
threads=${SIM_THREADS:-4}
limit=${SEQUENCE_TIMEOUT:-600}
test=${SEQUENCE_TEST:-sequence}
plusargs=${SEQUENCE_PLUSARGS:-}
period=${SIM_PERIOD_NS:-1.0}
models=${CELL_MODEL_DIR:-$FLOW_HOME/platforms/asap7/verilog/stdcell}

# The core period in ns, as the benches take it, and in whole ps as they
# report it.
period_ps=$(awk -v ns="$period" 'BEGIN { if (ns !~ /^[0-9]*\.?[0-9]+$/ || ns * 1000 < 4) exit 1; printf "%d", ns * 1000 + 0.5 }') \
    || { echo "$0: SIM_PERIOD_NS=$period is not a core period in ns"; exit 1; }

# A second period among the plusargs would leave the bench to pick one.
case " $plusargs" in
    *" +period_ns="*) echo "$0: give the core period with SIM_PERIOD_NS, not in SEQUENCE_PLUSARGS"; exit 1 ;;
esac

mkdir -p "$work" "$(dirname "$report")"
python3 scripts/cell_models.py "$models" "$work/asap7_cells.v"
{
    if [ "$kind" = netlist ]; then
        echo -nospecify
        echo +define+NETLIST
    fi
    echo tb/netlist_sequence_tb.sv
    echo "$bench_dir/doubs_prp_tb.sv"
    for file in "$@"; do
        echo "$file"
    done
    echo $bench_dir/models/fakeram_256x128.v
    echo $bench_dir/models/fakeram_256x64.v
    echo $bench_dir/models/fakeram7_64x256.v
    echo -v "$work/asap7_cells.v"
} > "$work/files.f"

# START STATES
# Flops and latches without a reset start from random values, as in silicon,
# and the variables of the bench and the RTL from 0. From X the phase counter
# and the activity enable of the netlist would stay unknown. The same test
# runs from several start states, and the report is that of the first.
rm -f "$report"
causes=""
others=""
begin=$(date +%s)
for state in $starts; do
    log=$work/start_$state.log
    part=$work/start_$state.rpt
    rm -f "$part"
    status=0
    timeout --kill-after=30 "$limit" \
        $simulator sim -f "$work/files.f" --top netlist_sequence_tb --seed "$seed" --threads "$threads" \
        -initreg "random:$state" --x-initial 0 -G REPORT_FILE="\"$part\"" \
        +test="$test" +seed="$seed" +period_ns="$period" $plusargs > "$log" 2>&1 || status=$?

    # Every cause of a failure is listed, so one run shows them all.
    found=""
    case $status in
        0) ;;
        124|137) found="$found; time-out after $limit s" ;;
        *) found="$found; the simulator exited with $status" ;;
    esac
    cycles=""
    misses=""
    if [ ! -s "$part" ]; then
        found="$found; no report written"
    else
        grep -q '^Monitor verdict: PASS$' "$part" || found="$found; the monitor's verdict is not PASS"
        grep -q "^Core period: $period_ps ps\$" "$part" || found="$found; the core period of $period_ps ps not reported"
        cycles=$(sed -n -E 's/^Run length: ([0-9]+) core cycles.*/\1/p' "$part")
        misses=$(sed -n -E 's/^Monitor misses: ([0-9]+)$/\1/p' "$part")
        if [ -z "$cycles" ]; then
            found="$found; run length not reported"
        # The bound is the specification's: the sequence runs in a workload
        # under 100,000 core cycles. The DFE paces the workload in time, so
        # it lasts about 90.8 us at either grade, 90,771 cycles at 1.0 ns and
        # 99,850 at 0.909 ns, 150 under the bound.
        elif [ "$cycles" -gt 100000 ]; then
            found="$found; $cycles core cycles, over 100000"
        fi
    fi
    grep -q '^BENCH PASS$' "$log" || found="$found; no BENCH PASS from the testbench"
    if grep -q '^ERROR' "$log"; then
        found="$found; testbench error lines: $(grep -c '^ERROR' "$log")"
    fi
    grep -E '^(ERROR|monitor: (MISS|[0-9]))' "$log" | tail -20 | sed "s/^/start state $state: /" || true

    result=PASS
    if [ -n "$found" ]; then
        result=FAIL
        causes="$causes; start state $state:${found#;}"
    fi
    if [ ! -e "$report" ]; then
        if [ -s "$part" ]; then
            cp "$part" "$report"
        else
            echo "Clock and reset sequence: no report from the run" > "$report"
        fi
        first_log=$log
    fi
    others="$others
  start state $state: $result, ${cycles:-unknown} core cycles, ${misses:-unknown} monitor misses"
done
seconds=$(( $(date +%s) - begin ))

# REPORT
events=$(grep '^sequence: ' "$first_log" | sed 's/^sequence: /  /' || true)
{
    echo
    echo "Scenario events"
    echo "${events:-  none printed}"
    echo
    echo "Start states (the flops' random start, seed of the test $seed)$others"
    echo
    echo "Run time: $seconds s for all start states, $threads threads"
    if [ -z "$causes" ]; then
        echo "Verdict: PASS"
    else
        echo "Verdict: FAIL:${causes#;}"
    fi
} >> "$report"

tail -1 "$report"
[ -z "$causes" ]
