#!/usr/bin/env python3
import argparse
import collections
import pathlib
import re
import sys

from layout_reader import ReadError, read_design, read_lef_directions

FLOP = re.compile(r"^(DFF|SDF)\w*_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")
MAX_DEPTH = 64


def main():
    parser = argparse.ArgumentParser(description="share of flops whose clock comes from a clock gate")
    parser.add_argument("--level", required=True)
    parser.add_argument("--limit-pct", type=float, default=90.0)
    parser.add_argument("--lef", nargs="+", required=True, type=pathlib.Path, help="cell LEFs, for pin directions")
    parser.add_argument("--spare-prefix", required=True, help="names of the spare cells, whose flops are listed apart")
    parser.add_argument("design", type=pathlib.Path, help="placed or routed Verilog netlist, or its DEF")
    args = parser.parse_args()

    def fail(text):
        print(f"FAIL check-gating {args.level}: {text}")
        sys.exit(1)

    for path in [args.design] + args.lef:
        if not path.is_file():
            fail(f"no {path}")
    try:
        directions = read_lef_directions(args.lef)
    except (ReadError, ValueError, IndexError) as error:
        fail(str(error))
    try:
        design = read_design(args.design, args.level)
    except (ReadError, ValueError, IndexError) as error:
        fail(f"{args.design}: {error}")

    # the driving cell pin of each net
    drivers = {}
    for instance, pins in design.pins.items():
        master = design.masters.get(instance)
        if master not in directions:
            continue
        for pin, net in pins.items():
            if directions[master].get(pin) == "OUTPUT" and isinstance(net, str):
                if net in drivers:
                    fail(f"net {net} has two drivers")
                drivers[net] = (instance, pin)
    port_nets = set(design.ports.values())

    def clock_source(instance):
        net = design.pins[instance].get("CLK")
        for _ in range(MAX_DEPTH):
            if net is None:
                return "unconnected"
            if net not in drivers:
                return "port" if net in port_nets else "undriven"
            driver, pin = drivers[net]
            master = design.masters[driver]
            if CLOCK_GATE.match(master) and pin == "GCLK":
                return "clock gate"
            if not BUFFER.match(master):
                return "logic"
            inputs = [net for pin, net in design.pins[driver].items() if directions[master].get(pin) == "INPUT"]
            if len(inputs) != 1:
                fail(f"buffer {driver} has {len(inputs)} connected inputs")
            net = inputs[0]
        return "too deep"

    sources = collections.Counter()
    examples = {}
    # spare flops have their clock tied off until a fix uses them, so they are neither gated nor ungated flops
    spares = set(instance for instance, master in design.masters.items()
                    if FLOP.match(master) and instance.lstrip("\\").startswith(args.spare_prefix))
    for instance, master in design.masters.items():
        if FLOP.match(master) and instance not in spares:
            if master not in directions:
                fail(f"no LEF view of {master}")
            source = clock_source(instance)
            sources[source] += 1
            examples.setdefault(source, instance)
    flops = sum(sources.values())
    if flops == 0:
        fail(f"no flops in {args.design}")
    if sources["undriven"] or sources["unconnected"] or sources["too deep"]:
        fail(f"clock pins that lead nowhere: {dict(sources)}, such as {examples}")

    gated = sources["clock gate"]
    share = 100.0 * gated / flops
    others = ", ".join(f"{count:,} from {source} ({examples[source]})"
                       for source, count in sorted(sources.items()) if source != "clock gate")
    verdict = "PASS" if share >= args.limit_pct else "FAIL"
    print(f"{verdict} check-gating {args.level}: {share:.1f}% of {flops:,} flops behind clock gates "
          f"(limit {args.limit_pct:g}%; ungated: {others or 'none'}; {len(spares)} spare flops apart) from {args.design}")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
