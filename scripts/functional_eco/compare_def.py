#!/usr/bin/env python3
"""Cells added, removed and moved, and nets whose wiring changed, between the base DEF and the ECO's DEF."""

import argparse
import re
import sys


def sections(path):
    components = {}
    nets = {}
    with open(path) as handle:
        text = handle.read()
    body = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if body is None:
        sys.exit(f"ERROR: no COMPONENTS section in {path}")
    for statement in body.group(1).split(";"):
        fields = statement.split()
        if len(fields) >= 3 and fields[0] == "-":
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            components[fields[1]] = (fields[2], place.groups()[1:] if place else None)
    body = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if body is None:
        sys.exit(f"ERROR: no NETS section in {path}")
    for statement in re.split(r";\s*\n", body.group(1)):
        fields = statement.split()
        if len(fields) >= 2 and fields[0] == "-":
            routing = statement.find("+ ROUTED")
            connections = set(re.findall(r"\( (\S+) (\S+) \)", statement[:routing if routing >= 0 else None]))
            nets[fields[1]] = (connections, " ".join(statement[routing:].split()) if routing >= 0 else "")
    return components, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    base_components, base_nets = sections(arguments.base)
    eco_components, eco_nets = sections(arguments.eco)

    removed = sorted(set(base_components) - set(eco_components))
    added = sorted(set(eco_components) - set(base_components))
    moved = sorted(name for name in set(base_components) & set(eco_components)
                   if base_components[name][1] != eco_components[name][1])
    resized = sorted(name for name in set(base_components) & set(eco_components)
                     if base_components[name][0] != eco_components[name][0])
    rerouted = sorted(name for name in set(base_nets) & set(eco_nets) if base_nets[name][1] != eco_nets[name][1])
    reconnected = sorted(name for name in set(base_nets) & set(eco_nets) if base_nets[name][0] != eco_nets[name][0])
    new_nets = sorted(set(eco_nets) - set(base_nets))
    lost_nets = sorted(set(base_nets) - set(eco_nets))

    lines = [
        f"cells_removed {len(removed)}", *[f"  {name} {base_components[name][0]}" for name in removed],
        f"cells_added {len(added)}", *[f"  {name} {eco_components[name][0]}" for name in added],
        f"cells_moved {len(moved)}", *[f"  {name}" for name in moved],
        f"cells_resized {len(resized)}", *[f"  {name}" for name in resized],
        f"nets_rerouted {len(rerouted)}", *[f"  {name}" for name in rerouted],
        f"nets_reconnected {len(reconnected)}", *[f"  {name}" for name in reconnected],
        f"nets_new {len(new_nets)}", *[f"  {name}" for name in new_nets],
        f"nets_lost {len(lost_nets)}", *[f"  {name}" for name in lost_nets],
    ]
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
