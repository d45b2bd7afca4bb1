import re
import sys

SLVT_LIMIT = 0.35

usage, report = sys.argv[1], sys.argv[2]
flavours = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
counts = {name: 0 for name in flavours.values()}
macros = 0
total = 0
for line in open(usage):
    match = re.match(r"\s*(\d+)\s+[\d.]+\s+(\S+)$", line)
    if not match:
        continue
    number, cell = int(match.group(1)), match.group(2)
    if cell == "cells":
        continue
    total += number
    flavour = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
    if flavour:
        counts[flavours[flavour.group(1)]] += number
    else:
        macros += number
if total == 0:
    sys.exit(f"{usage}: no cells read")

cells = sum(counts.values())
lines = [f"cells {cells}", f"macros {macros}"]
lines += [f"{name} {number} {100.0 * number / cells:.1f}%" for name, number in counts.items()]
open(report, "w").write("\n".join(lines) + "\n")
print("\n".join(lines))
if counts["SLVT"] > SLVT_LIMIT * cells:
    sys.exit(f"SLVT share {100.0 * counts['SLVT'] / cells:.1f}% is over {100 * SLVT_LIMIT:.0f}%")
