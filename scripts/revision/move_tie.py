#!/usr/bin/env python3
"""Moves one revision bit's net to the other tie cell of its pair in a flat netlist, as a metal change does."""
import argparse
import re
import sys

PINS = {"u_tie_high": "H", "u_tie_low": "L"}


def instance_pattern(bit, cell):
    name = re.escape(f"\\u_revision.g_bit[{bit}].{cell}")
    return re.compile(rf"(\b\w+\s+{name}\s*\(\s*\.{PINS[cell]}\()([^)]*)(\))")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--bit", type=int, required=True)
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    found = {}
    for cell in PINS:
        matches = list(instance_pattern(arguments.bit, cell).finditer(text))
        if len(matches) != 1:
            print(f"FAIL: {len(matches)} instances of u_revision.g_bit[{arguments.bit}].{cell} in {arguments.netlist}")
            return 1
        found[cell] = matches[0]

    high = found["u_tie_high"].group(2).strip()
    low = found["u_tie_low"].group(2).strip()
    loaded = [net for net in (high, low) if net and len(re.findall(rf"\({re.escape(net)}\)", text)) > 1]
    if len(loaded) != 1:
        print(f"FAIL: bit {arguments.bit} has {len(loaded)} loaded tie outputs, expected one")
        return 1

    # Swap the two output connections, the later one in the text first so that the earlier offsets hold.
    edits = sorted([(found["u_tie_high"], low), (found["u_tie_low"], high)], key=lambda edit: -edit[0].start(2))
    for match, net in edits:
        text = text[:match.start(2)] + net + text[match.end(2):]
    open(arguments.output, "w").write(text)
    moved_to = "tie-high" if loaded[0] == low else "tie-low"
    print(f"bit {arguments.bit}: net {loaded[0]} moved to the {moved_to} cell")
    return 0


if __name__ == "__main__":
    sys.exit(main())
