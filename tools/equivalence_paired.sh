#!/bin/bash
set -euo pipefail

if [ $# -ne 3 ]; then
    echo "usage: $0 SYNTH_NETLIST NETLIST WORK_DIR" >&2
    exit 5
fi

# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so every path is resolved and the inputs go one folder below it.
golden=$(realpath -e "$1")
netlist=$(realpath -e "$2")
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

# NETLISTS
# Synthesis ties the scan outputs low and the stitched chains drive them, so
# both copies lose the port. The two writers format the header differently.
drop_scan_out() {
    perl -0777 -pe '
        s{(module\s+\w+\s*\()([^)]*)\)}{
            my ($head, $ports) = ($1, $2);
            $ports =~ s/,\s*\Q'"$scan_out"'\E\b//;
            $ports =~ s/\b\Q'"$scan_out"'\E\s*,\s*//;
            "$head$ports)"
        }e;
        s{^(\s*)output(\s+\[\d+:\d+\])?\s+\Q'"$scan_out"'\E;}{$1wire$2 '"$scan_out"';}m;
    ' "$1" > "$2"
    if sed -n '1,/);/p' "$2" | grep -qw "$scan_out" \
        || grep -q "^ *output .*\b${scan_out};" "$2" \
        || ! grep -q "^ *wire .*\b${scan_out};" "$2"; then
        echo "equivalence: could not take $scan_out off $1" >&2
        exit 5
    fi
}
drop_scan_out "$golden" "$inputs/synth.v"
drop_scan_out "$netlist" "$inputs/net.v"

# JOB
# Registers are paired one to one (strict), so the scan swap, the clock
# trees, the repair buffers and every resized cell are proved register by
# register against the synthesized netlist. Both sides use the same flop
# models, so the pairs share their polarity. The constants and the control
# rule are those of the proof against the RTL.
library_list=$(printf "'%s', " "${libraries[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - 'in/synth.v'
  - 'in/net.v'
verilog_design1_top: '$DESIGN'
verilog_design2_top: '$DESIGN'
liberty_files: [${library_list%, }]
registers: paired
clock: ['clk_core', 'scan_clk']
control_rule: off
constants: {scan_en: 0}
threads: ${EQUIVALENCE_THREADS:-4}
budget_wall_s: ${EQUIVALENCE_WALL:-300}
max_reported_differences: ${EQUIVALENCE_MAX_DIFFERENCES:-16}
${EQUIVALENCE_SEARCH:+search: $EQUIVALENCE_SEARCH}
report_json: report.json
log_file: eqcheck.log
EOF

# CHECK
cd "$work"
start=$(date +%s)
status=0
eqcheck --config job.yaml || status=$?
echo "equivalence: exit $status after $(( $(date +%s) - start )) s"
grep -o '"registers":{"paired":[0-9]*,"clones":[0-9]*,"unpaired":\[[0-9]*,[0-9]*\]' report.json || true
exit $status
