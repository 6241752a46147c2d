#!/usr/bin/env python3
"""Adds one via to a net's routing in a DEF, in place, for a fault that leaves a via where a metal change removed it."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--net", required=True)
    parser.add_argument("--via", required=True)
    parser.add_argument("--layer", default="M1", help="the via's bottom layer")
    parser.add_argument("--at", nargs=2, type=int, required=True, metavar=("X", "Y"), help="in database units")
    arguments = parser.parse_args()

    text = open(arguments.def_file).read()
    start = re.search(rf"^    - {re.escape(arguments.net)} ", text, re.MULTILINE)
    if start is None:
        print(f"FAIL: no net {arguments.net} in {arguments.def_file}")
        return 1
    end = text.index(";", start.end())
    x, y = arguments.at
    added = f"\n      NEW {arguments.layer} ( {x} {y} ) {arguments.via} "
    if added.strip() in text[start.start():end]:
        print(f"FAIL: net {arguments.net} already has {arguments.via} at ({x}, {y})")
        return 1
    open(arguments.def_file, "w").write(text[:end] + added + text[end:])
    print(f"added {arguments.via} at ({x}, {y}) to net {arguments.net}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
