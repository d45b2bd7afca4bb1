import re
import sys

SLVT_LIMIT = 0.35

# a synthesis cell report (count, area, cell a line) or a placed DEF
source, report = sys.argv[1], sys.argv[2]
cells = []
if source.endswith(".def"):
    inside = False
    for line in open(source):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
            if match and not match.group(1).startswith("TAPCELL"):
                cells.append((1, match.group(1)))
else:
    for line in open(source):
        match = re.match(r"\s*(\d+)\s+[\d.]+\s+(\S+)$", line)
        if match and match.group(2) != "cells":
            cells.append((int(match.group(1)), match.group(2)))
if not cells:
    sys.exit(f"{source}: no cells read")

flavours = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
counts = {name: 0 for name in flavours.values()}
macros = 0
for number, cell in cells:
    flavour = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
    if flavour:
        counts[flavours[flavour.group(1)]] += number
    else:
        macros += number

total = sum(counts.values())
lines = [f"cells {total}", f"macros {macros}"]
lines += [f"{name} {number} {100.0 * number / total:.1f}%" for name, number in counts.items()]
open(report, "w").write("\n".join(lines) + "\n")
print("\n".join(lines))
if counts["SLVT"] > SLVT_LIMIT * total:
    sys.exit(f"SLVT share {100.0 * counts['SLVT'] / total:.1f}% is over {100 * SLVT_LIMIT:.0f}%")
