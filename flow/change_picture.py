#!/usr/bin/env python3
import argparse
import glob
import os
import re
import subprocess
import sys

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

    shapes = [f'<rect width="{args.width}" height="{height}" fill="white"/>']

    # CELLS
    for name, master, x, y in cells:
        if master not in sizes or master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        width, tall = sizes[master]
        if x + width < x1 or x > x2 or y + tall < y1 or y > y2:
            continue
        left, top = px(x, y + tall)
        if name in used:
            style = 'fill="#ffd700" stroke="black" stroke-width="1"'
        elif name.startswith("spare_"):
            style = 'fill="#fff3b0" stroke="#b8a000" stroke-width="0.5"'
        elif width > 20:
            style = 'fill="#d0d8e8" stroke="#506080" stroke-width="1"'
        else:
            style = 'fill="#e4e4e4" stroke="none"'
        shapes.append(f'<rect x="{left:.1f}" y="{top:.1f}" width="{width * scale:.1f}" height="{tall * scale:.1f}" {style}/>')

    # CHANGED NETS
    for net in sorted(routes):
        for layer, start, end in routes[net]:
            (ax, ay), (bx, by) = px(*start), px(*end)
            colour = LAYER_COLOURS.get(layer, "black")
            shapes.append(f'<line x1="{ax:.1f}" y1="{ay:.1f}" x2="{bx:.1f}" y2="{by:.1f}" stroke="{colour}" stroke-width="2.5"/>')

    # KEY
    for index, (layer, colour) in enumerate(LAYER_COLOURS.items()):
        shapes.append(f'<rect x="10" y="{10 + 18 * index}" width="14" height="10" fill="{colour}"/>')
        shapes.append(f'<text x="30" y="{19 + 18 * index}" font-size="13" font-family="sans-serif">{layer}</text>')
    shapes.append(f'<rect x="10" y="{10 + 18 * 7}" width="14" height="10" fill="#ffd700" stroke="black"/>')
    shapes.append(f'<text x="30" y="{19 + 18 * 7}" font-size="13" font-family="sans-serif">used spare</text>')

    svg = args.image.rsplit(".", 1)[0] + ".svg"
    with open(svg, "w") as output:
        output.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="{args.width}" height="{height}">\n')
        output.write("\n".join(shapes))
        output.write("\n</svg>\n")
    subprocess.run(["convert", svg, "-colors", "64", args.image], check=True)
    print(f"change_picture: {len(routes)} nets and {len(used)} used spares drawn into {args.image}")


if __name__ == "__main__":
    main()
