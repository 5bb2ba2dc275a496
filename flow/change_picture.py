#!/usr/bin/env python3
import argparse
import glob
import os
import re
import subprocess
import sys
import tempfile

LAYER_COLOURS = {"M1": "#8c8c8c", "M2": "#1f77b4", "M3": "#2ca02c", "M4": "#d62728", "M5": "#9467bd",
                 "M6": "#ff7f0e", "M7": "#e377c2"}


def macro_sizes(lef_dir):
    sizes = {}
    for path in glob.glob(os.path.join(lef_dir, "*.lef")):
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, wanted):
    units = 1000.0
    cells = []
    routes = {}
    section = None
    statement = ""
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] in ("COMPONENTS", "NETS") and section is None:
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section:
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            text, statement = statement, ""
            head = text.split()
            if section == "COMPONENTS":
                place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
                if place:
                    cells.append((head[1], head[2], int(place.group(1)) / units, int(place.group(2)) / units))
            elif head[1] in wanted:
                segments = []
                for part in re.split(r"\bNEW\b|\+ ROUTED", text)[1:]:
                    layer = part.split()[0]
                    points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", part)
                    last = None
                    for x, y in points:
                        x = last[0] if x == "*" else int(x) / units
                        y = last[1] if y == "*" else int(y) / units
                        if last is not None:
                            segments.append((layer, last, (x, y)))
                        last = (x, y)
                routes[head[1]] = segments
    return cells, routes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("nets", help="file with one net name a line")
    parser.add_argument("image")
    parser.add_argument("--area", nargs=4, type=float, required=True, metavar=("X1", "Y1", "X2", "Y2"))
    parser.add_argument("--used", required=True, help="file with one used spare cell a line")
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    sizes = macro_sizes(lef_dir)
    wanted = set(open(args.nets).read().split())
    used = set(open(args.used).read().split())
    cells, routes = read_def(args.def_file, wanted)
    missing = wanted - set(routes)
    if missing:
        sys.exit(f"change_picture: no routing for {sorted(missing)[:5]}")

    x1, y1, x2, y2 = args.area
    scale = args.width / (x2 - x1)
    height = int(round((y2 - y1) * scale))

    def px(x, y):
        return (x - x1) * scale, (y2 - y) * scale

    # The picture is drawn by ImageMagick's own vector format, one primitive a line.
    font = "/usr/share/fonts/truetype/dejavu/DejaVuSans.ttf"
    shapes = [f"viewbox 0 0 {args.width} {height}", "fill white", f"rectangle 0,0 {args.width},{height}"]
    groups = {}

    def box(left, top, right, bottom, fill, stroke="none", width=0):
        shapes.extend([f"fill {fill}", f"stroke {stroke}", f"stroke-width {width}",
                       f"rectangle {left:.1f},{top:.1f} {right:.1f},{bottom:.1f}"])

    # CELLS
    for name, master, x, y in cells:
        if master not in sizes or master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        width, tall = sizes[master]
        if x + width < x1 or x > x2 or y + tall < y1 or y > y2:
            continue
        left, top = px(x, y + tall)
        right, bottom = px(x + width, y)
        if name in used:
            box(left, top, right, bottom, "#ffd700", "black", 1)
            groups.setdefault(name.rsplit("_", 1)[0], ((left + right) / 2, (top + bottom) / 2))
        elif name.startswith("spare_"):
            box(left, top, right, bottom, "#fff3b0", "#b8a000", 0.5)
        elif width > 20:
            box(left, top, right, bottom, "#d0d8e8", "#506080", 1)
        else:
            box(left, top, right, bottom, "#e4e4e4")

    # CHANGED NETS
    shapes.append("fill none")
    for net in sorted(routes):
        for layer, start, end in routes[net]:
            (ax, ay), (bx, by) = px(*start), px(*end)
            shapes.extend([f"stroke {LAYER_COLOURS.get(layer, 'black')}", "stroke-width 3",
                           f"line {ax:.1f},{ay:.1f} {bx:.1f},{by:.1f}"])

    # GROUPS AND KEY
    shapes.extend([f"font '{font}'", "font-size 15"])
    for group, (x, y) in sorted(groups.items()):
        shapes.extend(["fill none", "stroke black", "stroke-width 2", f"circle {x:.1f},{y:.1f} {x + 14:.1f},{y:.1f}",
                       "fill black", "stroke none", f"text {x + 18:.1f},{y - 10:.1f} '{group}'"])
    keys = list(LAYER_COLOURS.items()) + [("used spare", "#ffd700")]
    for index, (label, colour) in enumerate(keys):
        box(10, 10 + 20 * index, 26, 22 + 20 * index, colour, "black", 0.5)
        shapes.extend(["fill black", "stroke none", f"text 32,{22 + 20 * index} '{label}'"])

    drawing = os.path.join(tempfile.mkdtemp(), "change.mvg")
    with open(drawing, "w") as output:
        output.write("\n".join(shapes) + "\n")
    subprocess.run(["convert", f"mvg:{drawing}", args.image], check=True)
    print(f"change_picture: {len(routes)} nets and {len(used)} used spares drawn into {args.image}")


if __name__ == "__main__":
    main()
