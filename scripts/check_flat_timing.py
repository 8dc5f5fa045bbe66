#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import pathlib
import shlex
import sys

from own_checks import ROOT, extract, finished, run

VIEWS = ["flat", "pme_top", "pme_part"]
FIGURES = ["setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps", "clock_sinks", "insertion_max_ps",
           "insertion_min_ps", "skew_ps", "unannotated_drivers"]


def main():
    parser = argparse.ArgumentParser(description="flat timing of the top with its partitions at one corner")
    parser.add_argument("--corner", required=True, choices=["SS", "FF"])
    parser.add_argument("--pnr", required=True, help="command that runs a Tcl script in the layout tool")
    parser.add_argument("--libs", required=True, nargs="+", type=pathlib.Path, help="the corner's cell libraries")
    parser.add_argument("--tech-lef", required=True, type=pathlib.Path)
    parser.add_argument("--cell-lefs", required=True, nargs="+", type=pathlib.Path)
    parser.add_argument("--macros", required=True, nargs="+", help="kit macros of both levels")
    parser.add_argument("--kit-dir", required=True, type=pathlib.Path)
    parser.add_argument("--rc-tcl", required=True, type=pathlib.Path)
    parser.add_argument("--rcx-rules", required=True, type=pathlib.Path)
    parser.add_argument("--build", default=pathlib.Path("build"), type=pathlib.Path)
    parser.add_argument("--part-lib", required=True, type=pathlib.Path, help="the partition's view at this corner")
    parser.add_argument("--part-lef", required=True, type=pathlib.Path)
    parser.add_argument("--top-sdc", default="constraints/pme_top.sdc", help="the top's constraints")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--max-insertion-ps", type=float, default=595.0)
    parser.add_argument("--max-skew-ps", type=float, default=100.0)
    args = parser.parse_args()
    corner = args.corner
    name = f"check-flat-timing {corner}"

    def fail(text):
        print(f"FAIL {name}: {text}")
        sys.exit(1)

    levels = {}
    for level in ["pme_top", "pme_part"]:
        levels[level] = {"db": args.build / level / "final.odb", "netlist": args.build / level / "final.v"}
    inputs = [args.tech_lef, args.rc_tcl, args.rcx_rules, args.part_lib, args.part_lef, *args.libs, *args.cell_lefs]
    inputs += [files[kind] for files in levels.values() for kind in ("db", "netlist")]
    macro_lefs = [args.kit_dir / "lef" / f"{macro}.lef" for macro in args.macros]
    macro_libs = [args.kit_dir / "lib" / "NLDM" / f"{macro}.lib" for macro in args.macros]
    for path in inputs + macro_lefs + macro_libs:
        if not path.is_file():
            fail(f"no {path}")

    args.out.mkdir(parents=True, exist_ok=True)
    command = shlex.split(args.pnr)
    common = {
        "TECH_LEF": str(args.tech_lef),
        "CELL_LEFS": " ".join(map(str, args.cell_lefs)),
        "KIT_MACRO_LEFS": " ".join(map(str, macro_lefs)),
        "KIT_MACRO_LIBS": " ".join(map(str, macro_libs)),
        "RC_TCL": str(args.rc_tcl),
        "RCX_RULES": str(args.rcx_rules),
        "SIGNOFF_MODE": "func",
    }

    def session(script, log, settings):
        return run([*command, str(ROOT / script)], log, dict(os.environ, **common, **settings))

    # parasitics of each level, from the flow's extraction of its final layout; the kit has one set of rules, which
    # serves both corners
    try:
        spefs = extract({level: files["db"] for level, files in levels.items()})
    except RuntimeError as error:
        fail(str(error))

    # one session for each view
    settings = {
        "TIMING_CORNER": corner,
        "LIBS": " ".join(map(str, args.libs)),
        "TOP_NETLIST": str(levels["pme_top"]["netlist"]),
        "PART_NETLIST": str(levels["pme_part"]["netlist"]),
        "TOP_SPEF": str(spefs["pme_top"]),
        "PART_SPEF": str(spefs["pme_part"]),
        "TOP_SDC": args.top_sdc,
        "PART_SDC": "constraints/pme_part.sdc",
        "PART_LEF": str(args.part_lef),
        "PART_LIB": str(args.part_lib),
    }
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=3) as pool:
        for view in VIEWS:
            jobs[view] = pool.submit(session, "scripts/flat_timing.tcl", args.out / f"{view}.log",
                                     dict(settings, TIMING_VIEW=view))
    figures = {}
    for view, job in jobs.items():
        error = job.result()
        if error:
            fail(f"{view} session: {error}")
        log = args.out / f"{view}.log"
        found = {}
        for line in log.read_text().splitlines():
            if line.startswith("FIGURE "):
                fields = line.split(" ", 2)
                found[fields[1]] = fields[2] if len(fields) > 2 else ""
        if not finished(log):
            fail(f"{view} session ended early, see {log}")
        try:
            figures[view] = {key: float(found[key]) for key in FIGURES}
        except (KeyError, ValueError) as error:
            fail(f"{view} session gave no figure {error}, see {log}")
        figures[view]["setup_path"] = found.get("setup_worst_path", "")
        figures[view]["hold_path"] = found.get("hold_worst_path", "")
        figures[view]["latest"] = found.get("insertion_max_pin", "")
        figures[view]["earliest"] = found.get("insertion_min_pin", "")

    # table of the views, then the verdict on the flat one
    print(f"{'view':<9} {'setup WNS':>10} {'setup TNS':>10} {'hold WNS':>9} {'hold TNS':>9} {'sinks':>7} "
          f"{'ins. max':>9} {'ins. min':>9} {'skew':>7}   (ps, {corner}, func, clocks propagated)")
    for view in VIEWS:
        f = figures[view]
        print(f"{view:<9} {f['setup_wns_ps']:>10.1f} {f['setup_tns_ps']:>10.1f} {f['hold_wns_ps']:>9.1f} "
              f"{f['hold_tns_ps']:>9.1f} {int(f['clock_sinks']):>7} {f['insertion_max_ps']:>9.1f} "
              f"{f['insertion_min_ps']:>9.1f} {f['skew_ps']:>7.1f}")
    flat = figures["flat"]
    print(f"  flat setup: {flat['setup_path']}")
    print(f"  flat hold: {flat['hold_path']}")
    print(f"  flat latest sink: {flat['latest']}; earliest: {flat['earliest']}")

    misses = []
    for view in VIEWS:
        if figures[view]["unannotated_drivers"] > 0:
            misses.append(f"{int(figures[view]['unannotated_drivers'])} loaded drivers without parasitics in {view}")
    if flat["setup_wns_ps"] < 0:
        misses.append(f"setup {flat['setup_wns_ps']:.1f} ps")
    if flat["hold_wns_ps"] < 0:
        misses.append(f"hold {flat['hold_wns_ps']:.1f} ps")
    if flat["insertion_max_ps"] > args.max_insertion_ps:
        misses.append(f"insertion {flat['insertion_max_ps']:.1f} ps over {args.max_insertion_ps:g}")
    if flat["skew_ps"] > args.max_skew_ps:
        misses.append(f"skew {flat['skew_ps']:.1f} ps over {args.max_skew_ps:g}")
    summary = (f"flat setup WNS {flat['setup_wns_ps']:+.1f} ps (TNS {flat['setup_tns_ps']:.1f}), hold WNS "
               f"{flat['hold_wns_ps']:+.1f} ps (TNS {flat['hold_tns_ps']:.1f}), clock insertion "
               f"{flat['insertion_min_ps']:.1f} to {flat['insertion_max_ps']:.1f} ps over {int(flat['clock_sinks']):,} "
               f"core_clk sinks, skew {flat['skew_ps']:.1f} ps (limits {args.max_insertion_ps:g} and "
               f"{args.max_skew_ps:g} ps)")
    if misses:
        fail(f"{'; '.join(misses)}; {summary}")
    print(f"PASS {name}: {summary}")


if __name__ == "__main__":
    main()
