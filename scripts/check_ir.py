#!/usr/bin/env python3
import argparse
import concurrent.futures
import math
import os
import pathlib
import shlex
import subprocess
import sys
import textwrap

from check_power import WINDOWS, text_table
from own_checks import ROOT, extract, figures_of, finished, run

NETS = ["VDD", "VSS"]
NAME = "check-ir"


def fail(text):
    print(f"FAIL {NAME}: {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="static drop of both levels at 1.25 times full-load power, at SS")
    parser.add_argument("--pnr", required=True, help="command that runs a Tcl script in the layout tool")
    parser.add_argument("--libs", required=True, nargs="+", type=pathlib.Path, help="the SS cell libraries")
    parser.add_argument("--tech-lef", required=True, type=pathlib.Path)
    parser.add_argument("--cell-lefs", required=True, nargs="+", type=pathlib.Path)
    parser.add_argument("--macros", required=True, nargs="+")
    parser.add_argument("--kit-dir", required=True, type=pathlib.Path)
    parser.add_argument("--rc-tcl", required=True, type=pathlib.Path)
    parser.add_argument("--rcx-rules", required=True, type=pathlib.Path)
    parser.add_argument("--layer-resistance", default="", help="pairs of layer and resistance that the flow sets")
    parser.add_argument("--build", default=pathlib.Path("build"), type=pathlib.Path)
    parser.add_argument("--part-lib", required=True, type=pathlib.Path, help="the partition's SS view")
    parser.add_argument("--part-lef", required=True, type=pathlib.Path)
    parser.add_argument("--bumps", type=pathlib.Path, help="the top's bump feed points; default the flow's")
    parser.add_argument("--feed-width", required=True, type=float, help="width of the M9 straps that the bumps feed, um")
    parser.add_argument("--power", required=True, type=pathlib.Path, help="check-power's output folder")
    parser.add_argument("--spef-dir", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--supply", type=float, default=0.63)
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--part-limit-pct", type=float, default=0.4)
    parser.add_argument("--top-limit-pct", type=float, default=2.0)
    parser.add_argument("--limit-pct", type=float, default=3.0)
    parser.add_argument("--pin-step", type=float, default=2.16, help="spacing of the feed points along a pin, um")
    args = parser.parse_args()
    out = args.out
    out.mkdir(parents=True, exist_ok=True)
    bumps = args.bumps or args.build / "pme_top" / "bumps.tsv"

    databases = {level: args.build / level / "final.odb" for level in ["pme_part", "pme_top"]}
    loads = {window: args.power / f"{window}_load.tsv" for window in WINDOWS}
    macro_lefs = [args.kit_dir / "lef" / f"{macro}.lef" for macro in args.macros]
    macro_libs = [args.kit_dir / "lib" / "NLDM" / f"{macro}.lib" for macro in args.macros]
    if not bumps.is_file():
        fail(f"no bump table {bumps}, so the top has no feed points")
    for path in [*databases.values(), *macro_lefs, *macro_libs, *args.libs, *args.cell_lefs, args.tech_lef,
                 args.part_lib, args.part_lef, args.rc_tcl, args.rcx_rules]:
        if not path.is_file():
            fail(f"no {path}")
    for window, path in loads.items():
        if not path.is_file():
            fail(f"no {window} power by instance {path}; make check-power writes it")

    # power of the macros and partitions in each window; the cells take the window's activity, the partition level
    # that of the window's busiest copy
    busiest = {}
    activities = {}
    expected_w = {}
    for window, path in loads.items():
        powers = {"pme_part": [], "pme_top": []}
        expected_w[window] = {"pme_part": 0.0, "pme_top": 0.0}
        with path.open() as table:
            if table.readline().rstrip("\n").split("\t") != ["level", "instance", "power_w", "kind"]:
                fail(f"{path}: unexpected header")
            for number, line in enumerate(table, start=2):
                fields = line.rstrip("\n").split("\t")
                try:
                    level, instance, power, kind = fields
                    expected_w[window][level] += float(power)
                except (ValueError, KeyError):
                    fail(f"{path}:{number}: unparsed line")
                if kind in ("macro", "partition"):
                    powers[level].append(f"{instance}\t{power}")
                elif kind.startswith("cells u_part"):
                    busiest[window] = kind.split()[1]
        if len(powers["pme_part"]) != 9 or len(powers["pme_top"]) != 12 or window not in busiest:
            fail(f"{path}: {len(powers['pme_part'])} partition and {len(powers['pme_top'])} top entries, not 9 and 12, "
                 f"or no busiest partition")
        for level, lines in powers.items():
            (out / f"{level}_{window}_powers.tsv").write_text("\n".join(lines) + "\n")
        activities[window] = {"pme_part": args.power / f"activity_{busiest[window]}_{window}.tcl",
                              "pme_top": args.power / f"activity_top_{window}.tcl"}
        for path in activities[window].values():
            if not path.is_file():
                fail(f"no {path}; make check-power writes it")
    partition = busiest["full"]

    # the top is fed at its bumps, each feed point a square as wide as the strap under it
    points = {net: [] for net in NETS}
    with bumps.open() as table:
        if table.readline().split() != ["net", "layer", "x", "y"]:
            fail(f"{bumps}: unexpected header")
        for number, line in enumerate(table, start=2):
            fields = line.split()
            try:
                net, layer, x, y = fields[0], fields[1], float(fields[2]), float(fields[3])
            except (IndexError, ValueError):
                fail(f"{bumps}:{number}: unparsed line")
            if net not in points:
                fail(f"{bumps}:{number}: unknown net {net}")
            points[net].append((x, y))
    for net in NETS:
        if not points[net]:
            fail(f"{bumps}: no bump of {net}")
        volts = 0.0 if net == "VSS" else args.supply
        (out / f"bumps_{net}.txt").write_text(
            "".join(f"{x:.3f}, {y:.3f}, {args.feed_width:.3f}, {volts:.3f}\n" for x, y in points[net]))

    command = shlex.split(args.pnr)
    common = {
        "TECH_LEF": str(args.tech_lef),
        "CELL_LEFS": " ".join(map(str, args.cell_lefs)),
        "KIT_MACRO_LEFS": " ".join(map(str, macro_lefs)),
        "KIT_MACRO_LIBS": " ".join(map(str, macro_libs)),
        "RC_TCL": str(args.rc_tcl),
        "RCX_RULES": str(args.rcx_rules),
        "LIBS": " ".join(map(str, args.libs)),
        "SIGNOFF_MODE": "func",
        "IR_NETS": " ".join(NETS),
        "IR_SUPPLY": str(args.supply),
        "IR_PIN_STEP": str(args.pin_step),
    }
    try:
        spefs = extract(databases)
    except RuntimeError as error:
        fail(str(error))

    runs = {level: " ".join(f"{window} {activities[window][level]} {out / f'{level}_{window}_powers.tsv'}"
                            for window in WINDOWS) for level in databases}
    sessions = {
        "pme_part": dict(common, IR_DB=str(databases["pme_part"]), IR_SDC="constraints/pme_part.sdc",
                         IR_SPEF=str(spefs["pme_part"]), BLOCK_LEFS="", BLOCK_LIBS="", LAYER_RESISTANCE="",
                         IR_RUNS=runs["pme_part"], IR_FEED="pins", IR_OUT=str(out / "pme_part")),
        "pme_top": dict(common, IR_DB=str(databases["pme_top"]), IR_SDC="constraints/pme_top.sdc",
                        IR_SPEF=str(spefs["pme_top"]), BLOCK_LEFS=str(args.part_lef), BLOCK_LIBS=str(args.part_lib),
                        LAYER_RESISTANCE=args.layer_resistance, IR_RUNS=runs["pme_top"], IR_FEED="bumps",
                        IR_OUT=str(out / "pme_top"),
                        **{f"IR_SOURCES_{net}": str(out / f"bumps_{net}.txt") for net in NETS}),
    }
    for level in sessions:
        (out / level).mkdir(exist_ok=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        errors = dict(zip(sessions, pool.map(
            lambda level: run([*command, str(ROOT / "scripts" / "ir_level.tcl")], out / f"{level}.log",
                              dict(os.environ, **sessions[level])), sessions)))
    drops = {}
    for level, error in errors.items():
        log = out / f"{level}.log"
        if error:
            fail(f"drop analysis of {level}: {error}")
        if not finished(log):
            fail(f"drop analysis of {level} ended early, see {log}")
        found = figures_of(log)
        for window in WINDOWS:
            for net in NETS:
                try:
                    drops[level, window, net] = 100.0 * float(found[f"{window} {net} drop_v"]) / args.supply
                    analyzed = float(found[f"{window} {net} analyzed_w"])
                except (KeyError, ValueError) as error:
                    fail(f"drop analysis of {level} gave no figure {error}, see {log}")

                # the analysis prints its power to three digits, so this finds only stale or missing powers
                if abs(analyzed - expected_w[window][level]) > 0.01 * expected_w[window][level]:
                    fail(f"drop analysis of {level} in the {window} window took {analyzed * 1000.0:.2f} mW, not the "
                         f"{expected_w[window][level] * 1000.0:.2f} mW of {loads[window]}, see {log}")

    # the drop is linear in the current, so the full-load result is scaled; the levels' worst drops are added,
    # which holds even where the top's worst point is not at the partition's pins
    print(f"{'rail':<5} {'partition %':>12} {'top %':>7} {'sum %':>7} {'sum x' + format(args.scale, 'g') + ' %':>11} "
          f"(of {args.supply} V at SS, full load, estimate; partition {partition} fed at its M6 pins, top at "
          f"{len(points['VDD'])} + {len(points['VSS'])} bump points)")
    misses = []
    parts = []
    judged = []
    for net in NETS:
        part = drops["pme_part", "full", net]
        top = drops["pme_top", "full", net]
        scaled = args.scale * (part + top)
        print(f"{net:<5} {part:>12.3f} {top:>7.3f} {part + top:>7.3f} {scaled:>11.3f}")
        if part > args.part_limit_pct:
            misses.append(f"{net} partition {part:.3f}% at full load over {args.part_limit_pct:g}%")
        if top > args.top_limit_pct:
            misses.append(f"{net} top {top:.3f}% at full load over {args.top_limit_pct:g}%")
        if scaled > args.limit_pct:
            misses.append(f"{net} {scaled:.3f}% at {args.scale:g} times full load over {args.limit_pct:g}%")
        parts.append(f"{net} {scaled:.3f}% (partition {args.scale * part:.3f}, top {args.scale * top:.3f})")
        judged += [("partition at full load", net, part, args.part_limit_pct),
                   ("top at full load", net, top, args.top_limit_pct),
                   (f"both levels at {args.scale:g} times full load", net, scaled, args.limit_pct)]
    summary = (f"estimate at SS, static drop at {args.scale:g} times full-load power, scaled from the full-load "
               f"result: {', '.join(parts)} of {args.supply} V (limit {args.limit_pct:g}%, full-load shares "
               f"{args.part_limit_pct:g}% partition and {args.top_limit_pct:g}% top)")
    verdict = f"FAIL {NAME}: {'; '.join(misses)}; {summary}" if misses else f"PASS {NAME}: {summary}"

    # worst point of each rail, level and window, and what lies near it
    jobs = [(level, window, net) for level in databases for window in WINDOWS for net in NETS]
    with concurrent.futures.ProcessPoolExecutor(max_workers=4) as pool:
        files = [out / level / window / f"{net}.voltage.csv" for level, window, net in jobs]
        results = list(pool.map(worst_point, files, [net for _, _, net in jobs], [args.supply] * len(jobs)))
    worst = {}
    for job, result in zip(jobs, results):
        if isinstance(result, str):
            fail(result)
        worst[job] = result
    blocks = {}
    for level in databases:
        path = out / level / "blocks.tsv"
        blocks[level] = []
        try:
            for line in path.read_text().splitlines():
                name, _, *box = line.split("\t")
                blocks[level].append((name.replace("\\", ""), [float(value) for value in box]))
        except (OSError, ValueError) as error:
            fail(f"no block outlines of {level} in {path}: {error}")
        if len(blocks[level]) != (10 if level == "pme_part" else 13):
            fail(f"{path}: {len(blocks[level]) - 1} blocks, not {9 if level == 'pme_part' else 12}")

    def near(level, x, y):
        distances = []
        for name, (left, bottom, right, top) in blocks[level][1:]:
            distances.append((math.hypot(max(left - x, 0.0, x - right), max(bottom - y, 0.0, y - top)), name))
        distance, name = min(distances)
        return f"inside {name}" if distance == 0.0 else f"{distance:.1f} um from {name}"

    # the top's drop map at the judged load
    picture = out / "pme_top_ir.png"
    error = run([sys.executable, str(ROOT / "scripts" / "ir_picture.py"),
                 "--voltages", *(f"{net}={out / 'pme_top' / 'full' / f'{net}.voltage.csv'}" for net in NETS),
                 "--blocks", str(out / "pme_top" / "blocks.tsv"), "--macros", *args.macros,
                 "--supply", str(args.supply),
                 "--scale", str(args.scale), "--title", f"pme_top own static drop at {args.scale:g} times full load, "
                 f"SS, estimate", "--out", str(picture)], out / "picture.log")
    if error or not picture.is_file():
        fail(f"no picture of the top's drop: {error or 'no file'}")

    # the report
    try:
        revision = subprocess.run(["git", "describe", "--always", "--dirty"], cwd=ROOT, capture_output=True, text=True,
                                  check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"no revision of the scripts: {error}")
    loads_named = [(window, window, 1.0) for window in ["idle", "quarter", "full"]]
    loads_named.append((f"{args.scale:g} x full", "full", args.scale))
    report = ["pme_top static drop at SS by workload", ""]
    report += textwrap.wrap(
        f"Made by make check-ir (scripts at {revision}) from {databases['pme_part']} and {databases['pme_top']}, "
        f"with the power that make check-power wrote in {args.power}. The partition is fed at its M6 pins and takes "
        f"the activity of the window's busiest copy. The top is fed at {len(points['VDD'])} + {len(points['VSS'])} "
        f"bump points, with the flow's resistance on its power layers, and draws each partition's power at the "
        f"partition's pins. Standard cells take the window's activity, macros the specification's power while "
        f"enabled and the kit views' leakage otherwise. Every figure is an estimate, because the macro powers rest on "
        f"the kit's typical-only SRAM views. The drop is linear in the current, so {args.scale:g} times full load is "
        f"the full-load result scaled, at the same points. The levels' worst drops are added, and only the sum at "
        f"{args.scale:g} times full load and the full-load shares are judged. The worst points take the voltages "
        f"at the cell pins, which can differ in the last place from the judged figures, rounded by the analysis "
        f"to three digits.", width=110)
    report += ["", f"Worst drop by rail (% of {args.supply:g} V)", ""]
    rows = []
    for label, window, factor in loads_named:
        for net in NETS:
            part = factor * drops["pme_part", window, net]
            top = factor * drops["pme_top", window, net]
            result = "not judged"
            if factor != 1.0:
                result = "FAIL" if part + top > args.limit_pct else "PASS"
            rows.append([label if net == NETS[0] else "", net,
                         f"{factor * expected_w[window]['pme_part'] * 1000.0:.2f}",
                         f"{factor * expected_w[window]['pme_top'] * 1000.0:.2f}", f"{part:.3f}", f"{top:.3f}",
                         f"{part + top:.3f}", f"{args.limit_pct:g}", result])
    report += text_table(["workload", "rail", "partition mW", "top mW", "partition %", "top %", "sum %", "limit %",
                          "result"], rows, left=(0, 1))
    report += ["", "Worst points (x and y in um from the level's origin)", ""]
    rows = []
    for label, window, factor in loads_named:
        for level in databases:
            for net in NETS:
                name, x, y, drop, unit = worst[level, window, net]
                rows.append([label, level, net, f"{factor * drop * 100.0 / args.supply:.3f}", f"{x:.2f}", f"{y:.2f}",
                             name, near(level, x, y), unit])
    report += text_table(["workload", "level", "rail", "drop %", "x", "y", "instance", "nearest block",
                          "unit of the nearest named cell"], rows, left=(0, 1, 2, 6, 7, 8))
    report += ["", "Judgement", ""]
    report += text_table(["figure", "rail", "%", "limit %", "result"],
                         [[figure, net, f"{value:.3f}", f"{limit:g}", "FAIL" if value > limit else "PASS"]
                          for figure, net, value, limit in judged], left=(0, 1))
    report += ["", f"Picture: {picture} (the top's own drop on each rail at {args.scale:g} times full load, "
               f"partitions and macros in grey, the worst point ringed)", "", verdict]
    report_file = out / "report.txt"
    report_file.write_text("\n".join(report) + "\n")
    print(f"  report: {report_file}")
    print(f"  picture: {(out / 'picture.log').read_text().strip()}")

    if misses:
        fail(f"{'; '.join(misses)}; {summary}")
    print(f"PASS {NAME}: {summary}")


def worst_point(path, net, supply):
    worst = None
    named = []
    try:
        with open(path) as table:
            if not table.readline().startswith("Instance,Terminal,Layer,X location,Y location,Voltage"):
                return f"{path}: unexpected header"
            for number, line in enumerate(table, start=2):
                fields = line.rstrip("\n").split(",")
                try:
                    name, x, y, volts = fields[0], float(fields[-3]), float(fields[-2]), float(fields[-1])
                except (IndexError, ValueError):
                    return f"{path}:{number}: unparsed line"
                drop = volts if net == "VSS" else supply - volts
                if worst is None or drop > worst[3]:
                    worst = (name.replace("\\", ""), x, y, drop)
                if "." in name:
                    named.append((name.replace("\\", ""), x, y))
    except OSError as error:
        return f"no voltages: {error}"
    if worst is None or not named:
        return f"{path}: no voltages or no named cell"
    name, x, y, drop = worst
    nearest = min(named, key=lambda item: (item[1] - x) ** 2 + (item[2] - y) ** 2)[0]
    return name, x, y, drop, nearest.rsplit(".", 1)[0]


if __name__ == "__main__":
    main()
