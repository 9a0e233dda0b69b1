#!/usr/bin/env python3
"""Fan-in cones of named registers in a synthesized netlist, written as ECO commands.

eco_cones.py NETLIST LEF_LIST OUT.tcl --changed NAME... --new NAME...

Each register named under --changed exists in the routed database and keeps its place; its data
input moves to a copy of its cone. A register under --new is added with its cone. A cone runs back
to the outputs of other registers, clock gates, macros and input ports, which become the copy's
boundary in the database. Names are instance names of the netlist up to the '$' that synthesis
appends, so "u_regs.enable" names u_regs.enable$_SDFFE_PP0P_, and a bus's name
names each of its bits. Every cell of the copy is named
eco_N in the output, a new register and a cell named under --kept-names keep their netlist name,
and the netlist's name goes with each.
"""

import argparse
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC|fakeram)")
CELL = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\(\s*$")
PIN = re.compile(r"^\s*\.(\w+)\((.*)\),?\s*$")


def pin_directions(lef_files):
    """Output pins of every macro in the LEF files."""
    outputs = {}
    for path in lef_files:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    outputs.setdefault(macro, set())
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    if words[1].startswith("OUTPUT"):
                        outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return outputs


def read_netlist(path):
    """Cells as {name: (master, {pin: net})} and the input ports."""
    cells = {}
    ports = set()
    current = None
    with open(path) as netlist:
        for line in netlist:
            if current is None:
                match = re.match(r"^\s*input\s+(\[(\d+):(\d+)\]\s+)?(\S+);", line)
                if match:
                    name = match.group(4)
                    if match.group(1):
                        high, low = int(match.group(2)), int(match.group(3))
                        for index in range(min(high, low), max(high, low) + 1):
                            ports.add(f"{name}[{index}]")
                    else:
                        ports.add(name)
                    continue
                match = CELL.match(line)
                if match and match.group(1) not in ("module", "input", "output", "wire"):
                    current = match.group(2).lstrip("\\")
                    cells[current] = (match.group(1), {})
                continue
            match = PIN.match(line)
            if match:
                cells[current][1][match.group(1)] = match.group(2).strip().lstrip("\\").strip()
            elif line.strip().startswith(");"):
                current = None
    return cells, ports


def registers(cells, name):
    """Cells whose name, up to the '$' suffix, is name or a bit of the bus name."""
    bit = re.compile(re.escape(name) + r"(\[\d+\])?$")
    found = sorted(cell for cell in cells if bit.match(cell.split("$")[0]))
    if not found:
        sys.exit(f"eco_cones: {name} matches no cell")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("lefs")
    parser.add_argument("out")
    parser.add_argument("--changed", nargs="+", default=[])
    parser.add_argument("--new", nargs="+", default=[])
    parser.add_argument("--kept", nargs="+", default=[],
                        help="name parts of kept cells that drive nothing, copied with the cones")
    parser.add_argument("--kept-names", nargs="+", default=[],
                        help="name parts of cells that keep their netlist name in the database")
    args = parser.parse_args()

    outputs = pin_directions(open(args.lefs).read().split())
    cells, ports = read_netlist(args.netlist)
    for master, _ in cells.values():
        if master not in outputs:
            sys.exit(f"eco_cones: no LEF for {master}")

    # Driver of every net
    driver = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in outputs[master]:
                driver[net] = (name, pin)

    changed = [cell for name in args.changed for cell in registers(cells, name)]
    new = [cell for name in args.new for cell in registers(cells, name)]

    # Walk back from each data input to the boundary
    copied = list(new)
    seen = set(new)
    boundary = {}
    stack = [cells[name][1]["D"] for name in changed + new]
    while stack:
        net = stack.pop()
        if net in boundary or net.startswith("1'b"):
            continue
        if net in ports:
            boundary[net] = ("port", net)
            continue
        if net not in driver:
            sys.exit(f"eco_cones: net {net} has no driver")
        name, pin = driver[net]
        if name in seen:
            continue
        master = cells[name][0]
        if SEQUENTIAL.match(master) and name not in new:
            boundary[net] = ("cell", name.split("$")[0], pin)
            continue
        seen.add(name)
        copied.append(name)
        for input_pin, input_net in cells[name][1].items():
            if input_pin not in outputs[master] and not (name in new and input_pin == "CLK"):
                stack.append(input_net)

    # Kept cells that drive nothing, such as the unused tie cell of a pair, are not reached from a
    # register and come with the copy by name
    for name in cells:
        if name not in seen and any(part in name for part in args.kept):
            seen.add(name)
            copied.append(name)

    # Logic behind a new register or a REVISION cell may reach only changed and new registers
    loads = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in outputs[master]:
                loads.setdefault(net, []).append((name, pin))
    tainted = set(new) | {name for name in cells if ".u_revision." in name}
    stack = list(tainted)
    while stack:
        name = stack.pop()
        master, pins = cells[name]
        for pin, net in pins.items():
            if pin not in outputs[master]:
                continue
            for load, load_pin in loads.get(net, []):
                if load in changed or load in new:
                    continue
                if SEQUENTIAL.match(cells[load][0]):
                    sys.exit(f"eco_cones: {load}/{load_pin} depends on the change but is not named")
                if load not in tainted:
                    tainted.add(load)
                    stack.append(load)
        if any(net in ports for pin, net in pins.items() if pin in outputs[master]):
            sys.exit(f"eco_cones: output port behind {name} depends on the change")

    # The patch: new cells, new nets, boundary nets, and the changed registers' data inputs
    number = {name: index for index, name in enumerate(copied)}
    kept_names = {name for name in copied if any(part in name for part in args.kept_names)}
    nets = {}
    with open(args.out, "w") as out:
        out.write(f"# Generated by scripts/eco_cones.py from {args.netlist}; do not edit\n")
        out.write(f"# {len(copied)} cells, {len(boundary)} boundary nets, {len(changed)} changed registers\n")
        for name in copied:
            kind = "eco_register" if name in new else "eco_named_cell" if name in kept_names else "eco_cell"
            out.write(f"{kind} eco_{number[name]} {cells[name][0]} {{{name}}}\n")
        for name in copied:
            master, pins = cells[name]
            for pin, net in sorted(pins.items()):
                if name in new and pin == "CLK":
                    continue
                if net.startswith("1'b"):
                    sys.exit(f"eco_cones: constant on {name}/{pin}")
                if net not in nets:
                    nets[net] = f"eco_net_{len(nets)}"
                    source = boundary.get(net)
                    if source is None:
                        out.write(f"eco_net {nets[net]}\n")
                    elif source[0] == "port":
                        out.write(f"eco_port_net {nets[net]} {{{source[1]}}}\n")
                    else:
                        out.write(f"eco_boundary_net {nets[net]} {{{source[1]}}} {source[2]}\n")
                out.write(f"eco_connect eco_{number[name]} {pin} {nets[net]}\n")
        for name in changed:
            net = cells[name][1]["D"]
            if net not in nets:
                nets[net] = f"eco_net_{len(nets)}"
                source = boundary[net]
                if source[0] == "port":
                    out.write(f"eco_port_net {nets[net]} {{{source[1]}}}\n")
                else:
                    out.write(f"eco_boundary_net {nets[net]} {{{source[1]}}} {source[2]}\n")
        for name in changed:
            out.write(f"eco_data_input {{{name.split('$')[0]}}} {nets[cells[name][1]['D']]}\n")
    print(f"eco_cones: {len(copied)} cells, {len(boundary)} boundary nets, {len(changed)} changed registers")


if __name__ == "__main__":
    main()
