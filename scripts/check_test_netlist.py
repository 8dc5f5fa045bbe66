#!/usr/bin/env python3
import argparse
import pathlib
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
BENCH_FILES = ["model/pme_model.sv", "tb/pme_rules.sv", "tb/pme_port_if.sv", "tb/pme_bench.sv",
               "tests/checks/pme_test_netlist_tb.sv"]
ITEMS = {
    "pme_part": ["bist-pass", "bist-faults"],
    "pme_top": ["tap-reset", "idcode", "bypass", "bist-pass", "bist-faults"],
}
INSTRUCTIONS = ["IDCODE", "BYPASS", "MBIST_CTRL", "MBIST_STATUS"]

# simulated time of each level, about four times what the passing runs took (26 us and 133 us)
SIM_LIMIT_NS = {"pme_part": 100000, "pme_top": 500000}
TIME_LIMIT_S = 900


# IDCODE of each revision from the specification's Revisions table: revision, release, ID, IDCODE, differences
def revision_idcodes(text):
    section = re.search(r"^Revisions\n-+\n(.*?)(?=^\S[^\n]*\n[-=~]+\n|\Z)", text, re.M | re.S)
    if not section:
        return None, "no Revisions section"
    header = re.search(r"^\s*\* - Revision\s*\n\s*- Release\s*\n\s*- ``ID``[^\n]*\n\s*- ``IDCODE``\s*\n", section[1], re.M)
    if not header:
        return None, "the Revisions table has no Revision, Release, ID and IDCODE columns in that order"
    # a revision may name several releases ("1.1, 1.2"); a row that does not read fails, rather than dropping out
    rows = re.findall(r"^\s*\* - (\d+)\s*\n\s*- [\d.]+(?:, [\d.]+)*\s*\n\s*- 0x[0-9A-Fa-f_]+\s*\n"
                      r"\s*- 0x([0-9A-Fa-f]{4}_?[0-9A-Fa-f]{4})\s*$", section[1], re.M)
    numbered = re.findall(r"^\s*\* - (\d+)\s*$", section[1], re.M)
    if not rows:
        return None, "no revision rows in the Revisions table"
    if len(numbered) != len(rows):
        unread = sorted(set(numbered) - {revision for revision, _ in rows})
        return None, f"revision rows {unread} of the Revisions table do not read as revision, release, ID and IDCODE"
    return {int(revision): value.replace("_", "").lower() for revision, value in rows}, ""


# instruction codes from the specification's TAP table, and the IDCODE value of the revision from its Revisions table;
# the TAP table gives the current revision's IDCODE, which must be the newest revision's
def spec_values(path, revision):
    if not path.is_file():
        return None, f"no specification {path}"
    text = path.read_text()
    rows = re.findall(r"^\s*\* - ``(\w+)``\s*\n\s*- ([01]{4})\b[^\n]*\n\s*- ([^\n]*)$", text, re.M)
    codes = {name: (code, register) for name, code, register in rows}
    missing = [name for name in INSTRUCTIONS if name not in codes]
    if missing:
        return None, f"{path}: no instruction row for {', '.join(missing)}"
    found = re.search(r"\b0x([0-9A-Fa-f]{4}_?[0-9A-Fa-f]{4})\b", codes["IDCODE"][1])
    if not found:
        return None, f"{path}: no 32-bit value in the IDCODE row '{codes['IDCODE'][1]}'"
    idcodes, problem = revision_idcodes(text)
    if idcodes is None:
        return None, f"{path}: {problem}"
    if revision not in idcodes:
        return None, f"{path}: no revision {revision} in the Revisions table (it has {sorted(idcodes)})"
    current = found[1].replace("_", "").lower()
    if idcodes[max(idcodes)] != current:
        return None, (f"{path}: the TAP table's IDCODE {current} is not revision {max(idcodes)}'s "
                      f"{idcodes[max(idcodes)]} in the Revisions table")
    values = {name: codes[name][0] for name in INSTRUCTIONS}
    values["IDCODE_VALUE"] = idcodes[revision]
    return values, ""


# exit code, or None on a time-out
def simulate(command, log_path):
    start = time.monotonic()
    (log_path.parent / "sim.cmd").write_text(" ".join(command) + "\n")
    try:
        with log_path.open("w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=TIME_LIMIT_S)
        status = result.returncode
    except subprocess.TimeoutExpired:
        status = None
    return status, log_path.read_text().splitlines(), time.monotonic() - start


def judge(level, status, log, seconds, log_path, source):
    results = {}
    unparsed = []
    for line in log:
        if line.startswith("RESULT "):
            found = re.match(r"RESULT (\S+) (PASS|FAIL) (.*)$", line)
            if not found or found[1] in results:
                unparsed.append(line)
            else:
                results[found[1]] = (found[2], found[3])
    verdicts = [line.strip() for line in log if line.startswith("BENCH ")]
    verdict = verdicts[-1] if verdicts else "no verdict"
    passed = True
    for item in ITEMS[level]:
        if item in results and results[item][0] == "PASS" and not unparsed:
            print(f"PASS check-test-netlist {level} {item}: {results[item][1]}")
            continue
        passed = False
        if item in results:
            text = results[item][1]
        else:
            text = "not reported"
        print(f"FAIL check-test-netlist {level} {item}: {text}")
    extra = [name for name in results if name not in ITEMS[level]]
    problems = []
    if status is None:
        problems.append(f"the simulation ran over {TIME_LIMIT_S} s")
    elif status != 0 or verdict != "BENCH PASS":
        problems.append(f"the simulation ended with exit {status} and '{verdict}'")
    if unparsed:
        problems.append(f"unparsed result lines: {unparsed[:3]}")
    if extra:
        problems.append(f"items not expected: {extra}")
    if problems and passed:
        passed = False
        print(f"FAIL check-test-netlist {level}: {'; '.join(problems)}")
    if not passed:
        for line in [line for line in log if re.search(r"\berror\b", line, re.I)][:12]:
            print(f"  {line}")
        print(f"  {level}: log {log_path}")
    print(f"  {level}: {seconds:.0f} s of simulation from {source}")
    return passed


def main():
    parser = argparse.ArgumentParser(description="TAP and memory BIST through the final netlists of both levels")
    parser.add_argument("--part-netlist", required=True, type=pathlib.Path)
    parser.add_argument("--top-netlist", required=True, type=pathlib.Path)
    parser.add_argument("--spec", required=True, type=pathlib.Path, help="the interface specification")
    parser.add_argument("--cell-models", required=True, type=pathlib.Path, help="folder of the kit's cell models")
    parser.add_argument("--macro-models", nargs="+", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--revision", type=int, default=2,
                        help="the design revision of the netlists, whose IDCODE the Revisions table gives (default 2)")
    parser.add_argument("--bench", type=pathlib.Path, default=ROOT,
                        help="folder whose model/ and tb/ stand in for the repository's, such as the patched copy")
    args = parser.parse_args()

    values, problem = spec_values(args.spec, args.revision)
    if values is None:
        for level in ITEMS:
            print(f"FAIL check-test-netlist {level}: {problem}")
        sys.exit(1)

    needed = {"pme_part": [args.part_netlist], "pme_top": [args.top_netlist, args.part_netlist]}
    args.out.mkdir(parents=True, exist_ok=True)
    cells = args.out / "cells.v"
    made = subprocess.run([sys.executable, str(ROOT / "scripts/sim_cells.py"), "--models", str(args.cell_models),
                           "--output", str(cells)], stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True)

    passed = True
    for level in ITEMS:
        missing = [str(path) for path in needed[level] + args.macro_models if not path.is_file()]
        if made.returncode != 0 or missing:
            reason = f"no {', '.join(missing)}" if missing else f"no cell models: {made.stderr.strip()}"
            print(f"FAIL check-test-netlist {level}: {reason}")
            passed = False
            continue
        out = args.out / level
        out.mkdir(parents=True, exist_ok=True)
        command = [str(ROOT / "tools/sim4.sh"), "--timescale", "1ns/1ps", "-nospecify", "--top", "pme_test_netlist_tb",
                   "-v", str(cells)]
        if level == "pme_top":
            command += ["-D", "TEST_NETLIST_TOP"]
        command += [str(path) for path in args.macro_models + needed[level]]
        command += [str((args.bench if name.startswith(("model/", "tb/")) else ROOT) / name) for name in BENCH_FILES]
        command += [f"+limit_ns={SIM_LIMIT_NS[level]}"]
        if level == "pme_top":
            command += [f"+idcode={values['IDCODE_VALUE']}", f"+ir_idcode={values['IDCODE']}",
                        f"+ir_bypass={values['BYPASS']}", f"+ir_mbist_ctrl={values['MBIST_CTRL']}",
                        f"+ir_mbist_status={values['MBIST_STATUS']}"]
        log_path = out / "sim.log"
        status, log, seconds = simulate(command, log_path)
        source = " and ".join(str(path) for path in needed[level])
        if level == "pme_top":
            source += f", IDCODE {values['IDCODE_VALUE']} of revision {args.revision}"
        passed = judge(level, status, log, seconds, log_path, source) and passed
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
