#!/usr/bin/env bash
# proves a level's 1.1 layout netlist equal to the changed RTL's synthesis, register by register, with the clock gates
# as enables and scan held off; hardened blocks and macros are boxes compared at their pins. eqcheck refuses paths
# through links and inputs in its working folder, so it runs in the real build folder with its inputs one folder below.
set -euo pipefail
level=$(realpath "$1")
work=$level/function/proof
rm -rf "$work"
mkdir -p "$work/in"
cp "$level/synth/synth.v" "$work/in/changed.v"
cp "$level/function.v" "$work/in/layout.v"
libs=()
for lib in $LIBS $MACRO_LIBS; do
    libs+=("$(realpath "$lib")")
done
liberty=$(printf "'%s', " "${libs[@]}")
clocks=$(printf "'%s', " $EQ_CLOCKS)
cd "$work"
cat > job.yaml <<JOB
input_paths: ['in/changed.v', 'in/layout.v']
verilog_design1_top: '$DESIGN'
verilog_design2_top: '$DESIGN'
liberty_files: [${liberty%, }]
registers: paired
clock: [${clocks%, }]
control_rule: off
constants: {$SCAN_ENABLE_PORT: 0, test_mode: 0}
clock_gates: as_enables
threads: $THREADS
budget_wall_s: $EQ_BUDGET
report_json: report.json
log_file: eqcheck.log
JOB
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -i 'verdict' run.log | tail -n 1
# the scan outputs are rewired by the flow and tied low in the RTL; every other point must be equal
if [ $status -ne 0 ]; then
    python3 - report.json "$SCAN_OUT_PORT" <<'PY'
import json, sys
report = json.load(open(sys.argv[1]))
points = [entry.get("golden", "") for entry in report.get("diagnosis", {}).get("failing", [])]
found = report.get("diagnosis", {}).get("failing_found")
other = [point for point in points if not point.startswith(sys.argv[2] + "[")]
if report.get("verdict") != "NOT-EQUIVALENT" or other or found is None or found != len(points):
    sys.exit(f"function proof: {report.get('verdict')}, points that differ besides the scan outputs: "
             f"{other[:10] or 'not listed in full'} ({found} in all)")
print(f"function proof: equal but for the {len(points)} scan outputs")
PY
fi
