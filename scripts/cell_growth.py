#!/usr/bin/env python3
import argparse
import collections
import pathlib
import re
import sys

from layout_reader import ReadError, open_text, read_design, read_lef_directions

KINDS = ["synthesis logic", "scan flops", "ties", "port buffers", "placement buffers", "design repair buffers",
         "setup repair buffers", "setup repair logic", "clock tree", "clock tree, flow's own", "hold buffers",
         "ECO cells"]
APART = ["taps and end caps", "fill and decap", "macros and partitions"]

# names that the flow's commands give the cells they add
ADDED = [
    (re.compile(r"(input|output)\d+$"), "port buffers"),
    (re.compile(r"rebuffer\d+$"), "setup repair buffers"),
    (re.compile(r"(load_slew|max_length)\d+$"), "design repair buffers"),
    (re.compile(r"remap\d+$"), "setup repair logic"),
    (re.compile(r"clkbuf_(macro|trunk|branch|delay|group)\d+$"), "clock tree, flow's own"),
    (re.compile(r"clkbuf_(leaf_)?\d+(_\d+)*(__f)?_\S+$"), "clock tree"),
    (re.compile(r"hold\d+$"), "hold buffers"),
]
PLACEMENT_STAGES = {"global_place"}
ECO_STAGES = {"eco"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
CONE_LIMIT = 4000


def fail(text):
    print(f"cell_growth: {text}", file=sys.stderr)
    sys.exit(2)


def read_lef_cells(paths):
    cells = {}
    for path in paths:
        master = None
        with open_text(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) > 1 and words[0] == "MACRO":
                    master = words[1]
                    cells[master] = {"class": "", "area": None}
                elif master and words[:1] == ["CLASS"]:
                    cells[master]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif master and words[:1] == ["SIZE"] and len(words) >= 4:
                    cells[master]["area"] = float(words[1]) * float(words[3])
                elif master and words[:2] == ["END", master]:
                    master = None
    return cells


def stage_name(path):
    return path.stem


def base_kind(name, master, lef, synthesized):
    cell_class = lef[master]["class"]
    if master.startswith("TAPCELL") or "WELLTAP" in cell_class or "ENDCAP" in cell_class:
        return "taps and end caps"
    if master.startswith(("FILLER", "DECAP")) or "SPACER" in cell_class:
        return "fill and decap"
    if cell_class.startswith("BLOCK"):
        return "macros and partitions"
    if master.startswith(("TIEHI", "TIELO")):
        return "ties"
    if name in synthesized:
        if master.startswith("SDF") and not synthesized[name].startswith("SDF"):
            return "scan flops"
        return "synthesis logic"
    for pattern, kind in ADDED:
        if pattern.match(name):
            return kind
    return None


class Stage:
    def __init__(self, path, design, lef, synthesized, born_before):
        self.name = stage_name(path)
        self.design = design
        self.kinds = {}
        self.born = {}
        unknown = []
        for name, master in design.masters.items():
            if master not in lef or lef[master]["area"] is None:
                fail(f"{path}: {name} is a {master}, which no LEF given describes with its size")
            kind = base_kind(name, master, lef, synthesized)
            if kind is None:
                unknown.append(f"{name} ({master})")
                continue
            self.born[name] = born_before.get(name, self.name)
            if kind == "setup repair buffers" and self.born[name] in PLACEMENT_STAGES:
                kind = "placement buffers"
            if self.born[name] in ECO_STAGES and kind not in APART:
                kind = "ECO cells"
            self.kinds[name] = kind
        if unknown:
            fail(f"{path}: {len(unknown)} cells of no known kind, such as {', '.join(unknown[:5])}")

    def count(self):
        return collections.Counter(self.kinds.values())


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def read(path):
    try:
        design = read_design(path)
    except (OSError, ReadError, ValueError, IndexError) as error:
        fail(f"{path}: {error}")
    if not design.masters:
        fail(f"{path}: no cells")
    # a DEF escapes the brackets and dots that a netlist keeps in its escaped names
    if path.suffix == ".def":
        design.masters = {plain(name): master for name, master in design.masters.items()}
        design.pins = {plain(name): {plain(pin): plain(net) for pin, net in pins.items()}
                       for name, pins in design.pins.items()}
        design.ports = {plain(port): plain(net) for port, net in design.ports.items()}
    return design


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = ["  ".join(str(cell).ljust(widths[0]) if index == 0 else str(cell).rjust(widths[index])
                       for index, cell in enumerate(row)) for row in [header] + rows]
    return "\n".join(lines[:1] + ["  ".join("-" * width for width in widths)] + lines[1:])


def number(value):
    return f"{value:,}" if isinstance(value, int) else f"{value:,.1f}"


# connectivity of one netlist
class Netlist:
    def __init__(self, design, directions, stage):
        self.masters = design.masters
        self.stage = stage
        self.outputs = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for instance, pins in design.pins.items():
            master = design.masters[instance]
            if stage.kinds.get(instance) in ("fill and decap", "taps and end caps"):
                continue
            for pin, net in pins.items():
                for bit, bit_net in self.bits(master, pin, net, directions):
                    direction = directions[master].get(bit)
                    if direction is None:
                        fail(f"{stage.name}: {master} has no pin {bit} in the LEFs given")
                    if bit_net is None:
                        continue
                    if direction == "OUTPUT":
                        self.driver[bit_net] = (instance, bit)
                        self.outputs[instance].append((bit, bit_net))
                    else:
                        self.loads[bit_net].append((instance, bit))
                        self.inputs[instance].append((bit, bit_net))
        self.ports = set(design.ports.values())

    @staticmethod
    def bits(master, pin, net, directions):
        if not isinstance(net, list):
            return [(pin, None if net[0].isdigit() else net)]
        flat = []
        stack = [net]
        while stack:
            item = stack.pop(0)
            if isinstance(item, list):
                stack[:0] = item
            else:
                flat.append(None if item[0].isdigit() else item)
        indexes = sorted((int(found[1]) for found in (re.match(re.escape(pin) + r"\[(\d+)\]$", name)
                                                      for name in directions[master]) if found), reverse=True)
        if len(indexes) != len(flat):
            fail(f"{master} pin {pin}: {len(flat)} nets for {len(indexes)} bits")
        return [(f"{pin}[{index}]", item) for index, item in zip(indexes, flat)]

    def boundary(self, instance):
        master = self.masters[instance]
        return bool(SEQUENTIAL.match(master)) or self.stage.kinds[instance] == "macros and partitions"


def unit_of_name(name):
    depth = 0
    for index, character in enumerate(name):
        if character == "[":
            depth += 1
        elif character == "]":
            depth -= 1
        elif character == "." and depth == 0:
            return name[:index]
    return None


def assign_units(netlist, kinds):
    unit = {}
    for instance, kind in kinds.items():
        if kind in APART[:2]:
            continue
        named = unit_of_name(instance)
        if named:
            unit[instance] = named
        elif kind == "macros and partitions":
            unit[instance] = instance
        elif netlist.boundary(instance):
            unit[instance] = "(glue)"

    # cells without a unit of their own take that of the loads they feed, else of the driver that feeds them
    queue = collections.deque(sorted(unit))
    while queue:
        instance = queue.popleft()
        for _, net in netlist.inputs[instance]:
            driver = netlist.driver.get(net)
            if driver and driver[0] not in unit:
                unit[driver[0]] = unit[instance]
                queue.append(driver[0])
    queue = collections.deque(sorted(unit))
    while queue:
        instance = queue.popleft()
        for _, net in netlist.outputs[instance]:
            for load, _ in netlist.loads[net]:
                if load not in unit and kinds.get(load) not in APART[:2]:
                    unit[load] = unit[instance]
                    queue.append(load)
    for instance, kind in kinds.items():
        if instance not in unit and kind not in APART[:2]:
            nets = [net for _, net in netlist.inputs[instance] + netlist.outputs[instance]]
            unit[instance] = "(ports)" if any(net in netlist.ports for net in nets) else "(unconnected)"
    return unit


def group_name(text):
    return re.sub(r"(?<=[a-z])\d+\b", "*", re.sub(r"\[\d+\]", "[*]", text))


def group_label(points):
    names = sorted({group_name(item) for item in points})
    return ", ".join(names[:3]) + (f" and {len(names) - 3} more" if len(names) > 3 else "")


def point(netlist, unit, instance, pin):
    master = netlist.masters[instance]
    base = re.sub(r"\[\d+\]$", "", pin)
    if netlist.stage.kinds[instance] == "macros and partitions":
        return f"{unit[instance]} {base}"
    if master.startswith("ICG"):
        return f"{unit[instance]} clock gate {base}"
    return f"{unit[instance]} {'reg' if pin in ('Q', 'QN') else base}"


def port_point(net):
    return "port " + re.sub(r"\[\d+\]$", "", net)


def cone(netlist, unit, start_nets, backward):
    found = set()
    seen = set()
    nets = list(start_nets)
    while nets:
        net = nets.pop()
        if net in seen:
            continue
        seen.add(net)
        if len(seen) > CONE_LIMIT:
            return {f"(cone over {CONE_LIMIT} nets)"}
        if backward:
            driver = netlist.driver.get(net)
            if driver is None:
                found.add(port_point(net) if net in netlist.ports else "(undriven)")
                continue
            instance, pin = driver
            if netlist.boundary(instance):
                found.add(point(netlist, unit, instance, pin))
            else:
                nets.extend(input_net for _, input_net in netlist.inputs[instance])
        else:
            if net in netlist.ports and netlist.driver.get(net):
                found.add(port_point(net))
            for instance, pin in netlist.loads[net]:
                if netlist.boundary(instance):
                    found.add(point(netlist, unit, instance, pin))
                else:
                    nets.extend(output_net for _, output_net in netlist.outputs[instance])
    return found


def hold_chains(netlist, kinds, unit, lef):
    hold = {instance for instance, kind in kinds.items() if kind == "hold buffers"
            or (kind == "ECO cells" and re.match(r"hold\d+$", instance))}
    chains = []
    for head in sorted(hold):
        if len(netlist.inputs[head]) != 1:
            fail(f"hold buffer {head} has {len(netlist.inputs[head])} connected inputs")
        (_, net), = netlist.inputs[head]
        driver = netlist.driver.get(net)
        if driver and driver[0] in hold:
            continue
        members = []
        ends = []
        pending = [head]
        while pending:
            instance = pending.pop()
            members.append(instance)
            for _, output_net in netlist.outputs[instance]:
                next_hold = [load for load, _ in netlist.loads[output_net] if load in hold]
                pending.extend(next_hold)
                if len(next_hold) < len(netlist.loads[output_net]) or output_net in netlist.ports:
                    ends.append(output_net)
        starts = cone(netlist, unit, [net], backward=True)
        finishes = cone(netlist, unit, ends, backward=False)
        area = sum(lef[netlist.masters[member]]["area"] for member in members)
        chains.append((head, members, starts, finishes, area))
    return chains


def main():
    parser = argparse.ArgumentParser(description="cells that the layout flow adds after synthesis, by kind, "
                                                 "stage and unit, and the paths of the hold buffers")
    parser.add_argument("--lef", action="append", required=True, type=pathlib.Path,
                        help="a cell, macro or partition LEF; given once a file")
    parser.add_argument("--synth", required=True, type=pathlib.Path, help="synthesized netlist")
    parser.add_argument("--chains", type=pathlib.Path, help="writes one line a hold buffer chain to this file")
    parser.add_argument("stages", nargs="+", type=pathlib.Path,
                        help="stage netlists or DEFs in the flow's order; the last one is broken down by unit")
    args = parser.parse_args()
    report = []

    for path in args.lef:
        if not path.is_file():
            fail(f"no LEF {path}")
    try:
        directions = read_lef_directions(args.lef)
        lef = read_lef_cells(args.lef)
    except (OSError, ReadError, ValueError) as error:
        fail(f"LEF: {error}")

    synthesized_design = read(args.synth)
    synthesized = synthesized_design.masters
    stages = [Stage(args.synth, synthesized_design, lef, synthesized, {})]
    for path in args.stages:
        stages.append(Stage(path, read(path), lef, synthesized, stages[-1].born))
        # of the stages before the last only the names and kinds are kept
        if len(stages) > 2:
            stages[-2].design = None

    # kinds by stage
    counts = [stage.count() for stage in stages]
    rows = []
    for kind in KINDS:
        rows.append([kind] + [number(count[kind]) for count in counts])
    rows.append(["own cells"] + [number(sum(count[kind] for kind in KINDS)) for count in counts])
    for kind in APART:
        rows.append([kind] + [number(count[kind]) for count in counts])
    report.append("cells by kind and stage\n")
    report.append(table(["kind"] + [stage.name for stage in stages], rows))

    last = stages[-1]
    eco = collections.Counter(re.sub(r"\d+$", "", name) for name, kind in last.kinds.items() if kind == "ECO cells")
    if eco:
        report.append("\nECO cells by name: " + ", ".join(f"{prefix} {count:,}" for prefix, count in eco.most_common()))

    area = collections.Counter()
    for name, kind in last.kinds.items():
        area[kind] += lef[last.design.masters[name]]["area"]
    first = counts[0]
    rows = [[kind, number(first[kind]), number(counts[-1][kind]), number(counts[-1][kind] - first[kind]),
             number(area[kind])] for kind in KINDS]
    before = sum(first[kind] for kind in KINDS)
    after = sum(counts[-1][kind] for kind in KINDS)
    rows.append(["own cells", number(before), number(after), number(after - before),
                 number(sum(area[kind] for kind in KINDS))])
    report.append(f"\ncells and area (um2) by kind, {stages[0].name} to {last.name}\n")
    report.append(table(["kind", stages[0].name, last.name, "added", "area"], rows))

    # kinds by unit in the last netlist
    try:
        netlist = Netlist(last.design, directions, last)
    except (KeyError, ValueError) as error:
        fail(f"{last.name}: {error}")
    unit = assign_units(netlist, last.kinds)
    by_unit = collections.defaultdict(collections.Counter)
    for name, kind in last.kinds.items():
        if kind in KINDS:
            by_unit[unit[name]][kind] += 1
    shown = [kind for kind in KINDS if any(by_unit[name][kind] for name in by_unit)]
    rows = [[name] + [number(by_unit[name][kind]) for kind in shown] + [number(sum(by_unit[name].values()))]
            for name in sorted(by_unit, key=lambda name: -sum(by_unit[name].values()))]
    report.append(f"\ncells by unit in {last.name} (a cell without a unit in its name takes that of its loads)\n")
    report.append(table(["unit"] + shown + ["all"], rows))

    # hold buffer chains by the units at their ends
    chains = hold_chains(netlist, last.kinds, unit, lef)
    groups = collections.defaultdict(lambda: [0, 0, 0.0])
    for head, members, starts, finishes, chain_area in chains:
        key = (group_label(starts), group_label(finishes))
        groups[key][0] += 1
        groups[key][1] += len(members)
        groups[key][2] += chain_area
    ranked = sorted(groups.items(), key=lambda item: -item[1][1])
    rows = [[start, finish, number(chain_count), number(buffers), number(group_area)]
            for (start, finish), (chain_count, buffers, group_area) in ranked]
    rows.append(["all", "", number(len(chains)), number(sum(len(chain[1]) for chain in chains)),
                 number(sum(chain[4] for chain in chains))])
    report.append(f"\nhold buffers in {last.name} by the start and end points of their paths\n")
    report.append(table(["from", "to", "chains", "buffers", "area"], rows))

    if args.chains:
        try:
            with open(args.chains, "w") as out:
                out.write("head\tbuffers\tarea\tfrom\tto\tmembers\n")
                for head, members, starts, finishes, chain_area in chains:
                    out.write(f"{head}\t{len(members)}\t{chain_area:.4f}\t{' + '.join(sorted(starts))}\t"
                              f"{' + '.join(sorted(finishes))}\t{' '.join(members)}\n")
        except OSError as error:
            fail(f"{args.chains}: {error}")
    print("\n".join(report))


if __name__ == "__main__":
    main()
