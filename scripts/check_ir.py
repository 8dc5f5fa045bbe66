#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import pathlib
import shlex
import sys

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
    full_load = args.power / "full_load.tsv"
    busiest = args.power / "busiest_partition"
    macro_lefs = [args.kit_dir / "lef" / f"{macro}.lef" for macro in args.macros]
    macro_libs = [args.kit_dir / "lib" / "NLDM" / f"{macro}.lib" for macro in args.macros]
    if not bumps.is_file():
        fail(f"no bump table {bumps}, so the top has no feed points")
    for path in [*databases.values(), *macro_lefs, *macro_libs, *args.libs, *args.cell_lefs, args.tech_lef,
                 args.part_lib, args.part_lef, args.rc_tcl, args.rcx_rules]:
        if not path.is_file():
            fail(f"no {path}")
    if not full_load.is_file() or not busiest.is_file():
        fail(f"no full-load power in {args.power}; make check-power writes it")

    # full-load power of the macros and partitions; the cells take the full window's activity
    powers = {"pme_part": [], "pme_top": []}
    with full_load.open() as table:
        if table.readline().rstrip("\n").split("\t") != ["level", "instance", "power_w", "kind"]:
            fail(f"{full_load}: unexpected header")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                level, instance, power, kind = fields
                float(power)
            except ValueError:
                fail(f"{full_load}:{number}: unparsed line")
            if kind in ("macro", "partition"):
                powers[level].append(f"{instance}\t{power}")
    if len(powers["pme_part"]) != 9 or len(powers["pme_top"]) != 12:
        fail(f"{full_load}: {len(powers['pme_part'])} partition and {len(powers['pme_top'])} top entries, not 9 and 12")
    for level, lines in powers.items():
        (out / f"{level}_powers.tsv").write_text("\n".join(lines) + "\n")
    partition = busiest.read_text().strip()
    activities = {"pme_part": args.power / f"activity_{partition}_full.tcl", "pme_top": args.power / "activity_top_full.tcl"}
    for path in activities.values():
        if not path.is_file():
            fail(f"no {path}; make check-power writes it")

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
    extraction = {level: dict(common, MACRO_LIBS=common["KIT_MACRO_LIBS"],
                              MACRO_LEFS=common["KIT_MACRO_LEFS"] + (f" {args.part_lef}" if level == "pme_top" else ""))
                  for level in databases}
    try:
        spefs = extract(command, args.spef_dir, databases, extraction)
    except RuntimeError as error:
        fail(str(error))

    sessions = {
        "pme_part": dict(common, IR_DB=str(databases["pme_part"]), IR_SDC="constraints/pme_part.sdc",
                         IR_SPEF=str(spefs["pme_part"]), BLOCK_LEFS="", BLOCK_LIBS="", LAYER_RESISTANCE="",
                         IR_ACTIVITY=str(activities["pme_part"]), IR_POWERS=str(out / "pme_part_powers.tsv"),
                         IR_FEED="pins", IR_OUT=str(out / "pme_part")),
        "pme_top": dict(common, IR_DB=str(databases["pme_top"]), IR_SDC="constraints/pme_top.sdc",
                        IR_SPEF=str(spefs["pme_top"]), BLOCK_LEFS=str(args.part_lef), BLOCK_LIBS=str(args.part_lib),
                        LAYER_RESISTANCE=args.layer_resistance, IR_ACTIVITY=str(activities["pme_top"]),
                        IR_POWERS=str(out / "pme_top_powers.tsv"), IR_FEED="bumps", IR_OUT=str(out / "pme_top"),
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
        for net in NETS:
            try:
                drops[level, net] = 100.0 * float(found[f"{net} drop_v"]) / args.supply
            except (KeyError, ValueError) as error:
                fail(f"drop analysis of {level} gave no figure {error}, see {log}")

    # the drop is linear in the current, so the full-load result is scaled; the levels' worst drops are added,
    # which holds even where the top's worst point is not at the partition's pins
    print(f"{'rail':<5} {'partition %':>12} {'top %':>7} {'sum %':>7} {'sum x' + format(args.scale, 'g') + ' %':>11} "
          f"(of {args.supply} V at SS, full load, estimate; partition {partition} fed at its M6 pins, top at "
          f"{len(points['VDD'])} + {len(points['VSS'])} bump points)")
    misses = []
    parts = []
    for net in NETS:
        part = drops["pme_part", net]
        top = drops["pme_top", net]
        scaled = args.scale * (part + top)
        print(f"{net:<5} {part:>12.3f} {top:>7.3f} {part + top:>7.3f} {scaled:>11.3f}")
        if part > args.part_limit_pct:
            misses.append(f"{net} partition {part:.3f}% at full load over {args.part_limit_pct:g}%")
        if top > args.top_limit_pct:
            misses.append(f"{net} top {top:.3f}% at full load over {args.top_limit_pct:g}%")
        if scaled > args.limit_pct:
            misses.append(f"{net} {scaled:.3f}% at {args.scale:g} times full load over {args.limit_pct:g}%")
        parts.append(f"{net} {scaled:.3f}% (partition {args.scale * part:.3f}, top {args.scale * top:.3f})")
    summary = (f"estimate at SS, static drop at {args.scale:g} times full-load power, scaled from the full-load "
               f"result: {', '.join(parts)} of {args.supply} V (limit {args.limit_pct:g}%, full-load shares "
               f"{args.part_limit_pct:g}% partition and {args.top_limit_pct:g}% top)")
    if misses:
        fail(f"{'; '.join(misses)}; {summary}")
    print(f"PASS {NAME}: {summary}")


if __name__ == "__main__":
    main()
