#!/usr/bin/env bash
# proves a level's netlist with scan equal to its RTL, scan held off. eqcheck refuses paths through links and inputs
# in its working folder, so it runs in the real build folder with its inputs one folder below.
# the clock gates that synthesis adds stand for the enables of their flops (clock_gates: as_enables), as its hints ask.
set -euo pipefail
level=$(realpath "$1")
work=$level/eqcheck
rm -rf "$work"
mkdir -p "$work/in"
cp "$level/equivalence/netlist.v" "$work/in/netlist.v"
cp -r "$level/synth/hints" "$work/in/hints"
sources=()
for file in $RTL_FILES; do
    sources+=("$(realpath "$file")")
done
libs=()
for lib in $LIBS $MACRO_LIBS; do
    libs+=(--lib "$lib")
done
cd "$work"

gatesyn ref --top "$DESIGN" "${libs[@]}" --remove-port "$SCAN_OUT_PORT" --threads "$THREADS" \
    --findings findings.txt -o in/reference.v "${sources[@]}"

liberty=$(printf "'%s', " $LIBS $MACRO_LIBS)
clocks=$(printf "'%s', " $EQ_CLOCKS)
cat > job.yaml <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$DESIGN'
verilog_design2_top: '$DESIGN'
liberty_files: [${liberty%, }]
mode: replace
coarse_cells: true
clock: [${clocks%, }]
constants: {$SCAN_ENABLE_PORT: 0}
hints: ['in/hints']
clock_gates: as_enables
threads: $THREADS
budget_wall_s: $EQ_BUDGET
report_json: report.json
log_file: eqcheck.log
JOB
if [ -n "${EQ_EXTRA:-}" ]; then
    printf '%s\n' "$EQ_EXTRA" >> job.yaml
fi
eqcheck --config job.yaml
