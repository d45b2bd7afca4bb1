#!/usr/bin/env python3
"""Tables of a release run's record, read from its build folder.

Prints, as reStructuredText list tables, the sign-off verdict and headline
figures of every level of both grades (from each level's report.json), the
frozen check of each tile revision (items and counts), and the SHA-256 of every level's
final netlist, DEF and GDS. A level, report or file that is missing fails the
script, so a table never silently leaves a row out.

    python3 scripts/run_tables.py --build build > tables.rst
"""

import argparse
import hashlib
import json
import os
import sys

LEVELS = ["saca_lane", "saca_recursion", "saca_tile", "saca_tile_ceded"]
GRADES = [("", ""), ("1ghz", "_1ghz")]
FILES = ["final.v", "final.def", "final.gds"]


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - " + row[0])
        lines.extend("     - " + cell for cell in row[1:])
    return "\n".join(lines) + "\n"


def report(build, grade, level):
    path = os.path.join(build, grade, "signoff-runs", level, "report.json")
    with open(path) as handle:
        return json.load(handle)


def verdict(data):
    failed = [name for name, check in data["checks"].items() if check["status"] not in ("pass", "n/a")]
    if data["verdict"] == "OPEN":
        return "OPEN (%s; listed)" % ", ".join(failed)
    if failed:
        return "%s (%s)" % (data["verdict"], ", ".join(failed))
    return data["verdict"]


def verdicts(build):
    rows = []
    for grade, suffix in GRADES:
        for level in LEVELS:
            data = report(build, grade, level)
            figures = data["figures"]
            area = figures["cell_area_um2"] + figures.get("macro_area_um2", 0.0)
            rows.append([
                "``%s%s``" % (level, suffix),
                verdict(data),
                "%+.1f" % (figures["setup_slack_ns"] * 1000),
                "%+.1f" % (figures["hold_slack_ns"] * 1000),
                "%.1f mW" % figures["power_mw"],
                "{:,.0f}".format(area),
                "{:,}".format(int(figures["placed_cells"])),
            ])
    return table(["level", "verdict", "setup", "hold", "power", "area (um2)", "cells"], rows)


def frozen(build):
    rows = []
    for grade, suffix in GRADES:
        for level in ("saca_tile", "saca_tile_ceded"):
            check = report(build, grade, level)["checks"]["frozen"]
            # a new base (release 1.5 on) freezes nothing; a metal-only base and
            # every second revision must pass with their items
            if level == "saca_tile" and check["status"] == "n/a" and not check["items"]:
                rows.append(["``%s%s``" % (level, suffix), "none: a new base, whose configuration freezes nothing",
                             "-", "-"])
                continue
            if check["status"] != "pass" or not check["items"]:
                raise SystemExit("frozen check of %s%s: %s with %d items"
                                 % (level, suffix, check["status"], len(check["items"])))
            counts = [check["figures"][name]["value"] for name in
                      ("cells_added", "cells_removed", "cells_resized", "cells_moved")]
            rows.append([
                "``%s%s``" % (level, suffix),
                ", ".join("%s (%s)" % (item["name"], item["text"]) for item in check["items"]),
                ", ".join(str(count) for count in counts),
                str(check["figures"]["nets_rerouted"]["value"]),
            ])
    return table(["revision", "kept (items)", "cells added, removed, resized, moved", "nets routed again"], rows)


def checksums(build):
    rows = []
    for grade, suffix in GRADES:
        for level in LEVELS:
            for name in FILES:
                path = os.path.join(build, grade, level, name)
                digest = hashlib.sha256()
                with open(path, "rb") as handle:
                    for block in iter(lambda: handle.read(1 << 20), b""):
                        digest.update(block)
                label = level + (" (1 GHz)" if grade else "")
                rows.append(["``%s``" % label, "``%s``" % name, "``%s``" % digest.hexdigest()])
    return table(["level", "file", "SHA-256"], rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", default="build")
    args = parser.parse_args()
    try:
        print("Sign-off verdicts and figures\n")
        print(verdicts(args.build))
        print("Frozen check of each tile revision\n")
        print(frozen(args.build))
        print("Netlists and layouts\n")
        print(checksums(args.build))
    except (OSError, KeyError) as error:
        print("run_tables: %s" % error, file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
