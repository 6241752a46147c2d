#!/usr/bin/env python3
"""Compares the port path figures of a revision with those of its base, row by row."""
import argparse
import csv
import sys


def rows(path):
    table = {}
    for row in csv.DictReader(open(path)):
        table[(row["mode"], row["corner"], row["item"], row["figure"])] = row
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("revision")
    parser.add_argument("--within", type=float, default=1.0, help="largest difference in ps")
    arguments = parser.parse_args()

    base = rows(arguments.base)
    revision = rows(arguments.revision)
    if not base or set(base) != set(revision):
        print(f"FAIL: the two files hold different rows ({len(base)} and {len(revision)})")
        return 1
    misses = 0
    for key in sorted(base):
        before = float(base[key]["value"])
        after = float(revision[key]["value"])
        difference = after - before
        status = "ok" if abs(difference) <= arguments.within else "MISS"
        misses += status == "MISS"
        print(f"{status:4s} {' '.join(key):52s} {before:9.1f} {after:9.1f} {difference:+7.1f}")
    print(f"{len(base) - misses} of {len(base)} rows within {arguments.within} ps of the base")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
