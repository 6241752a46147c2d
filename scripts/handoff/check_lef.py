#!/usr/bin/env python3
import argparse
import os
import shlex
import subprocess
import sys
from pathlib import Path

import def_pins

HERE = Path(__file__).resolve().parent


def verdict(passed, text):
    print(f"HANDOFF lef {'PASS' if passed else 'FAIL'} {text}", flush=True)
    return 0 if passed else 1


class CheckError(Exception):
    pass


# LEF AS READ BACK
def read_back(arguments):
    env = dict(os.environ, HANDOFF_TECH_LEF=str(arguments.tech_lef), HANDOFF_LEF=str(arguments.lef),
               HANDOFF_CELL=arguments.cell)
    command = shlex.split(arguments.tool) + [str(HERE / "lef_pins.tcl")]
    log = Path(arguments.log)
    log.parent.mkdir(parents=True, exist_ok=True)
    try:
        with open(log, "w") as output:
            code = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, env=env,
                                  timeout=arguments.timeout).returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError(f"the layout session did not run: {error}")
    lines = log.read_text(errors="replace").splitlines()
    data = [line.split()[1:] for line in lines if line.startswith("DATA ")]
    if code != 0 or ["END"] not in data:
        raise CheckError(f"the layout session failed (exit {code}), see {log}")
    size = None
    pins = {}
    obstructions = {}
    for words in data:
        if words[0] == "MISSING":
            raise CheckError(f"the LEF holds no cell {words[1]}")
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[2]))
        elif words[0] == "PIN":
            name, direction, use, layer = words[1:5]
            pin = pins.setdefault(name, {"direction": direction, "use": use, "shapes": []})
            pin["shapes"].append((layer, tuple(float(word) for word in words[5:9])))
        elif words[0] == "OBS":
            obstructions.setdefault(words[1], []).append(tuple(float(word) for word in words[2:6]))
    return size, pins, obstructions


def check(arguments):
    design = def_pins.read(arguments.def_file)
    units = design["units"]
    size, lef_pins, obstructions = read_back(arguments)

    def in_units(shape):
        layer, box = shape
        return (layer, tuple(round(value * units) for value in box))

    misses = []
    if size is None or tuple(round(value * units) for value in size) != (design["width"], design["height"]):
        misses.append(f"size {size} differs from the die")

    # PINS
    equal = 0
    different = []
    for name, pin in sorted(design["pins"].items()):
        if name not in lef_pins:
            different.append(f"{name} missing")
            continue
        lef_shapes = sorted(in_units(shape) for shape in lef_pins[name]["shapes"])
        if lef_shapes != sorted(pin["shapes"]):
            different.append(f"{name} shapes {lef_shapes[:2]} against {sorted(pin['shapes'])[:2]}")
        elif lef_pins[name]["direction"] != pin["direction"]:
            different.append(f"{name} direction {lef_pins[name]['direction']} against {pin['direction']}")
        else:
            equal += 1
    extra = sorted(set(lef_pins) - set(design["pins"]))
    different += [f"{name} not in the DEF" for name in extra]
    misses += different

    # OBSTRUCTIONS
    die = (0, 0, design["width"], design["height"])
    for layer in arguments.blocked:
        if not any(tuple(round(value * units) for value in box) == die for box in obstructions.get(layer, [])):
            misses.append(f"{layer} is not blocked over the die")

    for miss in misses:
        print(miss)
    figure = (f"{equal} pins equal to the DEF's, {len(different)} different; blocked "
              f"{' '.join(sorted(obstructions, key=lambda name: (len(name), name)))}")
    if misses:
        return False, "; ".join(misses[:3]) + f" ({len(misses)} misses; {figure})"
    return True, figure


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--tool", default=os.environ.get("HANDOFF_LAYOUT_TOOL", ""),
                        help="command that runs the layout session script")
    parser.add_argument("--cell", default="pimc")
    parser.add_argument("--blocked", nargs="*", default=[f"M{level}" for level in range(1, 8)])
    parser.add_argument("--log", default="lef_pins.log")
    parser.add_argument("--timeout", type=int, default=300)
    arguments = parser.parse_args()
    try:
        if not arguments.tool:
            raise CheckError("no layout tool given (--tool or HANDOFF_LAYOUT_TOOL)")
        for path in (arguments.lef, arguments.def_file, arguments.tech_lef):
            if not Path(path).is_file():
                raise CheckError(f"{path} is missing")
        passed, text = check(arguments)
    except (CheckError, def_pins.DefError, OSError, ValueError) as error:
        return verdict(False, f"cannot run: {error}")
    return verdict(passed, text)


if __name__ == "__main__":
    sys.exit(main())
