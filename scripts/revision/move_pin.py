#!/usr/bin/env python3
"""Moves one instance pin to another net in a DEF's net list, leaving every wire as it is."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path")
    parser.add_argument("--instance", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--net", required=True, help="net that the pin joins")
    arguments = parser.parse_args()

    text = open(arguments.def_path).read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    nets = text[start:end]
    instance = re.escape(arguments.instance.replace("[", "\\[").replace("]", "\\]"))
    connection = re.compile(rf"\s*\(\s*{instance}\s+{re.escape(arguments.pin)}\s*\)")
    found = list(connection.finditer(nets))
    if len(found) != 1:
        print(f"FAIL: {len(found)} connections of {arguments.instance}/{arguments.pin} in {arguments.def_path}")
        return 1
    nets = nets[:found[0].start()] + nets[found[0].end():]
    header = re.search(rf"^\s*-\s+{re.escape(arguments.net)}\s", nets, re.M)
    if header is None:
        print(f"FAIL: no net {arguments.net} in {arguments.def_path}")
        return 1
    nets = nets[:header.end()] + f"( {arguments.instance} {arguments.pin} ) " + nets[header.end():]
    open(arguments.def_path, "w").write(text[:start] + nets + text[end:])
    print(f"{arguments.instance}/{arguments.pin} moved to {arguments.net}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
