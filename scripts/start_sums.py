#!/usr/bin/env python3
"""SHA-256 of a release's final files, read from its run record, as sha256sum lines.

The record's table "Netlists and layouts" gives each level's final.v,
final.def and final.gds of both grades; the lines of one grade are printed
with their paths in the build folder. A table without every level and file
of the grade fails.
"""

import argparse
import re
import sys

LEVELS = ["saca_lane", "saca_recursion", "saca_tile"]
FILES = ["final.v", "final.def", "final.gds"]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--record", required=True)
    parser.add_argument("--grade", default="", help="empty for 900 MHz, 1ghz for the 1 GHz grade")
    args = parser.parse_args()

    text = open(args.record).read()
    start = text.find("\nNetlists and layouts\n")
    if start < 0:
        print("no table 'Netlists and layouts' in %s" % args.record, file=sys.stderr)
        return 1
    rows = re.findall(r"\* - ``([^`]+)``\n\s+- ``([^`]+)``\n\s+- ``([0-9a-f]{64})``", text[start:])
    suffix = " (1 GHz)" if args.grade == "1ghz" else ""
    folder = "build/" + (args.grade + "/" if args.grade else "")
    sums = {(level, name): digest for level, name, digest in rows}
    missing = [(l, f) for l in LEVELS for f in FILES if (l + suffix, f) not in sums]
    if missing:
        print("%s lacks %s" % (args.record, ", ".join("%s%s %s" % (l, suffix, f) for l, f in missing)), file=sys.stderr)
        return 1
    for level in LEVELS:
        for name in FILES:
            print("%s  %s%s/%s" % (sums[(level + suffix, name)], folder, level, name))
    return 0


if __name__ == "__main__":
    sys.exit(main())
