#!/usr/bin/env python3
import argparse
import collections
import pathlib
import sys

from layout_reader import PHYSICAL_ONLY, STANDARD_CELL, ReadError, read_design, threshold


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the placed standard cells of one level")
    parser.add_argument("--level", required=True)
    parser.add_argument("--limit-pct", type=float, default=32.0)
    parser.add_argument("--spare-prefix", required=True, help="names of the spare cells, counted apart as well")
    parser.add_argument("design", type=pathlib.Path, help="placed or routed DEF, or its Verilog netlist")
    args = parser.parse_args()

    def fail(text):
        print(f"FAIL check-slvt {args.level}: {text}")
        sys.exit(1)

    if not args.design.is_file():
        fail(f"no {args.design}")
    try:
        design = read_design(args.design, args.level)
    except (ReadError, ValueError, IndexError) as error:
        fail(f"{args.design}: {error}")

    # taps, fill and decap carry no logic and are left out
    counts = collections.Counter()
    spares = collections.Counter()
    unplaced = []
    for instance, master in design.masters.items():
        if not STANDARD_CELL.match(master) or PHYSICAL_ONLY.match(master):
            continue
        if not design.placed[instance]:
            unplaced.append(instance)
            continue
        counts[threshold(master)] += 1
        if instance.lstrip("\\").startswith(args.spare_prefix):
            spares[threshold(master)] += 1
    cells = sum(counts.values())
    if unplaced:
        fail(f"{len(unplaced)} standard cells are not placed in {args.design}, such as {unplaced[0]}")
    if cells == 0:
        fail(f"no standard cells in {args.design}")

    # the share is judged with the spares in, and given without them too
    share = 100.0 * counts["SL"] / cells
    functional = cells - sum(spares.values())
    share_without = 100.0 * (counts["SL"] - spares["SL"]) / functional if functional else 0.0
    verdict = "PASS" if share <= args.limit_pct else "FAIL"
    print(f"{verdict} check-slvt {args.level}: SLVT {share:.1f}% of {cells:,} placed standard cells with "
          f"{sum(spares.values()):,} spares, {share_without:.1f}% of {functional:,} without them "
          f"(limit {args.limit_pct:g}%; RVT {counts['R']:,}, LVT {counts['L']:,}, SLVT {counts['SL']:,}) "
          f"from {args.design}")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
