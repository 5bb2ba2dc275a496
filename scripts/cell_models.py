#!/usr/bin/env python3
import os
import re
import sys

# The platform's models cover the RVT cells only. The LVT and SLVT cells have the same functions, so their
# models are copies under the other names, written at run time outside the repository.

MODEL_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
GROUPS = ["INVBUF", "AO", "OA", "SIMPLE", "SEQ"]
THRESHOLDS = ["R", "L", "SL"]
BLOCK = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule\b", re.S | re.M)
PRIMITIVE = re.compile(r"^primitive\s.*?^endprimitive\b", re.S | re.M)
OUTPUT = re.compile(r"^\s*output\s+([^;]+);", re.M)
PHYSICAL = ["TAPCELL", "FILLERxp5", "FILLER", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10"]


def model_files():
    files = []
    for group in GROUPS:
        found = [name for name in sorted(os.listdir(MODEL_DIR)) if name.startswith(f"asap7sc7p5t_{group}_RVT_")]
        if len(found) != 1:
            sys.exit(f"cell models: expected one {group} file in {MODEL_DIR}, found {len(found)}")
        files.append(os.path.join(MODEL_DIR, found[0]))
    return files


def read_models():
    modules = {}
    primitives = {}
    for path in model_files():
        text = open(path).read()
        for primitive in PRIMITIVE.findall(text):
            primitives[primitive.split()[1]] = primitive
        for match in BLOCK.finditer(text):
            modules[match.group(1)] = match.group(0)
    return modules, primitives


def output_pins(modules):
    """Output pins of every cell, by full master name, for netlist tracing."""
    outputs = {}
    for base, body in modules.items():
        pins = [pin.strip() for group in OUTPUT.findall(body) for pin in group.split(",")]
        for vt in THRESHOLDS:
            outputs[f"{base}_ASAP7_75t_{vt}"] = pins
    for base in PHYSICAL:
        for vt in THRESHOLDS:
            outputs[f"{base}_ASAP7_75t_{vt}"] = []
    return outputs


def write_models(path):
    modules, primitives = read_models()
    with open(path, "w") as out:
        out.write("`timescale 1ns/1ps\n")
        for primitive in primitives.values():
            out.write(primitive + "\n\n")
        for vt in THRESHOLDS:
            for base, body in sorted(modules.items()):
                out.write(body.replace(f"{base}_ASAP7_75t_R", f"{base}_ASAP7_75t_{vt}", 1) + "\n\n")

        # Physical cells without signal pins
        for vt in THRESHOLDS:
            for name in PHYSICAL:
                out.write(f"module {name}_ASAP7_75t_{vt};\nendmodule\n")
    return len(modules) * len(THRESHOLDS)


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: cell_models.py OUTPUT.v")
    count = write_models(sys.argv[1])
    print(f"cell models: {count} cells in {sys.argv[1]}")
