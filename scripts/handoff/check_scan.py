#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "signoff"))
import netlist  # noqa: E402
import scan_chains  # noqa: E402
from common import CheckError  # noqa: E402

ELEMENT = re.compile(r"^(\S+)\s+\(\s*IN\s+(\S+)\s*\)\s+\(\s*OUT\s+(\S+)\s*\)(?:\s+\(\s*BITS\s+(\d+)\s*\))?$")


def verdict(passed, text):
    print(f"HANDOFF scan {'PASS' if passed else 'FAIL'} {text}", flush=True)
    return 0 if passed else 1


# SCANCHAINS SECTION
def read_scan_def(path):
    chains = []
    chain = None
    inside = False
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        if line.startswith("SCANCHAINS"):
            inside = True
        elif line.startswith("END SCANCHAINS"):
            inside = False
        elif not inside:
            continue
        elif line.startswith("- "):
            chain = {"name": line[2:].strip(), "scan_in": None, "scan_out": None, "cells": [], "flops": 0}
            chains.append(chain)
        elif chain is None:
            raise CheckError(f"{path} line {number}: {line!r} outside a chain")
        elif line.startswith("+ START PIN"):
            chain["scan_in"] = line.split()[3]
        elif line.startswith("+ STOP PIN"):
            chain["scan_out"] = line.split()[3]
        elif line == "+ ORDERED":
            continue
        else:
            match = ELEMENT.match(line)
            if not match:
                raise CheckError(f"{path} line {number}: unread element {line!r}")
            name, _, _, bits = match.groups()
            chain["cells"].append(scan_chains.plain_name(name))
            chain["flops"] += 1 if bits is None else int(bits)
    if inside:
        raise CheckError(f"{path} has no END SCANCHAINS")
    return chains


def first_difference(left, right):
    for index, (a, b) in enumerate(zip(left, right)):
        if a != b:
            return index
    return min(len(left), len(right))


def check(arguments):
    described = read_scan_def(arguments.scan_def)
    misses = []
    if len(described) != arguments.chains:
        misses.append(f"{len(described)} chains described, not {arguments.chains}")

    # AGAINST THE NETLIST
    module = netlist.read(arguments.netlist, arguments.top)
    for chain in described:
        if not chain["scan_in"] or not chain["scan_out"]:
            misses.append(f"{chain['name']} lacks a START or STOP pin")
            continue
        cells, problem = scan_chains.trace(module, chain["scan_in"], chain["scan_out"])
        traced = [name for name, _ in cells]
        if problem is not None:
            misses.append(f"{chain['name']} in the netlist {problem}")
        elif traced != chain["cells"]:
            misses.append(f"{chain['name']} differs from the netlist at cell {first_difference(traced, chain['cells'])}")

    # AGAINST THE SHIFT CHECK'S DESCRIPTION
    if arguments.layout_chains:
        layout = scan_chains.read_description(arguments.layout_chains, arguments.chains)
        for chain, other in zip(described, layout):
            if (chain["scan_in"], chain["scan_out"]) != (other["scan_in"], other["scan_out"]):
                misses.append(f"{chain['name']} runs from other ports than {other['name']}")
            elif chain["cells"] != other["cells"]:
                misses.append(f"{chain['name']} differs from the layout's description at cell "
                              f"{first_difference(chain['cells'], other['cells'])}")
            elif chain["flops"] != other["length"]:
                misses.append(f"{chain['name']} has {chain['flops']} bits against {other['length']}")

    # CLOCK EDGES AGAINST THE SHIFT CHECK'S DESCRIPTION
    if arguments.layout_chains and arguments.cells_csv:
        import csv
        import json
        expected = {}
        for chain in json.loads(Path(arguments.layout_chains).read_text())["chains"]:
            for cell in chain["cells"]:
                if cell["kind"] == "flop":
                    expected[scan_chains.plain_name(cell["instance"])] = (cell["clock"], cell["edge"])
        rows = [line for line in Path(arguments.cells_csv).read_text().splitlines() if not line.startswith("#")]
        for row in csv.DictReader(rows):
            name = scan_chains.plain_name(row["instance"])
            if row["kind"] == "flop" and expected.get(name) != (row["clock"], row["clock_edge"]):
                misses.append(f"{name} is on {row['clock']} {row['clock_edge']} in the cell list, "
                              f"not {expected.get(name)}")

    lengths = [chain["flops"] for chain in described]
    if lengths and max(lengths) - min(lengths) > 1:
        misses.append(f"lengths {min(lengths)} to {max(lengths)} differ by more than one flop")
    latches = sum(len(chain["cells"]) for chain in described) - sum(lengths)
    figure = (f"{len(described)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops and "
              f"{latches} lockup {'latch' if latches == 1 else 'latches'}")
    for miss in misses:
        print(miss)
    if misses:
        return False, "; ".join(misses[:3]) + f" ({len(misses)} misses; {figure})"
    return True, figure + (" agree with the netlist and the layout's description" if arguments.layout_chains
                           else " agree with the netlist")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("scan_def", help="scan chains in DEF, written by the hand-off")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--layout-chains", help="scan description that the shift simulation reads")
    parser.add_argument("--cells-csv", help="scan cell list of the hand-off, whose clock edges are compared")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--top", default="pimc")
    arguments = parser.parse_args()
    try:
        passed, text = check(arguments)
    except (CheckError, OSError) as error:
        return verdict(False, f"cannot run: {error}")
    return verdict(passed, text)


if __name__ == "__main__":
    sys.exit(main())
