#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="signal pins of an abstract as a table that the floorplan places again")
    parser.add_argument("--source", required=True, help="words for the table's first line: where the abstract comes from")
    parser.add_argument("lef", type=pathlib.Path)
    parser.add_argument("table", type=pathlib.Path)
    args = parser.parse_args()

    text = args.lef.read_text()
    rows = []
    for found in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1(?=\s)", text, re.M | re.S):
        name, body = found.groups()
        if re.search(r"^\s*USE (POWER|GROUND)\b", body, re.M):
            continue
        shapes = re.findall(r"LAYER (\S+) ;\s*RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", body)
        if len(shapes) != 1:
            sys.exit(f"pin table: pin {name} has {len(shapes)} shapes in {args.lef}")
        layer, *corners = shapes[0]
        left, bottom, right, top = (float(value) for value in corners)
        rows.append(f"{name}\t{layer}\t{(left + right) / 2:.4f}\t{(bottom + top) / 2:.4f}\t"
                    f"{right - left:.4f}\t{top - bottom:.4f}")
    if not rows:
        sys.exit(f"pin table: no signal pins in {args.lef}")
    header = [f"# written by scripts/pin_table.py from {args.source}",
              "pin\tlayer\tx_um\ty_um\twidth_um\theight_um"]
    args.table.write_text("\n".join(header + rows) + "\n")
    print(f"pin table: {len(rows)} pins from {args.lef} into {args.table}")


if __name__ == "__main__":
    main()
