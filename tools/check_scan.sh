#!/bin/sh
# Shift a random pattern through every scan chain of a netlist and compare
# what leaves each chain after its length, with the lengths from the scan
# report, while clk_core runs at SIM_PERIOD_NS (default 1.0). Usage:
# check_scan.sh NETLIST SCAN_REPORT WORK_DIR
set -eu
# The released bench and SRAM models (a patched copy for a later release).
bench_dir=${SIM_BENCH_DIR:-tb}

netlist=$1
report=$2
work=$3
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
chains=$(python3 scripts/scan_lengths.py "$report" "$netlist")

cat > "$work/scan.f" <<FILES
-nospecify
tb/scan_shift_tb.sv
$netlist
$bench_dir/models/fakeram_256x128.v
$bench_dir/models/fakeram_256x64.v
$bench_dir/models/fakeram7_64x256.v
-v $work/asap7_cells.v
FILES

# The simulator exits 1 on the testbench's error; a missing PASS line fails too.
$simulator sim -f "$work/scan.f" --top scan_shift_tb --seed "$seed" --threads "$threads" $chains \
    +period_ns="$period" > "$work/scan.log" 2>&1 || { grep -E '^(scan:|ERROR)' "$work/scan.log" | tail -20; exit 1; }
grep '^scan:' "$work/scan.log"
grep -q "^scan: clk_core running at $period_ps ps" "$work/scan.log" \
    || { echo "scan: no line with the core period of $period_ps ps"; exit 1; }
grep -q '^scan: PASS' "$work/scan.log"
