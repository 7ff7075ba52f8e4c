#!/bin/sh
# Run one self-checking testbench on the RTL or on a netlist, from X, with
# the kit's cell models and zero delay. Usage:
# check_sim.sh TESTBENCH rtl|netlist WORK_DIR FILE...
set -eu

bench=$1
kind=$2
work=$3
shift 3
simulator=${SIMULATOR:-poppy}
seed=${SIM_SEED:-1}
threads=${SIM_THREADS:-4}
models=${CELL_MODEL_DIR:-$FLOW_HOME/platforms/asap7/verilog/stdcell}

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
    echo tb/models/fakeram_256x128.v
    echo tb/models/fakeram_256x64.v
    echo tb/models/fakeram7_64x256.v
    echo -v "$work/asap7_cells.v"
} > "$work/files.f"

# The simulator exits 1 on the testbench's error; a missing PASS line fails too.
log=$work/$bench.log
$simulator sim -f "$work/files.f" --top "$bench" --seed "$seed" --threads "$threads" > "$log" 2>&1 \
    || { grep -E '^([a-z]+:|ERROR)' "$log" | tail -20; exit 1; }
grep -E '^[a-z]+:' "$log"
grep -q -E '^[a-z]+: PASS$' "$log"
