#!/usr/bin/env python3
import argparse
import collections
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
PORTS = {"pme_part": 8, "pme_top": 36}
BLOCK_CHAINS = 8
EXTRA_SHIFTS = 64
TIME_LIMIT_S = 900


def fail(level, text):
    print(f"FAIL check-scan {level}: {text}")
    sys.exit(1)


CHAINED = set()


def read_chains(level, path):
    if not path.is_file():
        fail(level, f"no chain table {path}")
    chains = collections.defaultdict(list)
    with path.open() as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["chain", "clock", "position", "instance"]:
            fail(level, f"{path}: unexpected header {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or not fields[0].isdigit() or not fields[2].isdigit():
                fail(level, f"{path}:{number}: unparsed line")
            chains[int(fields[0])].append((int(fields[2]), fields[3]))
            CHAINED.add(fields[3])
    for chain, flops in chains.items():
        positions = sorted(position for position, _ in flops)
        if positions != list(range(len(flops))):
            fail(level, f"{path}: chain {chain} has gaps or repeats in its positions")
    if not chains:
        fail(level, f"{path}: no chains")
    return {chain: len(flops) for chain, flops in chains.items()}


def main():
    parser = argparse.ArgumentParser(description="scan shift through every chain of a stitched or final netlist")
    parser.add_argument("--level", required=True, choices=sorted(PORTS))
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--chains", required=True, type=pathlib.Path, help="the level's scan_chains.tsv")
    parser.add_argument("--block-netlist", type=pathlib.Path, help="partition netlist, for the top")
    parser.add_argument("--block-chains", type=pathlib.Path, help="partition scan_chains.tsv, for the top")
    parser.add_argument("--cell-models", required=True, type=pathlib.Path, help="folder of the kit's cell models")
    parser.add_argument("--macro-models", nargs="+", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--spare-prefix", required=True, help="names of the spare cells, whose flops stay out of the chains")
    args = parser.parse_args()
    level = args.level

    lengths = [0] * PORTS[level]
    for chain, length in read_chains(level, args.chains).items():
        if chain >= PORTS[level]:
            fail(level, f"chain {chain} has no scan port")
        lengths[chain] = length
    sources = [args.netlist]
    if level == "pme_top":
        if args.block_netlist is None or args.block_chains is None:
            fail(level, "the top needs the partition netlist and chain table")
        block = read_chains(level, args.block_chains)
        if sorted(block) != list(range(BLOCK_CHAINS)):
            fail(level, f"{args.block_chains}: partition chains {sorted(block)}")
        for port in range(4 * BLOCK_CHAINS):
            lengths[port] = block[port % BLOCK_CHAINS]
        sources.append(args.block_netlist)
    for path in sources + args.macro_models:
        if not path.is_file():
            fail(level, f"no {path}")
    # spare flops stand outside the chains until a fix uses them
    spares = sorted(set(re.findall(rf"^\s*(?:DFF|SDF)\w+\s+\\?({re.escape(args.spare_prefix)}\w+)",
                                   args.netlist.read_text(), re.M)))
    if not spares:
        fail(level, f"no spare flops named {args.spare_prefix}* in {args.netlist}")
    chained = [name for name in spares if name in CHAINED]
    if chained:
        fail(level, f"spare flops in a chain: {chained[:4]}")
    empty = [port for port, length in enumerate(lengths) if length == 0]
    if empty:
        fail(level, f"scan ports {empty} have no chain")

    # chain table for the harness
    args.out.mkdir(parents=True, exist_ok=True)
    shifts = max(lengths) + EXTRA_SHIFTS
    header = [f"localparam int PORTS = {len(lengths)};",
              f"localparam int SHIFTS = {shifts};",
              "localparam int LENGTH [PORTS] = '{" + ", ".join(str(length) for length in lengths) + "};"]
    (args.out / "scan_chains.svh").write_text("\n".join(header) + "\n")

    cells = args.out / "cells.v"
    subprocess.run([sys.executable, str(ROOT / "scripts/sim_cells.py"), "--models", str(args.cell_models),
                    "--output", str(cells)], check=True, stdout=subprocess.DEVNULL)

    command = [str(ROOT / "tools/sim4.sh"), "--timescale", "1ns/1ps", "-nospecify", "-I", str(args.out),
               "--top", "pme_scan_tb", "-v", str(cells)]
    if level == "pme_top":
        command += ["-D", "SCAN_TOP"]
    command += [str(path) for path in args.macro_models + sources]
    command.append(str(ROOT / "tests/checks/pme_scan_tb.sv"))
    log_path = args.out / "sim.log"
    (args.out / "sim.cmd").write_text(" ".join(command) + "\n")
    try:
        with log_path.open("w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=TIME_LIMIT_S)
    except subprocess.TimeoutExpired:
        fail(level, f"simulation ran over {TIME_LIMIT_S} s, see {log_path}")
    log = log_path.read_text().splitlines()

    # every chain with its own line, and the harness's verdict as the last line
    reported = {}
    for line in log:
        found = re.match(r"chain (\d+): (\d+) flops, (\d+) bits compared, (\d+) mismatches$", line)
        if found:
            reported[int(found[1])] = (int(found[2]), int(found[3]), int(found[4]))
    checked = range(len(lengths))
    missing = [port for port in checked if port not in reported]
    failing = [port for port in checked
               if port in reported and reported[port] != (lengths[port], shifts - lengths[port], 0)]
    verdict = log[-1].strip() if log else ""
    summary = (f"{len(checked) - len(missing) - len(failing)} of {len(checked)} chains give the pattern back after "
               f"their length ({min(lengths):,} to {max(lengths):,} flops)")
    if result.returncode != 0 or verdict != "BENCH PASS" or missing or failing:
        for line in [line for line in log if line.startswith("ERROR")][:12]:
            print(f"  {line}")
        problems = []
        if failing:
            problems.append(f"chains {failing} do not give the pattern back")
        if missing:
            problems.append(f"chains {missing} not reported")
        if result.returncode != 0 or verdict != "BENCH PASS":
            problems.append(f"simulation ended with exit {result.returncode} and '{verdict}'")
        fail(level, f"{summary}; {'; '.join(problems)}; log {log_path}")
    print(f"PASS check-scan {level}: {summary}; {len(spares)} spare flops outside the chains "
          f"({spares[0]} to {spares[-1]}) from {args.netlist}")


if __name__ == "__main__":
    main()
