#!/usr/bin/env python3
"""Writes a copy of a placed DEF with one component moved along x, and the scan description beside it, for the
floorplan check's port register rule."""
import argparse
import re
import shutil


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placed_def")
    parser.add_argument("chains")
    parser.add_argument("out_def")
    parser.add_argument("component")
    parser.add_argument("dx", type=float, help="move in um")
    args = parser.parse_args()
    with open(args.placed_def) as source:
        lines = source.read().splitlines()
    dbu = int(next(re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line).group(1)
                   for line in lines if line.startswith("UNITS DISTANCE MICRONS")))
    start = "    - " + args.component.replace("[", "\\[").replace("]", "\\]") + " "
    index = next((i for i, line in enumerate(lines) if line.startswith(start) and re.search(r"\+ (PLACED|FIXED) \(", line)), None)
    if index is None:
        raise SystemExit(f"no placed component {args.component} in {args.placed_def}")
    match = re.search(r"\( (-?\d+) (-?\d+) \)", lines[index])
    x = int(match.group(1)) + round(args.dx * dbu)
    lines[index] = lines[index][:match.start()] + f"( {x} {match.group(2)} )" + lines[index][match.end():]
    with open(args.out_def, "w") as out:
        out.write("\n".join(lines) + "\n")
    shutil.copy(args.chains, args.out_def[:-len(".def")] + "_scan_chains.json")


if __name__ == "__main__":
    main()
