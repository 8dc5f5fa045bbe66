#!/usr/bin/env bash
# four-state reset check of the top's RTL; an optional folder stands in for rtl/
set -u
cd "$(dirname "$0")/.."

rtl_dir=${1:-rtl}
out=${CHECK_OUT:-build/checks/reset4}
kit_models=${KIT_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}/verilog/stdcell

fail() {
    echo "FAIL check-reset4 pme_top: $*"
    exit 1
}

files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/pme_top.json"))["files"]))') ||
    fail "cannot read the file list of designs/pme_top.json"
sources=()
for file in $files; do
    sources+=("$rtl_dir/${file#rtl/}")
done
for file in "${sources[@]}" "$kit_models/asap7sc7p5t_SEQ_RVT_TT_220101.v" tb/macros/*.v tests/checks/pme_reset_tb.sv; do
    [ -f "$file" ] || fail "no $file"
done

mkdir -p "$out"
# the kit's model gives the clock gate its latch, unknown until the clock first falls
command=(tools/sim4.sh --timescale 1ns/1ps -nospecify -Itests/checks --top pme_reset_tb
         -v "$kit_models/asap7sc7p5t_SEQ_RVT_TT_220101.v" tb/macros/*.v "${sources[@]}" tests/checks/pme_reset_tb.sv
         +order=tap_first +revision=${CHECK_REVISION:-1})
echo "${command[*]}" > "$out/sim.cmd"
timeout 600 "${command[@]}" > "$out/sim.log" 2>&1
status=$?

verdict=$(tail -n 1 "$out/sim.log")
pattern='^samples \([0-9]*\), unknown \([0-9]*\), other errors \([0-9]*\)$'
samples=$(sed -n "s/$pattern/\1 samples, \2 unknown, \3 other errors/p" "$out/sim.log")
records=$(sed -n 's/^records \([0-9]*\) of \([0-9]*\)$/\1 of \2/p' "$out/sim.log" | tail -n 1)
if [ $status -ne 0 ] || [ "$verdict" != "BENCH PASS" ] || [ -z "$samples" ]; then
    grep -m 10 -E 'ERROR|error' "$out/sim.log" | sed 's/^/  /'
    [ $status -eq 124 ] && fail "simulation timed out, see $out/sim.log"
    fail "${samples:-no summary}, simulation ended with exit $status and '$verdict', see $out/sim.log"
fi
grep '^NOTE' "$out/sim.log" | sed 's/^/  /'
echo "PASS check-reset4 pme_top: outputs known after trst_n, reg_rst_n and rst_n, after each again alone and in" \
     "traffic ($samples; $records records right and known) from $rtl_dir, revision ${CHECK_REVISION:-1}"
