import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("base", metavar="BASE_DEF")
parser.add_argument("second", metavar="SECOND_DEF")
arguments = parser.parse_args()

SHAPE = re.compile(r"\+\s*LAYER\s+(\S+)(?:\s+MASK\s+\S+)?\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACE = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")


# a pin's rectangle in die coordinates, as DEF places it
def transform(box, origin, orient):
    x0, y0, x1, y1 = box
    turns = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
    }
    if orient not in turns:
        sys.exit(f"FAIL unknown pin orientation {orient}")
    corners = [turns[orient](x, y) for x, y in ((x0, y0), (x1, y1))]
    xs = [x + origin[0] for x, _ in corners]
    ys = [y + origin[1] for _, y in corners]
    return min(xs), min(ys), max(xs), max(ys)


def read_pins(path):
    units = None
    die = None
    statements = []
    inside = False
    try:
        lines = open(path).readlines()
    except OSError as error:
        sys.exit(f"FAIL {path}: {error.strerror}")
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = int(words[3])
        elif words[0] == "DIEAREA":
            values = [int(value) for value in re.findall(r"-?\d+", line)]
            die = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
        elif words[0] == "PINS":
            inside = True
        elif words[0] == "END" and words[1:2] == ["PINS"]:
            break
        elif inside:
            if words[0] == "-":
                statements.append("")
            if statements:
                statements[-1] += " " + line.strip()
    if units is None or die is None or not statements:
        sys.exit(f"FAIL {path}: no UNITS, DIEAREA or PINS")

    pins = {}
    for text in statements:
        name = text.split()[1]
        use = re.search(r"\+\s*USE\s+(\S+)", text)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        shapes = SHAPE.findall(text)
        places = PLACE.findall(text)
        if not shapes or len(shapes) != len(places):
            sys.exit(f"FAIL {path}: pin {name} has no placed shape")
        if len(shapes) > 1:
            sys.exit(f"FAIL {path}: pin {name} has {len(shapes)} shapes, one is expected")
        layer, *box = shapes[0]
        x, y, orient = places[0]
        pins[name] = (layer, transform([int(value) for value in box], (int(x), int(y)), orient))
    return units, die, pins


def edge_of(box, die):
    distances = {
        "west": box[0] - die[0], "east": die[2] - box[2],
        "south": box[1] - die[1], "north": die[3] - box[3],
    }
    return min(distances, key=lambda side: abs(distances[side]))


def centre(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


base_units, base_die, base_pins = read_pins(arguments.base)
second_units, second_die, second_pins = read_pins(arguments.second)
if base_units != second_units:
    sys.exit(f"FAIL the DEFs have {base_units} and {second_units} units a micron")
units = base_units


def microns(value):
    return f"{value / units:.3f}"


failures = []
for name in sorted(set(base_pins) ^ set(second_pins)):
    failures.append(f"pin {name} is in only one of the revisions")

# kept edges: the same rectangle on the same layer
rows = []
summary = {}
EDGES = ("west", "east", "south", "north")
for name in sorted(set(base_pins) & set(second_pins),
                   key=lambda pin: (EDGES.index(edge_of(base_pins[pin][1], base_die)), centre(base_pins[pin][1]), pin)):
    base_layer, base_box = base_pins[name]
    second_layer, second_box = second_pins[name]
    edge = edge_of(base_box, base_die)
    second_edge = edge_of(second_box, second_die)
    summary.setdefault(edge, {"pins": 0, "layers": set(), "failed": 0})
    summary[edge]["pins"] += 1
    summary[edge]["layers"].add(base_layer)
    if second_edge != edge:
        result = f"moved to the {second_edge} edge"
    elif second_layer != base_layer:
        result = f"layer {base_layer} became {second_layer}"
    elif edge == "north":
        result = "on the new edge" if second_box[3] == second_die[3] else "off the new edge"
    elif second_box != base_box:
        result = "moved"
    else:
        result = "same place and layer"
    if result not in ("same place and layer", "on the new edge"):
        failures.append(f"pin {name} on the {edge} edge: {result}")
        summary[edge]["failed"] += 1
    base_x, base_y = centre(base_box)
    second_x, second_y = centre(second_box)
    rows.append((name, edge, base_layer, f"{microns(base_x)}, {microns(base_y)}",
                 f"{microns(second_x)}, {microns(second_y)}", result))

# north edge: the same order and the same pitches
north = [name for name in base_pins if edge_of(base_pins[name][1], base_die) == "north" and name in second_pins]
base_order = sorted(north, key=lambda pin: (centre(base_pins[pin][1])[0], pin))
second_order = sorted(north, key=lambda pin: (centre(second_pins[pin][1])[0], pin))
if base_order != second_order:
    first = next(index for index, (a, b) in enumerate(zip(base_order, second_order)) if a != b)
    failures.append(f"north pins out of order from position {first + 1}: {base_order[first]} in the base, "
                    f"{second_order[first]} in the second revision")
base_pitches = [centre(base_pins[b][1])[0] - centre(base_pins[a][1])[0] for a, b in zip(base_order, base_order[1:])]
second_pitches = [centre(second_pins[b][1])[0] - centre(second_pins[a][1])[0] for a, b in zip(second_order, second_order[1:])]
for index, (before, after) in enumerate(zip(base_pitches, second_pitches)):
    if before != after:
        failures.append(f"north pins {second_order[index]} and {second_order[index + 1]}: pitch "
                        f"{microns(before)} um became {microns(after)} um")

print(f"base: {arguments.base}, die {microns(base_die[2] - base_die[0])} x {microns(base_die[3] - base_die[1])} um")
print(f"second revision: {arguments.second}, die {microns(second_die[2] - second_die[0])} x "
      f"{microns(second_die[3] - second_die[1])} um")
print()
widths = [max(len(row[column]) for row in rows + [("pin", "edge", "layer", "base x, y (um)", "second x, y (um)", "")])
          for column in range(5)]
print("  ".join(title.ljust(width) for title, width in
                zip(("pin", "edge", "layer", "base x, y (um)", "second x, y (um)"), widths)) + "  result")
for row in rows:
    print("  ".join(value.ljust(width) for value, width in zip(row, widths)) + "  " + row[5])
print()
print("edge   pins  layers  result")
for edge in EDGES:
    if edge not in summary:
        print(f"{edge:<6} {0:>4}  -       no pins")
        continue
    entry = summary[edge]
    layers = " ".join(sorted(entry["layers"]))
    if edge == "north":
        kept = base_order == second_order and base_pitches == second_pitches
        result = (f"{entry['pins'] - entry['failed']} on the new edge at {microns(second_die[3])} um, "
                  f"{'same order and pitches' if kept else 'order or pitch changed'}")
    else:
        result = f"{entry['pins'] - entry['failed']} at the same place and layer"
    print(f"{edge:<6} {entry['pins']:>4}  {layers:<7} {result}")
print()
for failure in failures:
    print(f"FAIL {failure}")
print("PINS FAIL" if failures else "PINS PASS")
sys.exit(1 if failures else 0)
