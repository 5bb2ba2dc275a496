#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

SCALE = {"F": 1e15, "PF": 1e3, "FF": 1.0, "NF": 1e6, "OHM": 1.0, "KOHM": 1e3}


def fail(text):
    print(f"compare_spef: FAIL {text}", file=sys.stderr)
    sys.exit(1)


def read_spef(path):
    """Each net's total, grounded and coupled capacitance (fF) and summed resistance (ohm), and whom it couples to."""
    names = {}
    nets = {}
    pins = {}
    cap_scale = res_scale = 1.0
    section = None
    net = own = None
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if section == "*NAME_MAP" and head[1:].isdigit():
                names[head] = words[1]
                continue
            if head == "*C_UNIT":
                cap_scale = float(words[1]) * SCALE[words[2].upper()]
            elif head == "*R_UNIT":
                res_scale = float(words[1]) * SCALE[words[2].upper()]
            elif head == "*NAME_MAP":
                section = head
            elif head == "*D_NET":
                own = words[1]
                net = nets[names.get(own, own)] = {"total": float(words[2]) * cap_scale, "ground": 0.0,
                                                   "coupled": Counter(), "res": 0.0, "segments": 0}
                section = None
            elif head in ("*CONN", "*CAP", "*RES"):
                section = head
            elif head == "*END":
                net = None
                section = None
            elif net is None:
                continue
            elif section == "*CONN" and head in ("*I", "*P"):
                pins[words[1]] = names.get(own, own)
            elif section == "*CAP" and len(words) == 3:
                net["ground"] += float(words[2]) * cap_scale
            elif section == "*CAP":
                # Either node can be this net's own; the other is a node of the neighbour or one of its pins.
                other = words[2] if words[1].split(":")[0] == own else words[1]
                net["coupled"][other] += float(words[3]) * cap_scale
            elif section == "*RES":
                net["res"] += float(words[3]) * res_scale
                net["segments"] += 1
    if not nets:
        fail(f"{path} holds no net")

    def neighbour(node):
        if node in pins:
            return pins[node]
        prefix = node.split(":")[0]
        return names.get(prefix, prefix)

    for net in nets.values():
        coupled = Counter()
        for node, value in net["coupled"].items():
            coupled[neighbour(node)] += value
        net["coupled"] = coupled
    return nets


def path_nets(path):
    found = re.findall(r"^\s*(\S+) \(net\)\s*$", open(path).read(), re.M)
    if not found:
        fail(f"{path} names no net")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", help="SPEF of the database before the change")
    parser.add_argument("after", help="SPEF of the database after it")
    parser.add_argument("--path", action="append", default=[], help="report whose nets are compared")
    parser.add_argument("--net", action="append", default=[], help="another net to compare")
    parser.add_argument("--routed", help="list of the nets that the change routed again")
    parser.add_argument("--least", type=float, default=0.001, help="smallest change to list, fF")
    parser.add_argument("--largest", type=int, default=10, help="how many other nets to list by change")
    args = parser.parse_args()

    before = read_spef(args.before)
    after = read_spef(args.after)
    routed = set(open(args.routed).read().split()) if args.routed else set()
    added = set(after) - set(before)
    changed = routed | added

    wanted = list(dict.fromkeys([name for report in args.path for name in path_nets(report)] + args.net))
    for name in wanted:
        if name not in before or name not in after:
            fail(f"{name} is not in both SPEF files")

    # NETS
    print(f"{'net':36} {'total fF':>17} {'grounded fF':>17} {'coupled fF':>17} {'ohm':>15}")
    for name in wanted:
        old, new = before[name], after[name]
        if abs(new["total"] - old["total"]) < args.least and abs(new["res"] - old["res"]) < 0.01:
            continue
        mark = " (routed again)" if name in routed else ""
        print(f"{name + mark:36} {old['total']:8.3f} {new['total']:8.3f} {old['ground']:8.3f} {new['ground']:8.3f} "
              f"{sum(old['coupled'].values()):8.3f} {sum(new['coupled'].values()):8.3f} {old['res']:7.1f} {new['res']:7.1f}")
        for other in sorted(set(old["coupled"]) | set(new["coupled"]),
                            key=lambda other: -abs(new["coupled"][other] - old["coupled"][other])):
            change = new["coupled"][other] - old["coupled"][other]
            if abs(change) >= args.least:
                note = " new" if other in added else " routed again" if other in routed else ""
                print(f"    to {other + note:46} {old['coupled'][other]:8.3f} {new['coupled'][other]:8.3f} {change:+8.3f}")
    unchanged = [name for name in wanted if abs(after[name]["total"] - before[name]["total"]) < args.least]
    print(f"compare_spef: {len(wanted)} nets compared, {len(unchanged)} within {args.least} fF")

    # ALL OTHER NETS
    others = [name for name in before if name in after and name not in changed]
    resistance = [name for name in others if abs(after[name]["res"] - before[name]["res"]) >= 0.01]
    capacitance = sorted((name for name in others if abs(after[name]["total"] - before[name]["total"]) >= args.least),
                         key=lambda name: -abs(after[name]["total"] - before[name]["total"]))
    print(f"compare_spef: {len(added)} new nets, {len(routed)} listed as routed again, {len(others)} others, of which "
          f"{len(resistance)} changed resistance and {len(capacitance)} capacitance by {args.least} fF or more")
    for name in capacitance[:args.largest]:
        old, new = before[name], after[name]
        print(f"compare_spef: {name} {old['total']:.3f} -> {new['total']:.3f} fF ({new['total'] - old['total']:+.3f})")


if __name__ == "__main__":
    main()
