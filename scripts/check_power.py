#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import pathlib
import re
import shlex
import subprocess
import sys
import textwrap
import tomllib

from own_checks import ROOT, extract, figures_of, finished, run

WINDOWS = ["full", "idle", "quarter"]
PARTITIONS = [f"u_part{index}" for index in range(4)]
PERIOD_NS = 0.909
NAME = "check-power pme_top"


def fail(text):
    print(f"FAIL {NAME}: {text}")
    sys.exit(1)


def text_table(headers, rows, left=(0,)):
    cells = [headers] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    lines = []
    for row in cells:
        lines.append("  ".join(value.ljust(widths[column]) if column in left else value.rjust(widths[column])
                               for column, value in enumerate(row)).rstrip())
    lines.insert(1, "  ".join("-" * width for width in widths))
    return lines


def main():
    parser = argparse.ArgumentParser(description="idle, quarter-rate and full-load power of the top at SS")
    parser.add_argument("--pnr", required=True, help="command that runs a Tcl script in the layout tool")
    parser.add_argument("--libs", required=True, nargs="+", type=pathlib.Path, help="the SS cell libraries")
    parser.add_argument("--tech-lef", required=True, type=pathlib.Path)
    parser.add_argument("--cell-lefs", required=True, nargs="+", type=pathlib.Path)
    parser.add_argument("--kit-dir", required=True, type=pathlib.Path)
    parser.add_argument("--rc-tcl", required=True, type=pathlib.Path)
    parser.add_argument("--rcx-rules", required=True, type=pathlib.Path)
    parser.add_argument("--build", default=pathlib.Path("build"), type=pathlib.Path)
    parser.add_argument("--design", default=ROOT / "designs" / "pme_top.json", type=pathlib.Path,
                        help="the top's design file, whose RTL and bench give the activity")
    parser.add_argument("--part-lib", required=True, type=pathlib.Path, help="the partition's SS view")
    parser.add_argument("--part-lef", required=True, type=pathlib.Path)
    parser.add_argument("--spef-dir", required=True, type=pathlib.Path, help="where each level's SPEF is kept")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--threads", default="4")
    parser.add_argument("--idle-limit-pct", type=float, default=15.0)
    parser.add_argument("--quarter-limit-pct", type=float, default=40.0)
    args = parser.parse_args()
    out = args.out
    out.mkdir(parents=True, exist_ok=True)

    # the specification's macro powers, from both levels' limits
    macro_mw = {}
    for level in ["pme_part", "pme_top"]:
        path = ROOT / "signoff" / f"{level}.limits.toml"
        try:
            macro_mw.update(tomllib.loads(path.read_text())["power"]["macro_mw"])
        except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
            fail(f"no [power.macro_mw] in {path}: {error}")
    macros = sorted(macro_mw)

    design = json.loads(args.design.read_text())
    sources = [ROOT / "tb" / "macros" / f"{macro}.v" for macro in macros]
    sources += [ROOT / "tests" / "unit" / "ICGx1_ASAP7_75t_R.sv"]
    sources += [ROOT / name for name in design["files"] + design["bench"]["files"]]
    sources += [ROOT / "tests" / "checks" / "pme_activity.sv"]
    netlists = {level: args.build / level / "final.v" for level in ["pme_part", "pme_top"]}
    databases = {level: args.build / level / "final.odb" for level in ["pme_part", "pme_top"]}
    macro_lefs = [args.kit_dir / "lef" / f"{macro}.lef" for macro in macros]
    macro_libs = [args.kit_dir / "lib" / "NLDM" / f"{macro}.lib" for macro in macros]
    for path in [*sources, *netlists.values(), *databases.values(), *macro_lefs, *macro_libs, *args.libs,
                 *args.cell_lefs, args.tech_lef, args.part_lib, args.part_lef, args.rc_tcl, args.rcx_rules]:
        if not pathlib.Path(path).is_file():
            fail(f"no {path}")

    # the bench with the activity harness, in the RTL simulator
    objects = out / "obj"
    build = ["verilator", "--binary", "--timing", "-j", args.threads, "--timescale", "1ns/1ps", "-Wno-fatal",
             "-Wno-lint", "-Wno-style", "--trace-saif", "--trace-underscore", "--top-module", design["bench"]["top"],
             "--Mdir", str(objects), *map(str, sources)]
    error = run(build, out / "build.log")
    if error:
        fail(f"the bench does not build: {error}")
    bench = objects / f"V{design['bench']['top']}"

    # the workload marks its windows; a second run of the same binary traces each one
    error = run([str(bench), "+test=workload"], out / "workload.log")
    marks = figures_of(out / "workload.log")
    log_text = (out / "workload.log").read_text()
    if error or "BENCH PASS" not in log_text.splitlines():
        fail(f"the workload does not pass: {error or 'no BENCH PASS'}")
    try:
        windows = {window: (float(marks[f"{window}_start_ns"]), float(marks[f"{window}_end_ns"])) for window in WINDOWS}
    except (KeyError, ValueError) as error:
        fail(f"the workload gave no window mark {error}")

    def trace(window):
        start, end = windows[window]
        return run([str(bench), "+test=workload", f"+activity_start_ns={start}", f"+activity_end_ns={end}",
                    f"+activity_file={out / window}.saif"], out / f"{window}.log")

    with concurrent.futures.ThreadPoolExecutor(max_workers=3) as pool:
        errors = dict(zip(WINDOWS, pool.map(trace, WINDOWS)))
    enables = {}
    cycles = {}
    for window in WINDOWS:
        if errors[window]:
            fail(f"trace of the {window} window: {errors[window]}")
        counts = {}
        for line in (out / f"{window}.log").read_text().splitlines():
            match = re.match(r"^ACTIVITY macro (\S+) (\S+) (\d+)$", line)
            if match:
                counts[match.group(1)] = (match.group(2), int(match.group(3)))
            match = re.match(r"^ACTIVITY window \S+ \S+ cycles (\d+)$", line)
            if match:
                cycles[window] = int(match.group(1))
        if len(counts) != 44 or not cycles.get(window):
            fail(f"the {window} window gave {len(counts)} macro counts, not 44, see {out / window}.log")
        enables[window] = counts

    # activity of each level's netlist in each window
    jobs = []
    for window in WINDOWS:
        length = windows[window][1] - windows[window][0]
        for scope, level in [(f"pme_tb/dut/{part}", "pme_part") for part in PARTITIONS] + [("pme_tb/dut", "pme_top")]:
            owner = scope.rsplit("/", 1)[1] if level == "pme_part" else "top"
            file = out / f"activity_{owner}_{window}.tcl"
            command = [sys.executable, str(ROOT / "scripts" / "power_activity.py"), "--saif", str(out / f"{window}.saif"),
                       "--scope", scope, "--netlist", str(netlists[level]), "--module", level,
                       "--window-ns", f"{length:.3f}", "--period-ns", str(PERIOD_NS), "--out", str(file)]
            jobs.append((owner, window, level, file, command))
    with concurrent.futures.ThreadPoolExecutor(max_workers=int(args.threads)) as pool:
        results = list(pool.map(lambda job: run(job[4], out / f"{job[3].stem}.log"), jobs))
    for job, error in zip(jobs, results):
        if error:
            fail(f"activity of {job[0]} in the {job[1]} window: {error}")
    mapping = (out / "activity_top_full.log").read_text().strip()

    # parasitics, shared with the flat timing check
    common = {
        "TECH_LEF": str(args.tech_lef),
        "CELL_LEFS": " ".join(map(str, args.cell_lefs)),
        "KIT_MACRO_LEFS": " ".join(map(str, macro_lefs)),
        "KIT_MACRO_LIBS": " ".join(map(str, macro_libs)),
        "RC_TCL": str(args.rc_tcl),
        "RCX_RULES": str(args.rcx_rules),
        "LIBS": " ".join(map(str, args.libs)),
        "SIGNOFF_MODE": "func",
        "POWER_BLOCKS": " ".join(macros + ["pme_part"]),
    }
    command = shlex.split(args.pnr)
    try:
        spefs = extract(databases)
    except RuntimeError as error:
        fail(str(error))

    # power of each level in each window, at SS
    sessions = {
        "pme_part": dict(common, POWER_LEVEL="pme_part", POWER_NETLIST=str(netlists["pme_part"]),
                         POWER_SDC="constraints/pme_part.sdc", POWER_SPEF=str(spefs["pme_part"]), BLOCK_LEFS="",
                         BLOCK_LIBS="", POWER_ACTIVITY=" ".join(f"{part}:{window} {out}/activity_{part}_{window}.tcl"
                                                                for part in PARTITIONS for window in WINDOWS)),
        "pme_top": dict(common, POWER_LEVEL="pme_top", POWER_NETLIST=str(netlists["pme_top"]),
                        POWER_SDC="constraints/pme_top.sdc", POWER_SPEF=str(spefs["pme_top"]),
                        BLOCK_LEFS=str(args.part_lef), BLOCK_LIBS=str(args.part_lib),
                        POWER_ACTIVITY=" ".join(f"top:{window} {out}/activity_top_{window}.tcl" for window in WINDOWS)),
    }
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        errors = dict(zip(sessions, pool.map(
            lambda level: run([*command, str(ROOT / "scripts" / "power_level.tcl")], out / f"power_{level}.log",
                              dict(os.environ, **sessions[level])), sessions)))
    cells = {}
    groups = {}
    kit_leakage = {}
    annotated = 0
    unannotated = 0
    for level, error in errors.items():
        if error:
            fail(f"power session of {level}: {error}")
        found = figures_of(out / f"power_{level}.log")
        if not finished(out / f"power_{level}.log"):
            fail(f"power session of {level} ended early, see {out / f'power_{level}.log'}")
        owners = PARTITIONS if level == "pme_part" else ["top"]
        for owner in owners:
            for window in WINDOWS:
                try:
                    cells[owner, window] = float(found[f"{owner}:{window} cells_w"]) * 1000.0
                    groups[owner, window] = {group: float(found[f"{owner}:{window} {group}_w"]) * 1000.0
                                             for group in ("clock", "sequential", "combinational")}
                    prefix = f"{owner}:{window} block_leakage_w "
                    for key, value in found.items():
                        if key.startswith(prefix):
                            name = key[len(prefix):]
                            kit_leakage[name if owner == "top" else f"{owner}/{name}", window] = float(value) * 1000.0
                    if window == "full":
                        annotated += int(found[f"{owner}:{window} annotated_pins"])
                        unannotated += int(found[f"{owner}:{window} unannotated_pins"])
                except (KeyError, ValueError) as error:
                    fail(f"power session of {level} gave no figure {error}, see {out / f'power_{level}.log'}")
                mismatch = abs(sum(groups[owner, window].values()) - cells[owner, window])
                if mismatch > 0.001 * cells[owner, window] + 1e-6:
                    fail(f"the cell groups of {owner} in the {window} window do not add up to its cells' power, "
                         f"see {out / f'power_{level}.log'}")

    # totals: full load counts every macro at its stated power in every cycle, the other windows by enable rate
    macro_full = sum(macro_mw[master] for master, _ in enables["full"].values())
    rows = []
    totals = {}
    for window in WINDOWS:
        cell_mw = sum(cells[owner, window] for owner in PARTITIONS + ["top"])
        macro_used = sum(macro_mw[master] * count / cycles[window] for master, count in enables[window].values())
        macro_mw_window = macro_full if window == "full" else macro_used
        totals[window] = (cell_mw, macro_mw_window, cell_mw + macro_mw_window)
        rows.append((window, windows[window], cycles[window], cell_mw, macro_used, macro_mw_window))
    full_total = totals["full"][2]
    idle_pct = 100.0 * totals["idle"][0] / full_total
    quarter_pct = 100.0 * totals["quarter"][2] / full_total

    # macros by owner: enabled at the specification's power, and the kit views' leakage in the cycles without an enable
    def rate(window, count):
        return 1.0 if window == "full" else count / cycles[window]

    enabled_mw = {}
    idle_mw = {}
    instance_mw = {}
    for window in WINDOWS:
        for owner in PARTITIONS + ["top"]:
            enabled_mw[owner, window] = 0.0
            idle_mw[owner, window] = 0.0
        for name, (master, count) in enables[window].items():
            owner = name.split("/", 1)[0] if "/" in name else "top"
            if (name, window) not in kit_leakage:
                fail(f"the power session gave no kit-view power for macro {name} in the {window} window")
            enabled = macro_mw[master] * rate(window, count)
            idle = kit_leakage[name, window] * (1.0 - rate(window, count))
            enabled_mw[owner, window] += enabled
            idle_mw[owner, window] += idle
            instance_mw[name, window] = enabled + idle
        if abs(sum(enabled_mw[owner, window] for owner in PARTITIONS + ["top"]) - totals[window][1]) > 1e-6:
            fail(f"macro power of the {window} window does not add up by level")

    # power by instance in each window, for the drop analysis; the partition level takes its busiest copy
    busiest_of = {}
    for window in WINDOWS:
        busiest_of[window] = max(PARTITIONS, key=lambda part: cells[part, window])
        with (out / f"{window}_load.tsv").open("w") as table:
            table.write("level\tinstance\tpower_w\tkind\n")
            for part in PARTITIONS:
                power = cells[part, window] + enabled_mw[part, window] + idle_mw[part, window]
                table.write(f"pme_top\t{part}\t{power / 1000.0:.6e}\tpartition\n")
            for name in sorted(enables[window]):
                if name.startswith(busiest_of[window] + "/"):
                    table.write(f"pme_part\t{name.split('/', 1)[1]}\t{instance_mw[name, window] / 1000.0:.6e}\tmacro\n")
                elif "/" not in name:
                    table.write(f"pme_top\t{name}\t{instance_mw[name, window] / 1000.0:.6e}\tmacro\n")
            table.write(f"pme_part\t-\t{cells[busiest_of[window], window] / 1000.0:.6e}\tcells {busiest_of[window]}\n")
            table.write(f"pme_top\t-\t{cells['top', window] / 1000.0:.6e}\tcells top\n")

    print(f"{'window':<8} {'ns':>17} {'cycles':>7} {'cells mW':>9} {'macros used mW':>15} {'macros counted mW':>18} "
          f"{'total mW':>9}   (SS, estimate)")
    for window, (start, end), count, cell_mw, used, counted in rows:
        print(f"{window:<8} {start:>8.1f}-{end:<8.1f} {count:>7} {cell_mw:>9.2f} {used:>15.2f} {counted:>18.2f} "
              f"{cell_mw + counted:>9.2f}")
    for owner in PARTITIONS + ["top"]:
        print(f"  cells of {owner}: " + ", ".join(f"{window} {cells[owner, window]:.2f} mW" for window in WINDOWS))
    share = 100.0 * annotated / (annotated + unannotated)
    print(f"  activity: {mapping.split(': ', 1)[1]} (top, full window); {annotated:,} of {annotated + unannotated:,} "
          f"pins ({share:.1f}%) annotated from the RTL trace over both levels, the rest propagated")

    misses = []
    if idle_pct > args.idle_limit_pct:
        misses.append(f"idle cell power {idle_pct:.1f}% of full load, over {args.idle_limit_pct:g}%")
    if quarter_pct > args.quarter_limit_pct:
        misses.append(f"quarter-rate power {quarter_pct:.1f}% of full load, over {args.quarter_limit_pct:g}%")
    summary = (f"estimate at SS: full load {full_total:.1f} mW ({totals['full'][0]:.1f} cells, {macro_full:.1f} macros "
               f"at their stated power), idle cells {totals['idle'][0]:.1f} mW = {idle_pct:.1f}% (limit "
               f"{args.idle_limit_pct:g}%; {100.0 * totals['idle'][0] / totals['full'][0]:.1f}% of the full-load cells), "
               f"quarter rate {totals['quarter'][2]:.1f} mW = {quarter_pct:.1f}% (limit "
               f"{args.quarter_limit_pct:g}%); {share:.1f}% of pins annotated")
    verdict = f"FAIL {NAME}: {'; '.join(misses)}; {summary}" if misses else f"PASS {NAME}: {summary}"

    # the report
    try:
        revision = subprocess.run(["git", "describe", "--always", "--dirty"], cwd=ROOT, capture_output=True, text=True,
                                  check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"no revision of the scripts: {error}")
    report = ["pme_top power at SS by workload", ""]
    report += textwrap.wrap(
        f"Made by make check-power (scripts at {revision}) from {databases['pme_part']} and {databases['pme_top']}, "
        f"with their netlists and parasitics extracted from them. Standard cells take the timer's power at SS with "
        f"the activity of the bench's workload run traced over each window ({annotated:,} of "
        f"{annotated + unannotated:,} pins, {share:.1f}%, annotated from the RTL trace, the rest propagated). The "
        f"clock tree holds the tree's buffers and the clock gates, and the registers include their clock pins. Every "
        f"macro figure is an estimate, because the kit has typical-only SRAM views, and so is every total that holds "
        f"one. Macros enabled take the specification's power for a macro enabled every cycle, times the macro's "
        f"enable rate in the window, and at full load every macro counts as enabled in every cycle. Macros idle take "
        f"the kit views' leakage in the cycles without an enable. They stand outside the judged totals, because the "
        f"specification gives macro power per enabled cycle only.", width=110)
    report += ["", "Windows", ""]
    report += text_table(["window", "start ns", "end ns", "cycles", "macro enables per cycle", "counted"], [
        (window, f"{windows[window][0]:.1f}", f"{windows[window][1]:.1f}", cycles[window],
         f"{sum(count for _, count in enables[window].values()) / cycles[window]:.2f} of {len(enables[window])}",
         len(enables[window]) if window == "full" else "as traced") for window in WINDOWS])
    headers = ["level", "clock tree", "registers", "combinational", "cells", "macros enabled", "total", "macros idle"]
    levels = [(f"pme_part {part}", [part]) for part in PARTITIONS]
    levels += [("pme_part, four copies", PARTITIONS), ("pme_top own logic", ["top"]),
               ("pme_top with partitions", PARTITIONS + ["top"])]
    for window in WINDOWS:
        report += ["", f"Power by level and group, {window} window (mW)", ""]
        rows = []
        for label, owners in levels:
            figures = [sum(groups[owner, window][group] for owner in owners)
                       for group in ("clock", "sequential", "combinational")]
            cell_mw = sum(cells[owner, window] for owner in owners)
            enabled = sum(enabled_mw[owner, window] for owner in owners)
            idle = sum(idle_mw[owner, window] for owner in owners)
            rows.append([label, *(f"{value:.2f}" for value in figures), f"{cell_mw:.2f}", f"{enabled:.2f}",
                         f"{cell_mw + enabled:.2f}", f"{idle:.2f}"])
        report += text_table(headers, rows)
    report += ["", "Totals against full load (mW)", ""]
    rows = []
    for window in WINDOWS:
        cell_mw, counted, total = totals[window]
        idle = sum(idle_mw[owner, window] for owner in PARTITIONS + ["top"])
        rows.append([window, f"{cell_mw:.2f}", f"{counted:.2f}", f"{total:.2f}", f"{100.0 * total / full_total:.1f}%",
                     f"{idle:.2f}", f"{total + idle:.2f}", f"{100.0 * (total + idle) / full_total:.1f}%"])
    report += text_table(["window", "cells", "macros enabled", "total", "of full", "macros idle", "with idle",
                          "of full"], rows)
    report += ["", "Judgement", ""]
    report += text_table(["window", "figure", "mW", "of full load", "limit", "result"], left=(0, 1), rows=[
        ["idle", "standard cells", f"{totals['idle'][0]:.2f}", f"{idle_pct:.1f}%", f"{args.idle_limit_pct:g}%",
         "FAIL" if idle_pct > args.idle_limit_pct else "PASS"],
        ["quarter", "cells and macros enabled", f"{totals['quarter'][2]:.2f}", f"{quarter_pct:.1f}%",
         f"{args.quarter_limit_pct:g}%", "FAIL" if quarter_pct > args.quarter_limit_pct else "PASS"]])
    report += ["", verdict]
    report_file = out / "report.txt"
    report_file.write_text("\n".join(report) + "\n")
    print(f"  report: {report_file}")

    if misses:
        fail(f"{'; '.join(misses)}; {summary}")
    print(f"PASS {NAME}: {summary}")


if __name__ == "__main__":
    main()
