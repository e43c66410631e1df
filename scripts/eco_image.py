"""Draws the wires of revision B's touched nets over the die, its macros and the spares that the
ECO uses, as ImageMagick drawing commands (MVG) for the repository's picture.

usage: eco_image.py DEF ECO_REPORT LEF... -o MVG
"""
import argparse
import re
import sys

LAYER_COLOURS = {"M1": "#999999", "M2": "#1f77b4", "M3": "#2ca02c", "M4": "#ff7f0e",
                 "M5": "#d62728", "M6": "#9467bd", "M7": "#8c564b"}
SCALE = 4.0
MARGIN = 20


def macro_sizes(lefs):
    sizes = {}
    for path in lefs:
        name = None
        for line in open(path):
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                name = match.group(1)
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and name:
                sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def report_nets(path):
    text = open(path).read()
    touched = re.search(r"^touched nets \d+: (.*)$", text, re.M)
    if not touched:
        sys.exit(f"eco_image: no touched nets in {path}")
    # the spare groups' tie nets reach every free spare of a group, so they are left out
    nets = [name for name in touched.group(1).split() if not name.endswith("_tied")]
    spares = re.findall(r"^  (spare_\S+)\s+\S+\s+group", text, re.M)
    return nets, spares


def read_def(path, nets, spares, sizes):
    units, die, macros, cells, wires = 1000.0, None, [], {}, []
    wanted = {name.replace("[", "\\[").replace("]", "\\]"): name for name in nets}
    section, current, drawn = None, None, set()
    for line in open(path):
        stripped = line.strip()
        if stripped.startswith("UNITS DISTANCE MICRONS"):
            units = float(stripped.split()[3])
        elif stripped.startswith("DIEAREA"):
            numbers = [float(value) for value in re.findall(r"-?\d+", stripped)]
            die = (numbers[2] / units, numbers[3] / units)
        elif stripped.startswith("COMPONENTS"):
            section = "components"
        elif stripped.startswith("NETS"):
            section = "nets"
        elif stripped.startswith("END"):
            section = None
        elif section == "components":
            match = re.match(r"- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", stripped)
            if not match:
                continue
            name, master, x, y, orient = match.groups()
            x, y = float(x) / units, float(y) / units
            if master in sizes and master.startswith("fake"):
                width, height = sizes[master]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                macros.append((x, y, width, height))
            if name in spares:
                cells[name] = (x, y)
        elif section == "nets":
            if stripped.startswith("- "):
                current = wanted.get(stripped.split()[1])
                if current:
                    drawn.add(current)
            if not current:
                continue
            match = re.match(r"(?:\+ ROUTED|NEW) (M\d)\s+(.*)", stripped)
            if match:
                layer, rest = match.groups()
                points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", rest)
                previous = None
                for x, y in points:
                    x = previous[0] if x == "*" else float(x) / units
                    y = previous[1] if y == "*" else float(y) / units
                    if previous and previous != (x, y):
                        wires.append((layer, previous, (x, y)))
                    previous = (x, y)
            if stripped.endswith(";"):
                current = None
    missing = sorted(set(nets) - drawn)
    if die is None or missing:
        sys.exit(f"eco_image: DEF {path} lacks the die area or nets {missing[:5]}")
    return die, macros, cells, wires


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("report")
    parser.add_argument("lef", nargs="+")
    parser.add_argument("-o", dest="output", required=True)
    arguments = parser.parse_args()

    nets, spares = report_nets(arguments.report)
    die, macros, cells, wires = read_def(arguments.def_file, nets, spares, macro_sizes(arguments.lef))
    width, height = die[0] * SCALE + 2 * MARGIN, die[1] * SCALE + 2 * MARGIN + 40

    def point(x, y):
        return MARGIN + x * SCALE, MARGIN + (die[1] - y) * SCALE

    out = [f"viewbox 0 0 {width:.0f} {height:.0f}", "fill white", f"rectangle 0,0 {width:.0f},{height:.0f}"]
    x0, y0 = point(0, die[1])
    x1, y1 = point(die[0], 0)
    out += ["fill '#f4f4f4'", "stroke black", "stroke-width 2", f"rectangle {x0:.1f},{y0:.1f} {x1:.1f},{y1:.1f}"]
    out += ["fill '#d9d9d9'", "stroke '#808080'", "stroke-width 1"]
    for x, y, w, h in macros:
        (left, top), (right, bottom) = point(x, y + h), point(x + w, y)
        out.append(f"rectangle {left:.1f},{top:.1f} {right:.1f},{bottom:.1f}")
    out += ["fill none", "stroke-width 5", "stroke-linecap round"]
    for layer, start, end in wires:
        (xa, ya), (xb, yb) = point(*start), point(*end)
        out.append(f"stroke '{LAYER_COLOURS.get(layer, 'black')}'")
        out.append(f"line {xa:.1f},{ya:.1f} {xb:.1f},{yb:.1f}")
    out += ["stroke none", "fill black"]
    for name, (x, y) in sorted(cells.items()):
        cx, cy = point(x, y)
        out.append(f"circle {cx:.1f},{cy:.1f} {cx + 6:.1f},{cy:.1f}")
    out += ["font-size 18"]
    legend_x = MARGIN
    for layer, colour in LAYER_COLOURS.items():
        out.append(f"fill '{colour}'")
        out.append(f"rectangle {legend_x},{height - 30:.0f} {legend_x + 18},{height - 12:.0f}")
        out.append("fill black")
        out.append(f"text {legend_x + 24},{height - 15:.0f} '{layer}'")
        legend_x += 80
    out.append(f"circle {legend_x + 9},{height - 21:.0f} {legend_x + 15},{height - 21:.0f}")
    out.append(f"text {legend_x + 24},{height - 15:.0f} 'spare cells used ({len(cells)}), {len(nets)} nets, "
               f"{len(wires)} wire segments'")
    open(arguments.output, "w").write("\n".join(out) + "\n")
    print(f"eco_image: {len(nets)} nets, {len(wires)} segments, {len(cells)} spare cells, {len(macros)} macros")


if __name__ == "__main__":
    main()
