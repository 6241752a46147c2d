#!/usr/bin/env python3
"""Change list of a functional ECO, found at the border of the changed module.

Every register of the changed module, and every register and port that the module's registers reach through
logic, is compared between the routed netlist and the netlist synthesised from the patched RTL: its clock
edge, and the functions of its data, clear and preset inputs over the module's inputs and registers. The
functions are compared by bit-parallel simulation on random vectors, so a difference is certain and an
agreement is only as strong as the vectors; the sign-off equivalence check gives the proof afterwards.
"""

import argparse
import gzip
import json
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "signoff"))
import netlist  # noqa: E402
from common import CheckError  # noqa: E402

VECTOR_BITS = 4096
MASK = (1 << VECTOR_BITS) - 1
REGISTER_SUFFIX = re.compile(r"^(.*?)\$_[A-Z0-9_]+_$")


# LIBERTY
def liberty_groups(text):
    """Cells with their pin directions and functions and their flip-flop or latch statements."""
    cells = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        depth = 1
        position = match.end()
        while depth:
            opening = text.find("{", position)
            closing = text.find("}", position)
            if opening != -1 and opening < closing:
                depth += 1
                position = opening + 1
            else:
                depth -= 1
                position = closing + 1
        body = text[match.end():position]
        cell = {"pins": {}, "ff": None, "sequential": False}
        for pin in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
            chunk = body[pin.end():pin.end() + 4000]
            direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", chunk)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", chunk.split("timing")[0])
            cell["pins"][pin.group(1)] = {
                "direction": direction.group(1) if direction else None,
                "function": function.group(1) if function else None,
            }
        ff = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{([^}]*)\}", body)
        if ff:
            attributes = dict(re.findall(r"(\w+)\s*:\s*\"([^\"]*)\"", ff.group(3)))
            cell["ff"] = {"state": ff.group(1), "state_inverted": ff.group(2), **attributes}
        cell["sequential"] = bool(ff) or bool(re.search(r"\b(latch|statetable|clock_gating_integrated_cell)\b", body))
        cells[name] = cell
    return cells


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt", errors="replace") as handle:
            cells.update(liberty_groups(handle.read()))
    return cells


def liberty_expression(function):
    """Liberty function text as a Python expression over pin values held in v."""
    text = re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", r"v['\1']", function)
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\)\s*\(", ") & (", text)
    text = re.sub(r"\]\s+v\[", "] & v[", text)
    if text.strip() == "1":
        return "MASK"
    return text


class Logic:
    """Values of the nets of one flat netlist on the shared random vectors."""

    def __init__(self, module, cells, scan_enable, constants):
        self.module = module
        self.cells = cells
        self.scan_enable = scan_enable
        self.constants = constants
        self.driver = {}
        self.instances = {}
        self.alias = {}
        for left, right in module.assigns:
            self.alias[left] = right
        for instance in module.instances:
            self.instances[instance.name] = instance
            cell = cells.get(instance.cell)
            for pin, bits in instance.pins.items():
                if not bits:
                    continue
                if cell is None:
                    direction = "output" if pin.startswith(("rd_out", "Q", "dout")) else "input"
                else:
                    direction = cell["pins"].get(pin, {}).get("direction")
                if direction == "output":
                    self.driver[bits[0]] = (instance, pin)
        self.values = {}
        self.compiled = {}

    def leaf(self, name):
        if name == self.scan_enable or name in self.constants:
            return self.constants.get(name, 0)
        generator = random.Random(name)
        return generator.getrandbits(VECTOR_BITS)

    def register_name(self, instance):
        match = REGISTER_SUFFIX.match(instance.name)
        return match.group(1) if match else instance.name

    def function(self, text):
        if text not in self.compiled:
            expression = liberty_expression(text)
            self.compiled[text] = compile(expression, text, "eval")
        return self.compiled[text]

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current == "1'b0":
                self.values[current] = 0
                stack.pop()
                continue
            if current == "1'b1":
                self.values[current] = MASK
                stack.pop()
                continue
            if current in self.alias:
                source = self.alias[current]
                if source not in self.values:
                    stack.append(source)
                    continue
                self.values[current] = self.values[source]
                stack.pop()
                continue
            if current not in self.driver:
                if self.module.directions.get(current.split("[")[0]) == "input" or current in self.module.directions:
                    self.values[current] = self.leaf("port:" + current)
                    stack.pop()
                    continue
                raise CheckError(f"net {current} has no driver")
            instance, pin = self.driver[current]
            cell = self.cells.get(instance.cell)
            if cell is None:
                self.values[current] = self.leaf(f"macro:{instance.name}/{pin}")
                stack.pop()
                continue
            if cell["sequential"]:
                state = self.leaf("register:" + self.register_name(instance))
                function = cell["pins"][pin]["function"] or ""
                inverted = cell["ff"] is not None and function.strip() == cell["ff"]["state_inverted"]
                if cell["ff"] is None and function.strip().startswith("!"):
                    inverted = True
                self.values[current] = (~state & MASK) if inverted else state
                stack.pop()
                continue
            function = cell["pins"].get(pin, {}).get("function")
            if function is None:
                self.values[current] = self.leaf(f"macro:{instance.name}/{pin}")
                stack.pop()
                continue
            inputs = {name: bits[0] for name, bits in instance.pins.items()
                      if bits and cell["pins"].get(name, {}).get("direction") == "input"}
            missing = [bits for bits in inputs.values() if bits not in self.values]
            if missing:
                stack.extend(missing)
                continue
            pins = {name: self.values[bits] for name, bits in inputs.items()}
            self.values[current] = eval(self.function(function), {"MASK": MASK}, {"v": pins}) & MASK
            stack.pop()
        return self.values[net]

    def pin_value(self, instance, pin):
        bits = instance.pins.get(pin)
        if not bits:
            return 0
        return self.value(bits[0])

    def register_signature(self, instance):
        """Clock edge, next state, clear and preset of one flip-flop, as vectors."""
        cell = self.cells[instance.cell]
        ff = cell["ff"]
        if ff is None:
            raise CheckError(f"{instance.name} ({instance.cell}) is not a flip-flop")
        pins = {name: self.pin_value(instance, name) for name, info in cell["pins"].items()
                if info["direction"] == "input"}
        evaluate = lambda text: eval(self.function(text), {"MASK": MASK}, {"v": pins}) & MASK
        return {
            "clock": evaluate(ff["clocked_on"]),
            "next_state": evaluate(ff["next_state"]),
            "clear": evaluate(ff["clear"]) if "clear" in ff else 0,
            "preset": evaluate(ff["preset"]) if "preset" in ff else 0,
        }

    def registers(self, prefix):
        found = {}
        for instance in self.module.instances:
            cell = self.cells.get(instance.cell)
            if cell and cell["ff"] and instance.name.startswith(prefix):
                found[self.register_name(instance)] = instance
        return found

    def fanout_registers(self, start_registers):
        """Registers and output ports that the given registers reach through logic."""
        loads = {}
        for instance in self.module.instances:
            cell = self.cells.get(instance.cell)
            for pin, bits in instance.pins.items():
                if not bits:
                    continue
                direction = cell["pins"].get(pin, {}).get("direction") if cell else "input"
                if direction == "input":
                    loads.setdefault(bits[0], []).append((instance, pin))
        reverse_alias = {}
        for left, right in self.alias.items():
            reverse_alias.setdefault(right, []).append(left)
        pending = []
        for instance in start_registers:
            cell = self.cells[instance.cell]
            for pin, bits in instance.pins.items():
                if bits and cell["pins"].get(pin, {}).get("direction") == "output":
                    pending.append(bits[0])
        seen = set()
        registers = set()
        ports = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            pending.extend(reverse_alias.get(net, []))
            if self.module.directions.get(net.split("[")[0]) == "output":
                ports.add(net)
            for instance, pin in loads.get(net, []):
                cell = self.cells.get(instance.cell)
                if cell is None or pin in ("SI", "SE"):
                    continue
                if cell["sequential"]:
                    if cell["ff"]:
                        registers.add(self.register_name(instance))
                    continue
                for output, bits in instance.pins.items():
                    if bits and cell["pins"].get(output, {}).get("direction") == "output":
                        pending.append(bits[0])
        return registers, ports


# MODULE AND INSTANCE
def changed_modules(patches):
    files = []
    for patch in patches:
        for line in Path(patch).read_text().splitlines():
            if line.startswith("+++ "):
                files.append(line[4:].split("\t")[0].removeprefix("b/"))
    return [path for path in files if path.startswith("rtl/")]


def module_instance(rtl_dir, module_file):
    text = (rtl_dir / Path(module_file).name).read_text()
    module = re.search(r"^\s*module\s+(\w+)", text, re.M).group(1)
    instances = []
    for path in sorted(rtl_dir.glob("*.sv")):
        for match in re.finditer(rf"^\s*{module}\s*(?:#\s*\((?:[^;]*?)\))?\s*(\w+)\s*\(", path.read_text(), re.M):
            instances.append(match.group(1))
    if len(instances) != 1:
        raise CheckError(f"module {module} has {len(instances)} instances ({instances}); one is supported")
    return module, instances[0]


# SCAN TWINS
def implementation_master(new_master, old_master):
    """The new register's master: its scan twin where the old register was a scan flop."""
    twin = re.match(r"^DFF([HL])QN(x\d+)_(ASAP7_75t_\w+)$", new_master)
    if old_master.startswith("SDF") and twin:
        return f"SDF{twin.group(1)}x1_{twin.group(3)}" if twin.group(2) == "x1" else f"SDF{twin.group(1)}{twin.group(2)}_{twin.group(3)}"
    return new_master


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="netlist of the routed layout")
    parser.add_argument("--new", required=True, help="netlist synthesised from the patched RTL")
    parser.add_argument("--rtl", required=True, help="patched RTL folder")
    parser.add_argument("--patch", action="append", required=True)
    parser.add_argument("--scan", required=True, help="scan description of the routed layout")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--top", default="pimc")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--inserted-port", action="append", default=[], help="ports that only the layout drives")
    parser.add_argument("--out", required=True)
    parser.add_argument("--tcl", required=True, help="the same lists for the layout script")
    parser.add_argument("--scan-out", required=True, help="scan description of the ECO's layout")
    arguments = parser.parse_args()

    files = changed_modules(arguments.patch)
    if len(files) != 1:
        raise CheckError(f"the patches change {len(files)} RTL files ({files}); one module is supported")
    module, instance = module_instance(Path(arguments.rtl), files[0])
    prefix = instance + "."

    cells = read_liberty(arguments.lib)
    base = Logic(netlist.read(arguments.base, arguments.top), cells, "port:" + arguments.scan_enable, {})
    new = Logic(netlist.read(arguments.new, arguments.top), cells, "port:" + arguments.scan_enable, {})

    # REGISTERS AT THE BORDER
    base_registers = base.registers(prefix)
    new_registers = new.registers(prefix)
    if set(base_registers) != set(new_registers):
        raise CheckError("registers of the module differ in name: "
                         f"only in the layout {sorted(set(base_registers) - set(new_registers))}, "
                         f"only in the new netlist {sorted(set(new_registers) - set(base_registers))}")
    base_fanout, base_ports = base.fanout_registers(base_registers.values())
    new_fanout, new_ports = new.fanout_registers(new_registers.values())
    border = sorted((base_fanout | new_fanout) - set(base_registers))
    all_base = base.registers("")
    all_new = new.registers("")
    missing = [name for name in border if name not in all_base or name not in all_new]
    if missing:
        raise CheckError(f"registers at the border are missing on one side: {missing}")

    changed = []
    unchanged = []
    for name in sorted(base_registers) + border:
        old = all_base[name]
        fresh = all_new[name]
        old_signature = base.register_signature(old)
        new_signature = new.register_signature(fresh)
        differences = [key for key in old_signature if old_signature[key] != new_signature[key]]
        entry = {"register": name, "layout": old.name, "layout_cell": old.cell, "new": fresh.name,
                 "new_cell": fresh.cell, "differs": differences}
        (changed if differences else unchanged).append(entry)
    border_ports = sorted(port for port in base_ports | new_ports
                          if not any(port.startswith(prefix_port) for prefix_port in arguments.inserted_port))
    port_differences = [port for port in border_ports if base.value(port) != new.value(port)]
    if port_differences:
        raise CheckError(f"output ports change: {port_differences}; only register changes are supported")
    outside = [entry["register"] for entry in changed if not entry["register"].startswith(prefix)]
    if outside:
        raise CheckError(f"registers outside {instance} change: {outside}")

    # REMOVED AND ADDED CELLS
    removed = []
    added = []
    for entry in changed:
        if set(entry["differs"]) - {"clock"}:
            raise CheckError(f"{entry['register']}: {entry['differs']} change; copying input cones is not supported")
        old = all_base[entry["register"]]
        fresh = all_new[entry["register"]]
        master = implementation_master(fresh.cell, old.cell)
        if master not in cells:
            raise CheckError(f"{entry['register']}: no cell {master}")
        wanted_clock = new.register_signature(fresh)["clock"]
        clock_pin_function = cells[master]["ff"]["clocked_on"].strip()
        inverted_pin = clock_pin_function.startswith("!")
        wanted_net_value = (~wanted_clock & MASK) if inverted_pin else wanted_clock
        clock_net = None
        candidates = [old.pins["CLK"][0]] + sorted({instance.pins["CLK"][0] for instance in base_registers.values()})
        for net in candidates:
            if base.value(net) == wanted_net_value:
                clock_net = net
                break
        if clock_net is None:
            raise CheckError(f"{entry['register']}: no clock net of the wanted edge in the module; adding an inverter is not supported")
        connections = {}
        for pin, info in cells[master]["pins"].items():
            if info["direction"] not in ("input", "output") or pin in ("SI",):
                continue
            if pin == "CLK":
                connections[pin] = clock_net
            elif pin in old.pins and old.pins[pin]:
                connections[pin] = old.pins[pin][0]
            else:
                raise CheckError(f"{entry['register']}: pin {pin} of {master} has no net in the old cell")
        removed.append({"name": old.name, "master": old.cell})
        added.append({"name": fresh.name, "master": master, "site_of": old.name, "connections": connections})

    # SCAN CHAINS
    # A falling-edge flop takes its place at the head of its clock's part of the chain, behind the lockup latch:
    # behind a rising-edge flop of the same clock it would take that flop's bit in the same shift cycle.
    description = json.loads(Path(arguments.scan).read_text())
    replaced = {entry["site_of"]: entry for entry in added}
    rewired = []
    chains_changed = []
    for chain in description["chains"]:
        old_order = chain["cells"]
        names = [cell["instance"] for cell in old_order]
        if not any(name in replaced for name in names):
            continue
        output_net = {}
        predecessor = {}
        previous = "scan_in"
        for cell in old_order:
            chain_cell = base.instances[cell["instance"]]
            output_net[cell["instance"]] = chain_cell.pins["Q" if cell["kind"] == "lockup" else "QN"][0]
            predecessor[cell["instance"]] = previous
            previous = cell["instance"]
        order = list(old_order)
        for old_name, entry in replaced.items():
            if old_name not in names:
                continue
            index = [cell["instance"] for cell in order].index(old_name)
            if index == len(order) - 1:
                raise CheckError(f"chain {chain['name']}: {old_name} ends the chain; moving the scan output is not supported")
            old_cell = order.pop(index)
            edge = "fall" if cells[entry["master"]]["ff"]["clocked_on"].strip().startswith("!") else "rise"
            new_cell = dict(old_cell, instance=entry["name"], cell=entry["master"], edge=edge)
            output_net[entry["name"]] = output_net[old_name]
            predecessor[entry["name"]] = predecessor[old_name]
            position = index
            if edge == "fall":
                lockups = [i for i, cell in enumerate(order) if cell["kind"] == "lockup"
                           and i + 1 < len(order) and order[i + 1]["clock"] == old_cell["clock"]]
                if len(lockups) != 1:
                    raise CheckError(f"chain {chain['name']}: no single lockup latch ahead of the {old_cell['clock']} part")
                position = lockups[0] + 1
            order.insert(position, new_cell)
        rename = {old_name: entry["name"] for old_name, entry in replaced.items()}
        previous = "scan_in"
        for cell in order:
            name = cell["instance"]
            before = rename.get(predecessor[name], predecessor[name])
            if previous != before:
                rewired.append({"instance": name, "pin": "D" if cell["kind"] == "lockup" else "SI",
                                "net": output_net[previous], "after": previous})
            elif name in rename.values():
                old_name = next(old for old, new_name in rename.items() if new_name == name)
                rewired.append({"instance": name, "pin": "SI", "net": base.instances[old_name].pins["SI"][0],
                                "after": previous})
            previous = name
        chains_changed.append({"chain": chain["name"], "length": len([c for c in order if c["kind"] != "lockup"]),
                               "order": [cell["instance"] for cell in order]})

        # Inversions: a link that keeps its predecessor keeps the inversion of its buffers and inverters, a
        # rewired link joins the predecessor's output net directly, and every flop inverts through QN.
        link_inversion = {}
        parity_out = {"scan_in": False}
        for cell in old_order:
            name = cell["instance"]
            parity_out[name] = cell["inverted_from_scan_in"] ^ (cell["kind"] == "flop")
            link_inversion[(predecessor[name], name)] = cell["inverted_from_scan_in"] ^ parity_out[predecessor[name]]
        tail_inversion = chain["scan_out_inverted_from_scan_in"] ^ parity_out[old_order[-1]["instance"]]
        parity = {"scan_in": False}
        previous = "scan_in"
        for cell in order:
            name = cell["instance"]
            old_name = next((old for old, new_name in rename.items() if new_name == name), name)
            previous_old = next((old for old, new_name in rename.items() if new_name == previous), previous)
            inversion = link_inversion.get((previous_old, old_name), False)
            cell["inverted_from_scan_in"] = parity[previous] ^ inversion
            parity[name] = cell["inverted_from_scan_in"] ^ (cell["kind"] == "flop")
            previous = name
        chain["scan_out_inverted_from_scan_in"] = parity[previous] ^ tail_inversion
        chain["cells"] = order
        for entry in added:
            if entry["site_of"] in names:
                entry["connections"].pop("SI", None)

    result = {
        "module": module,
        "instance": instance,
        "vectors": VECTOR_BITS,
        "compared": {"module_registers": len(base_registers), "border_registers": len(border),
                     "border_ports": border_ports},
        "changed": changed,
        "unchanged": [entry["register"] for entry in unchanged],
        "remove": removed,
        "add": added,
        "scan_rewire": rewired,
        "chains": chains_changed,
    }
    Path(arguments.out).write_text(json.dumps(result, indent=2) + "\n")
    braced = lambda items: " ".join("{" + item + "}" for item in items)
    lines = ["set ECO_REMOVE [list " + " ".join("[list " + braced([entry["name"], entry["master"]]) + "]" for entry in removed) + "]"]
    lines.append("set ECO_ADD [list " + " ".join(
        "[list " + braced([entry["name"], entry["master"], entry["site_of"]]) + " [list "
        + braced([text for pair in entry["connections"].items() for text in pair]) + "]]" for entry in added) + "]")
    lines.append("set ECO_SCAN [list " + " ".join(
        "[list " + braced([entry["instance"], entry["pin"], entry["net"]]) + "]" for entry in rewired) + "]")
    Path(arguments.tcl).write_text("\n".join(lines) + "\n")
    Path(arguments.scan_out).write_text(json.dumps(description, indent=2) + "\n")
    print(f"{module} ({instance}): {len(base_registers)} registers and {len(border)} border registers compared, "
          f"{len(changed)} changed; {len(removed)} cells removed, {len(added)} added, {len(rewired)} scan inputs rewired")
    for entry in changed:
        print(f"  {entry['layout']} ({entry['layout_cell']}) -> {entry['new']} ({entry['new_cell']}): {', '.join(entry['differs'])}")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"ERROR: {error}")
        sys.exit(1)
