#!/bin/bash
set -euo pipefail

if [ $# -ne 3 ]; then
    echo "usage: $0 NETLIST STAGES_DIR WORK_DIR" >&2
    exit 5
fi

# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so every path is resolved and the inputs go one folder below it.
netlist=$(realpath -e "$1")
stages=$(realpath -e "$2")
mkdir -p "$3"
work=$(realpath -e "$3")
inputs=$work/in
scan_out=${SCAN_OUT_PORT:-scan_out}
rm -rf "$inputs" "$work"/eqcheck.work.* "$work/report.json"
mkdir -p "$inputs"

libraries=()
for library in $LIB_FILES $MACRO_LIB_FILES; do
    libraries+=("$(realpath -e "$library")")
done

# REFERENCE
# The RTL ties the scan outputs low and the chains drive them only after
# stitching, so they are compared on neither side.
ref_options=(--top "$DESIGN" --remove-port "$scan_out")
for library in "${libraries[@]}"; do
    ref_options+=(--lib "$library")
done
for parameter in ${RTL_PARAMS:-}; do
    ref_options+=(-G "$parameter")
done
rtl_files=()
for file in $RTL_FILES; do
    rtl_files+=("$(realpath -e "$file")")
done
gatesyn ref "${ref_options[@]}" --findings "$inputs/ref.findings" \
    -o "$inputs/ref.v" "${rtl_files[@]}"

# NETLIST
# A copy without the scan output port; the chain's last buffers stay and
# drive a plain wire.
sed -e "/^module /,/);/{/^ *${scan_out},\$/d}" \
    -e "s/^ output \(\[[0-9]*:[0-9]*\] \)\{0,1\}${scan_out};\$/ wire \1${scan_out};/" \
    "$netlist" > "$inputs/net.v"
if grep -q "^ output .*\b${scan_out};" "$inputs/net.v" \
    || ! grep -q "^ wire .*\b${scan_out};" "$inputs/net.v"; then
    echo "equivalence: could not take $scan_out off $netlist" >&2
    exit 5
fi

# HINTS
# The stages of the synthesis run that wrote the netlist guide the search;
# eqcheck believes nothing in them.
if [ ! -f "$stages/hints.lec" ]; then
    echo "equivalence: no synthesis stages in $stages" >&2
    exit 5
fi
cp -r "$stages" "$inputs/stages"

# JOB
# Both root clocks are listed. With two clocks the control rule is off, so
# pulses on clocks and resets and the crossings are not judged here; the
# timing and crossing reports cover them. scan_en is held low, so the scan
# muxes of the swapped flops pass their functional data.
# Registers are free. Paired, the 36 low bits of the resampler's products
# that synthesis dropped have no partner but still feed the reference's sums,
# so the points behind them stay open. The kit's flops also store the
# complement of the RTL's registers. equivalence_paired.sh pairs the layout's
# registers with the synthesized netlist instead.
library_list=$(printf "'%s', " "${libraries[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN'
verilog_design2_top: '$DESIGN'
liberty_files: [${library_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_core', 'scan_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: ${EQUIVALENCE_THREADS:-4}
budget_wall_s: ${EQUIVALENCE_WALL:-600}
report_json: report.json
log_file: eqcheck.log
EOF

# CHECK
cd "$work"
start=$(date +%s)
status=0
eqcheck --config job.yaml || status=$?
echo "equivalence: exit $status after $(( $(date +%s) - start )) s"
exit $status
