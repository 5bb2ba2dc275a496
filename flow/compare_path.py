#!/usr/bin/env python3
import argparse
import re
import sys

PIN_LINE = re.compile(r"^\s*(?:\d+\s+[\d.]+\s+)?([\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)(?:\s+\((\S+)\))?\s*$")
NET_LINE = re.compile(r"^\s+(\S+) \(net\)\s*$")
TOTAL_LINE = re.compile(r"^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(clock uncertainty|library hold time)\s*$")
END_LINE = re.compile(r"^\s+(-?[\d.]+)\s+(data arrival time|slack)")


def fail(text):
    print(f"compare_path: FAIL {text}", file=sys.stderr)
    sys.exit(1)


def read_report(path):
    """The arcs of the first full_clock_expanded path in a log, by part of the path, and its totals."""
    lines = open(path).read().splitlines()
    start = next((index for index, line in enumerate(lines) if line.startswith("Startpoint:")), None)
    if start is None:
        fail(f"{path} holds no path report")
    part = "launch clock"
    net = None
    arcs = []
    totals = {}
    for line in lines[start:]:
        if "input external delay" in line:
            totals["reference pin"] = arcs[-1]["pin"] if arcs else None
            totals["launch clock"] = float(line.split()[1])
            part = "data"
            continue
        match = END_LINE.match(line)
        if match:
            key = match.group(2)
            if key == "slack":
                totals["slack"] = float(match.group(1))
                break
            if key not in totals:
                totals[key] = float(match.group(1))
                part = "capture clock"
            continue
        match = TOTAL_LINE.match(line)
        if match:
            totals[match.group(3)] = float(match.group(1))
            continue
        match = NET_LINE.match(line)
        if match:
            net = match.group(1)
            continue
        match = PIN_LINE.match(line)
        if not match:
            continue
        slew, delay, time, pin, cell = match.groups()
        # The delay of an input pin is the wire of the net named above it, that of an output pin the cell's own.
        through = f"wire {net} to {pin}" if net else f"{pin} ({cell})"
        arcs.append({"part": part, "pin": pin, "through": through, "delay": float(delay), "time": float(time),
                     "slew": float(slew)})
        net = None
    if part == "capture clock" and arcs:
        totals["capture clock"] = arcs[-1]["time"]
    for key in ("launch clock", "data arrival time", "capture clock", "slack"):
        if key not in totals:
            fail(f"{path} has no {key}")
    return arcs, totals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", help="log of the path on the database before the change")
    parser.add_argument("after", help="log of the same path after it")
    parser.add_argument("--least", type=float, default=0.05, help="smallest change of an arc to list, ps")
    args = parser.parse_args()

    before, before_totals = read_report(args.before)
    after, after_totals = read_report(args.after)

    # ARCS
    print(f"{'part':14} {'arc':64} {'before':>9} {'after':>9} {'change':>8}")
    matched = {(arc["part"], arc["pin"]): arc for arc in after}
    for arc in before:
        other = matched.pop((arc["part"], arc["pin"]), None)
        if other is None:
            continue
        change = other["delay"] - arc["delay"]
        if abs(change) >= args.least:
            print(f"{arc['part']:14} {arc['through']:64} {arc['delay']:9.2f} {other['delay']:9.2f} {change:+8.2f}")

    # TOTALS
    print(f"compare_path: reference pin {before_totals['reference pin']} at {before_totals['launch clock']:.2f} ps, "
          f"after {after_totals['reference pin']} at {after_totals['launch clock']:.2f} ps")
    for key in ("launch clock", "data arrival time", "capture clock", "library hold time", "slack"):
        if key in before_totals and key in after_totals:
            print(f"compare_path: {key} {before_totals[key]:.2f} -> {after_totals[key]:.2f} ps "
                  f"({after_totals[key] - before_totals[key]:+.2f})")


if __name__ == "__main__":
    main()
