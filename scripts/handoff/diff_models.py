#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

import liberty

BUS_MEMBER = re.compile(r"^(.*)\[\d+\]$")


def port_group(pin):
    match = BUS_MEMBER.match(pin)
    return f"{match.group(1)}[*]" if match else pin


def arc_key(arc):
    return (arc["related"], arc["type"], arc["early"])


# The largest change of an arc's tables at the earlier table's own index points, and the change at its first
# point (the smallest slew and load), in the library's units. A table with other indices is read between its
# points.
def table_change(old_arc, new_arc):
    largest = 0.0
    first_point = 0.0
    for kind, old_table in old_arc["tables"].items():
        new_table = new_arc["tables"].get(kind)
        if new_table is None or old_table.variables != new_table.variables:
            return None
        if not old_table.variables:
            change = abs(new_table.values[0][0] - old_table.values[0][0])
            largest = max(largest, change)
            first_point = max(first_point, change)
            continue
        first = old_table.indices[0]
        second = old_table.indices[1] if len(old_table.variables) > 1 else [None]
        for i, x in enumerate(first):
            for j, y in enumerate(second):
                points = {old_table.variables[0]: x}
                if y is not None:
                    points[old_table.variables[1]] = y
                old_value = old_table.values[i][j] if y is not None else old_table.values[0][i]
                change = abs(new_table.at(points) - old_value)
                largest = max(largest, change)
                if i == 0 and j == 0:
                    first_point = max(first_point, change)
    return largest, first_point


def compare(old_path, new_path, cell, threshold):
    old = liberty.read(old_path, cell)
    new = liberty.read(new_path, cell)
    rows = {}
    for pin in sorted(set(old["pins"]) | set(new["pins"])):
        group = port_group(pin)
        if pin not in old["pins"] or pin not in new["pins"]:
            rows.setdefault((group, "pin", "added" if pin in new["pins"] else "removed"), (0.0, 0.0))
            continue
        old_arcs = {arc_key(arc): arc for arc in old["pins"][pin]["arcs"]}
        new_arcs = {arc_key(arc): arc for arc in new["pins"][pin]["arcs"]}
        for key in sorted(set(old_arcs) | set(new_arcs)):
            label = f"{key[1]}{' early' if key[2] else ''} from {key[0] or '-'}"
            if key not in old_arcs or key not in new_arcs:
                rows[(group, label, "added" if key in new_arcs else "removed")] = (0.0, 0.0)
                continue
            change = table_change(old_arcs[key], new_arcs[key])
            if change is None:
                rows[(group, label, "other table variables")] = (0.0, 0.0)
            elif change[0] > threshold:
                previous = rows.get((group, label, "changed"), (0.0, 0.0))
                rows[(group, label, "changed")] = (max(previous[0], change[0]), max(previous[1], change[1]))
        for attribute in ("capacitance", "max_capacitance", "max_transition"):
            old_value = old["pins"][pin]["attributes"].get(attribute)
            new_value = new["pins"][pin]["attributes"].get(attribute)
            if old_value != new_value:
                rows.setdefault((group, attribute, "changed"), (0.0, 0.0))
    return old["time_unit"], rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old", nargs="+", help="models of the earlier release")
    parser.add_argument("--new-dir", required=True, help="folder of the models of the same names")
    parser.add_argument("--cell", default="pimc")
    parser.add_argument("--threshold", type=float, default=0.5, help="in the library's time unit")
    args = parser.parse_args()
    failed = False
    for old_path in args.old:
        new_path = Path(args.new_dir) / Path(old_path).name
        if not new_path.is_file():
            print(f"{Path(old_path).name}: no model in {args.new_dir}")
            failed = True
            continue
        unit, rows = compare(old_path, new_path, args.cell, args.threshold)
        print(f"{Path(old_path).name}: {len(rows)} arcs or attributes changed (time unit {unit})")
        for (group, label, kind), (largest, first_point) in sorted(rows.items()):
            figure = f" by up to {largest:.1f}, {first_point:.1f} at the first point" if largest else ""
            print(f"  {group:<16} {label:<40} {kind}{figure}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
