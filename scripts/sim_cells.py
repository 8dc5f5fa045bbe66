#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

MODEL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
# the kit models RVT cells only; LVT and SLVT cells have the same function under their own names
VT_SUFFIXES = ["L", "SL"]

# every flop and latch output gets 20 ps. a flop clocked through a clock gate sees its edge a few zero-delay steps
# after its neighbour, and without the delay it would take the neighbour's new value.
OUTPUT_BUFFER = re.compile(r"\bbuf\s*\(\s*(QN?)\s*,\s*(int_fwire_IQN?)\s*\)\s*;")
MODULE_NAME = re.compile(r"\bmodule\s+(\w+)_ASAP7_75t_R\b")


def main():
    parser = argparse.ArgumentParser(description="run-time copy of the kit's cell models for gate-level simulation")
    parser.add_argument("--models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--output", required=True, help="file to write")
    args = parser.parse_args()

    models = pathlib.Path(args.models)
    text = []
    delayed = 0
    for name in MODEL_FILES:
        path = models / name
        if not path.is_file():
            sys.exit(f"sim_cells: no {path}")
        source, count = OUTPUT_BUFFER.subn(r"buf #(0.02) (\1, \2);", path.read_text())
        delayed += count
        text.append(f"// from {name}\n{source}\n")
    if delayed < 20:
        sys.exit(f"sim_cells: only {delayed} sequential outputs found in the models")

    rvt = "".join(text)
    modules = len(MODULE_NAME.findall(rvt))
    variants = [rvt]
    for suffix in VT_SUFFIXES:
        variants.append(MODULE_NAME.sub(rf"module \1_ASAP7_75t_{suffix}", rvt))

    output = pathlib.Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("".join(variants))
    print(f"sim_cells: {modules} cells in {len(variants)} threshold variants, {delayed} delayed outputs, {output}")


if __name__ == "__main__":
    main()
