#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

# Routing layers and the cut layers between them, bottom up, as the masks of the kit's metal stack.
STACK = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]


def via_layers(name):
    # Vias of the technology and of the generated rules are named by their two metals, such as VIA23 or
    # via5_6_120_288; the cut between them is the mask.
    match = re.match(r"(?i)via(\d)_?(\d)", name)
    if not match:
        return None
    return f"V{min(int(match.group(1)), int(match.group(2)))}"


def net_shapes(path, section):
    """Each net's wire and via shapes in one routing section of a DEF, by layer."""
    shapes = defaultdict(lambda: defaultdict(set))
    inside = False
    statement = ""
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == section:
            inside = True
            continue
        if inside and words[0] == "END" and len(words) > 1 and words[1] == section:
            break
        if not inside:
            continue
        statement += " " + line.strip()
        if not statement.rstrip().endswith(";"):
            continue
        text, statement = statement, ""
        name = text.split()[1]
        for part in re.split(r"\bNEW\b|\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)", text)[1:]:
            tokens = part.replace(";", " ").split()
            if not tokens or tokens[0] not in STACK:
                continue
            signature = " ".join(tokens)
            shapes[name][tokens[0]].add(signature)
            # A via also draws its cut and the metal on its other side.
            for token in tokens[1:]:
                cut = via_layers(token)
                if cut:
                    index = STACK.index(cut)
                    for layer in (STACK[index - 1], cut, STACK[index + 1]):
                        shapes[name][layer].add(signature)
    return shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="DEF of the database before the change")
    parser.add_argument("final", help="DEF of the database after it")
    args = parser.parse_args()

    changed = defaultdict(set)
    for section in ("NETS", "SPECIALNETS"):
        before = net_shapes(args.start, section)
        after = net_shapes(args.final, section)
        if not before or not after:
            sys.exit(f"changed_layers: no {section} routing read")
        for name in set(before) | set(after):
            for layer in STACK:
                if before.get(name, {}).get(layer, set()) != after.get(name, {}).get(layer, set()):
                    changed[layer].add(name)

    nets = set().union(*changed.values()) if changed else set()
    print(f"changed_layers: {len(nets)} nets with changed wiring")
    for layer in STACK:
        names = sorted(changed.get(layer, ()))
        print(f"{layer}\t{len(names)}\t{' '.join(names[:12])}{' ...' if len(names) > 12 else ''}")
    print(f"changed_layers: masks to recut: {' '.join(layer for layer in STACK if changed.get(layer)) or 'none'}")


if __name__ == "__main__":
    main()
