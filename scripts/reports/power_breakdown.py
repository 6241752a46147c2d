#!/usr/bin/env python3
"""Where the sign-off power of one layout goes: by kind, unit, cell class, clock gate, register bus and Vt."""

import argparse
import collections
import csv
import gzip
import json
import math
import os
import re
import subprocess
from pathlib import Path

PROJECT_DIR = Path(__file__).resolve().parents[2]
SLOT_CYCLES = 4427
SAMPLE_CYCLES = 35
SLACK_BUCKETS = [("< 20 ps", -math.inf, 20.0), ("20 to 50 ps", 20.0, 50.0), ("50 to 100 ps", 50.0, 100.0),
                 ("> 100 ps", 100.0, math.inf)]
VT_FLAVOURS = [("SLVT", "_ASAP7_75t_SL"), ("LVT", "_ASAP7_75t_L"), ("RVT", "_ASAP7_75t_R")]
PHYSICAL_CELLS = re.compile(r"(DECAP|FILLER|FILLERxp|TAPCELL)\w*_ASAP7_75t_[RLS]+L?$")
TIE_CELLS = re.compile(r"TIE(HI|LO)x\d+_ASAP7")

# Cells that the repair, hold and port steps insert, by name.
NAMED_CLASSES = [
    ("scan-enable tree", re.compile(r"scan_enable_")),
    ("hold buffers", re.compile(r"hold\d+$")),
    ("input hold buffers", re.compile(r"input_hold\d+$")),
    ("port buffers", re.compile(r"port_(in|out)_buffer")),
    ("repair buffers", re.compile(r"(rebuffer|split|wire|max_|load_slew)\d*")),
]
FLAT_NAME = re.compile(r"(^|\.)_\d+_$")


class InputError(SystemExit):
    pass


def fail(message):
    raise InputError(f"power_breakdown: {message}")


def need(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"missing or empty input {path}")
    return path


# SIGN-OFF FIGURES
def read_report(path):
    figures = json.loads(need(path).read_text())["figures"]
    keys = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
            "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
    missing = [key for key in keys if not isinstance(figures.get(key), (int, float))]
    if missing:
        fail(f"{path} has no figure {', '.join(missing)}")
    return figures


def read_instances(path):
    instances = {}
    with open(need(path)) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6 or not line.endswith("\n"):
                    raise ValueError
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                fail(f"{path} line {number} does not parse: {line.strip()[:120]}")
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                fail(f"{path} line {number}: the parts do not add up to the total")
            instances[fields[0]] = (fields[1], internal * 1e3, switching * 1e3, leakage * 1e3)
    return instances


# The applier loop that ends each chunk of the activity file.
ACTIVITY_SET = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
ACTIVITY_LOOP = {
    "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] "
    "sta::set_power_input_port_activity] {",
    "foreach object $objects {",
    "set name [string map {\\\\ {} / .} [get_full_name $object]]",
    "if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
    "}",
}


def read_activity(path):
    activity = {}
    with open(need(path)) as source:
        for number, line in enumerate(source, 1):
            match = ACTIVITY_SET.match(line.rstrip("\n"))
            if match:
                try:
                    rate, probability = float(match.group(2)), float(match.group(3))
                except ValueError:
                    fail(f"{path} line {number} does not parse")
                activity[match.group(1).replace("\\", "")] = (rate, probability)
            elif line.strip() not in ACTIVITY_LOOP:
                fail(f"{path} line {number} does not parse: {line.strip()[:120]}")
    if "clk" not in activity:
        fail(f"{path} has no activity on clk")
    return activity


def power_libraries(path):
    match = re.search(r"set ::so::libs \[list (.*?)\]\n", need(path).read_text())
    if not match:
        fail(f"{path} names no libraries")
    return re.findall(r'"([^"]+)"', match.group(1))


# LIBERTY
CellView = collections.namedtuple("CellView", "inputs outputs clocks sequential gate")


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        cell = pin = None
        with opener(need(path), "rt") as source:
            for line in source:
                if "(" in line:
                    match = re.match(r"\s*(cell|pin|bus)\s*\(\s*\"?([^\s\")]+)\"?\s*\)", line)
                    if match:
                        kind, name = match.groups()
                        if kind == "cell":
                            cell = cells.setdefault(name, CellView(set(), set(), set(), [False], [False]))
                            pin = None
                        elif kind == "bus" or pin is None or "[" not in name:
                            pin = re.sub(r"\[.*", "", name)
                        continue
                    if cell and re.match(r"\s*(ff|latch|ff_bank|latch_bank)\s*\(", line):
                        cell.sequential[0] = True
                if cell is None:
                    continue
                if "direction" in line and pin:
                    direction = re.search(r"direction\s*:\s*(\w+)", line).group(1)
                    (cell.outputs if direction == "output" else cell.inputs).add(pin)
                elif "clock : true" in line or "clock: true" in line:
                    cell.clocks.add(pin)
                elif "clock_gating_integrated_cell" in line:
                    cell.gate[0] = True
    return cells


# NETLIST
STATEMENT_KEYWORDS = ("input", "output", "wire", "inout", "assign", "module")


def read_netlist(path):
    text = re.sub(r"//[^\n]*", "", need(path).read_text())
    body, _, tail = text.rpartition("endmodule")
    if not body or tail.strip():
        fail(f"{path} is not one whole module")
    instances, assigns = {}, []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word in STATEMENT_KEYWORDS:
            if word == "assign":
                match = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement)
                if not match:
                    fail(f"{path}: assignment does not parse: {statement[:120]}")
                assigns.append((match.group(1).lstrip("\\"), match.group(2).lstrip("\\")))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|[\w$]+)\s*\((.*)\)$", statement, re.S)
        if not match:
            fail(f"{path}: statement does not parse: {statement[:120]}")
        cell, name, connections = match.groups()
        pins = {}
        for pin, nets in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", connections):
            nets = [net.strip().lstrip("\\") for net in nets.strip("{}").split(",") if net.strip()]
            pins[pin] = nets
        instances[name.lstrip("\\")] = (cell, pins)
    return instances, assigns


# CONNECTIVITY
class Design:
    def __init__(self, netlist, assigns, liberty):
        self.cells = {}
        self.drivers = {}
        self.sinks = collections.defaultdict(list)
        for name, (cell, pins) in netlist.items():
            if cell not in liberty:
                fail(f"no Liberty view of {cell} ({name})")
            view = liberty[cell]
            self.cells[name] = (cell, pins, view)
            for pin, nets in pins.items():
                if pin in view.outputs:
                    for net in nets:
                        self.drivers[net] = (name, pin)
                elif pin in view.inputs:
                    for net in nets:
                        self.sinks[net].append((name, pin))
                else:
                    fail(f"pin {pin} of {cell} ({name}) has no direction in Liberty")
        # An output port that an assignment joins to a net is a sink of that net.
        for port, net in assigns:
            self.sinks[net].append((None, port))

    def is_register(self, name):
        view = self.cells[name][2]
        return view.sequential[0] and not view.gate[0]

    def is_pass_through(self, name):
        cell, pins, view = self.cells[name]
        inputs = [pin for pin in pins if pin in view.inputs]
        return not view.sequential[0] and not view.gate[0] and len(inputs) == 1 and len(view.outputs) == 1


def unit_of(name):
    if "." not in name:
        return "(top)"
    return re.sub(r"\[(\d+|\*)\]$", "", name.split(".", 1)[0])


# CLOCK TREE
def trace_clocks(design):
    """Root of every clock pin (a port, or the gate whose GCLK drives it) and the buffers on the way."""
    roots, buffers = {}, {}
    memo = {}

    def root_of(net):
        path = []
        while net not in memo:
            driver = design.drivers.get(net)
            if driver is None:
                memo[net] = f"port {net}"
                break
            name, pin = driver
            if design.cells[name][2].gate[0]:
                memo[net] = name
                break
            if not design.is_pass_through(name):
                fail(f"clock net {net} is driven by {name} ({design.cells[name][0]}), not a buffer, gate or port")
            path.append((net, name))
            cell, pins, view = design.cells[name]
            net = next(nets[0] for pin, nets in pins.items() if pin in view.inputs)
        root = memo[net]
        for net_on_path, name in path:
            memo[net_on_path] = root
            buffers[name] = root
        return root

    for name, (cell, pins, view) in design.cells.items():
        for pin in view.clocks:
            if pin in pins:
                roots[(name, pin)] = root_of(pins[pin][0])
    return roots, buffers


# CLASSES
def classify(design, buffers):
    classes = {}
    for name, (cell, pins, view) in design.cells.items():
        if not view.outputs or cell.startswith("fake"):
            kind = "macros"
        elif view.gate[0]:
            kind = "clock gates"
        elif name in buffers:
            kind = "clock buffers"
        elif view.sequential[0]:
            kind = "registers"
        elif TIE_CELLS.match(cell):
            kind = "tie cells"
        else:
            kind = next((label for label, pattern in NAMED_CLASSES if pattern.match(name)), None)
            if kind is None:
                if not FLAT_NAME.search(name):
                    fail(f"cannot classify {name} ({cell})")
                kind = "combinational"
        classes[name] = kind
    stray = sorted(name for name in design.cells if name.startswith("clkbuf_") and name not in buffers)
    if stray:
        fail(f"{len(stray)} clock buffers drive no clock pin, for example {stray[:3]}")
    return classes


def attribute_logic(design, classes):
    """Unit of each cell between registers: the nearest registers or macros that its output reaches."""
    label, level = {}, {}
    frontier = []
    for name, kind in classes.items():
        if kind in ("registers", "clock gates", "macros"):
            label[name] = unit_of(name)
            level[name] = 0
            frontier.append(name)
    logic = {name for name, kind in classes.items() if kind not in ("registers", "clock gates", "macros",
                                                                      "clock buffers")}
    reached = attribute_by_levels(design, logic, label, level, frontier)
    # Logic whose output reaches no register (it drives output ports only) takes the unit of its drivers.
    left = logic - reached
    while left:
        settled = set()
        for name in sorted(left):
            cell, pins, view = design.cells[name]
            votes = collections.Counter()
            for pin, nets in pins.items():
                for net in nets if pin in view.inputs else []:
                    driver = design.drivers.get(net)
                    if driver and driver[0] in label:
                        votes[label[driver[0]]] += 1
            if votes:
                label[name] = sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]
                settled.add(name)
        if not settled:
            break
        left -= settled
    if left:
        fail(f"{len(left)} cells reach no register either way, for example {sorted(left)[:3]}")
    return {name: unit_of(name) if "." in name else label[name] for name in logic}


def attribute_by_levels(design, logic, label, level, frontier):
    reached = set()
    depth = 0
    while frontier:
        depth += 1
        candidates = set()
        for name in frontier:
            cell, pins, view = design.cells[name]
            for pin, nets in pins.items():
                for net in nets if pin in view.inputs else []:
                    driver = design.drivers.get(net)
                    if driver and driver[0] in logic:
                        candidates.add(driver[0])
        next_frontier = []
        for name in sorted(candidates - reached):
            votes = collections.Counter()
            cell, pins, view = design.cells[name]
            for pin, nets in pins.items():
                for net in nets if pin in view.outputs else []:
                    for other, _ in design.sinks.get(net, []):
                        if other is not None and level.get(other) == depth - 1:
                            votes[label[other]] += 1
            if votes:
                label[name] = sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]
                level[name] = depth
                reached.add(name)
                next_frontier.append(name)
        frontier = next_frontier
    return reached


# REGISTERS
def bus_of(name):
    name = name.split("$", 1)[0]
    name = re.sub(r"(\[\d+\])+$", "", name)
    return re.sub(r"\[\d+\]\.", "[*].", name)


def output_rate(activity, name, pins):
    for pin in ("QN", "Q"):
        if pin in pins:
            return activity.get(f"{name}.{pin}", (0.0, 0.0))[0]
    fail(f"register {name} has no Q or QN pin")


def clock_pin_energy(registers, instances, activity):
    """Internal energy of each register master per clock-pin transition, in mW per transition a second.

    A master with ten or more registers takes a least-squares fit of internal power against clock and output
    transitions, so that the data part is left out. A rarer master takes its quietest register."""
    by_cell = collections.defaultdict(list)
    for name, (cell, clock_rate, output) in registers.items():
        if clock_rate > 0:
            by_cell[cell].append((clock_rate, output, instances[name][1]))
    energy = {}
    for cell, samples in by_cell.items():
        fit = None
        if len(samples) >= 10:
            sxx = sum(c * c for c, _, _ in samples)
            sxy = sum(c * q for c, q, _ in samples)
            syy = sum(q * q for _, q, _ in samples)
            sxp = sum(c * p for c, _, p in samples)
            syp = sum(q * p for _, q, p in samples)
            determinant = sxx * syy - sxy * sxy
            if determinant > 0:
                fit = (sxp * syy - syp * sxy) / determinant
        if fit is None or fit <= 0:
            fit = min(p / c for c, _, p in samples)
        energy[cell] = fit
    return energy


# TABLES
class Report:
    def __init__(self, label):
        self.label = label
        self.text = []
        self.rows = []

    def table(self, key, title, header, rows, formats, shown=None):
        if shown is not None and len(rows) > shown:
            title += f" (first {shown} of {len(rows)}, all in the CSV)"
        self.text.append(f"{title}\n")
        cells = [header] + [[format_cell(value, spec) for value, spec in zip(row, formats)] for row in rows[:shown]]
        widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
        rule = "  ".join("=" * width for width in widths)
        lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
        lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in cells[1:]]
        lines.append(rule)
        self.text.append("\n".join(lines) + "\n")
        for row in rows:
            for column, value in zip(header[1:], row[1:]):
                self.rows.append([self.label, key, row[0], column, value])


def format_cell(value, spec):
    if value is None:
        return "-"
    if isinstance(value, str):
        return value or "-"
    return format(value, spec)


def power_row(label, names, instances):
    internal = sum(instances[name][1] for name in names)
    switching = sum(instances[name][2] for name in names)
    leakage = sum(instances[name][3] for name in names)
    return [label, len(names), internal, switching, leakage, internal + switching + leakage]


POWER_HEADER = ["group", "cells", "internal mW", "switching mW", "leakage mW", "total mW"]
POWER_FORMATS = ["", "d", ".3f", ".3f", ".4f", ".3f"]
UNIT_ORDER = ["u_dl_port", "u_basis", "u_sequencer", "u_fft", "u_weight", "u_cancel", "u_config", "u_mbist", "u_tap"]


def unit_key(unit):
    return (UNIT_ORDER.index(unit) if unit in UNIT_ORDER else len(UNIT_ORDER), unit)


def kind_table(report, figures, classes, instances):
    added = figures["power_mw"] - figures["internal_power_mw"] - figures["switching_power_mw"] - \
        figures["leakage_power_mw"]
    by_class = collections.Counter()
    for name, kind in classes.items():
        by_class[kind] += sum(instances[name][1:])
    liberty_macros = figures["macro_power_mw"] - added
    rows = [
        ["clock network", figures["clock_power_mw"], by_class["clock buffers"] + by_class["clock gates"]],
        ["sequential", figures["sequential_power_mw"], by_class["registers"]],
        ["combinational", figures["combinational_power_mw"],
         sum(value for kind, value in by_class.items()
             if kind not in ("clock buffers", "clock gates", "registers", "macros"))],
        ["macros, Liberty", liberty_macros, by_class["macros"]],
        ["macros, specification figures", added, None],
        ["total", figures["power_mw"], None],
        ["of which internal", figures["internal_power_mw"], sum(v[1] for v in instances.values())],
        ["of which switching", figures["switching_power_mw"], sum(v[2] for v in instances.values())],
        ["of which leakage", figures["leakage_power_mw"], sum(v[3] for v in instances.values())],
    ]
    for label, signoff, summed in rows:
        if summed is not None and abs(signoff - summed) > 0.005 * max(1.0, signoff):
            fail(f"instances add up to {summed:.3f} mW of {label}, the sign-off says {signoff:.3f} mW")
    report.table("kind", "Sign-off power by kind (TT, func, workload)",
                 ["kind", "mW", "share %", "instances mW"],
                 [[label, signoff, 100 * signoff / figures["power_mw"], summed] for label, signoff, summed in rows],
                 ["", ".3f", ".1f", ".3f"])
    return added


def class_tables(report, design, classes, units, roots, buffers, instances):
    groups = collections.defaultdict(list)
    for name, kind in classes.items():
        if kind == "clock buffers":
            root = buffers[name]
            groups[f"clock buffers, {root.replace('port ', '') if root.startswith('port') else unit_of(root)}"] \
                .append(name)
        elif kind in ("registers", "combinational"):
            continue
        elif kind == "macros":
            groups[f"macro {name.split('.g_')[0]}"].append(name)
        else:
            groups[kind].append(name)
    order = sorted(groups, key=lambda label: (not label.startswith("clock"), label.startswith("macro"), label))
    rows = [power_row(label, groups[label], instances) for label in order]
    report.table("class", "Power by cell class (TT, func, workload)", POWER_HEADER, rows, POWER_FORMATS)

    by_unit = collections.defaultdict(lambda: {"registers": [], "combinational": []})
    for name, kind in classes.items():
        if kind == "registers":
            by_unit[unit_of(name)]["registers"].append(name)
        elif kind == "combinational":
            by_unit[units[name]]["combinational"].append(name)
    rows = []
    for unit in sorted(by_unit, key=unit_key):
        registers = power_row(unit, by_unit[unit]["registers"], instances)
        logic = power_row(unit, by_unit[unit]["combinational"], instances)
        rows.append([unit, registers[1], registers[5], logic[1], logic[5], registers[5] + logic[5]])
    rows.append(["total"] + [sum(row[column] for row in rows) for column in range(1, 6)])
    report.table("unit", "Registers and combinational cells by unit (TT, func, workload)",
                 ["unit", "registers", "registers mW", "logic cells", "logic mW", "total mW"], rows,
                 ["", "d", ".3f", "d", ".3f", ".3f"])


def gate_tables(report, design, classes, roots, buffers, instances, activity, shown):
    clock_rate = activity["clk"][0]
    cycle_rate = clock_rate / 2
    registers = {}
    for (name, pin), root in roots.items():
        if classes[name] == "registers":
            registers[name] = (design.cells[name][0], activity.get(f"{name}.{pin}", (0.0, 0.0))[0],
                               output_rate(activity, name, design.cells[name][1]))
    energy = clock_pin_energy(registers, instances, activity)
    register_root = {name: root for (name, pin), root in roots.items() if classes[name] == "registers"}

    # Gates
    rows = []
    for gate in sorted(name for name, kind in classes.items() if kind == "clock gates"):
        enable = activity.get(f"{gate}.GCLK")
        if enable is None:
            fail(f"no activity on {gate}.GCLK")
        behind = [name for name, root in register_root.items() if root == gate]
        macros = sorted({name for (name, pin), root in roots.items() if root == gate and classes[name] == "macros"})
        tree = [name for name, root in buffers.items() if root == gate]
        rows.append([gate.replace(".u_icg", ""), enable[0] / clock_rate, len(behind), len(macros),
                     power_row("", tree, instances)[5], power_row("", behind, instances)[5],
                     power_row("", macros, instances)[5]])
    report.table("gates", "Clock gates: enable duty (GCLK transitions over clk transitions)",
                 ["gate", "duty", "registers", "macros", "tree mW", "registers mW", "macros mW"], rows,
                 ["", ".3f", "d", "d", ".3f", ".3f", ".3f"])

    # Registers on the clk root
    limit = 1 / SAMPLE_CYCLES
    quiet = collections.Counter()
    ungated = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    engine = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, root in register_root.items():
        cell, clock, output = registers[name]
        if root == "port clk":
            group = ungated
        elif root == "u_engine_gate.u_icg":
            group = engine
        else:
            continue
        change = output / cycle_rate
        clock_power = energy[cell] * clock
        entry = group[bus_of(name)]
        entry[0] += 1
        entry[1] += change
        entry[2] += clock_power
        entry[3] += clock_power * max(0.0, 1 - change)
        if group is ungated and change <= limit:
            quiet[unit_of(name)] += 1

    def bus_rows(group, duty=None):
        rows = []
        for bus, (count, change, clock_power, saving) in group.items():
            rate = change / count
            row = [bus, count, rate, clock_power / count * 1e3, saving, "yes" if rate <= limit else ""]
            if duty is not None:
                row.insert(3, rate / duty)
            rows.append(row)
        return sorted(rows, key=lambda row: -row[-2])

    rows = bus_rows(ungated)
    by_unit = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for bus, count, rate, clock_uw, saving, flag in rows:
        entry = by_unit[unit_of(bus)]
        entry[0] += count
        entry[1] += rate * count
        entry[2] += saving
    unit_rows = [[unit, count, change / count, saving, quiet[unit]] for unit, (count, change, saving)
                 in sorted(by_unit.items(), key=lambda item: -item[1][2])]
    unit_rows.append(["total", sum(row[1] for row in unit_rows),
                      sum(row[1] * row[2] for row in unit_rows) / max(1, sum(row[1] for row in unit_rows)),
                      sum(row[3] for row in unit_rows), sum(row[4] for row in unit_rows)])
    report.table("ungated_units", "Registers clocked from the clk root, by unit",
                 ["unit", "registers", "changes/cycle", "saving if gated mW", "registers <= 1/35"], unit_rows,
                 ["", "d", ".4f", ".3f", "d"])
    report.table("ungated_buses", "Registers clocked from the clk root, by register (bus), largest saving first",
                 ["register", "bits", "changes/cycle", "clock pin uW", "saving if gated mW", "<= 1/35"], rows,
                 ["", "d", ".4f", ".3f", ".4f", ""], shown)

    duty = activity["u_engine_gate.u_icg.GCLK"][0] / clock_rate if "u_engine_gate.u_icg.GCLK" in activity else None
    if duty:
        rows = bus_rows(engine, duty)
        report.table("engine_buses", f"Registers behind u_engine_gate (duty {duty:.3f}), largest saving first",
                     ["register", "bits", "changes/cycle", "changes/enabled cycle", "clock pin uW",
                      "saving if gated mW", "<= 1/35"], rows, ["", "d", ".4f", ".4f", ".3f", ".4f", ""], shown)
    return energy


# Strobes of the macro masters, all active high in the models and LEFs.
USE_PINS = {"ce_in": "access (ce_in)", "we_in": "write strobe (we_in)", "ren_in": "read (ren_in)",
            "wen_in": "write (wen_in)"}


def macro_table(report, design, classes, roots, instances, activity):
    clock_rate = activity["clk"][0]
    rows = []
    for name in sorted(name for name, kind in classes.items() if kind == "macros"):
        cell, pins, view = design.cells[name]
        gates = sorted({roots[(name, pin)] for pin in view.clocks if (name, pin) in roots})
        clock_on = [activity.get(f"{gate}.GCLK", (None,))[0] for gate in gates]
        if not gates or None in clock_on:
            fail(f"macro {name} has no gated clock with activity")
        on = max(clock_on) / clock_rate
        strobes = {pin: activity.get(f"{name}.{pin}") for pin in USE_PINS if pin in pins}
        if not strobes or None in strobes.values():
            fail(f"macro {name} has no strobe activity")
        used = max(value[1] for pin, value in strobes.items() if pin in ("ce_in", "ren_in", "wen_in"))
        uses = ", ".join(f"{USE_PINS[pin]} {value[1] * SLOT_CYCLES:.0f}" for pin, value in strobes.items())
        rows.append([name.split(".g_")[0], cell, round(on * SLOT_CYCLES), round(used * SLOT_CYCLES),
                     round(on * SLOT_CYCLES) - round(used * SLOT_CYCLES), uses, sum(instances[name][1:])])
    report.table("macros", f"Macro clocks: clock-on cycles and cycles in use, per slot of {SLOT_CYCLES} cycles",
                 ["macro", "master", "clock on", "in use", "idle clocked", "strobes high", "Liberty mW"], rows,
                 ["", "", "d", "d", "d", "", ".3f"])


def slack_table(report, slack_path, design, classes, instances):
    slack = {}
    with open(need(slack_path)) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                fail(f"{slack_path} line {number} does not parse")
            try:
                slack[fields[0]] = None if fields[2] == "none" else float(fields[2])
            except ValueError:
                fail(f"{slack_path} line {number} does not parse")
    missing = [name for name in design.cells if name not in slack]
    if missing:
        fail(f"{len(missing)} instances have no slack, for example {missing[:3]}")
    counts = collections.Counter()
    leakage = collections.Counter()
    for name, kind in classes.items():
        if kind == "macros":
            continue
        cell = design.cells[name][0]
        flavour = next((label for label, suffix in VT_FLAVOURS if cell.endswith(suffix)), None)
        if flavour is None:
            fail(f"{name} ({cell}) has no known Vt flavour")
        value = slack[name]
        bucket = "no path" if value is None else next(label for label, low, high in SLACK_BUCKETS
                                                         if low <= value < high)
        counts[(flavour, bucket)] += 1
        leakage[(flavour, bucket)] += instances[name][3]
    rows = []
    buckets = [label for label, _, _ in SLACK_BUCKETS] + ["no path"]
    for bucket in buckets:
        total = sum(counts[(flavour, bucket)] for flavour, _ in VT_FLAVOURS)
        row = [bucket, total]
        for flavour, _ in VT_FLAVOURS:
            row += [counts[(flavour, bucket)], 100 * counts[(flavour, bucket)] / max(1, total),
                    leakage[(flavour, bucket)] * 1e3]
        rows.append(row)
    header = ["worst setup slack", "cells"]
    formats = ["", "d"]
    for flavour, _ in VT_FLAVOURS:
        header += [flavour, f"{flavour} %", f"{flavour} leak uW"]
        formats += ["d", ".1f", ".2f"]
    report.table("vt_slack", "Cells by Vt and worst setup slack at SS (func), leakage at TT", header, rows, formats)


def run_slack(args, work):
    table = work / "slack.tsv"
    env = dict(os.environ)
    env.update({
        "POWER_SLACK_LIBS": " ".join(args.lib),
        "POWER_SLACK_NETLIST": str(need(Path(args.pnr) / "final.v")),
        "POWER_SLACK_SPEF": str(need(Path(args.signoff) / "parasitics" / "SS.spef")),
        "POWER_SLACK_SDC": str(need(args.sdc)),
        "POWER_SLACK_TABLE": str(table),
    })
    log = work / "slack.log"
    with open(log, "w") as output:
        result = subprocess.run(["sta", "-no_init", "-exit", str(Path(__file__).with_name("power_slack.tcl"))],
                                stdout=output, stderr=subprocess.STDOUT, env=env, timeout=3600)
    text = log.read_text()
    if result.returncode != 0 or "POWERSLACK instances" not in text or re.search(r"^Error", text, re.M):
        fail(f"timing session failed, see {log}")
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", default="build/signoff/pimc", help="sign-off output of the layout")
    parser.add_argument("--pnr", default="build/pnr", help="layout folder with final.v")
    parser.add_argument("--lib", nargs="+", required=True, help="slow-corner Liberty, cells and macros")
    parser.add_argument("--sdc", default=str(PROJECT_DIR / "constraints" / "func.sdc"))
    parser.add_argument("--work", default="build/reports/power_breakdown")
    parser.add_argument("--csv", default="build/reports/power_breakdown.csv")
    parser.add_argument("--label", required=True)
    parser.add_argument("--rows", type=int, default=20, help="rows shown of each register table")
    parser.add_argument("--slack-table", help="per-instance slack of an earlier session, instead of a new one")
    args = parser.parse_args()

    signoff = Path(args.signoff)
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    figures = read_report(signoff / "report.json")
    instances = read_instances(signoff / "power" / "instances.tsv")
    activity = read_activity(signoff / "activity" / "activity.tcl")
    liberty = read_liberty(power_libraries(signoff / "power" / "power.tcl"))
    netlist, assigns = read_netlist(Path(args.pnr) / "final.v")

    # Every instance of the netlist has a power line, and every other line is a physical cell.
    for name, (cell, _) in netlist.items():
        if name not in instances or instances[name][0] != cell:
            fail(f"{name} ({cell}) has no matching power line")
    for name, (cell, *power) in instances.items():
        if name not in netlist and not (PHYSICAL_CELLS.match(cell) and not any(power)):
            fail(f"{name} ({cell}) has power but is not in the netlist")

    design = Design(netlist, assigns, liberty)
    roots, buffers = trace_clocks(design)
    classes = classify(design, buffers)
    units = attribute_logic(design, classes)

    report = Report(args.label)
    kind_table(report, figures, classes, instances)
    class_tables(report, design, classes, units, roots, buffers, instances)
    gate_tables(report, design, classes, roots, buffers, instances, activity, args.rows)
    macro_table(report, design, classes, roots, instances, activity)
    slack_path = Path(args.slack_table) if args.slack_table else run_slack(args, work)
    slack_table(report, slack_path, design, classes, instances)

    text = "\n".join(report.text)
    (work / "power_breakdown.rst").write_text(text)
    with open(args.csv, "w", newline="") as output:
        writer = csv.writer(output)
        writer.writerow(["layout", "table", "row", "column", "value"])
        writer.writerows(report.rows)
    print(text)


if __name__ == "__main__":
    main()
