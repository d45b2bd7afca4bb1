#!/usr/bin/env python3
"""Write the tile's pin tables, by edge and layer, from a routed DEF as reStructuredText."""
import argparse
import re
import sys
from collections import defaultdict

TRANSFORMS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}
EDGES = ["west", "north", "east", "south"]


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    start = text.index("\nPINS ")
    end = text.index("\nEND PINS", start)
    pins = []
    for entry in text[start:end].split("\n    - ")[1:]:
        name = entry.split()[0].replace("\\", "")
        use = re.search(r"\+ USE (\S+)", entry)
        shapes = []
        for port in entry.split("+ PORT")[1:] or [entry]:
            placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if placed is None:
                sys.exit(f"pin {name}: a port without a placement")
            x, y, orient = int(placed.group(1)), int(placed.group(2)), placed.group(3)
            for layer, *rect in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                corners = [TRANSFORMS[orient](int(rect[0]), int(rect[1])), TRANSFORMS[orient](int(rect[2]), int(rect[3]))]
                box = (x + min(c[0] for c in corners), y + min(c[1] for c in corners),
                       x + max(c[0] for c in corners), y + max(c[1] for c in corners))
                shapes.append((layer, *[v / units for v in box]))
        if not shapes:
            sys.exit(f"pin {name}: no shape")
        pins.append((name, use.group(1) if use else "SIGNAL", shapes))
    return die, pins


def edge_of(die, box):
    x0, y0, x1, y1 = box
    touching = [edge for edge, hit in zip(EDGES, [x0 <= die[0], y1 >= die[3], x1 >= die[2], y0 <= die[1]]) if hit]
    if len(touching) != 1:
        sys.exit(f"a pin shape {box} touches {len(touching)} edges of the die")
    return touching[0]


def bus_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def span(values):
    return f"{min(values):.3f} to {max(values):.3f}" if len(values) > 1 else f"{values[0]:.3f}"


def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--source", required=True, help="the run that made the DEF")
    arguments = parser.parse_args()
    die, pins = read_def(arguments.def_file)

    # signal pins by edge and layer, each bus with its bit count
    signals = defaultdict(lambda: defaultdict(list))
    for name, use, shapes in pins:
        if use in ("POWER", "GROUND"):
            continue
        if len(shapes) != 1:
            sys.exit(f"pin {name}: {len(shapes)} shapes, one expected")
        layer, *box = shapes[0]
        edge = edge_of(die, box)
        along = (box[1] + box[3]) / 2 if edge in ("west", "east") else (box[0] + box[2]) / 2
        signals[(EDGES.index(edge), layer)][bus_name(name)].append(along)
    rows = []
    for (edge, layer), buses in sorted(signals.items()):
        names = sorted(buses, key=lambda bus: (min(buses[bus]), bus))
        ports = ", ".join(f"``{bus}`` ({len(buses[bus])})" if len(buses[bus]) > 1 else f"``{bus}``" for bus in names)
        positions = [value for bus in names for value in buses[bus]]
        axis = "y" if EDGES[edge] in ("west", "east") else "x"
        rows.append([EDGES[edge], layer, ports, str(len(positions)), f"{axis} {span(positions)}"])

    # supply pins: straps reaching the north and south edges, and the ends
    # of horizontal rails and straps on the west or east edge
    supplies = []
    for name, use, shapes in pins:
        if use not in ("POWER", "GROUND"):
            continue
        for layer in sorted({shape[0] for shape in shapes}, key=lambda layer: (len(layer), layer)):
            boxes = sorted(shape[1:] for shape in shapes if shape[0] == layer)
            sides = sorted({edge for box in boxes for edge, hit in
                            zip(EDGES, [box[0] <= die[0], box[3] >= die[3], box[2] >= die[2], box[1] <= die[1]]) if hit},
                           key=EDGES.index)
            across = 1 if "west" in sides or "east" in sides else 0
            widths = sorted({round(box[across + 2] - box[across], 3) for box in boxes})
            centres = sorted((box[across] + box[across + 2]) / 2 for box in boxes)
            steps = [round(b - a, 3) for a, b in zip(centres, centres[1:])]
            pitch = max(set(steps), key=steps.count) if steps else 0.0
            supplies.append([f"``{name}``", layer, str(len(boxes)), ", ".join(sides),
                             ", ".join(f"{w:.3f}" for w in widths), f"{pitch:.3f}",
                             f"{'xy'[across]} {span(centres)}"])

    print(f".. generated by scripts/pin_report.py from the routed DEF of {arguments.source}")
    print()
    print(table(f"Signal pins ({sum(int(row[3]) for row in rows)}), die {die[2]:.3f} x {die[3]:.3f} um",
                ["edge", "layer", "ports (bits)", "pins", "centres along the edge (um)"], rows))
    print(table("Supply pins", ["net", "layer", "shapes", "edges reached", "width (um)", "usual pitch (um)",
                                "centres (um)"], supplies))


if __name__ == "__main__":
    main()
