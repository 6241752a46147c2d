#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

import netlist
from common import CheckError, detail, is_spare, main, need_file

FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")

# Taps, fill and decap cells carry no logic, so they count neither way.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def check(arguments):
    module = netlist.read(need_file(arguments.netlist, "netlist"), arguments.top)
    flavours = Counter()
    spares = Counter()
    macros = Counter()
    for instance in module.instances:
        match = FLAVOUR.search(instance.cell)
        if match is None:
            macros[instance.cell] += 1
        elif PHYSICAL.match(instance.cell):
            continue
        elif is_spare(instance.name):
            spares[match.group(1)] += 1
        else:
            flavours[match.group(1)] += 1
    cells = sum(flavours.values())
    if cells == 0:
        raise CheckError(f"no standard cell in {arguments.netlist}")
    share = 100.0 * flavours["SL"] / cells
    detail("cells by flavour: " + ", ".join(f"{name} {flavours[name]}" for name in ("R", "L", "SL", "SRAM")))
    detail("not counted: " + (", ".join(f"{name} {count}" for name, count in sorted(macros.items())) or "none"))
    figure = f"{share:.1f}% SLVT ({flavours['SL']} of {cells} cells, limit {arguments.limit:g}%)"

    # Spare cells are no part of the function, so they neither dilute nor add to its share.
    spare_count = sum(spares.values())
    if spare_count:
        with_spares = 100.0 * (flavours["SL"] + spares["SL"]) / (cells + spare_count)
        detail("spare cells apart: " + ", ".join(f"{name} {spares[name]}" for name in ("R", "L", "SL") if spares[name])
               + f"; with them the share would read {with_spares:.1f}%")
        if f"{with_spares:.1f}" != f"{share:.1f}":
            figure += f"; {spare_count} spare cells apart, {with_spares:.1f}% with them"
    return share <= arguments.limit, figure


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="pimc")
    parser.add_argument("--limit", type=float, default=35.0)
    sys.exit(main("slvt_share", lambda: check(parser.parse_args())))
