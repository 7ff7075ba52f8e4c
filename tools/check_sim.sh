#!/bin/sh
# Run one self-checking testbench on the RTL or on a netlist, from X, with
# the kit's cell models and zero delay, at the core period SIM_PERIOD_NS
# (default 1.0). Usage:
# check_sim.sh TESTBENCH rtl|netlist WORK_DIR FILE...
set -eu
# The released bench and SRAM models (a patched copy for a later release).
bench_dir=${SIM_BENCH_DIR:-tb}

bench=$1
kind=$2
work=$3
shift 3
simulator=${SIMULATOR:-poppy}
seed=${SIM_SEED:-1}
threads=${SIM_THREADS:-4}
period=${SIM_PERIOD_NS:-1.0}
models=${CELL_MODEL_DIR:-$FLOW_HOME/platforms/asap7/verilog/stdcell}

# The core period in ns, as the benches take it, and in whole ps as they
# report it.
period_ps=$(awk -v ns="$period" 'BEGIN { if (ns !~ /^[0-9]*\.?[0-9]+$/ || ns * 1000 < 4) exit 1; printf "%d", ns * 1000 + 0.5 }') \
    || { echo "$0: SIM_PERIOD_NS=$period is not a core period in ns"; exit 1; }

mkdir -p "$work"
python3 scripts/cell_models.py "$models" "$work/asap7_cells.v"

# The RTL instantiates the kit's clock gate and mux cells, so both runs take
# the cell models.
{
    if [ "$kind" = netlist ]; then
        echo -nospecify
        echo +define+NETLIST
    fi
    echo "tb/$bench.sv"
    for file in "$@"; do
        echo "$file"
    done
    echo $bench_dir/models/fakeram_256x128.v
    echo $bench_dir/models/fakeram_256x64.v
    echo $bench_dir/models/fakeram7_64x256.v
    echo -v "$work/asap7_cells.v"
} > "$work/files.f"

# The simulator exits 1 on the testbench's error; a missing PASS line fails
# too, and so does a run that did not report the period it was given.
log=$work/$bench.log
$simulator sim -f "$work/files.f" --top "$bench" --seed "$seed" --threads "$threads" +period_ns="$period" \
    > "$log" 2>&1 || { grep -E '^([a-z]+:|ERROR)' "$log" | tail -20; exit 1; }
grep -E '^[a-z]+:' "$log"
grep -q -E "^[a-z]+: core period $period_ps ps\$" "$log" \
    || { echo "$bench: no line with the core period of $period_ps ps"; exit 1; }
grep -q -E '^[a-z]+: PASS$' "$log"
