#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist

LEF_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
FLOP = re.compile(r"^(DFF|SDF)")
INVERTER = re.compile(r"^(INVx|CKINVDC)")
BUFFER = re.compile(r"^(BUF|HB\d)")
MACRO = re.compile(r"^fakeram")
CLOCK_GATE = re.compile(r"^ICG")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
TOP = None
FAMILIES = [
    ("XOR, XNOR", re.compile(r"^XN?OR")),
    ("AND, NAND, OR, NOR", re.compile(r"^(N?AND|N?OR)\d")),
    ("AO, OA", re.compile(r"^(AO|OA)\d")),
    ("AOI, OAI", re.compile(r"^(AOI|OAI)\d")),
    ("adder, majority", re.compile(r"^(FA|HA|MAJ)")),
]
CLASSES = ["logic", "flop D", "macro pin", "output port", "clock gate enable", "flop clock or reset", "several",
           "unread"]
USAGE = ["through an inverter only", "directly only", "both ways", "unread"]


def read_netlist(path):
    """The netlist's top module, as named by --top or else the file's only module."""
    top = TOP
    if top is None:
        modules = re.findall(r"^module\s+(\S+?)\s*\(", open(path).read(), re.M)
        if len(modules) != 1:
            sys.exit(f"flop_inverters: {path} holds {len(modules)} modules, name the top with --top")
        top = modules[0]
    return Netlist(path, top)


def base(master):
    return master.split("_ASAP7")[0]


def read_areas():
    areas = {}
    for path in glob.glob(os.path.join(LEF_DIR, "*.lef")):
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                areas[macro] = float(words[1]) * float(words[3])
                macro = None
    if not areas:
        sys.exit(f"flop_inverters: no cell sizes in {LEF_DIR}")
    return areas


# LOADS
# The kind of one reading pin. Logic is split further into gate families, buffers and second inverters.
def load_kind(netlist, instance, pin):
    master = netlist.instances[instance][0]
    if MACRO.match(master):
        return "macro pin", None
    if FLOP.match(master):
        return ("flop D", None) if pin == "D" else ("flop clock or reset", None)
    if CLOCK_GATE.match(master):
        return "clock gate enable", None
    if INVERTER.match(master):
        return "logic", "inverter (double inversion)"
    if BUFFER.match(master):
        return "logic", "buffer"
    for name, pattern in FAMILIES:
        if pattern.match(base(master)):
            return "logic", name
    return "logic", "other gates"


def flop_outputs(netlist):
    return {name: netlist.net(connections["QN"]) for name, (master, connections) in netlist.instances.items()
            if FLOP.match(master) and "QN" in connections}


# CLASSES
# Each inverter on a QN net gets the kind of all that it drives, or "several" with the kinds named. A
# whole gate is a logic reader whose inputs all come from flop inverters, where a De Morgan twin could
# take the QN pins instead.
def classify(netlist):
    output_nets = {netlist.net(port) for port in netlist.port_bits("output")}
    usage = dict.fromkeys(USAGE, 0)
    inverters = []
    for net in flop_outputs(netlist).values():
        loads = netlist.loads.get(net, [])
        through = [name for name, _ in loads if INVERTER.match(netlist.instances[name][0])]
        direct = len(loads) - len(through) + (net in output_nets)
        usage["both ways" if through and direct else USAGE[0] if through else USAGE[1] if direct else "unread"] += 1
        inverters.extend(through)
    inverted = {netlist.net(netlist.instances[name][1]["Y"]) for name in inverters}

    classes = {}
    for name in inverters:
        master, connections = netlist.instances[name]
        out = netlist.net(connections["Y"])
        kinds = {"output port"} if out in output_nets else set()
        families = set()
        whole_gate = False
        for reader, pin in netlist.loads.get(out, []):
            kind, detail = load_kind(netlist, reader, pin)
            kinds.add(kind)
            if kind == "logic":
                families.add(detail)
                reader_master, reader_connections = netlist.instances[reader]
                inputs = [netlist.net(net) for input_pin, net in reader_connections.items()
                          if input_pin not in netlist.outputs[reader_master]]
                whole_gate |= all(net in inverted for net in inputs)
        if not kinds:
            kind, detail = "unread", None
        elif len(kinds) == 1:
            kind = kinds.pop()
            detail = None
            if kind == "logic":
                detail = families.pop() if len(families) == 1 else "several families"
        else:
            kind, detail = "several", " + ".join(sorted(kinds))
        classes[name] = (kind, detail, master, whole_gate)
    return usage, classes


def multiplexer_gates(netlist):
    """AO32 cells with A2 and A3 on one net, which make a two-input AND-OR multiplexer."""
    gates = [connections for master, connections in netlist.instances.values() if master.startswith("AO32x")]
    return sum(1 for connections in gates if netlist.net(connections["A2"]) == netlist.net(connections["A3"])), len(gates)


# TABLES
def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" if cell != "" else "     -" for cell in row[1:])
    return "\n".join(lines) + "\n"


def count(value):
    return f"{value:,}"


def synth_tables(labels, paths, areas):
    netlists = [read_netlist(path) for path in paths]
    results = [classify(netlist) for netlist in netlists]

    def cell(classes, test):
        found = [value for value in classes.values() if test(value)]
        return f"{count(len(found))} ({sum(areas[value[2]] for value in found):.1f})"

    rows = []
    for kind in CLASSES:
        details = sorted({value[1] for _, classes in results for value in classes.values()
                          if value[0] == kind and value[1]})
        if not any(value[0] == kind for _, classes in results for value in classes.values()):
            continue
        rows.append([kind] + [cell(classes, lambda value: value[0] == kind) for _, classes in results])
        for detail in details:
            rows.append([f"{kind}: {detail}"] +
                        [cell(classes, lambda value: value[:2] == (kind, detail)) for _, classes in results])
    rows.append(["all flop inverters"] + [cell(classes, lambda value: True) for _, classes in results])
    print(list_table(["Inverter on a QN pin drives"] + [f"{label}: count (um2)" for label in labels], rows))

    rows = [[f"flops with QN used {key}" if key != "unread" else "flops with QN unread"] +
            [count(usage[key]) for usage, _ in results] for key in USAGE]
    rows.append(["logic inverters with a whole gate among their readers"] +
                 [count(sum(1 for value in classes.values() if value[0] == "logic" and value[3]))
                  for _, classes in results])
    rows.append(["AO32 cells that are two-input multiplexers"] +
                ["{:,} of {:,}".format(*multiplexer_gates(netlist)) for netlist in netlists])
    print(list_table(["Figure"] + list(labels), rows))


# PLACED COMPOSITION
# Groups by the names that the layout steps give: hold repair hold<N>, port buffers input<N> and
# output<N>, repair rebuffer<N>, load_slew<N> and remap<N>, the clock tree clkbuf_*. A flop inverter
# drives from a QN net, or was one in the synthesized netlist and now sits behind a repair buffer.
GROUPS = ["registers", "flop inverters", "flop inverters behind a repair buffer", "hold buffers", "port buffers",
          "repair buffers, inverters and remapped gates", "clock tree buffers", "clock gates", "other logic"]


def group_of(netlist, name, master, connections, qn_nets, synth_inverters):
    if FLOP.match(master):
        return "registers"
    if re.fullmatch(r"hold\d+", name):
        return "hold buffers"
    if re.fullmatch(r"(input|output)\d+", name):
        return "port buffers"
    if re.fullmatch(r"(rebuffer|load_slew|remap)\d+", name):
        return "repair buffers, inverters and remapped gates"
    if name.startswith("clkbuf_"):
        return "clock tree buffers"
    if CLOCK_GATE.match(master):
        return "clock gates"
    if INVERTER.match(master) and netlist.net(connections.get("A", "")) in qn_nets:
        return "flop inverters"
    if INVERTER.match(master) and name in synth_inverters:
        return "flop inverters behind a repair buffer"
    return "other logic"


def placed_table(verilog, definition, synth_path, areas):
    netlist = read_netlist(verilog)
    _, synth_inverters = classify(read_netlist(synth_path))
    qn_nets = set(flop_outputs(netlist).values())
    groups = {group: [0, 0.0] for group in GROUPS}
    macros = [0, 0.0]
    for name, (master, connections) in netlist.instances.items():
        if PHYSICAL.match(master):
            continue
        entry = macros if MACRO.match(master) else \
            groups[group_of(netlist, name, master, connections, qn_nets, synth_inverters)]
        entry[0] += 1
        entry[1] += areas[master]

    # Taps, end caps, fill and decap from the DEF, which the netlist leaves out.
    physical = {"taps and end caps": 0, "fill and decap": 0}
    inside = False
    for line in open(definition):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside and line.lstrip().startswith("- "):
            master = line.split()[2]
            if master.startswith("TAPCELL"):
                physical["taps and end caps"] += 1
            elif master.startswith("FILLER") or master.startswith("DECAP"):
                physical["fill and decap"] += 1

    cells = sum(entry[0] for entry in groups.values())
    area = sum(entry[1] for entry in groups.values())
    if cells == 0:
        sys.exit(f"flop_inverters: no standard cell in {verilog}")
    rows = [[group, count(entry[0]), f"{100.0 * entry[0] / cells:.1f}", f"{entry[1]:,.1f}",
             f"{100.0 * entry[1] / area:.1f}"] for group, entry in groups.items()]
    rows.append(["placed standard cells", count(cells), "100.0", f"{area:,.1f}", "100.0"])
    rows.append(["macros, not counted", count(macros[0]), "", f"{macros[1]:,.1f}", ""])
    rows.extend([f"{group}, not counted", count(number), "", "", ""] for group, number in physical.items())
    print(list_table(["Cell group", "Cells", "Share (%)", "Area (um2)", "Share of area (%)"], rows))


# UNITS
# Flops and flop inverters by the unit that holds the flop, the first level of its name.
def unit_of(name):
    return name.split(".")[0] if "." in name else "top level"


def units_table(labels, paths):
    netlists = [read_netlist(path) for path in paths]
    tables = []
    for netlist in netlists:
        _, classes = classify(netlist)
        inverted = {netlist.net(netlist.instances[name][1]["A"]) for name in classes}
        rows = {}
        for flop, net in flop_outputs(netlist).items():
            entry = rows.setdefault(unit_of(flop), [0, 0])
            entry[0] += 1
            entry[1] += sum(1 for reader, _ in netlist.loads.get(net, []) if reader in classes)
        tables.append(rows)
    units = sorted({unit for rows in tables for unit in rows})
    header = ["Unit"] + [f"{label}: {what}" for label in labels for what in ("flops", "flop inverters")]
    body = [[unit] + [count(rows.get(unit, [0, 0])[index]) for rows in tables for index in (0, 1)] for unit in units]
    body.append(["all units"] + [count(sum(entry[index] for entry in rows.values())) for rows in tables
                                 for index in (0, 1)])
    print(list_table(header, body))


# LIMIT
# The census of a placed or routed block against a largest count: inverters on QN nets, and those that
# stood on QN nets in synthesis and now sit behind a repair buffer.
def census(netlist, synth_netlist):
    """The flop inverters of a placed or routed netlist, by instance name."""
    _, synth_inverters = classify(synth_netlist)
    qn_nets = set(flop_outputs(netlist).values())
    return [name for name, (master, connections) in netlist.instances.items()
            if group_of(netlist, name, master, connections, qn_nets, synth_inverters)
            in ("flop inverters", "flop inverters behind a repair buffer")]


def limit_check(verilog, synth_path, largest):
    found = len(census(read_netlist(verilog), read_netlist(synth_path)))
    passed = found <= largest
    print(f"check flop_inverters: {'pass' if passed else 'FAIL'} {found:,} flop inverters in {verilog}, at most {largest:,}")
    print(f"figure flop_inverters {found}")
    return passed


def main():
    parser = argparse.ArgumentParser(description="Inverters on flop QN pins, as reStructuredText tables.")
    parser.add_argument("--top", help="the netlist's top module, when the file holds more than one")
    commands = parser.add_subparsers(dest="command", required=True)
    synth = commands.add_parser("synth", help="classes of flop inverters in synthesized netlists")
    synth.add_argument("netlists", nargs="+", metavar="LABEL=NETLIST")
    placed = commands.add_parser("placed", help="cell groups of a placed or routed block")
    placed.add_argument("verilog", help="the stage's netlist")
    placed.add_argument("definition", help="the stage's DEF")
    placed.add_argument("synth", help="the synthesized netlist it was built from")
    units = commands.add_parser("units", help="flops and flop inverters by unit in synthesized netlists")
    units.add_argument("netlists", nargs="+", metavar="LABEL=NETLIST")
    limit = commands.add_parser("limit", help="fail when a block has more flop inverters than given")
    limit.add_argument("verilog", help="the stage's netlist")
    limit.add_argument("synth", help="the synthesized netlist it was built from")
    limit.add_argument("--max", type=int, required=True, help="the largest count that passes")
    arguments = parser.parse_args()

    global TOP
    TOP = arguments.top
    if arguments.command == "limit":
        sys.exit(0 if limit_check(arguments.verilog, arguments.synth, arguments.max) else 1)
    areas = read_areas()
    if arguments.command in ("synth", "units"):
        if not all("=" in item for item in arguments.netlists):
            parser.error("each netlist is given as LABEL=NETLIST")
        labels, paths = zip(*(item.split("=", 1) for item in arguments.netlists))
        if arguments.command == "synth":
            synth_tables(labels, paths, areas)
        else:
            units_table(labels, paths)
    else:
        placed_table(arguments.verilog, arguments.definition, arguments.synth, areas)


if __name__ == "__main__":
    main()
