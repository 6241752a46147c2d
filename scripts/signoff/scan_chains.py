import json
import re

from common import CheckError, need_file

LOCKUP = re.compile(r"^(DLL|DHL)x")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
REPEATER = re.compile(r"^(BUF|HB\d|INV|CKINV)")


def plain_name(name):
    return name.replace("\\", "")


def read_description(path, count):
    try:
        description = json.loads(need_file(path, "scan description").read_text())
        chains = description["chains"]
        if len(chains) != count:
            raise CheckError(f"the scan description lists {len(chains)} chains, not {count}")
        result = []
        for chain in chains:
            flops = [plain_name(cell["instance"]) for cell in chain["cells"] if cell["kind"] == "flop"]
            cells = [plain_name(cell["instance"]) for cell in chain["cells"]]
            if chain["length"] != len(flops):
                raise CheckError(f"{chain['name']} gives length {chain['length']} but lists {len(flops)} flops")
            result.append({"name": chain["name"], "scan_in": chain["scan_in"], "scan_out": chain["scan_out"],
                           "length": chain["length"], "cells": cells})
        return result
    except (KeyError, TypeError, ValueError) as error:
        raise CheckError(f"unreadable scan description {path}: {error}")


# Follows each chain through the netlist from its scan input, along SI and the lockup latches' D, to the port.
# Buffers and inverters that repair puts on the way are passed, and so is any other load of such a net.
def trace(module, scan_in, scan_out):
    alias = {}
    for left, right in module.assigns:
        alias.setdefault(right, set()).add(left)
    elements = {}
    repeaters = {}
    outputs = {}
    for instance in module.instances:
        if SCAN_FLOP.match(instance.cell):
            data_pin, output_pin = "SI", "QN"
        elif LOCKUP.match(instance.cell):
            data_pin, output_pin = "D", "Q"
        elif REPEATER.match(instance.cell):
            for net in instance.pins.get("A", []):
                repeaters.setdefault(net, []).extend(instance.pins.get("Y", []))
            continue
        else:
            continue
        for net in instance.pins.get(data_pin, []):
            elements.setdefault(net, []).append(instance)
        outputs[instance.name] = instance.pins.get(output_pin, [])

    def followers(start):
        found = []
        reached_port = False
        pending = [start]
        visited = set()
        while pending:
            net = pending.pop()
            if net in visited:
                continue
            visited.add(net)
            if net == scan_out or scan_out in alias.get(net, ()):
                reached_port = True
            found.extend(elements.get(net, []))
            pending.extend(repeaters.get(net, []))
            pending.extend(alias.get(net, ()))
        return found, reached_port

    net = scan_in
    cells = []
    seen = set()
    while True:
        found, reached_port = followers(net)
        if reached_port and not found:
            return cells, None
        if len(found) != 1 or reached_port:
            problem = "ends" if not found else f"forks into {len(found) + reached_port}"
            return cells, f"{problem} at net {net} after {len(cells)} cells"
        instance = found[0]
        if instance.name in seen:
            return cells, f"loops back to {instance.name}"
        seen.add(instance.name)
        cells.append((instance.name, bool(SCAN_FLOP.match(instance.cell))))
        if len(outputs[instance.name]) != 1:
            return cells, f"{instance.name} drives no chain net"
        net = outputs[instance.name][0]
