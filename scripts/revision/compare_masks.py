#!/usr/bin/env python3
"""Compares two GDS files of the block mask by mask and lists the layers whose drawn shapes differ."""
import argparse
import os
import re
import sys

import klayout.db as db


def layer_names(properties):
    names = {}
    for match in re.finditer(r"<name>(\d+)\s*/\s*(\d+)\s+(\S+)\s+(\S+)</name>", open(properties).read()):
        layer, datatype, name, purpose = match.groups()
        names[(int(layer), int(datatype))] = f"{name} {purpose.lower()}"
    return names


def shapes(layout, top, index):
    region = db.Region(top.begin_shapes_rec(index))
    region.merge()
    return region


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--expect", action="append", default=[],
                        help="a layer that must differ, by name and purpose (such as 'M2 drawing')")
    parser.add_argument("--may", action="append", default=[],
                        help="a layer that may differ, by name and purpose")
    parser.add_argument("--within", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                        help="box in um that must hold every difference of the expected layers")
    parser.add_argument("--properties", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                             "platforms", "asap7", "KLayout", "asap7.lyp"))
    arguments = parser.parse_args()

    names = layer_names(arguments.properties)
    layouts = []
    for path in (arguments.before, arguments.after):
        layout = db.Layout()
        layout.read(path)
        if len(layout.top_cells()) != 1:
            print(f"FAIL: {path} has {len(layout.top_cells())} top cells")
            return 1
        layouts.append(layout)
    before, after = layouts
    if before.dbu != after.dbu:
        print(f"FAIL: database units differ ({before.dbu}, {after.dbu})")
        return 1

    # MASK BY MASK
    keys = sorted({(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()})
    box = None
    if arguments.within:
        box = db.Region(db.DBox(*arguments.within).to_itype(before.dbu))
    differing = []
    outside = []
    for key in keys:
        regions = []
        for layout in layouts:
            index = layout.find_layer(*key)
            regions.append(db.Region() if index is None else shapes(layout, layout.top_cell(), index))
        difference = regions[0] ^ regions[1]
        name = names.get(key, f"{key[0]}/{key[1]}")
        area = difference.area() * before.dbu * before.dbu
        count = difference.count()
        status = "differs" if count else "same"
        print(f"{name:18s} {key[0]:3d}/{key[1]:<3d} {regions[0].count():9d} {regions[1].count():9d} shapes, "
              f"{status}" + (f": {count} pieces, {area:.6f} um2, bounds {difference.bbox().to_dtype(before.dbu)}"
                             if count else ""))
        if count:
            differing.append(name)
            if box is not None and not (difference - box).is_empty():
                outside.append(name)

    # VERDICT
    unexpected = [name for name in differing if name not in arguments.expect + arguments.may]
    missing = [name for name in arguments.expect if name not in differing]
    print(f"layers that differ: {', '.join(differing) or 'none'}")
    if unexpected or missing or outside:
        print(f"FAIL: unexpected {unexpected or 'none'}, expected but equal {missing or 'none'}, "
              f"outside the box {outside or 'none'}")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
