#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

import liberty

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
import check_floorplan as floorplan  # noqa: E402

PROJECT_DIR = Path(__file__).resolve().parents[2]
BIT = re.compile(r"^(.+)\[(\d+)\]$")
SDC_COMMANDS = ("create_clock", "set_clock_uncertainty", "set_input_delay", "set_output_delay", "set_load",
                "set_case_analysis", "set_timing_derate", "set_false_path", "set_max_delay")


class CheckError(Exception):
    pass


def verdict(passed, text):
    print(f"HANDOFF integration {'PASS' if passed else 'FAIL'} {text}", flush=True)
    return 0 if passed else 1


# Bits of a pin list grouped into buses, each with its width and whether its bits run from 0 without a gap.
def buses_of(bits):
    buses = {}
    for name in bits:
        match = BIT.match(name)
        if match:
            buses.setdefault(match.group(1), set()).add(int(match.group(2)))
    return {name: (len(indices), sorted(indices) == list(range(len(indices)))) for name, indices in buses.items()}


# LEF
# Signal pins of each macro with their directions; pins named twice are kept apart.
def read_lef(path):
    cells = {}
    cell = None
    pin = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            cell = cells.setdefault(words[1], {"pins": {}, "uses": {}, "duplicates": [], "count": 0})
            cell["count"] += 1
        elif cell is not None and words[0] == "PIN":
            pin = words[1]
            if pin in cell["pins"]:
                cell["duplicates"].append(pin)
            cell["pins"][pin] = ""
            cell["uses"][pin] = "SIGNAL"
        elif pin is not None and words[0] == "DIRECTION":
            cell["pins"][pin] = words[1].lower()
        elif pin is not None and words[0] == "USE":
            cell["uses"][pin] = words[1].rstrip(";")
        elif words[0] == "END" and len(words) > 1:
            if pin is not None and words[1] == pin:
                pin = None
            elif cell is not None and words[1] in cells and cells[words[1]] is cell:
                cell = None
    for cell in cells.values():
        cell["pins"] = {name: direction for name, direction in cell["pins"].items()
                        if cell["uses"][name] not in ("POWER", "GROUND")}
    return cells


# LIBERTY
# Each cell's pins bit by bit with their directions, and its buses with the width of their types.
def read_liberty(path):
    library = liberty.parse(Path(path).read_text())
    types = {}
    for group in library.children("type"):
        width = int(group.attributes.get("bit_width", 0))
        low, high = sorted((int(group.attributes.get("bit_from", 0)), int(group.attributes.get("bit_to", 0))))
        types[group.names[0]] = (width, low, high)
    cells = {}
    for group in library.children("cell"):
        cell = cells.setdefault(group.names[0], {"pins": {}, "buses": {}, "duplicates": [], "count": 0})
        cell["count"] += 1
        for child in group.groups:
            if child.kind == "pin":
                if child.names[0] in cell["pins"]:
                    cell["duplicates"].append(child.names[0])
                cell["pins"][child.names[0]] = child.attributes.get("direction", "")
            elif child.kind == "bus":
                bus_type = child.attributes.get("bus_type", "")
                if bus_type not in types:
                    raise CheckError(f"{path}: bus {child.names[0]} of {group.names[0]} has no type {bus_type}")
                width, low, high = types[bus_type]
                if child.names[0] in cell["buses"]:
                    cell["duplicates"].append(child.names[0])
                cell["buses"][child.names[0]] = (width, child.attributes.get("direction", ""))
                for index in range(low, high + 1):
                    bit = f"{child.names[0]}[{index}]"
                    if bit in cell["pins"]:
                        cell["duplicates"].append(bit)
                    cell["pins"][bit] = child.attributes.get("direction", "")
    return library.names[0] if library.names else "", cells


# NETLIST
# Module names, and the ports of each module with their directions and widths, from the declarations.
def read_netlist(path):
    modules = {}
    module = None
    for line in Path(path).read_text(errors="replace").splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "module":
            name = words[1].split("(")[0].lstrip("\\")
            if name in modules:
                modules[name]["count"] += 1
            module = modules.setdefault(name, {"ports": {}, "buses": {}, "count": 1})
        elif words[0] == "endmodule":
            module = None
        elif module is not None and words[0] in ("input", "output", "inout"):
            declaration = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(.+?);", line)
            if declaration is None:
                raise CheckError(f"{path}: unread declaration {line.strip()!r}")
            direction, left, right, names = declaration.groups()
            for name in (name.strip().lstrip("\\") for name in names.split(",")):
                if left is None:
                    module["ports"][name] = direction
                    continue
                low, high = sorted((int(left), int(right)))
                module["buses"][name] = (high - low + 1, direction)
                for index in range(low, high + 1):
                    module["ports"][f"{name}[{index}]"] = direction
    if not modules:
        raise CheckError(f"no module in {path}")
    return modules


def compare_pins(label, reference, other, misses):
    for name in sorted(set(reference) | set(other)):
        if name not in other:
            misses.append(f"{label}: {name} missing")
        elif name not in reference:
            misses.append(f"{label}: {name} extra")
        elif reference[name] != other[name]:
            misses.append(f"{label}: {name} is {other[name]}, not {reference[name]}")


# TOP NETLIST AND CONSTRAINTS
# One instance of each block, every pin on a top port of its own named after the instance. The constraints are the
# blocks' own func clocks and port budgets, renamed to the top's ports. The budgets lose their -reference_pin and
# commands that name other inner pins are left out, since only the models' ports exist here, so the budgets count
# from the ideal clock edge.
def top_netlist(blocks):
    ports = []
    declarations = []
    instances = []
    for block in blocks:
        instance = f"u_{block['cell']}"
        connections = []
        for name, (width, direction) in sorted(block["liberty_buses"].items()):
            ports.append(f"{instance}_{name}")
            declarations.append(f"  {direction} [{width - 1}:0] {instance}_{name};")
            connections.append(f"    .{name}({instance}_{name})")
        for name, direction in sorted(block["liberty_pins"].items()):
            if BIT.match(name) and BIT.match(name).group(1) in block["liberty_buses"]:
                continue
            ports.append(f"{instance}_{name}")
            declarations.append(f"  {direction} {instance}_{name};")
            connections.append(f"    .{name}({instance}_{name})")
        instances.append(f"  {block['cell']} {instance} (\n" + ",\n".join(connections) + "\n  );")
    return ("module integration_top (\n  " + ",\n  ".join(ports) + "\n);\n" + "\n".join(declarations) + "\n\n"
            + "\n\n".join(instances) + "\n\nendmodule\n")


def top_constraints(blocks):
    lines = ["set_units -time ps -capacitance fF"]
    for block in blocks:
        instance = f"u_{block['cell']}"
        text = Path(block["sdc"]).read_text().replace("\\\n", " ")
        clocks = set()
        for command in text.splitlines():
            command = re.sub(r" -reference_pin \[get_pins \{[^}]*\}\]", "", command)
            words = command.split()
            if not words or words[0] not in SDC_COMMANDS or re.search(r"get_(pins|cells|nets|lib_cells)\b", command):
                continue
            if words[0] == "create_clock":
                clocks.add(words[words.index("-name") + 1])
            if words[0] == "set_clock_uncertainty" and words[-1] in clocks:
                command = " ".join(words[:-1] + [f"{instance}_{words[-1]}"])
            command = re.sub(r"get_ports \{([^}]*)\}",
                             lambda match: "get_ports {" + " ".join(f"{instance}_{name}" for name in
                                                                    match.group(1).split()) + "}", command)
            command = re.sub(r"get_clocks \{([^}]*)\}",
                             lambda match: "get_clocks {" + " ".join(f"{instance}_{name}" for name in
                                                                     match.group(1).split()) + "}", command)
            command = re.sub(r"-name (\S+)", lambda match: f"-name {instance}_{match.group(1)}", command)
            lines.append(command)
    return "\n".join(lines) + "\n"


# LAYOUT SESSION
def run_session(arguments, blocks, work, misses):
    env = dict(os.environ, RESULTS_DIR=str(work), INTEGRATION_TOP="integration_top",
               INTEGRATION_LEFS=" ".join(str(block["lef"]) for block in blocks),
               INTEGRATION_LIBS=" ".join(f"{corner} {path}" for block in blocks for corner, path in block["libs"]),
               INTEGRATION_NETLIST=str(work / "integration_top.v"), INTEGRATION_SDC=str(work / "integration_top.sdc"),
               INTEGRATION_DEF=str(work / "integration_top.def"), INTEGRATION_REPORT=str(work / "timing.rpt"))
    command = shlex.split(arguments.tool) + [str(PROJECT_DIR / "flow" / "handoff_integration.tcl")]
    log = work / "session.log"
    print(f"layout session: {' '.join(command)} > {log}")
    try:
        with open(log, "w") as output:
            code = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, env=env,
                                  timeout=arguments.timeout).returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError(f"the layout session did not run: {error}")
    data = [line.split(None, 2)[1:] for line in log.read_text(errors="replace").splitlines()
            if line.startswith("DATA ")]
    if code != 0 or ["END"] not in data:
        raise CheckError(f"the layout session failed (exit {code}), see {log}")

    masters = {}
    models = set()
    for words in data:
        kind, rest = words[0], (words[1] if len(words) > 1 else "")
        if kind == "MESSAGE":
            misses.append(f"session: {rest}")
        elif kind == "MASTER":
            masters.setdefault(rest.split()[0], []).append(rest.split()[1])
        elif kind == "LIBCELL":
            models.add(rest)
        elif kind == "SLACK":
            corner, setup, hold = rest.split()
            print(f"session: {corner} worst slack through the models, setup {setup} ps, hold {hold} ps, ideal clocks")
        elif kind in ("INSTANCE", "PLACED", "DIE"):
            print(f"session: {kind.lower()} {rest}")
    doubled = sorted(name for name, libraries in masters.items() if len(libraries) > 1)
    misses += [f"session: master {name} read from {', '.join(masters[name])}" for name in doubled]
    for block in blocks:
        if block["cell"] not in masters:
            misses.append(f"session: no master {block['cell']}")
        for corner, _ in block["libs"]:
            if f"{block['cell']}_func_{corner}/{block['cell']}" not in models:
                misses.append(f"session: no model {block['cell']}_func_{corner}/{block['cell']}")
    instances = [words[1].split() for words in data if words[0] == "INSTANCE"]
    for name, master, kind, linked in instances:
        block = next((block for block in blocks if block["cell"] == master), None)
        if block is None or kind != "BLOCK" or len(linked.split(",")) != len(block["libs"]):
            misses.append(f"session: {name} links to {master} ({kind}) with models {linked}")
    boxes = [tuple(float(value) for value in words[1].split()[1:]) for words in data if words[0] == "PLACED"]
    for index, first in enumerate(boxes):
        for second in boxes[index + 1:]:
            if first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]:
                misses.append(f"session: placed blocks overlap at {first} and {second}")
    return len(masters), len(instances)


def check(arguments):
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    settings = floorplan.read_settings(str(PROJECT_DIR / "flow" / "settings.tcl"))
    kit_lefs = floorplan.tcl_list(settings["SC_LEF"]) + floorplan.tcl_list(settings["ADDITIONAL_LEFS"])
    kit_cells = {}
    for path in kit_lefs:
        for name in read_lef(path):
            kit_cells.setdefault(name, path)
    overrides = {"lef": dict(item.split("=", 1) for item in arguments.lef),
                 "netlist": dict(item.split("=", 1) for item in arguments.netlist)}

    misses = []
    blocks = []
    for cell, folder in arguments.block:
        folder = Path(folder)
        block = {"cell": cell, "lef": Path(overrides["lef"].get(cell, folder / f"{cell}.lef")),
                 "netlist": Path(overrides["netlist"].get(cell, folder / f"{cell}.v")),
                 "sdc": folder / f"{cell}_func.sdc",
                 "libs": [(corner, folder / f"{cell}_func_{corner}.lib") for corner in arguments.corners]}
        for path in [block["lef"], block["netlist"], block["sdc"]] + [path for _, path in block["libs"]]:
            if not path.is_file():
                raise CheckError(f"{path} is missing")
        print(f"{cell}: {block['lef']}, {block['netlist']}, "
              + ", ".join(str(path) for _, path in block["libs"]))
        blocks.append(block)

    # CELL NAMES
    library_names = {}
    for block in blocks:
        cell = block["cell"]
        lef_cells = read_lef(block["lef"])
        if set(lef_cells) != {cell}:
            misses.append(f"{block['lef']} defines {', '.join(sorted(lef_cells)) or 'no cell'}, wanted {cell} alone")
        if cell in kit_cells:
            misses.append(f"cell {cell} is also the kit's, in {kit_cells[cell]}")
        lef = lef_cells.get(cell, {"pins": {}, "duplicates": [], "count": 0})
        block["lef_pins"] = lef["pins"]
        if lef["count"] > 1 or lef["duplicates"]:
            misses.append(f"{block['lef']}: {cell} defined {lef['count']} times, pins named twice: "
                          f"{', '.join(lef['duplicates']) or 'none'}")

        # MODELS AT EACH CORNER
        for corner, path in block["libs"]:
            library, cells = read_liberty(path)
            library_names.setdefault(library, []).append(str(path))
            if set(cells) != {cell}:
                misses.append(f"{path} defines {', '.join(sorted(cells)) or 'no cell'}, wanted {cell} alone")
                continue
            model = cells[cell]
            if model["duplicates"]:
                misses.append(f"{path}: pins named twice: {', '.join(model['duplicates'])}")
            if "liberty_pins" not in block:
                block["liberty_pins"] = model["pins"]
                block["liberty_buses"] = {name: (width, direction) for name, (width, direction) in
                                          model["buses"].items()}
                block["liberty_corner"] = corner
            else:
                compare_pins(f"{cell} {corner} model against {block['liberty_corner']}", block["liberty_pins"],
                             model["pins"], misses)
        if "liberty_pins" not in block:
            raise CheckError(f"no model of {cell} to compare")

        # PINS: LIBERTY AGAINST LEF AND NETLIST
        compare_pins(f"{cell} LEF against the model", block["liberty_pins"], block["lef_pins"], misses)
        model_buses = {name: width for name, (width, _) in block["liberty_buses"].items()}
        lef_buses = buses_of(block["lef_pins"])
        for name in sorted(set(model_buses) | set(lef_buses)):
            width, whole = lef_buses.get(name, (0, True))
            if width != model_buses.get(name, 0) or not whole:
                misses.append(f"{cell} LEF bus {name}: {width} bits{'' if whole else ' with gaps'}, model "
                              f"{model_buses.get(name, 0)}")
        modules = read_netlist(block["netlist"])
        block["modules"] = modules
        top = modules.get(cell)
        if top is None:
            misses.append(f"{block['netlist']} defines no module {cell}")
        else:
            compare_pins(f"{cell} netlist ports against the model", block["liberty_pins"], top["ports"], misses)
            for name in sorted(set(model_buses) | set(top["buses"])):
                if top["buses"].get(name, (0, ""))[0] != model_buses.get(name, 0):
                    misses.append(f"{cell} netlist bus {name}: {top['buses'].get(name, (0, ''))[0]} bits, model "
                                  f"{model_buses.get(name, 0)}")
        doubled = sorted(name for name, module in modules.items() if module["count"] > 1)
        misses += [f"{block['netlist']} defines module {name} twice" for name in doubled]
        kit = sorted(set(modules) & set(kit_cells))
        misses += [f"{block['netlist']} defines module {name}, a cell of the kit" for name in kit]
        print(f"{cell}: {len(block['liberty_pins'])} pins in {len(model_buses)} buses and "
              f"{len(block['liberty_pins']) - sum(model_buses.values())} single pins, modules "
              f"{', '.join(sorted(modules))}")

    # NAMES ACROSS THE BLOCKS
    cells = [block["cell"] for block in blocks]
    misses += [f"cell {name} is given twice" for name in sorted({name for name in cells if cells.count(name) > 1})]
    misses += [f"library {name} is read from {', '.join(paths)}" for name, paths in sorted(library_names.items())
               if len(paths) > 1]
    for index, first in enumerate(blocks):
        for second in blocks[index + 1:]:
            shared = sorted(set(first["modules"]) & set(second["modules"]))
            misses += [f"module {name} is defined in {first['netlist']} and {second['netlist']}" for name in shared]

    # ONE SESSION
    (work / "integration_top.v").write_text(top_netlist(blocks))
    (work / "integration_top.sdc").write_text(top_constraints(blocks))
    master_count, instance_count = run_session(arguments, blocks, work, misses)

    figure = (f"{len(blocks)} blocks ({', '.join(cells)}) with {len(library_names)} models and {master_count} "
              f"masters in one session, {instance_count} instances linked and placed")
    for miss in misses:
        print(miss)
    if misses:
        return False, "; ".join(misses[:3]) + f" ({len(misses)} misses; {figure})"
    return True, figure + "; no cell, pin or module name clashes, and every model's pins match its LEF and netlist"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--block", nargs=2, action="append", required=True, metavar=("CELL", "FOLDER"),
                        help="a block's cell name and the folder of its hand-off views")
    parser.add_argument("--lef", action="append", default=[], metavar="CELL=PATH", help="another LEF for one block")
    parser.add_argument("--netlist", action="append", default=[], metavar="CELL=PATH",
                        help="another netlist for one block")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--tool", default=os.environ.get("HANDOFF_LAYOUT_TOOL", ""))
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()
    print(f"command: python3 {shlex.join(sys.argv)}", flush=True)
    try:
        if not arguments.tool:
            raise CheckError("no layout tool given (--tool or HANDOFF_LAYOUT_TOOL)")
        passed, text = check(arguments)
    except (CheckError, liberty.LibertyError, OSError, ValueError) as error:
        return verdict(False, f"cannot run: {error}")
    return verdict(passed, text)


if __name__ == "__main__":
    sys.exit(main())
