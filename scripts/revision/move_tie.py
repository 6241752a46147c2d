#!/usr/bin/env python3
"""Moves one revision bit's net to the other tie cell of its pair in a flat netlist, as a metal change does."""
import argparse
import re
import sys

PINS = {"u_tie_high": "H", "u_tie_low": "L"}


def find_instance(text, prefix, bit, cell):
    name = re.escape(f"\\{prefix}u_revision.g_bit[{bit}].{cell}")
    return list(re.finditer(rf"\b(\w+)\s+{name}\s*\((.*?)\);", text, re.DOTALL))


def output_net(connections, pin):
    match = re.search(rf"\.{pin}\s*\(([^)]*)\)", connections)
    return match.group(1).strip() if match else ""


def load_count(text, net):
    if not net:
        return 0
    return len(re.findall(rf"\(\s*{re.escape(net)}\s*\)", text)) - 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--bit", type=int, action="append", required=True)
    parser.add_argument("--prefix", default="", help="instance path above u_revision, such as u_core.")
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    for bit in arguments.bit:
        found = {}
        for cell in PINS:
            matches = find_instance(text, arguments.prefix, bit, cell)
            if len(matches) != 1:
                print(f"FAIL: {len(matches)} instances of {arguments.prefix}u_revision.g_bit[{bit}].{cell} in {arguments.netlist}")
                return 1
            found[cell] = matches[0]
        nets = {cell: output_net(found[cell].group(2), PINS[cell]) for cell in PINS}
        loaded = [cell for cell in PINS if load_count(text, nets[cell]) > 0]
        if len(loaded) != 1:
            print(f"FAIL: bit {bit} has {len(loaded)} loaded tie outputs, expected one")
            return 1

        # Each cell takes the other's output net; a cell whose net is empty is written with no connection.
        edits = []
        for cell, other in (("u_tie_high", "u_tie_low"), ("u_tie_low", "u_tie_high")):
            match = found[cell]
            connection = f".{PINS[cell]}({nets[other]})" if nets[other] else ""
            edits.append((match.start(2), match.end(2), connection))
        for start, end, connection in sorted(edits, reverse=True):
            text = text[:start] + connection + text[end:]
        moved_to = "tie-low" if loaded[0] == "u_tie_high" else "tie-high"
        print(f"bit {bit}: net {nets[loaded[0]]} moved to the {moved_to} cell")

    open(arguments.output, "w").write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
