#!/usr/bin/env python3
"""Compares two flat netlists of the block by cells, registers and instance names."""
import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.MULTILINE)
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
KEYWORDS = {"module", "input", "output", "wire", "assign", "endmodule", "inout"}


STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)


def read(path):
    cells = {}
    for cell, name in INSTANCE.findall(open(path).read()):
        if cell not in KEYWORDS:
            cells[name] = cell
    return cells


def statements(path):
    found = {}
    for cell, name, pins in STATEMENT.findall(open(path).read()):
        if cell not in KEYWORDS:
            found[name] = f"{cell} {name} ({' '.join(pins.split())});"
    return found


# Instances whose cell or connections differ, written one statement a line.
def connections(base_path, other_path, wanted):
    base = statements(base_path)
    other = statements(other_path)
    changed = sorted(name for name in set(base) & set(other) if base[name] != other[name])
    print(f"instances: {len(base)} and {len(other)}, {len(set(base) - set(other))} only in base, "
          f"{len(set(other) - set(base))} only in other, {len(changed)} changed")
    for name in changed:
        print(f"- {base[name]}")
        print(f"+ {other[name]}")
    if wanted is not None and (len(changed) != wanted or set(base) != set(other)):
        print(f"FAIL: wanted {wanted} changed instances and no other difference")
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("other")
    parser.add_argument("--connections", type=int, metavar="N",
                        help="compare instance by instance; exactly N may differ")
    arguments = parser.parse_args()
    if arguments.connections is not None:
        return connections(arguments.base, arguments.other, arguments.connections)

    base = read(arguments.base)
    other = read(arguments.other)
    for label, cells in (("base", base), ("other", other)):
        registers = sum(1 for cell in cells.values() if REGISTER.match(cell))
        print(f"{label}: {len(cells)} cells, {registers} registers and clock gates")

    # INSTANCES
    common = set(base) & set(other)
    same_cell = sum(1 for name in common if base[name] == other[name])
    base_registers = {name for name, cell in base.items() if REGISTER.match(cell)}
    other_registers = {name for name, cell in other.items() if REGISTER.match(cell)}
    print(f"instance names in both: {len(common)}, of them with the same cell: {same_cell}")
    print(f"registers and clock gates by name: {len(base_registers & other_registers)} in both, "
          f"{len(base_registers - other_registers)} only in base, {len(other_registers - base_registers)} only in other")

    # CELL TYPES
    counts = collections.Counter(base.values())
    counts.subtract(collections.Counter(other.values()))
    changes = sorted(((cell, -count) for cell, count in counts.items() if count), key=lambda item: -abs(item[1]))
    print(f"cell types whose count differs: {len(changes)}")
    for cell, change in changes[:10]:
        print(f"  {cell:28s} {change:+6d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
