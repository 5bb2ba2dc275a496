import os
import re

import cell_models

# The top module of the level, as the Makefile names it.
TOP = os.environ.get("DESIGN_TOP", "crb")
MACRO_OUTPUTS = {"fakeram7_256x256": ["rd_out"], "fakeram7_256x32": ["rd_out"]}
STATEMENT = re.compile(r"(\\\S+|[\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
DECLARATION = re.compile(r"^(input|output|wire)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", re.S)


class NetlistError(Exception):
    pass


def bare(name):
    """A name as the netlist writes it, without the escape and its closing space."""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    """One flat module of a layout tool's Verilog: ports, cells and their connections."""

    def __init__(self, path, top=TOP):
        self.ports = {}
        self.instances = {}
        self.alias = {}
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
        if not start:
            raise NetlistError(f"no module {top} in {path}")
        end = text.find("endmodule", start.end())
        body = text[start.end():end]
        body = body[body.index(";") + 1:]
        self.outputs = cell_models.output_pins(cell_models.read_models()[0])
        self.outputs.update(MACRO_OUTPUTS)
        for statement in self.statements(body):
            self.add(statement)
        self.index()

    @staticmethod
    def statements(body):
        # No name in these netlists holds a semicolon, so statements split there.
        for statement in body.split(";"):
            statement = " ".join(statement.split())
            if statement:
                yield statement

    def add(self, statement):
        declaration = DECLARATION.match(statement)
        if declaration:
            kind, _, high, low, names = declaration.groups()
            if kind == "wire":
                return
            for name in names.split(","):
                self.ports[bare(name)] = (kind, int(high) if high else None, int(low) if low else None)
            return
        if statement.startswith("assign "):
            left, right = statement[len("assign "):].split("=", 1)
            self.alias[bare(left)] = bare(right)
            return
        instance = STATEMENT.match(statement)
        if not instance:
            raise NetlistError(f"unparsed statement: {statement[:120]}")
        master, name, pins = instance.groups()
        connections = {}
        for pin, net in PIN.findall(pins):
            if net.startswith("{"):
                bits = [bare(bit) for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(bits):
                    connections[f"{pin}[{len(bits) - 1 - index}]"] = bit
            elif net:
                connections[pin] = bare(net)
        self.instances[bare(name)] = (bare(master), connections)

    def net(self, name):
        seen = set()
        while name in self.alias and name not in seen:
            seen.add(name)
            name = self.alias[name]
        return name

    def index(self):
        self.loads = {}
        for name, (master, connections) in self.instances.items():
            if master not in self.outputs:
                raise NetlistError(f"no model for {master} ({name})")
            for pin, net in connections.items():
                if pin.split("[")[0] not in self.outputs[master]:
                    self.loads.setdefault(self.net(net), []).append((name, pin))

    def port_bits(self, kind):
        for name, (direction, high, low) in sorted(self.ports.items()):
            if direction != kind:
                continue
            if high is None:
                yield name
            else:
                for bit in range(min(high, low), max(high, low) + 1):
                    yield f"{name}[{bit}]"
