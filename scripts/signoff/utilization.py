#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

from common import CheckError, asap7_lefs, detail, main, need_file, openroad_data, work_dir

TARGET_PCT = 54.0

# On the fixed outline a netlist that lost logic by a fault would still pass an upper bound alone. Release 2.1
# started at 52.8% and revision D's spare groups add 0.19%, which gives 53.0%. Without the cancellation unit, the
# smallest unit of over a thousand cells (217 um2 after scan insertion, 0.60% of the core), it would start at
# 52.4%, so the bar lies between.
LOWEST_PCT = 52.5


def areas(def_path, directory, label, timeout):
    variables = {"LEFS": " ".join(str(lef) for lef in asap7_lefs()), "DEF": def_path.resolve()}
    data = openroad_data(Path(__file__).with_name("utilization.tcl"), variables, directory / f"{label}.log",
                         timeout)
    result = {}
    for words in data:
        if words[0] == "CORE" and len(words) == 4:
            result["core"], result["width"], result["height"] = map(float, words[1:])
        elif words[0] == "DIE" and len(words) == 2:
            result["die"] = float(words[1])
        elif words[0] == "AREA" and len(words) == 3:
            result[words[1]] = float(words[2])
        else:
            raise CheckError(f"unread line from the layout session: {' '.join(words)}")
    for key in ("core", "die", "cells", "taps", "spacers", "macros"):
        if key not in result:
            raise CheckError(f"no {key} area for {def_path}")
    if result["core"] <= 0:
        raise CheckError(f"no core area in {def_path}")
    return result


# Standard cells and macros over the core, without taps, fill and decap cells. That is how the floorplan sizes
# the core from the starting utilization.
def utilization(figures):
    return 100.0 * (figures["cells"] + figures["macros"]) / figures["core"]


def check(arguments):
    directory = work_dir("utilization")
    start = areas(need_file(arguments.floorplan, "floorplan DEF"), directory, "floorplan", arguments.timeout)
    final = areas(need_file(arguments.final, "final DEF"), directory, "final", arguments.timeout)
    for label, figures in (("floorplan", start), ("final", final)):
        detail(f"{label}: core {figures['width']:.2f} x {figures['height']:.2f} um = {figures['core']:.0f} um2 "
               f"(die {figures['die']:.0f} um2), cells {figures['cells']:.0f}, macros {figures['macros']:.0f}, "
               f"taps {figures['taps']:.0f}, fill and decap {figures['spacers']:.0f} um2, "
               f"utilization {utilization(figures):.1f}%")
    if abs(start["core"] - final["core"]) > 1e-3 * start["core"]:
        raise CheckError("the floorplan and final DEF have different cores, so they come from different layouts")
    starting = utilization(start)
    ending = utilization(final)
    if arguments.fixed_outline:
        # Once the outline is fixed, a later netlist may start below the utilization that sized it, never above,
        # and not so far below that it must have lost logic.
        width, height = arguments.fixed_outline
        if abs(start["width"] - width) > 1e-3 or abs(start["height"] - height) > 1e-3:
            return False, (f"core {start['width']:.3f} x {start['height']:.3f} um is not the fixed outline "
                           f"{width:.3f} x {height:.3f} um")
        highest = arguments.target + arguments.tolerance
        passed = arguments.lowest <= starting <= highest
        figure = (f"fixed outline {width:.3f} x {height:.3f} um, starting {starting:.1f}% (from "
                  f"{arguments.lowest:g} to {highest:g}), final {ending:.1f}% of {final['core']:.0f} um2 core")
        return passed, figure
    passed = abs(starting - arguments.target) <= arguments.tolerance
    figure = (f"starting {starting:.1f}% (target {arguments.target:g} +- {arguments.tolerance:g}), "
              f"final {ending:.1f}% of {final['core']:.0f} um2 core")
    return passed, figure


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan, after scan flops are in")
    parser.add_argument("--final", required=True, help="DEF of the final layout")
    parser.add_argument("--target", type=float, default=TARGET_PCT)
    parser.add_argument("--tolerance", type=float, default=1.0)
    parser.add_argument("--fixed-outline", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"),
                        help="core fixed at RTL freeze, in um")
    parser.add_argument("--lowest", type=float, default=LOWEST_PCT,
                        help="lowest starting utilization on the fixed outline, in percent")
    parser.add_argument("--timeout", type=int, default=900)
    sys.exit(main("utilization", lambda: check(parser.parse_args())))
