#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--bumps", type=Path, default=Path("build/pme_top/bumps.tsv"))
parser.add_argument("--config", type=Path, default=Path("signoff/pme_top.toml"))
parser.add_argument("--check", action="store_true", help="fail if the configuration differs, and change nothing")
args = parser.parse_args()

if not args.bumps.is_file():
    sys.exit(f"power sources: no {args.bumps}; build the top's floorplan first")
points = {"VDD": [], "VSS": []}
with args.bumps.open() as table:
    for row in csv.DictReader(table, delimiter="\t"):
        if row["net"] not in points:
            sys.exit(f"power sources: unknown net {row['net']} in {args.bumps}")
        points[row["net"]].append(f'["{row["layer"]}", {float(row["x"]):.3f}, {float(row["y"]):.3f}]')
if not points["VDD"] or not points["VSS"]:
    sys.exit(f"power sources: {args.bumps} lacks points of VDD or VSS")


def array(net):
    lines = []
    line = f"sources.{net} = ["
    for index, point in enumerate(points[net]):
        item = point + ("," if index < len(points[net]) - 1 else "]")
        if len(line) + len(item) + 1 > 120:
            lines.append(line.rstrip())
            line = "    "
        line += item + " "
    lines.append(line.rstrip())
    return "\n".join(lines)


text = args.config.read_text()
block = re.compile(r"^sources\.VDD = \[.*?\]\]\nsources\.VSS = \[.*?\]\]\n", re.S | re.M)
if len(block.findall(text)) != 1:
    sys.exit(f"power sources: {args.config} has no single block of sources.VDD and sources.VSS")
wanted = block.sub(lambda match: array("VDD") + "\n" + array("VSS") + "\n", text)
if args.check:
    if wanted != text:
        sys.exit(f"power sources: {args.config} differs from {args.bumps}; run make power-sources and commit it")
    print(f"power sources: {args.config} matches {args.bumps} ({len(points['VDD'])} + {len(points['VSS'])} points)")
else:
    args.config.write_text(wanted)
    print(f"power sources: {len(points['VDD'])} VDD and {len(points['VSS'])} VSS points written to {args.config}")
