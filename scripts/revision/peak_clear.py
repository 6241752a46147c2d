#!/usr/bin/env python3
"""Change list of the peak clear for a metal-only ECO with spare cells, found by query of a flat netlist."""
import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "signoff"))
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "functional_eco"))
import netlist  # noqa: E402
from change_list import MASK, Logic, read_liberty  # noqa: E402
from common import CheckError  # noqa: E402

PEAK_BITS = 16
ADDRESS = 0x06
LEG_UM = 25.0
NETS = {
    "clear": "peak_clear",
    "clear_n": "peak_clear_n",
    "reset_n": "peak_reset_n",
    "reset": "peak_reset",
    "term": "peak_term",
}


# QUERIES
class Exhaustive(Logic):
    """Logic whose listed registers take every combination of values, each in its own vector bit."""

    def __init__(self, *arguments, registers=()):
        super().__init__(*arguments)
        self.patterns = {}
        for index, name in enumerate(registers):
            self.patterns["register:" + name] = sum(1 << row for row in range(1 << len(registers)) if row >> index & 1)

    def leaf(self, name):
        if name in self.patterns:
            return self.patterns[name]
        return super().leaf(name)


class Design:
    def __init__(self, path, top, cells, prefix):
        self.module = netlist.read(path, top)
        self.cells = cells
        self.prefix = prefix
        self.logic = Logic(self.module, cells, "port:scan_en", {"port:scan_en": 0, "port:test_mode": 0})
        self.instances = {instance.name: instance for instance in self.module.instances}
        self.loads = {}
        self.driver = {}
        for instance in self.module.instances:
            cell = cells.get(instance.cell)
            for pin, bits in instance.pins.items():
                if not bits:
                    continue
                direction = cell["pins"].get(pin, {}).get("direction") if cell else None
                if direction == "output":
                    self.driver[bits[0]] = (instance, pin)
                elif direction == "input":
                    self.loads.setdefault(bits[0], []).append((instance, pin))

    def register(self, name):
        found = [instance for instance in self.module.instances
                 if self.logic.register_name(instance) == self.prefix + name
                 and self.cells.get(instance.cell, {}).get("ff")]
        if len(found) != 1:
            raise CheckError(f"{len(found)} registers named {self.prefix}{name}")
        return found[0]

    def state(self, name):
        """A register's value, read from its Q or QN output."""
        flop = self.register(name)
        if flop.pins.get("Q"):
            return self.value(flop.pins["Q"][0])
        if flop.pins.get("QN"):
            return ~self.value(flop.pins["QN"][0]) & MASK
        raise CheckError(f"{flop.name} has no Q or QN net")

    def value(self, net):
        return self.logic.value(net)

    def net(self, instance, pin):
        bits = instance.pins.get(pin)
        if not bits:
            raise CheckError(f"{instance.name}/{pin} has no net")
        return bits[0]

    def inputs(self, instance):
        cell = self.cells[instance.cell]
        return {pin: bits[0] for pin, bits in instance.pins.items()
                if bits and cell["pins"].get(pin, {}).get("direction") == "input"}

    def output(self, instance):
        cell = self.cells[instance.cell]
        outputs = [bits[0] for pin, bits in instance.pins.items()
                   if bits and cell["pins"].get(pin, {}).get("direction") == "output"]
        if len(outputs) != 1:
            raise CheckError(f"{instance.name} drives {len(outputs)} nets")
        return outputs[0]

    def cone_forward(self, nets, depth):
        found = set()
        frontier = set(nets)
        for _ in range(depth):
            following = set()
            for net in frontier:
                for instance, pin in self.loads.get(net, []):
                    cell = self.cells.get(instance.cell)
                    if cell is None or cell["sequential"]:
                        continue
                    following.add(self.output(instance))
            found |= following
            frontier = following
        return found

    def support(self, net, depth=12):
        """Registers in a net's fan-in cone."""
        registers = set()
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, level = pending.pop()
            if current in seen or level > depth or current not in self.driver:
                continue
            seen.add(current)
            instance, _ = self.driver[current]
            cell = self.cells.get(instance.cell)
            if cell is None:
                continue
            if cell["sequential"]:
                registers.add(self.logic.register_name(instance))
                continue
            pending.extend((bits, level + 1) for bits in self.inputs(instance).values())
        return registers


def pick(candidates, design, what):
    if not candidates:
        raise CheckError(f"no net of the netlist gives {what}")
    return min(candidates, key=lambda net: (len(design.loads.get(net, [])), net))


def query(design):
    """The peak register's shared select nets and the decode's inputs, each proved by simulation."""
    rst = design.state("rst")
    drivers = {}
    for bit in range(PEAK_BITS):
        flop = design.register(f"u_sequencer.block_cycles_q[{bit}]")
        drivers[bit] = design.driver[design.net(flop, "D")][0]
    counts = {}
    for instance in drivers.values():
        for net in set(design.inputs(instance).values()):
            counts[net] = counts.get(net, 0) + 1
    shared = sorted(net for net, count in counts.items() if count >= 3)
    if len(shared) != 3:
        raise CheckError(f"the peak register's next-state gates share {len(shared)} nets ({shared}), wanted three")

    # The hold select is the inverse of the update-or-reset net, which the update select then completes.
    reset_or_update = hold = update = None
    for net in shared:
        others = [other for other in shared if other != net]
        for other in others:
            inverse = design.value(other) == (~design.value(net) & MASK)
            if inverse and net in design.inputs(design.driver[other][0]).values():
                reset_or_update, hold = net, other
    if reset_or_update is None:
        raise CheckError(f"no pair of inverse nets among {shared}")
    update = [net for net in shared if net not in (reset_or_update, hold)][0]
    or_gate = design.driver[reset_or_update][0]
    and_gate = design.driver[update][0]
    or_inputs = design.inputs(or_gate)
    reset_pins = [pin for pin, net in or_inputs.items() if design.value(net) == rst]
    if len(reset_pins) != 1:
        raise CheckError(f"{or_gate.name} ({or_gate.cell}) has {len(reset_pins)} inputs carrying rst")
    terms = sorted(net for pin, net in or_inputs.items() if pin != reset_pins[0])
    term_value = MASK
    for net in terms:
        term_value &= design.value(net)
    if design.value(reset_or_update) != (term_value | rst):
        raise CheckError(f"{reset_or_update} is not rst or the AND of {terms}")
    if design.value(update) != (term_value & ~rst & MASK):
        raise CheckError(f"{update} is not the AND of {terms} without rst")
    and_inputs = design.inputs(and_gate)
    if not set(terms) <= set(and_inputs.values()):
        raise CheckError(f"{and_gate.name} does not take both update terms {terms}")

    # The term that the clear gates is the slot's end, which holds no timer bit, so the comparison keeps its path.
    slot_terms = [net for net in terms if not any(".timer_q[" in name for name in design.support(net))]
    if len(slot_terms) != 1:
        raise CheckError(f"{len(slot_terms)} of the update terms {terms} hold no timer bit, wanted one")
    slot = slot_terms[0]
    slot_pin = [pin for pin, net in and_inputs.items() if net == slot][0]

    # DECODE INPUTS
    # Each decode net is proved on every combination of the ten registers that it may depend on, and its fan-in
    # must hold no other register.
    names = ["u_dl_port.cfg_valid", "u_dl_port.beat[63]"] + [f"u_dl_port.beat[{32 + bit}]" for bit in range(8)]
    full = {design.prefix + name for name in names}
    rows = MASK if len(names) >= 12 else (1 << (1 << len(names))) - 1
    design.logic = Exhaustive(design.module, design.cells, "port:scan_en", {"port:scan_en": 0, "port:test_mode": 0},
                              registers=[design.logic.register_name(design.register(name)) for name in names])
    valid = design.state("u_dl_port.cfg_valid")
    write = design.state("u_dl_port.beat[63]")
    address = [design.state(f"u_dl_port.beat[{32 + bit}]") for bit in range(8)]
    not_write = ~(valid & write) & MASK
    select = MASK
    for bit, state in enumerate(address):
        select &= state if ADDRESS >> bit & 1 else ~state & MASK
    not_select = ~select & MASK
    start = [design.output(design.register("u_dl_port.cfg_valid"))]
    candidates = design.cone_forward(start, 3)
    write_nets = [net for net in candidates if design.value(net) & rows == not_write & rows
                  and design.support(net) <= full]
    start = [design.output(design.register(f"u_dl_port.beat[{32 + bit}]")) for bit in range(8)]
    candidates = design.cone_forward(start, 6)
    select_nets = [net for net in candidates if design.value(net) & rows == not_select & rows
                  and design.support(net) <= full]
    return {
        "reset_or_update": reset_or_update,
        "reset_or_update_driver": or_gate.name,
        "hold": hold,
        "update": update,
        "update_gate": and_gate.name,
        "slot": slot,
        "slot_pin": slot_pin,
        "not_write": pick(write_nets, design, "the inverse of a configuration write"),
        "not_select": pick(select_nets, design, f"the inverse of address 0x{ADDRESS:02x}"),
        "reset_or_update_loads": sorted((instance.name, pin) for instance, pin in design.loads[reset_or_update]),
    }


# PLACEMENT
def components(def_path):
    places = {}
    inside = False
    for line in open(def_path):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line) if inside else None
        if match:
            places[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)), int(match.group(4)))
    return places


def distance(first, second):
    return (abs(first[0] - second[0]) + abs(first[1] - second[1])) / 1000.0


def choose_groups(design, found, places):
    """The pair of spare groups with the least wire whose every leg, cell to cell, is within reach."""
    groups = sorted({name[:-len("_tielo")] for name in places if re.fullmatch(r"spare_c\d+_r\d+_tielo", name)})
    if not groups:
        raise CheckError("no spare groups in the layout")
    drivers = {net: design.driver[net][0].name for net in (found["not_write"], found["not_select"],
                                                           found["reset_or_update"], found["slot"])}
    best = None
    for first in groups:
        for second in groups:
            cells, moves = change_list(found, first, second)
            if any(cell["instance"] not in places for cell in cells):
                continue
            output_of = {cell["output"][1]: cell["instance"] for cell in cells}
            legs = []
            for cell in cells:
                for net in cell["inputs"].values():
                    source = output_of.get(net, drivers.get(net))
                    legs.append((source, cell["instance"], distance(places[source][1:], places[cell["instance"]][1:])))
            for move in moves:
                source = output_of[move["to"]]
                legs.append((source, move["instance"], distance(places[source][1:], places[move["instance"]][1:])))
            longest = max(leg[2] for leg in legs)
            key = (max(longest - LEG_UM, 0.0), sum(leg[2] for leg in legs), first, second)
            if best is None or key < best[0]:
                best = (key, first, second, legs)
    key, first, second, legs = best
    if key[0] > 0:
        raise CheckError(f"no choice of spare groups keeps every leg within {LEG_UM} um: {legs}")
    return first, second, legs


# CHANGE LIST
def change_list(found, first, second):
    decode_nor = f"{first}_nor2_0"
    hold_nor = f"{second}_nor2_1" if first == second else f"{second}_nor2_0"
    cells = [
        {"instance": decode_nor, "role": "clear", "inputs": {"A": found["not_write"], "B": found["not_select"]},
         "output": ("Y", NETS["clear"])},
        {"instance": f"{second}_inv_0", "role": "clear_n", "inputs": {"A": NETS["clear"]},
         "output": ("Y", NETS["clear_n"])},
        {"instance": hold_nor, "role": "reset_n", "inputs": {"A": found["reset_or_update"], "B": NETS["clear"]},
         "output": ("Y", NETS["reset_n"])},
        {"instance": f"{second}_inv_1", "role": "reset", "inputs": {"A": NETS["reset_n"]},
         "output": ("Y", NETS["reset"])},
        {"instance": f"{second}_ao22", "role": "term", "inputs": {"A1": found["slot"], "A2": NETS["clear_n"]},
         "output": ("Y", NETS["term"]), "tied": ["B1", "B2"]},
    ]
    moves = [{"instance": name, "pin": pin, "from": found["reset_or_update"], "to": NETS["reset"]}
             for name, pin in found["reset_or_update_loads"]]
    moves.append({"instance": found["update_gate"], "pin": found["slot_pin"], "from": found["slot"],
                  "to": NETS["term"]})
    return cells, moves


def tcl_list(items):
    return "{" + " ".join(tcl_list(item) if isinstance(item, (list, tuple)) else "{" + str(item) + "}"
                          for item in items) + "}"


# NETLIST EDIT
def edit_netlist(path, out, cells, moves, masters):
    text = open(path).read()
    for move in moves:
        name = re.escape("\\" + move["instance"] + " ") if not re.fullmatch(r"\w+", move["instance"]) \
            else re.escape(move["instance"])
        pattern = re.compile(rf"(\b\w+\s+{name}\s*\()(.*?)(\);)", re.DOTALL)
        matches = list(pattern.finditer(text))
        if len(matches) != 1:
            raise CheckError(f"{len(matches)} instances {move['instance']} in {path}")
        match = matches[0]
        body, count = re.subn(rf"\.{move['pin']}\s*\(\s*{re.escape(move['from'])}\s*\)",
                              f".{move['pin']}({move['to']})", match.group(2))
        if count != 1:
            raise CheckError(f"{move['instance']}/{move['pin']} is not on {move['from']} in {path}")
        text = text[:match.start(2)] + body + text[match.end(2):]
    # New nets are declared before their first use, with the netlist's own wires.
    first_wire = re.search(r"^\s*wire\b", text, re.M)
    if first_wire is None:
        raise CheckError(f"no wire declaration in {path}")
    declarations = "".join(f"  wire {net};\n" for net in NETS.values())
    text = text[:first_wire.start()] + declarations + text[first_wire.start():]
    # A layout's netlist holds the spares already, with their inputs on the group's tie net and no output net:
    # those pins are rewired. A synthesised netlist has none, and the cells are added.
    lines = []
    for cell in cells:
        pattern = re.compile(rf"(\b{re.escape(masters[cell['instance']])}\s+{re.escape(cell['instance'])}\s*\()(.*?)(\);)",
                             re.DOTALL)
        found = list(pattern.finditer(text))
        if found:
            body = found[0].group(2)
            for pin, net in list(cell["inputs"].items()) + [cell["output"]]:
                body, count = re.subn(rf"\.{pin}\s*\(\s*[^()]*?\s*\)", f".{pin}({net})", body)
                if count == 0:
                    body = body.rstrip() + f",\n    .{pin}({net})"
            text = text[:found[0].start(2)] + body + text[found[0].end(2):]
            continue
        pins = [f".{pin}({net})" for pin, net in cell["inputs"].items()]
        pins += [f".{pin}(1'b0)" for pin in cell.get("tied", [])]
        pins.append(f".{cell['output'][0]}({cell['output'][1]})")
        lines.append(f"  {masters[cell['instance']]} {cell['instance']} ({', '.join(pins)});")
    end = text.rfind("endmodule")
    text = text[:end] + "\n".join(lines) + "\n" + text[end:]
    open(out, "w").write(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="flat netlist to query")
    parser.add_argument("--top", required=True)
    parser.add_argument("--prefix", default="", help="instance path above the block's units, such as u_core.")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--def", dest="def_path", help="layout whose spare groups are chosen")
    parser.add_argument("--changes", help="change list to read (netlist edit) or write (layout)")
    parser.add_argument("--tcl", help="the change list for the layout stage")
    parser.add_argument("--out", help="edited netlist")
    arguments = parser.parse_args()

    design = Design(arguments.netlist, arguments.top, read_liberty(arguments.lib), arguments.prefix)
    found = query(design)
    for key in ("reset_or_update", "hold", "update", "slot", "not_write", "not_select"):
        print(f"{key}: {found[key]} ({len(design.loads.get(found[key], []))} loads)")

    if arguments.def_path:
        places = components(arguments.def_path)
        first, second, legs = choose_groups(design, found, places)
        cells, moves = change_list(found, first, second)
        masters = {cell["instance"]: places[cell["instance"]][0] for cell in cells}
        ties = sorted({f"{first}_tie", f"{second}_tie"})
        # Nets that lose a pin are routed again, since their wire would still reach the pin that left. Nets that
        # only gain one keep their wire and get a branch.
        touched = sorted({found["reset_or_update"], found["slot"], *ties})
        joined = sorted({found["not_write"], found["not_select"]})
        result = {"found": found, "groups": [first, second], "legs": legs, "cells": cells, "moves": moves,
                  "masters": masters, "touched": touched, "joined": joined, "new_nets": list(NETS.values())}
        for start, end, length in legs:
            print(f"leg {start} -> {end}: {length:.1f} um")
        json.dump(result, open(arguments.changes, "w"), indent=1)
        with open(arguments.tcl, "w") as handle:
            handle.write(f"set ECO_CELLS {tcl_list([(c['instance'], c['role'], [x for p in c['inputs'].items() for x in p], list(c['output'])) for c in cells])}\n")
            handle.write(f"set ECO_MOVES {tcl_list([(m['instance'], m['pin'], m['from'], m['to']) for m in moves])}\n")
            handle.write(f"set ECO_NEW_NETS {tcl_list(list(NETS.values()))}\n")
            handle.write(f"set ECO_TOUCHED {tcl_list(touched)}\n")
            handle.write(f"set ECO_JOINED {tcl_list(joined)}\n")
        print(f"spare groups {first} and {second}: {len(cells)} cells taken, {len(moves)} pins moved, "
              f"{len(touched)} nets routed again, {len(joined)} nets branched and {len(NETS)} new")
    else:
        layout = json.load(open(arguments.changes))
        for key in ("reset_or_update", "slot", "not_write", "not_select"):
            if found[key] != layout["found"][key]:
                print(f"note: {key} is {found[key]} here and {layout['found'][key]} in the layout")
        cells, moves = change_list(found, *layout["groups"])
        edit_netlist(arguments.netlist, arguments.out, cells, moves, layout["masters"])
        print(f"{len(cells)} cells added and {len(moves)} pins moved in {arguments.out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL: {error}")
        sys.exit(1)
