#!/usr/bin/env bash
# macro enables in idle cycles after traffic, in a two-state run of the top's RTL; an optional folder stands in for rtl/
set -u
cd "$(dirname "$0")/.."

rtl_dir=${1:-rtl}
out=${CHECK_OUT:-build/checks/idle}

fail() {
    echo "FAIL check-idle-enables pme_top: $*"
    exit 1
}

files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/pme_top.json"))["files"]))') ||
    fail "cannot read the file list of designs/pme_top.json"
sources=()
for file in $files; do
    sources+=("$rtl_dir/${file#rtl/}")
done
for file in "${sources[@]}" tb/macros/*.v tests/unit/ICGx1_ASAP7_75t_R.sv tests/checks/pme_idle_tb.sv; do
    [ -f "$file" ] || fail "no $file"
done

mkdir -p "$out"
rm -rf "$out/obj"
if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module pme_idle_tb \
        -Itests/checks --Mdir "$out/obj" tb/macros/*.v tests/unit/ICGx1_ASAP7_75t_R.sv "${sources[@]}" \
        tests/checks/pme_idle_tb.sv > "$out/build.log" 2>&1; then
    grep -m 10 Error "$out/build.log" | sed 's/^/  /'
    fail "the harness does not build, see $out/build.log"
fi
timeout 300 "$out/obj/Vpme_idle_tb" > "$out/sim.log" 2>&1
status=$?

verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$out/sim.log" | tail -n 1)
pattern='^records \([0-9]*\), macro enables \([0-9]*\) in traffic, \([0-9]*\) in \([0-9]*\) idle cycles$'
summary=$(sed -n "s/$pattern/\3 enables of 44 macros in \4 idle cycles after the last of \1 records (\2 in traffic)/p" \
    "$out/sim.log")
if [ $status -ne 0 ] || [ "$verdict" != "BENCH PASS" ] || [ -z "$summary" ]; then
    grep -m 10 ERROR "$out/sim.log" | sed 's/^/  /'
    [ $status -eq 124 ] && fail "simulation timed out, see $out/sim.log"
    fail "${summary:-no summary}; simulation ended with exit $status and '${verdict:-no verdict}', see $out/sim.log"
fi
echo "PASS check-idle-enables pme_top: $summary from $rtl_dir"
