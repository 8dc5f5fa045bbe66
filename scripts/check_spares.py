#!/usr/bin/env python3
import argparse
import bisect
import collections
import fnmatch
import math
import pathlib
import re
import sys

from layout_reader import ReadError, read_def, read_def_places, read_lef_cells, read_lef_directions

REGISTER = re.compile(r"^(SDFH|DFF)")
TIE_PINS = {"tielo": "L", "tiehi": "H"}
ACTIVE_USES = ("SIGNAL", "CLOCK")
ROTATED = ("E", "W", "FE", "FW")
LISTED_FAULTS = 20


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def nearest(centres, x, y):
    # centres sorted by x: walk out from x both ways until the x gap alone exceeds the best distance
    start = bisect.bisect_left(centres, (x,))
    best = math.inf
    for indices in (range(start, len(centres)), range(start - 1, -1, -1)):
        for index in indices:
            centre_x, centre_y = centres[index]
            if abs(centre_x - x) >= best:
                break
            best = min(best, abs(centre_x - x) + abs(centre_y - y))
    return best


def main():
    parser = argparse.ArgumentParser(description="spare cells of one level's layout: groups, ties, open outputs, reach")
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="layout", required=True, type=pathlib.Path, help="final layout")
    parser.add_argument("--lef", nargs="+", required=True, type=pathlib.Path, help="cell LEFs")
    parser.add_argument("--prefix", required=True, help="SPARE_PREFIX")
    parser.add_argument("--cells", required=True, help="SPARE_CELLS: kind, master and count of each kind")
    parser.add_argument("--tie-low", required=True, help="SPARE_TIE_LOW")
    parser.add_argument("--tie-high", required=True, help="SPARE_TIE_HIGH")
    parser.add_argument("--tie-fanout", required=True, type=int, help="SPARE_TIE_FANOUT")
    parser.add_argument("--groups-report", required=True, type=pathlib.Path,
                        help="the spare stage's report, whose line 'groups N, ...' gives the group count")
    parser.add_argument("--reach", required=True, type=float, help="um from any register to each kind")
    parser.add_argument("--hot-reach", required=True, type=float, help="um from a hot register to each kind")
    parser.add_argument("--hot", nargs="+", required=True, help="SPARE_HOT, glob patterns of hot register names")
    parser.add_argument("--stage-def", required=True, type=pathlib.Path,
                        help="the spare stage's layout, whose spare cells the final layout must keep in place")
    parser.add_argument("--macro-lef", nargs="+", required=True, type=pathlib.Path, help="macro and block LEFs")
    parser.add_argument("--halo", required=True, type=float, help="um kept clear around every macro")
    parser.add_argument("--used", type=pathlib.Path, nargs="+", default=[],
                        help="spares that the functional changes have taken (each one's spares_used.txt: cell, master, "
                             "spare, um)")
    parser.add_argument("--list", type=pathlib.Path,
                        help="hand-off spare list (TSV), written only when the check passes")
    args = parser.parse_args()

    def fail(text):
        print(f"FAIL check-spares {args.level}: {text}")
        sys.exit(1)

    # a list left by an earlier run goes first, so that a failing check leaves none to hand off
    if args.list and args.list.exists():
        args.list.unlink()
    for path in [args.layout, args.groups_report, args.stage_def] + args.lef + args.macro_lef:
        if not path.is_file():
            fail(f"no {path}")
    found = re.search(r"^groups (\d+), ", args.groups_report.read_text(), re.M)
    if not found:
        fail(f"{args.groups_report} gives no group count")
    args.groups = int(found[1])
    if args.groups < 1 or args.tie_fanout < 1:
        fail(f"--groups {args.groups} and --tie-fanout {args.tie_fanout} must be positive")

    # kinds of a group
    words = args.cells.split()
    if not words or len(words) % 3:
        fail(f"--cells '{args.cells}' is not kind, master and count triples")
    kinds = {}
    for kind, master, count in zip(words[0::3], words[1::3], words[2::3]):
        if kind in kinds or kind in TIE_PINS or not count.isdigit() or int(count) < 1:
            fail(f"--cells: bad entry '{kind} {master} {count}'")
        kinds[kind] = (master, int(count))

    try:
        directions = read_lef_directions(args.lef)
        cells = read_lef_cells(args.lef)
        macro_cells = read_lef_cells(args.macro_lef)
    except (ReadError, ValueError, IndexError) as error:
        fail(str(error))
    for master in [master for master, _ in kinds.values()] + [args.tie_low, args.tie_high]:
        if master not in directions or cells[master].width is None:
            fail(f"no LEF view of {master}")

    def inputs(master):
        return [pin for pin, direction in directions[master].items()
                if direction == "INPUT" and cells[master].uses.get(pin) in ACTIVE_USES]

    def outputs(master):
        return [pin for pin, direction in directions[master].items()
                if direction in ("OUTPUT", "INOUT") and cells[master].uses.get(pin) in ACTIVE_USES]

    group_inputs = sum(count * len(inputs(master)) for master, count in kinds.values())
    kinds["tielo"] = (args.tie_low, math.ceil(group_inputs / args.tie_fanout))
    kinds["tiehi"] = (args.tie_high, 1)
    per_group = sum(count for _, count in kinds.values())

    try:
        design = read_def(args.layout)
        units, places = read_def_places(args.layout)
    except (ReadError, ValueError, IndexError) as error:
        fail(f"{args.layout}: {error}")

    # spare instances by name
    faults = []
    name_form = re.compile(rf"^{re.escape(args.prefix)}(\d{{2,}})_(\w+)_(\d+)$")
    spares = {}
    for instance, master in design.masters.items():
        if not unescape(instance).startswith(args.prefix):
            continue
        found = name_form.match(instance)
        if not found or found[1] != f"{int(found[1]):02d}":
            faults.append(f"spare {instance}: name not {args.prefix}NN_<kind>_<index>")
            continue
        group, kind, index = f"{args.prefix}{found[1]}", found[2], int(found[3])
        place = places.get(instance)
        if kind not in kinds:
            faults.append(f"spare {instance}: kind {kind} is not in the plan")
            continue
        if master != kinds[kind][0]:
            faults.append(f"spare {instance}: {master}, the plan gives {kinds[kind][0]}")
            continue
        if place is None or place.status != "FIXED":
            faults.append(f"spare {instance}: {place.status if place else 'no placement'}, not FIXED")
            if place is None or place.x is None:
                continue
        spares[instance] = (group, kind, index, master, place)
    if not spares:
        fail(f"no spare cells named {args.prefix}* in {args.layout}")

    # spares that a change has taken carry its nets, and the reach is judged on the free ones
    used = set()
    for path in args.used:
        if not path.is_file():
            fail(f"no {path}")
        for line in path.read_text().splitlines():
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 4 or fields[2] not in spares:
                fail(f"{path}: unparsed line '{line.strip()[:60]}'")
            if fields[2] in used:
                fail(f"{path}: spare {fields[2]} is taken twice")
            used.add(fields[2])

    # groups and kinds
    members = collections.defaultdict(dict)
    for instance, (group, kind, index, master, place) in spares.items():
        members[group].setdefault(kind, set()).add(index)
    expected_groups = [f"{args.prefix}{number:02d}" for number in range(args.groups)]
    for group in expected_groups:
        if group not in members:
            faults.append(f"group {group} missing (the spare stage gives {args.groups} groups)")
    for group in sorted(set(members) - set(expected_groups)):
        faults.append(f"group {group} beyond the {args.groups} groups of the spare stage")
    for group in sorted(members):
        for kind, (master, count) in kinds.items():
            found = members[group].get(kind, set())
            if found != set(range(count)):
                faults.append(f"group {group}: {kind} {sorted(found)}, expected indices 0..{count - 1}")

    # nets of spare pins
    net_pins = collections.defaultdict(list)
    for instance, pins in design.pins.items():
        for pin, net in pins.items():
            net_pins[net].append((instance, pin))
    net_ports = collections.defaultdict(list)
    for port, net in design.ports.items():
        net_ports[net].append(port)

    def pin_name(instance, pin):
        return f"{instance}/{pin}"

    tie_nets = set()
    for instance, (group, kind, index, master, place) in sorted(spares.items()):
        if instance in used:
            continue
        pins = design.pins.get(instance, {})
        for pin in inputs(master):
            if pins.get(pin) is None:
                faults.append(f"spare input {pin_name(instance, pin)} is floating")
            else:
                tie_nets.add(pins[pin])
        for pin in outputs(master):
            net = pins.get(pin)
            if net is None:
                continue
            if kind == "tielo" and pin == TIE_PINS[kind]:
                if net != f"{group}_low_{index}":
                    faults.append(f"tie {pin_name(instance, pin)} on net {net}, not {group}_low_{index}")
                tie_nets.add(net)
                continue
            others = [pin_name(*other) for other in net_pins[net] if other != (instance, pin)] + net_ports[net]
            if others:
                faults.append(f"spare output {pin_name(instance, pin)} is not open: net {net} reaches {others[0]}"
                              + (f" and {len(others) - 1} more" if len(others) > 1 else ""))

    # tie nets
    largest_fanout = (0, None)
    for net in sorted(tie_nets):
        drivers = []
        loads = 0
        for instance, pin in net_pins[net]:
            spare = spares.get(instance) if instance not in used else None
            if spare is None:
                faults.append(f"net {net} of spare inputs reaches {pin_name(instance, pin)}, not a spare")
                continue
            group, kind, index, master, place = spare
            if TIE_PINS.get(kind) == pin:
                drivers.append((instance, pin, group))
            elif pin in inputs(master):
                loads += 1
            else:
                faults.append(f"net {net} of spare inputs reaches {pin_name(instance, pin)}, not a spare input")
        if net_ports[net]:
            faults.append(f"net {net} of spare inputs reaches port {net_ports[net][0]}")
        if len(drivers) != 1:
            faults.append(f"net {net} of spare inputs has {len(drivers)} tie outputs: "
                          f"{', '.join(pin_name(instance, pin) for instance, pin, _ in drivers) or 'none'}")
            continue
        group = drivers[0][2]
        strangers = [pin_name(instance, pin) for instance, pin in net_pins[net]
                     if instance in spares and spares[instance][0] != group]
        if strangers:
            faults.append(f"tie net {net} of group {group} reaches {strangers[0]} of another group")
        if loads > args.tie_fanout:
            faults.append(f"tie net {net} has {loads} inputs, more than {args.tie_fanout}")
        largest_fanout = max(largest_fanout, (loads, net))

    # the spare stage's cells, each with its master and place
    try:
        stage = read_def(args.stage_def)
        _, stage_places = read_def_places(args.stage_def)
    except (ReadError, ValueError, IndexError) as error:
        fail(f"{args.stage_def}: {error}")
    stage_spares = {instance: master for instance, master in stage.masters.items()
                    if unescape(instance).startswith(args.prefix)}
    if not stage_spares:
        fail(f"no spare cells named {args.prefix}* in {args.stage_def}")
    for instance, master in sorted(stage_spares.items()):
        if instance not in design.masters:
            faults.append(f"spare {instance} of the spare stage is gone")
        elif design.masters[instance] != master:
            faults.append(f"spare {instance} is {design.masters[instance]}, the spare stage placed {master}")
        elif places.get(instance) != stage_places.get(instance):
            faults.append(f"spare {instance} has moved from where the spare stage placed it")
    for instance in sorted(set(spares) - set(stage_spares)):
        faults.append(f"spare {instance} was not placed by the spare stage")

    # keep-outs: macros with their halo, and placement blockages
    def box(size, place):
        width, height = size
        if place.orientation in ROTATED:
            width, height = height, width
        return place.x, place.y, place.x + round(width * units), place.y + round(height * units)

    halo = round(args.halo * units)
    keepouts = []
    for instance, master in design.masters.items():
        if master in macro_cells and macro_cells[master].width is not None and places.get(instance) \
                and places[instance].x is not None:
            left, bottom, right, top = box((macro_cells[master].width, macro_cells[master].height), places[instance])
            keepouts.append((f"macro {instance}", left - halo, bottom - halo, right + halo, top + halo))
    text = args.layout.read_text()
    blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    for record in (blockages[1].split(";") if blockages else []):
        if "PLACEMENT" not in record:
            continue
        rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", record)
        if not rect:
            fail(f"{args.layout}: unparsed placement blockage '{record.strip()[:60]}'")
        keepouts.append(("placement blockage", *map(int, rect.groups())))
    if not any(name.startswith("macro") for name, *_ in keepouts):
        fail(f"no macro of {' '.join(map(str, args.macro_lef))} in {args.layout}")
    for instance, (group, kind, index, master, place) in sorted(spares.items()):
        left, bottom, right, top = box((cells[master].width, cells[master].height), place)
        for name, kleft, kbottom, kright, ktop in keepouts:
            if left < kright and kleft < right and bottom < ktop and kbottom < top:
                faults.append(f"spare {instance} lies in the keep-out of {name}")
                break

    # centres in um
    def centre(master, place):
        width, height = cells[master].width, cells[master].height
        if place.orientation in ROTATED:
            width, height = height, width
        return place.x / units + width / 2, place.y / units + height / 2

    centres = {kind: [] for kind in kinds}
    for instance, (group, kind, index, master, place) in spares.items():
        if instance not in used:
            centres[kind].append(centre(master, place))
    for kind in centres:
        centres[kind].sort()

    # registers and their reach
    registers = []
    for instance, master in design.masters.items():
        if not REGISTER.match(master) or unescape(instance).startswith(args.prefix):
            continue
        place = places.get(instance)
        if master not in cells or cells[master].width is None:
            fail(f"no LEF view of register cell {master}")
        if place is None or place.x is None:
            faults.append(f"register {instance} is not placed")
            continue
        name = unescape(instance)
        hot = any(fnmatch.fnmatchcase(name, pattern) for pattern in args.hot)
        registers.append((instance, hot, *centre(master, place)))
    if not registers:
        fail(f"no registers in {args.layout}")
    hot_count = sum(1 for register in registers if register[1])
    if not hot_count:
        faults.append(f"no register matches the hot patterns {' '.join(args.hot)}")

    limits = {False: args.reach, True: args.hot_reach}
    largest = {}
    beyond = collections.Counter()
    for kind, kind_centres in centres.items():
        if not kind_centres:
            continue
        worst = {False: (-1.0, None), True: (-1.0, None)}
        for instance, hot, x, y in registers:
            distance = nearest(kind_centres, x, y)
            for is_hot in (False, True) if hot else (False,):
                if distance > limits[is_hot]:
                    beyond[kind, is_hot] += 1
                worst[is_hot] = max(worst[is_hot], (distance, instance))
        largest[kind] = worst
        for is_hot, limit in limits.items():
            distance, instance = worst[is_hot]
            if distance > limit:
                faults.append(f"{beyond[kind, is_hot]} {'hot ' if is_hot else ''}registers are beyond "
                              f"{limit:g} um of a spare {kind}, such as {instance} at {distance:.1f} um")

    # report
    print(f"spare cells of {args.level} in {args.layout}")
    print(f"{'group':<16}{'cells':>6}  first cell at (um)")
    for group in sorted(members):
        group_cells = [(place.y, place.x) for instance, (spare_group, _, _, _, place) in spares.items()
                       if spare_group == group]
        y, x = min(group_cells)
        print(f"{group:<16}{len(group_cells):>6}  {x / units:.3f} {y / units:.3f}")
    print()
    found_kinds = collections.Counter(kind for _, kind, _, _, _ in spares.values())
    print(f"{'kind':<8}{'master':<24}{'per group':>10}{'expected':>10}{'found':>8}")
    for kind, (master, count) in kinds.items():
        print(f"{kind:<8}{master:<24}{count:>10}{count * args.groups:>10}{found_kinds[kind]:>8}")
    print(f"{'all':<32}{per_group:>10}{per_group * args.groups:>10}{len(spares):>8}")
    print()
    print(f"tie fanout: {group_inputs} inputs per group on {kinds['tielo'][1]} {args.tie_low}, largest "
          f"{largest_fanout[0]} on {largest_fanout[1]} (limit {args.tie_fanout})")
    print()
    print(f"registers: {len(registers):,}, {hot_count:,} hot; Manhattan distance centre to centre, um")
    print(f"{'kind':<8}{'all':>7} {'limit':>5}  {'register':<48}{'hot':>7} {'limit':>5}  register")
    for kind, worst in largest.items():
        line = f"{kind:<8}"
        for is_hot, limit in limits.items():
            distance, instance = worst[is_hot]
            text = f"{distance:.1f}" if instance else "-"
            line += f"{text:>7} {limit:>5g}  {unescape(instance or '-'):<48}"
        print(line.rstrip())
    print()
    for fault in faults[:LISTED_FAULTS]:
        print(f"fault: {fault}")
    if len(faults) > LISTED_FAULTS:
        print(f"fault: ... and {len(faults) - LISTED_FAULTS} more")

    # hand-off list
    if not faults and args.list:
        decimals = max(0, math.ceil(math.log10(units)))
        try:
            with open(args.list, "w") as listing:
                listing.write("instance\tmaster\tgroup\tkind\tx_um\ty_um\torientation\tstate\n")
                for instance, (group, kind, index, master, place) in sorted(spares.items()):
                    listing.write(f"{instance}\t{master}\t{group}\t{kind}\t{place.x / units:.{decimals}f}\t"
                                  f"{place.y / units:.{decimals}f}\t{place.orientation}\t"
                                  f"{'used' if instance in used else 'free'}\n")
        except OSError as error:
            fail(f"cannot write {args.list}: {error}")
        print(f"spare list: {args.list}")
    elif args.list:
        print("spare list: not written, the check fails")

    all_worst = max((worst[False][0], kind) for kind, worst in largest.items())
    hot_worst = max((worst[True][0], kind) for kind, worst in largest.items())
    summary = (f"{len(members)} of {args.groups} groups, {len(spares)} cells of {per_group * args.groups}"
               f"{f' ({len(used)} used)' if args.used else ''}, "
               f"largest distance {all_worst[0]:.1f} um ({all_worst[1]}; limit {args.reach:g}), "
               f"hot {hot_worst[0]:.1f} um ({hot_worst[1]}; limit {args.hot_reach:g}), "
               f"tie fanout {largest_fanout[0]} (limit {args.tie_fanout})")
    if faults:
        fail(f"{summary}; {len(faults)} fault{'s' if len(faults) > 1 else ''}, first: {faults[0]}")
    print(f"PASS check-spares {args.level}: {summary} from {args.layout}")


if __name__ == "__main__":
    main()
