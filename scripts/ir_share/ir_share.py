import argparse
import csv
import json
import math
import pathlib
import re
import sys

RAILS = ("VDD", "VSS")
TOP_LIMIT_PCT = 1.0
PARTITION_LIMIT_PCT = 1.5
TOTAL_LIMIT_PCT = 2.5
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
SUPPLY_LINE = re.compile(r"^Supply voltage\s*:\s*(\S+)\s+V\s*$")


class Unreadable(Exception):
    pass


def read_supply(run, rail):
    path = run / "ir" / f"{rail}.log"
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    values = []
    for line in path.read_text().splitlines():
        match = SUPPLY_LINE.match(line.strip())
        if match:
            values.append(match.group(1))
    if len(values) != 1:
        raise Unreadable(f"{path} has {len(values)} supply lines, not one")
    try:
        volts = float(values[0])
    except ValueError:
        volts = math.nan
    if not math.isfinite(volts):
        raise Unreadable(f"{path}: supply {values[0]!r} is not a number")
    return volts


def read_voltages(run, rail):
    path = run / "ir" / f"{rail}.voltage.csv"
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    nodes = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != VOLTAGE_HEADER:
            raise Unreadable(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(VOLTAGE_HEADER) or row[1] != rail or not row[0]:
                raise Unreadable(f"{path} line {number} not read: {','.join(row)!r}")
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                raise Unreadable(f"{path} line {number} not read: {','.join(row)!r}")
            if not all(math.isfinite(value) for value in (x, y, volts)):
                raise Unreadable(f"{path} line {number} not read: {','.join(row)!r}")
            nodes.append((row[0], x, y, volts))
    if not nodes:
        raise Unreadable(f"{path} holds no node")
    return nodes


def read_cells(run):
    path = run / "power" / "instances.tsv"
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    cells = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if not header or header[:2] != ["instance", "cell"]:
            raise Unreadable(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(header) or not row[0] or not row[1]:
                raise Unreadable(f"{path} line {number} not read: {chr(9).join(row)!r}")
            cells[row[0]] = row[1]
    return cells


def check_top_name(run, name):
    path = run / "report.json"
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    try:
        top = json.loads(path.read_text())["top"]
    except (ValueError, KeyError):
        raise Unreadable(f"{path} names no top")
    if top != name:
        raise Unreadable(f"{run} is a run of {top}, not of {name}")


def worst(nodes, reference):
    return max(nodes, key=lambda node: abs(node[3] - reference))


def describe(node, reference, supply):
    drop = abs(node[3] - reference)
    return drop, f"{drop * 1e3:.2f} mV, {100 * drop / supply:.2f}% at {node[0]} ({node[1]:.3f}, {node[2]:.3f})"


parser = argparse.ArgumentParser()
parser.add_argument("--tile", required=True, type=pathlib.Path)
parser.add_argument("--partition", action="append", default=[], metavar="NAME=RUN")
arguments = parser.parse_args()

failures = []
try:
    partitions = {}
    for entry in arguments.partition:
        name, _, run = entry.partition("=")
        if not name or not run:
            raise Unreadable(f"--partition {entry!r} is not NAME=RUN")
        partitions[name] = pathlib.Path(run)
    if not partitions:
        raise Unreadable("no partition run given")

    # supply of the analysis, the base of every percentage
    check_top_name(arguments.tile, "saca_tile")
    references = {rail: read_supply(arguments.tile, rail) for rail in RAILS}
    supply = references["VDD"]
    if supply <= 0:
        raise Unreadable(f"the tile's VDD supply is {supply} V")
    for name, run in partitions.items():
        check_top_name(run, name)
        for rail in RAILS:
            if read_supply(run, rail) != references[rail]:
                raise Unreadable(f"{run} analysed {rail} at {read_supply(run, rail)} V, the tile at {references[rail]} V")
    print(f"supply {supply:.3f} V in every run, ground {references['VSS']:.3f} V, drops in % of the supply")

    # partition instances of the tile
    cells = read_cells(arguments.tile)
    instances = {name: sorted(i for i, cell in cells.items() if cell == name) for name in partitions}
    for name, found in instances.items():
        if not found:
            raise Unreadable(f"the tile's run has no instance of {name}")

    for rail in RAILS:
        reference = references[rail]
        tile_nodes = read_voltages(arguments.tile, rail)
        partition_nodes = {i for found in instances.values() for i in found}
        top_nodes = [node for node in tile_nodes if node[0] not in partition_nodes]
        if not top_nodes:
            raise Unreadable(f"the tile's {rail} voltage file holds no cell of the top")

        drop, text = describe(worst(top_nodes, reference), reference, supply)
        top_pct = 100 * drop / supply
        verdict = "pass" if top_pct <= TOP_LIMIT_PCT else "FAIL"
        print(f"top {rail}: {text} over {len(top_nodes)} nodes, at most {TOP_LIMIT_PCT}%: {verdict}")
        if verdict == "FAIL":
            failures.append(f"top {rail} {top_pct:.2f}%")

        worst_partition = None
        for name, run in partitions.items():
            drop, text = describe(worst(read_voltages(run, rail), reference), reference, supply)
            pct = 100 * drop / supply
            verdict = "pass" if pct <= PARTITION_LIMIT_PCT else "FAIL"
            print(f"{name} {rail}: {text} in its own run, at most {PARTITION_LIMIT_PCT}%: {verdict}")
            if verdict == "FAIL":
                failures.append(f"{name} {rail} {pct:.2f}%")
            if worst_partition is None or pct > worst_partition[1]:
                worst_partition = (name, pct)

        total = top_pct + worst_partition[1]
        verdict = "pass" if total <= TOTAL_LIMIT_PCT else "FAIL"
        print(f"top and {worst_partition[0]} {rail}: {top_pct:.3f}% + {worst_partition[1]:.3f}% = {total:.3f}%, "
              f"at most {TOTAL_LIMIT_PCT}%: {verdict}")
        if verdict == "FAIL":
            failures.append(f"top and {worst_partition[0]} {rail} {total:.2f}%")

        # a partition's node carries its whole current in the tile's analysis, so it is shown and not judged
        for name, found in instances.items():
            nodes = [node for node in tile_nodes if node[0] in found]
            missing = sorted(set(found) - {node[0] for node in nodes})
            if missing:
                raise Unreadable(f"the tile's {rail} voltage file has no node for {', '.join(missing)}")
            drop, text = describe(worst(nodes, reference), reference, supply)
            print(f"not judged: {name} {rail} node in the tile's run, {text}")
except Unreadable as error:
    print(f"IR SHARE FAIL: {error}")
    sys.exit(1)

if failures:
    print(f"IR SHARE FAIL: {'; '.join(failures)}")
    sys.exit(1)
print("IR SHARE PASS")
