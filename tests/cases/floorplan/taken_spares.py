#!/usr/bin/env python3
import argparse
import importlib.util
import json
import os
import re

# Each case is a built final layout with the spares of a metal ECO taken in its NETS section, as the check lists
# them, and then at most one fault. The wiring is left as it is, since the check reads connections and places.
PLAIN_GATE = re.compile(r"^(NAND2|NOR2|AOI22|AO22|OA22|OAI22|OAI21|AOI21|AO21|OA21|AND2|OR2|XOR2|XNOR2|NAND3|NOR3|"
                          r"AND3|OR3|AO221|OA211|AOI211|OAI211|MAJ)")


def load_check(path):
    spec = importlib.util.spec_from_file_location("check_floorplan", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def escaped(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


# DEF TEXT
class Layout:
    def __init__(self, path):
        with open(path) as def_file:
            self.lines = def_file.read().splitlines()
        self.index()

    def copy(self):
        other = Layout.__new__(Layout)
        other.lines = list(self.lines)
        other.index()
        return other

    def index(self):
        self.components = {}
        self.nets = {}
        section = None
        for number, line in enumerate(self.lines):
            if re.match(r"^(COMPONENTS|NETS) \d+ ;", line):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section and line.startswith("    - "):
                name = line.split()[1].replace("\\", "")
                if section == "COMPONENTS":
                    self.components[name] = number
                else:
                    self.nets[name] = number

    def statement(self, net):
        first = self.nets[net]
        last = first
        while not self.lines[last].rstrip().endswith(";"):
            last += 1
        return first, last

    def disconnect(self, net, instance, pin):
        first, last = self.statement(net)
        pattern = re.compile(rf" \( {re.escape(escaped(instance))} {re.escape(pin)} \)")
        for number in range(first, last + 1):
            line, count = pattern.subn("", self.lines[number], count=1)
            if count:
                self.lines[number] = line
                return
        raise SystemExit(f"{instance}/{pin} is not on net {net}")

    def connect(self, net, instance, pin):
        number = self.nets[net]
        start = f"    - {escaped(net)}"
        self.lines[number] = start + f" ( {escaped(instance)} {pin} )" + self.lines[number][len(start):]

    def add_net(self, net, connections):
        end = next(i for i, line in enumerate(self.lines) if line == "END NETS")
        pins = " ".join(f"( {escaped(instance)} {pin} )" for instance, pin in connections)
        self.lines.insert(end, f"    - {escaped(net)} {pins} + USE SIGNAL ;")
        header = next(i for i, line in enumerate(self.lines) if line.startswith("NETS "))
        self.lines[header] = f"NETS {int(self.lines[header].split()[1]) + 1} ;"
        self.index()

    def move_vias(self, net, vias, box, dx):
        """Moves every via of the named kinds whose point lies in the box by dx, in the net's routes."""
        first, last = self.statement(net)
        moved = 0
        for number in range(first, last + 1):
            match = re.search(r"\( (-?\d+) (-?\d+) \) (\S+)( ;)?$", self.lines[number].rstrip())
            if not match or match.group(3) not in vias:
                continue
            x, y = int(match.group(1)), int(match.group(2))
            if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                self.lines[number] = self.lines[number][:match.start()] + f"( {x + dx} {y} ) " + \
                    self.lines[number][match.start(3):]
                moved += 1
        return moved

    def move_component(self, name, dx, dy):
        number = self.components[name]
        match = re.search(r"\( (-?\d+) (-?\d+) \)", self.lines[number])
        x, y = int(match.group(1)) + dx, int(match.group(2)) + dy
        self.lines[number] = self.lines[number][:match.start()] + f"( {x} {y} )" + self.lines[number][match.end():]

    def write(self, path):
        with open(path, "w") as def_file:
            def_file.write("\n".join(self.lines) + "\n")


# STAND-IN NETS
# Without the ECO's change list, each existing-net input takes the output net of the nearest plain gate whose
# loads are all plain gates, so that no scan link, clock or tie net is touched when its loads move.
def plain(design, masters, instance):
    component = design["components"].get(instance)
    if component is None or instance.startswith("spare_") or ".u_revision." in f".{instance}":
        return False
    return bool(PLAIN_GATE.match(component["master"])) and masters[component["master"]]["class"] == "CORE"


def stand_in_nets(check, design, masters, cell, count, taken_nets):
    pin_net = check.net_of_pins(design)
    origin = design["components"][cell]
    found = []
    candidates = sorted((abs(c["x"] - origin["x"]) + abs(c["y"] - origin["y"]), name)
                        for name, c in design["components"].items() if plain(design, masters, name))
    for _, name in candidates:
        net = pin_net.get((name, "Y"))
        if net is None or net in taken_nets or net in found:
            continue
        loads = [(i, p) for i, p in design["nets"][net] if (i, p) != (name, "Y")]
        if loads and all(plain(design, masters, i) for i, _ in loads):
            found.append(net)
            if len(found) == count:
                return found
    raise SystemExit(f"no stand-in nets for {cell}")


def change_list(check, design, masters, taken, changes_path):
    """Inputs of every taken spare and the pins that move onto the new nets."""
    if changes_path:
        with open(changes_path) as changes_file:
            changes = json.load(changes_file)
        cells = {cell["instance"]: (cell["inputs"], tuple(cell["output"])) for cell in changes["cells"]}
        if {name: set(inputs) for name, (inputs, _) in cells.items()} != \
                {name: set(inputs) for name, (inputs, _) in taken.items()}:
            raise SystemExit(f"{changes_path} takes other spares or pins than the check lists")
        moves = [(move["instance"], move["pin"], move["from"], move["to"]) for move in changes["moves"]]
        return cells, moves

    # An output that no taken spare reads takes over the loads of the first existing-net input behind it, as the
    # ECO's reset and slot terms do.
    cells = {}
    used = set()
    for name, (inputs, output) in sorted(taken.items()):
        open_pins = [pin for pin, net in sorted(inputs.items()) if net is None]
        nets = stand_in_nets(check, design, masters, name, len(open_pins), used) if open_pins else []
        used.update(nets)
        chosen = dict(inputs)
        chosen.update(zip(open_pins, nets))
        cells[name] = (chosen, output)

    driver = {output[1]: name for name, (_, output) in cells.items()}
    read = {net for inputs, _ in taken.values() for net in inputs.values() if net}

    def source(name):
        inputs = taken[name][0]
        open_pins = [pin for pin, net in sorted(inputs.items()) if net is None]
        if open_pins:
            return cells[name][0][open_pins[0]]
        return source(driver[sorted(inputs.values())[0]])

    moves = []
    for name, (_, output) in sorted(cells.items()):
        if output[1] not in read:
            net = source(name)
            moves += [(i, p, net, output[1]) for i, p in design["nets"][net] if is_input(design, masters, i, p)]
    return cells, moves


def is_input(design, masters, instance, pin):
    component = design["components"].get(instance)
    return component is not None and masters[component["master"]]["pins"].get(pin, {}).get("direction") == "INPUT"


def group_tie_net(check, design, cell):
    group = re.match(r"(.*_c\d+_r\d+)_", cell).group(1)
    return check.net_of_pins(design).get((f"{group}_{check.SPARE_TIE_ROLE}", "L"))


# EDITS
def take_spares(layout, design, check, cells, moves):
    pin_net = check.net_of_pins(design)
    new_nets = {}
    for name, (inputs, (output_pin, output_net)) in cells.items():
        tie_net = group_tie_net(check, design, name)
        for pin, net in inputs.items():
            if pin_net.get((name, pin)) != tie_net:
                raise SystemExit(f"{name}/{pin} is on {pin_net.get((name, pin))}, not on {tie_net}")
            layout.disconnect(tie_net, name, pin)
            if net in layout.nets:
                layout.connect(net, name, pin)
            else:
                new_nets.setdefault(net, []).append((name, pin))
        new_nets.setdefault(output_net, []).insert(0, (name, output_pin))
    for instance, pin, old, new in moves:
        layout.disconnect(old, instance, pin)
        new_nets.setdefault(new, []).append((instance, pin))
    for net, connections in new_nets.items():
        layout.add_net(net, connections)
    return new_nets


# REVISION TIES
# Each bit that differs takes the other cell of its pair, and its V1 via moves by the pair's pitch, as the ECO draws
# it. The M2 stub is left, since the check holds only the via's place on the pin.
def change_revision(layout, design, check, settings, masters, wanted):
    pin_net = check.net_of_pins(design)
    prefix = check.revision_prefix(settings)
    cuts = check.read_lef_via_cuts(settings["TECH_LEF"], "V1")
    cuts.update(check.def_via_cuts(design, "V1"))
    vias = {name for name, shapes in cuts.items() if shapes}
    dbu = design["dbu"]
    changed = []
    for bit in range(check.REVISION_BITS):
        high = prefix + check.REVISION_HIGH[0].format(bit)
        low = prefix + check.REVISION_LOW[0].format(bit)
        high_net, low_net = pin_net.get((high, "H")), pin_net.get((low, "L"))
        high_loaded = len(design["nets"].get(high_net, [])) > 1
        if high_loaded == bool(wanted >> bit & 1):
            continue
        (old, old_pin, net), (new, new_pin, spare_net) = ((high, "H", high_net), (low, "L", low_net)) \
            if high_loaded else ((low, "L", low_net), (high, "H", high_net))
        layout.disconnect(net, old, old_pin)
        layout.connect(net, new, new_pin)
        layout.disconnect(spare_net, new, new_pin)
        layout.connect(spare_net, old, old_pin)
        box = [round(v * dbu) for v in check.box_of(design["components"][old], masters)]
        pitch = round((design["components"][new]["x"] - design["components"][old]["x"]) * dbu)
        moved = layout.move_vias(net, vias, box, pitch)
        changed.append(f"bit {bit} to {new.rsplit('.', 1)[1]} ({moved} V1 vias moved)")
    return changed


def main():
    parser = argparse.ArgumentParser(
        description="Writes layouts with the spares that the check lists taken, one good and some with a fault.")
    parser.add_argument("def_file", help="final DEF of the base layout")
    parser.add_argument("out_dir")
    parser.add_argument("--check", required=True, help="the patched floorplan check, whose list of taken spares applies")
    parser.add_argument("--level", default="pimc")
    parser.add_argument("--changes", help="the ECO's change list (JSON); stand-in nets are chosen without it")
    parser.add_argument("--settings", help="flow settings; default those beside the check")
    arguments = parser.parse_args()

    check = load_check(arguments.check)
    taken = check.TAKEN_SPARES.get(arguments.level)
    if not taken:
        raise SystemExit(f"{arguments.check} lists no taken spares for {arguments.level}")
    settings_path = arguments.settings or os.path.join(os.path.dirname(os.path.dirname(
        os.path.abspath(arguments.check))), "flow", "settings.tcl")
    settings = check.read_settings(settings_path, arguments.level)
    masters = check.read_lef_masters(check.tcl_list(settings["SC_LEF"]) + check.tcl_list(settings["ADDITIONAL_LEFS"]))
    design = check.read_def(arguments.def_file)
    base = Layout(arguments.def_file)
    dbu = design["dbu"]
    os.makedirs(arguments.out_dir, exist_ok=True)

    # GOOD
    cells, moves = change_list(check, design, masters, taken, arguments.changes)
    revision, _ = check.rtl_revision(arguments.level)

    def taken_layout(pin_moves):
        layout = base.copy()
        take_spares(layout, design, check, cells, pin_moves)
        return layout, change_revision(layout, design, check, settings, masters, revision)

    good, changed = taken_layout(moves)
    good.write(os.path.join(arguments.out_dir, "taken.def"))
    print(f"revision {revision}: {', '.join(changed) or 'no bit changed'}")
    for name, (inputs, output) in sorted(cells.items()):
        print(f"taken {name}: {', '.join(f'{pin}={net}' for pin, net in sorted(inputs.items()))}, "
              f"{output[0]}={output[1]}")
    print(f"{len(moves)} pins moved onto {', '.join(sorted(set(m[3] for m in moves)))}")

    # A TAKEN SPARE MOVED
    # Two rows north keeps the row's orientation and stays on the site grid, so the check's place rules see it.
    moved_cell = sorted(taken)[-1]
    row_height = masters[design["components"][moved_cell]["master"]]["height"]
    moved = good.copy()
    moved.move_component(moved_cell, 0, round(2 * row_height * dbu))
    moved.write(os.path.join(arguments.out_dir, "taken_moved.def"))
    print(f"taken_moved: {moved_cell} two rows north")

    # AN EXISTING-NET INPUT LEFT OPEN
    first = sorted(taken)[0]
    open_pin = next(pin for pin, net in sorted(taken[first][0].items()) if net is None)
    opened = good.copy()
    opened.disconnect(cells[first][0][open_pin], first, open_pin)
    opened.write(os.path.join(arguments.out_dir, "taken_open.def"))
    print(f"taken_open: {first}/{open_pin} on no net")

    # A NEW NET WITHOUT ITS LOADS
    if not moves:
        raise SystemExit("no pin moves onto a new net, so no unloaded case")
    unloaded_net = moves[0][3]
    unloaded, _ = taken_layout([m for m in moves if m[3] != unloaded_net])
    unloaded.write(os.path.join(arguments.out_dir, "taken_unloaded.def"))
    print(f"taken_unloaded: {unloaded_net} keeps its driver alone")

    # AN UNLISTED INPUT OF A TAKEN SPARE UNTIED
    ao22 = next(name for name in sorted(taken) if name.endswith("_ao22"))
    spare_pin = next(pin for pin in check.signal_pins(masters[design["components"][ao22]["master"]], "INPUT")
                     if pin not in taken[ao22][0])
    tie_net = group_tie_net(check, design, ao22)
    untied = good.copy()
    untied.disconnect(tie_net, ao22, spare_pin)
    untied.write(os.path.join(arguments.out_dir, "taken_untied.def"))
    print(f"taken_untied: {ao22}/{spare_pin} off {tie_net}")

    # AN UNTAKEN SPARE OF A TAKEN GROUP DRIVING A LOAD
    # The load is a plain gate's input off a net that the ECO does not touch.
    stray_cell = ao22.replace("_ao22", "_nor2_1")
    touched = {net for inputs, _ in cells.values() for net in inputs.values()} | {m[2] for m in moves}
    load_net = stand_in_nets(check, design, masters, stray_cell, 1, touched)[0]
    load = next((i, p) for i, p in design["nets"][load_net] if is_input(design, masters, i, p))
    stray = good.copy()
    stray.disconnect(load_net, *load)
    stray.add_net(f"{stray_cell}_stray", [(stray_cell, "Y"), load])
    stray.write(os.path.join(arguments.out_dir, "taken_stray_load.def"))
    print(f"taken_stray_load: {stray_cell}/Y drives {load[0]}/{load[1]}, taken off {load_net}")
    return 0


if __name__ == "__main__":
    raise SystemExit(main())
