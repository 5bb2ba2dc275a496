#!/usr/bin/env python3
"""Writes the gate change of a functional ECO as database edits.

The patched RTL is synthesized on its own. Each register that the patch adds or changes gets the fan-in
cone of its D input from that netlist, copied gate by gate, down to the outputs of registers, macros and
ports, which are found in the routed database by their names. Everything else stays as routed.
"""
import argparse
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist, NetlistError

FLOP = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^INV")
KIND = re.compile(r"^([A-Z]+\d*?)x\d+(p\d+)?_ASAP7")
SYMMETRIC = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR|AO|OA|AOI|OAI|MAJ)\d+$")
SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def base(name):
    return SUFFIX.sub("", name)


def registers(netlist):
    return {base(name): name for name, (master, _) in netlist.instances.items() if FLOP.match(master)}


def drivers(netlist):
    found = {}
    for name, (master, connections) in netlist.instances.items():
        for pin, net in connections.items():
            if pin.split("[")[0] in netlist.outputs[master]:
                found[netlist.net(net)] = (name, pin)
    return found


def escape(name):
    return "{" + name + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old", help="netlist of the routed database")
    parser.add_argument("base", help="netlist synthesized from the release RTL")
    parser.add_argument("new", help="netlist synthesized from the patched RTL")
    parser.add_argument("--changed", nargs="*", default=[], help="registers whose next state the patch changes")
    parser.add_argument("--clock", nargs="*", default=[], help="NEW=OLD: an added register takes the clock net of OLD")
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    try:
        old = Netlist(args.old)
        base_netlist = Netlist(args.base)
        new = Netlist(args.new)
    except NetlistError as error:
        sys.exit(f"eco_patch: {error}")
    old_registers = registers(old)
    base_registers = registers(base_netlist)
    new_registers = registers(new)
    added = sorted(set(new_registers) - set(old_registers))
    dropped = sorted(set(old_registers) - set(new_registers))
    if dropped:
        sys.exit(f"eco_patch: the patched netlist lacks {len(dropped)} registers, first {dropped[:3]}")
    for name in args.changed:
        if name not in old_registers:
            sys.exit(f"eco_patch: no register {name} to change")
    clocks = dict(item.split("=", 1) for item in args.clock)
    for name in added:
        if name not in clocks or clocks[name] not in old_registers:
            sys.exit(f"eco_patch: the added register {name} has no clock reference among the old registers")
    targets = added + sorted(args.changed)

    # CONES
    # Backwards from each target's D input to register, macro and port outputs. A gate is matched with the
    # release's synthesized netlist where its kind and its inputs, up to swaps of like pins, agree with a
    # gate there, and is then taken from the routed netlist under the same name, where layout kept it. Only
    # the rest is copied. Buffers count as wires.
    sys.setrecursionlimit(100000)
    driven_by = drivers(new)
    base_driven_by = drivers(base_netlist)
    ports = set(new.port_bits("input"))

    def through_buffers(netlist, driver_map, net):
        net = netlist.net(net)
        while net in driver_map:
            name, pin = driver_map[net]
            master, connections = netlist.instances[name]
            if not BUFFER.match(master):
                break
            net = netlist.net(connections["A"])
        return net

    def key(master, inputs):
        kind = KIND.match(master).group(1)
        if not SYMMETRIC.match(kind):
            return kind, tuple(sorted(inputs.items()))
        groups = {}
        for pin, net in inputs.items():
            groups.setdefault(re.match(r"[A-Z]+", pin).group(0), []).append(net)
        return kind, tuple(sorted(tuple(sorted(nets)) for nets in groups.values()))

    base_gates = {}
    for name, (master, connections) in base_netlist.instances.items():
        if FLOP.match(master) or BUFFER.match(master) or master.startswith("fakeram") or not KIND.match(master):
            continue
        outputs = [pin for pin in connections if pin in base_netlist.outputs[master]]
        if len(outputs) != 1:
            continue
        inputs = {pin: through_buffers(base_netlist, base_driven_by, net)
                  for pin, net in connections.items() if pin not in outputs}
        base_gates.setdefault(key(master, inputs), (name, outputs[0], base_netlist.net(connections[outputs[0]])))

    # Layout repair keeps gate names but may move an inversion across a gate, so a gate of the routed
    # netlist is taken only where its own inputs, through buffers and inverter pairs, are the expected nets.
    old_driven_by = drivers(old)

    def routed_source(net):
        net = old.net(net)
        while net in old_driven_by:
            name, pin = old_driven_by[net]
            master, connections = old.instances[name]
            if BUFFER.match(master):
                net = old.net(connections["A"])
                continue
            if INVERTER.match(master):
                inner = old.net(connections["A"])
                if inner in old_driven_by and INVERTER.match(old.instances[old_driven_by[inner][0]][0]):
                    net = old.net(old.instances[old_driven_by[inner][0]][1]["A"])
                    continue
            break
        return net

    cells = {}
    leaves = {}
    matched = {}      # net of the patched netlist: net of the synthesized release netlist
    mapped = {}       # net of the patched netlist: net of the routed netlist, None where copied
    reused = Counter()

    def visit(net):
        net = through_buffers(new, driven_by, net)
        if net in matched:
            return matched[net]
        if net in ports:
            leaves[net] = ("port", net, None)
            matched[net], mapped[net] = net, None
            return net
        if net not in driven_by:
            sys.exit(f"eco_patch: net {net} has no driver")
        name, pin = driven_by[net]
        master, connections = new.instances[name]
        if FLOP.match(master) or master.startswith("fakeram"):
            owner = base(name)
            if owner not in old_registers and owner not in added:
                sys.exit(f"eco_patch: {name} drives a cone and is in neither netlist")
            leaves[net] = ("register", owner, pin)
            if owner in added:
                matched[net], mapped[net] = None, None
            else:
                base_name = base_registers[owner]
                matched[net] = base_netlist.net(base_netlist.instances[base_name][1][pin])
                mapped[net] = old.net(old.instances[old_registers[owner]][1][pin])
            return matched[net]
        inputs = {input_pin: visit(input_net) for input_pin, input_net in connections.items()
                  if input_pin.split("[")[0] not in new.outputs[master]}
        match = None
        if KIND.match(master) and all(value is not None for value in inputs.values()):
            match = base_gates.get(key(master, inputs))
        matched[net] = match[2] if match else None
        mapped[net] = None
        if match:
            base_name, base_pin, _ = match
            routed = old.instances.get(base_name)
            if routed and KIND.match(routed[0]) and KIND.match(routed[0]).group(1) == KIND.match(master).group(1) \
                    and base_pin in routed[1]:
                expected = {pin: routed_source(mapped[through_buffers(new, driven_by, input_net)])
                            for pin, input_net in connections.items()
                            if pin.split("[")[0] not in new.outputs[master]
                            and mapped.get(through_buffers(new, driven_by, input_net)) is not None}
                found = {pin: routed_source(input_net) for pin, input_net in routed[1].items()
                         if pin not in old.outputs[routed[0]]}
                if len(expected) == len(inputs) and key(master, expected) == key(routed[0], found):
                    mapped[net] = old.net(routed[1][base_pin])
                    reused[KIND.match(master).group(1)] += 1
        if mapped[net] is None:
            cells[name] = net
        return matched[net]

    for target in targets:
        visit(new.instances[new_registers[target]][1]["D"])

    # LOADS LEFT TO THE SCRIPT
    # An added register whose output the patched netlist uses outside the copied cones feeds logic that the
    # script has to rewire by hand.
    outside = {}
    for target in added:
        instance = new_registers[target]
        master = new.instances[instance][0]
        frontier = [new.net(net) for pin, net in new.instances[instance][1].items()
                    if pin.split("[")[0] in new.outputs[master]]
        while frontier:
            net = frontier.pop()
            for load, load_pin in new.loads.get(net, []):
                load_master, load_connections = new.instances[load]
                if BUFFER.match(load_master):
                    frontier.append(new.net(load_connections["Y"]))
                elif load not in cells and not (FLOP.match(load_master) and base(load) in targets):
                    outside.setdefault(target, []).append(f"{load}/{load_pin}")

    # EDITS
    net_names = {}

    old_pin = {}
    for name, (master, connections) in old.instances.items():
        for pin, net in connections.items():
            if pin.split("[")[0] in old.outputs[master]:
                old_pin[old.net(net)] = (name, pin)

    def net_of(net):
        net = through_buffers(new, driven_by, net)
        if mapped.get(net) is not None:
            name, pin = old_pin[mapped[net]]
            return f"[pin_net {escape(name)} {pin}]"
        if net in leaves:
            kind, owner, pin = leaves[net]
            if kind == "port":
                return f"[port_net {escape(owner)}]"
            if owner in added:
                return f"[eco_net {escape(args.prefix + '_' + owner + '_' + pin)}]"
            return f"[pin_net {escape(old_registers[owner])} {pin}]"
        if net not in net_names:
            net_names[net] = f"{args.prefix}_net{len(net_names)}"
        return f"[eco_net {net_names[net]}]"

    lines = [f"# Written by scripts/eco_patch.py from {os.path.basename(args.new)}: "
             f"{len(cells)} gates for {len(added)} added and {len(args.changed)} changed registers."]
    cell_names = {}
    for index, name in enumerate(sorted(cells)):
        cell_names[name] = f"{args.prefix}_cell{index}"
    for name in sorted(cells):
        master, connections = new.instances[name]
        lines.append(f"eco_cell {cell_names[name]} {master}")
        for pin, net in sorted(connections.items()):
            if pin.split("[")[0] in new.outputs[master]:
                lines.append(f"eco_pin {cell_names[name]} {pin} {net_of(cells[name])}")
            else:
                lines.append(f"eco_pin {cell_names[name]} {pin} {net_of(new.net(net))}")
    for target in added:
        instance = new_registers[target]
        master, connections = new.instances[instance]
        lines.append(f"eco_cell {escape(instance)} {master}")
        lines.append(f"eco_pin {escape(instance)} CLK [pin_net {escape(old_registers[clocks[target]])} CLK]")
        lines.append(f"eco_pin {escape(instance)} D {net_of(new.net(connections['D']))}")
        for pin in connections:
            if pin.split("[")[0] in new.outputs[master]:
                lines.append(f"eco_pin {escape(instance)} {pin} [eco_net {escape(args.prefix + '_' + target + '_' + pin)}]")
    for target in sorted(args.changed):
        instance = new_registers[target]
        connections = new.instances[instance][1]
        lines.append(f"eco_rewire {escape(old_registers[target])} D {net_of(new.net(connections['D']))}")
    with open(args.tcl, "w") as output:
        output.write("\n".join(lines) + "\n")

    masters = Counter(new.instances[name][0] for name in cells)
    print(f"eco_patch: {len(added)} registers added: {' '.join(added)}")
    print(f"eco_patch: {len(args.changed)} registers changed: {' '.join(sorted(args.changed))}")
    print(f"eco_patch: {len(cells)} gates copied, {sum(reused.values())} found in the routed netlist, "
          f"{len(leaves)} cone inputs")
    print("eco_patch: gates by cell: " + ", ".join(f"{master} {count}" for master, count in masters.most_common()))
    for target, loads in sorted(outside.items()):
        print(f"eco_patch: {target} also feeds {len(loads)} pins outside the copied cones: {' '.join(loads[:6])}")


if __name__ == "__main__":
    main()
