#!/usr/bin/env python3
"""Sign-off figures of two recorded runs side by side, as a reStructuredText table.

Reads two copies of runs/signoff.csv (name,figure,value), the earlier one
first, and prints one row a level and figure with both values and the
difference. A row is marked 'moved' when a slack differs by more than
2 ps, or another figure by more than 1% of the earlier value; a figure that
only one run has is marked as such. Exits 1 when a file cannot be read.
"""

import argparse
import csv
import sys


def read(path):
    figures = {}
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows or rows[0] != ["name", "figure", "value"]:
        sys.exit("%s: not a figures file (name,figure,value)" % path)
    for row in rows[1:]:
        if len(row) != 3:
            sys.exit("%s: unread line %s" % (path, row))
        figures[(row[0], row[1])] = row[2]
    return figures


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--before-name", default="before")
    parser.add_argument("--after-name", default="after")
    args = parser.parse_args()
    before, after = read(args.before), read(args.after)
    keys = sorted(set(before) | set(after))
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - level\n     - figure\n     - %s\n     - %s\n     - difference\n     - moved" % (args.before_name, args.after_name))
    moved = 0
    for name, figure in keys:
        old, new = before.get((name, figure)), after.get((name, figure))
        mark = ""
        difference = ""
        if old is None or new is None:
            mark = "only in %s" % (args.after_name if old is None else args.before_name)
        else:
            a, b = number(old), number(new)
            if a is None or b is None:
                mark = "" if old == new else "changed"
            else:
                delta = b - a
                if figure.endswith("slack_ns"):
                    difference = "%+.1f ps" % (delta * 1000)
                    mark = "moved" if abs(delta) > 0.002 else ""
                else:
                    difference = "%+g" % round(delta, 6)
                    limit = 0.01 * abs(a) if a else 0.0
                    mark = "moved" if abs(delta) > limit else ""
        if mark:
            moved += 1
        print("   * - %s\n     - %s\n     - %s\n     - %s\n     - %s\n     - %s"
              % (name, figure, old if old is not None else "-", new if new is not None else "-", difference, mark))
    print()
    print("%d figures, %d moved or in one run only" % (len(keys), moved))
    return 0


if __name__ == "__main__":
    sys.exit(main())
