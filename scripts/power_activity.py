#!/usr/bin/env python3
import argparse
import collections
import pathlib
import re
import sys

REGISTER_MASTERS = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
OUTPUT_PINS = {"fakeram": "rd_out", "fakeregfile": "rdata_out", "ICG": "GCLK"}
CLOCK_PORTS = {"clk", "reg_clk", "tck"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
PORT = re.compile(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;")
SAIF_NET = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\)(?: \(T[ZXB] \d+\))* \(TC (\d+)\)(?: \(IG \d+\))?\)\s*$")


class ActivityError(Exception):
    pass


def read_saif(path, root):
    """Nets under the scope `root` (a list of instance names), keyed by their dotted path below it."""
    nets = {}
    stack = []
    in_net = []
    with path.open() as saif:
        for number, line in enumerate(saif, start=1):
            text = line.strip()
            if not text or text.startswith("//"):
                continue
            if text.startswith("(INSTANCE "):
                stack.append(text.split(None, 1)[1].replace("\\", ""))
                in_net.append(False)
            elif text == "(NET":
                in_net.append(True)
            elif text == ")":
                if not in_net:
                    continue
                if not in_net.pop():
                    stack.pop()
            elif in_net and in_net[-1]:
                match = SAIF_NET.match(text)
                if not match:
                    raise ActivityError(f"{path}:{number}: unparsed net line")
                if stack[:len(root)] == root:
                    name = ".".join(stack[len(root):] + [match.group(1).replace("\\", "")])
                    nets[name] = (int(match.group(3)), int(match.group(4)))
            elif text.startswith("(") and not text.startswith(("(SAIFILE", "(SAIFVERSION", "(DIRECTION", "(PROGRAM_NAME",
                                                               "(DIVIDER", "(TIMESCALE", "(DURATION")):
                raise ActivityError(f"{path}:{number}: unparsed line")
    if not nets:
        raise ActivityError(f"{path}: no nets under {'/'.join(root)}")
    return nets


def read_netlist(path, module):
    """Instances (name, master) and single-bit input ports of one module of a netlist."""
    instances = []
    inputs = []
    inside = False
    with path.open() as netlist:
        for line in netlist:
            if line.startswith("module "):
                inside = line.split()[1].split("(")[0] == module
                continue
            if not inside:
                continue
            if line.startswith("endmodule"):
                break
            port = PORT.match(line)
            if port:
                high, low, name = port.groups()
                if high is None:
                    inputs.append(name)
                else:
                    inputs += [f"{name}[{bit}]" for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign", "inout"):
                name = match.group(2)
                instances.append((name[1:] if name.startswith("\\") else name, match.group(1)))
    if not instances:
        raise ActivityError(f"{path}: no instances of module {module}")
    return instances, inputs


def tcl_name(name):
    # brackets are escaped, since the design's search patterns take them as character classes
    return "{" + name.replace("[", "\\[").replace("]", "\\]") + "}"


def main():
    parser = argparse.ArgumentParser(description="activity of one level's netlist from an RTL trace of one window")
    parser.add_argument("--saif", required=True, type=pathlib.Path)
    parser.add_argument("--scope", required=True, help="RTL instance of the level in the trace, such as pme_tb/dut/u_part0")
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--module", required=True)
    parser.add_argument("--window-ns", required=True, type=float, help="length of the traced window")
    parser.add_argument("--period-ns", required=True, type=float)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    try:
        nets = read_saif(args.saif, args.scope.split("/"))
        instances, inputs = read_netlist(args.netlist, args.module)
    except (ActivityError, OSError) as error:
        print(f"power_activity: {error}", file=sys.stderr)
        sys.exit(1)

    # an unpacked array of vectors is one flattened vector in the netlist, entry k of width w at bits k * w and up
    widths = collections.Counter()
    for key in nets:
        match = re.match(r"^(.*\])\[(\d+)\]$", key)
        if match:
            widths[match.group(1)] = max(widths[match.group(1)], int(match.group(2)) + 1)

    def register_key(name):
        key = name.split("$")[0]
        if key in nets:
            return key
        match = re.match(r"^(.*)\[(\d+)\]$", key)
        if match and f"{match.group(1)}[0]" in widths:
            width = widths[f"{match.group(1)}[0]"]
            bit = int(match.group(2))
            key = f"{match.group(1)}[{bit // width}][{bit % width}]"
        return key if key in nets else None

    window_ps = args.window_ns * 1000.0
    cycles = args.window_ns / args.period_ns
    groups = collections.defaultdict(list)
    ports = collections.defaultdict(list)
    counts = collections.Counter()

    def activity(key, invert=False):
        high, toggles = nets[key]
        duty = min(max(high / window_ps, 0.0), 1.0)
        if invert:
            duty = 1.0 - duty
        return (round(toggles / cycles, 6), round(duty, 4))

    # registers keep their RTL names, so each flop output takes its register's toggles and duty; macro outputs,
    # clock-gate outputs and inputs take those of their RTL nets, and the power analysis propagates the rest
    for name, master in instances:
        if REGISTER_MASTERS.match(master):
            counts["registers"] += 1
            key = register_key(name)
            if key:
                counts["registers matched"] += 1
                groups[activity(key, invert=True)].append(f"{name}/QN")
            continue
        pin = next((pin for prefix, pin in OUTPUT_PINS.items() if master.startswith(prefix)), None)
        if pin is None:
            continue
        kind = "clock gates" if pin == "GCLK" else "macros"
        counts[kind] += 1
        bits = [key for key in nets if key == f"{name}.{pin}" or key.startswith(f"{name}.{pin}[")]
        if bits:
            counts[f"{kind} matched"] += 1
        for key in bits:
            groups[activity(key)].append(f"{name}/{key[len(name) + 1:]}")
    for port in inputs:
        if port in CLOCK_PORTS:
            continue
        counts["inputs"] += 1
        if port in nets:
            counts["inputs matched"] += 1
            ports[activity(port)].append(port)

    with args.out.open("w") as out:
        out.write(f"# from {args.saif} under {args.scope}, {args.window_ns:.1f} ns at {args.period_ns} ns\n")
        for (toggles, duty), pins in sorted(groups.items()):
            for start in range(0, len(pins), 500):
                names = " ".join(tcl_name(pin) for pin in pins[start:start + 500])
                out.write(f"set_power_activity -pins [get_pins {{{names}}}] -activity {toggles} -duty {duty}\n")
        for (toggles, duty), names in sorted(ports.items()):
            out.write(f"set_power_activity -input_ports [get_ports {{{' '.join(tcl_name(n) for n in names)}}}] "
                      f"-activity {toggles} -duty {duty}\n")
    summary = ", ".join(f"{counts[kind + ' matched']:,} of {counts[kind]:,} {kind}"
                        for kind in ("registers", "macros", "clock gates", "inputs"))
    print(f"{args.out.name}: {summary}")


if __name__ == "__main__":
    main()
