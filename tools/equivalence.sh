#!/bin/bash
# Equivalence of a synthesized netlist to its RTL
# usage: tools/equivalence.sh WORK TOP FILE_LIST NETLIST STAGES
# EQ_LIBS holds the Liberty files, EQ_BOXES the black-box modules, EQ_CLOCKS
# the clock inputs, EQ_THREADS the thread count and EQ_WALL_S the time budget.
set -euo pipefail

work=$1
top=$2
file_list=$3
netlist=$4
stages=$5
root=$(pwd)

# Run in the real folder, because the checker refuses paths through links
mkdir -p "$work"
work=$(readlink -f "$work")
rm -rf "$work/in" "$work/job.yaml" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
echo "equivalence: $top in $work"

# Write the reference without the scan outputs, which the RTL ties low
lib_args=()
for lib in $EQ_LIBS; do
    lib_args+=(--lib "$lib")
done
box_args=()
for box in ${EQ_BOXES:-}; do
    box_args+=(--blackbox "$box")
done
sources=()
while read -r line; do
    [[ -z $line || $line == \#* ]] && continue
    sources+=("$(readlink -f "$line")")
done < "$file_list"
gatesyn ref --top "$top" "${lib_args[@]}" "${box_args[@]}" --remove-port scan_out \
    --findings "$work/findings.txt" -o "$work/in/reference.v" "${sources[@]}" > "$work/reference.log" 2>&1 \
    || { tail -20 "$work/reference.log"; exit 1; }

# Take the scan outputs off a copy of the netlist and copy the synthesis stages
python3 "$root/scripts/remove_ports.py" "$netlist" "$work/in/netlist.v" --top "$top" --port scan_out
cp -r "$stages" "$work/in/stages"

# Give each stage the black boxes too, or the checker cannot read the stages
if [[ -s $work/in/reference.v.boxes ]]; then
    for stage in "$work"/in/stages/*.v; do
        cat "$work/in/reference.v.boxes" >> "$stage"
    done
fi

# Let an x of the reference take any value only where the reader found one
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$work/findings.txt"; then
    golden_x=dont_care
    echo "equivalence: the reference holds x, so golden_x is dont_care:"
    grep -E '^(x|undriven|full_case|parallel_case) |^warning .*can pass the end' "$work/findings.txt" | sed 's/^/  /'
fi

quote_list() {
    local items=()
    for item in "$@"; do
        items+=("'$item'")
    done
    local IFS=,
    echo "[${items[*]}]"
}

# Several clocks, so the pulse rule is off; scan is held in functional mode
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: $(quote_list $EQ_LIBS)
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: $(quote_list $EQ_CLOCKS)
control_rule: off
constants: {scan_en: 0, test_mode: 0}
hints: ['in/stages']
threads: ${EQ_THREADS:-4}
budget_wall_s: ${EQ_WALL_S:-1800}
report_json: report.json
log_file: eqcheck.log
EOF

# Only exit 0 is a pass; 2 is no answer and may hide a real fault
cd "$work"
start=$(date +%s)
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
grep -E 'Found difference|diagnosis:|Verdict:' run.log | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //' | head -20
echo "equivalence: $top exit $status after $seconds s"
exit "$status"
