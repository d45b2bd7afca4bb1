#!/usr/bin/env python3
"""Power breakdown of one level from its sign-off run folder.

    python3 scripts/power/breakdown.py RUN_DIR [--limits signoff/LEVEL.limits.toml] [--top N]

Reads RUN_DIR/report.json (the power item's figures) and
RUN_DIR/power/instances.tsv, and prints the sign-off breakdown, the units
(first level of the hierarchy) and the largest instances, and the
memories' share: each memory's own Liberty power and the figure that the
limits add to it. Fails when a file, a figure or a column is missing.
"""
import argparse
import collections
import json
import sys
import tomllib
from pathlib import Path

CATEGORIES = ["clock", "sequential", "combinational", "macro", "pad"]


def fail(message):
    print(f"breakdown: {message}", file=sys.stderr)
    sys.exit(1)


def unit_of(name, depth):
    # partitions and generate blocks keep their instance path; flat cells
    # of the tool's own making (clock buffers, repair buffers) go together
    head = name.split(".")[0]
    if head.startswith(("clkbuf", "clkload", "clknet")):
        return "clock tree"
    if head.startswith(("hold", "rebuffer", "split", "load_slew", "max_length", "wire", "input", "output")):
        return "repair and port buffers"
    if head.startswith(("TAP", "FILLER", "DECAP", "spare_")):
        return "taps, fill and spares"
    if "." not in name:
        return "loose cells"
    parts = name.split(".")
    return ".".join(parts[:min(depth, len(parts) - 1)])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run")
    parser.add_argument("--limits")
    parser.add_argument("--top", type=int, default=10)
    parser.add_argument("--depth", type=int, default=1, help="levels of the hierarchy that name a unit")
    args = parser.parse_args()
    run = Path(args.run)

    try:
        figures = json.loads((run / "report.json").read_text())["figures"]
    except (OSError, KeyError, ValueError) as error:
        fail(f"no figures in {run / 'report.json'}: {error}")
    missing = [c for c in ["power"] + CATEGORIES if (c + "_mw" if c == "power" else c + "_power_mw") not in figures]
    if missing:
        fail(f"report lacks {', '.join(missing)}")
    total = figures["power_mw"]

    print(f"total {total:.2f} mW")
    for category in CATEGORIES + ["leakage"]:
        value = figures[f"{category}_power_mw"]
        print(f"  {category:14s} {value:8.2f} mW {100 * value / total:5.1f}%")

    macro_mw = {}
    if args.limits:
        macro_mw = tomllib.loads(Path(args.limits).read_text()).get("power", {}).get("macro_mw", {})

    units = collections.Counter()
    instances = []
    memories = []
    path = run / "power" / "instances.tsv"
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{path} has an unexpected header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}:{number}: cannot parse {line!r}")
        name, cell = fields[0], fields[1]
        watts = float(fields[5])
        units[unit_of(name, args.depth)] += watts
        instances.append((watts, name, cell))
        if cell.startswith("fake"):
            memories.append((name, cell, float(fields[2]), watts))

    print("units (mW):")
    for unit, watts in units.most_common(args.top):
        print(f"  {unit:40s} {1e3 * watts:8.3f}")
    print("instances (mW):")
    for watts, name, cell in sorted(instances, reverse=True)[:args.top]:
        print(f"  {name:60s} {cell:24s} {1e3 * watts:8.3f}")
    if memories:
        print("memories (mW): Liberty internal, Liberty total, limits' figure")
        liberty = added = 0.0
        for name, cell, internal, watts in sorted(memories):
            extra = macro_mw.get(cell, 0.0)
            liberty += watts * 1e3
            added += extra
            print(f"  {name:60s} {cell:20s} {1e3 * internal:7.3f} {1e3 * watts:7.3f} {extra:5.2f}")
        print(f"  memories together {liberty:.2f} mW from Liberty and {added:.2f} mW from the limits")


if __name__ == "__main__":
    main()
