import argparse
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")

parser = argparse.ArgumentParser()
parser.add_argument("def_file", metavar="DEF")
parser.add_argument("--layer", default="M7")
# the chip's M8 straps cross the tile every 27 um, the first 13.5 um above its south edge
parser.add_argument("--pitch", type=float, default=27.0)
parser.add_argument("--offset", type=float, default=13.5)
arguments = parser.parse_args()

units = None
die = None
statements = []
inside = False

# supply nets as whole statements, from "-" to ";"
for line in open(arguments.def_file):
    words = line.split()
    if not words:
        continue
    if words[0] == "UNITS":
        units = int(words[3])
    elif words[0] == "DIEAREA":
        die = [int(value) for value in re.findall(r"-?\d+", line)]
    elif words[0] == "SPECIALNETS":
        inside = True
    elif words[0] == "END" and words[1:2] == ["SPECIALNETS"]:
        break
    elif inside:
        if words[0] == "-":
            statements.append([])
        if statements:
            statements[-1].extend(words)

# vertical straps on the layer, net by net
straps = {}
for words in statements:
    name = words[1]
    use = [words[index + 1] for index in range(len(words) - 1) if words[index] == "USE"]
    if not use or use[0] not in ("POWER", "GROUND"):
        continue
    straps[name] = []
    wires = " ".join(words)
    for wire in re.split(r"\b(?:ROUTED|FIXED|COVER|SHIELD|NEW)\b", wires)[1:]:
        tokens = wire.split()
        if not tokens or tokens[0] != arguments.layer:
            continue
        points = []
        for x, y in POINT.findall(wire):
            last = points[-1] if points else (None, None)
            points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            if x0 != x1:
                sys.exit(f"{arguments.def_file}: {name} has a {arguments.layer} wire that is not vertical at ({x0} {y0})")
            straps[name].append((x0, min(y0, y1), max(y0, y1)))

if units is None or die is None:
    sys.exit(f"{arguments.def_file}: no UNITS or DIEAREA")
if not straps:
    sys.exit(f"{arguments.def_file}: no power or ground net in SPECIALNETS")

# a feed point wherever an M8 strap of the chip crosses a strap of the tile
top = max(die[1::2])
crossings = []
while (arguments.offset + len(crossings) * arguments.pitch) * units <= top:
    crossings.append(round(arguments.offset + len(crossings) * arguments.pitch, 3))
for name, segments in straps.items():
    if not segments:
        sys.exit(f"{arguments.def_file}: {name} has no {arguments.layer} strap")
    points = []
    for x in sorted({segment[0] for segment in segments}):
        spans = [(low, high) for strap_x, low, high in segments if strap_x == x]
        for y in crossings:
            if any(low <= round(y * units) <= high for low, high in spans):
                points.append(f'["{arguments.layer}", {x / units:.3f}, {y!r}]')
    print(f"sources.{name} = [")
    for start in range(0, len(points), 5):
        print("  " + ", ".join(points[start:start + 5]) + ",")
    print("]")
