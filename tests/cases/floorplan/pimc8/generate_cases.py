#!/usr/bin/env python3
import argparse
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
PROJECT_DIR = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(HERE))))
sys.path.insert(0, os.path.join(PROJECT_DIR, "scripts"))
import check_floorplan  # noqa: E402

LEVEL = "pimc8"
MACRO = "u_core.g_{}[{}].u_{}.g_256x128.u_macro"
TIE = "u_core.u_revision.g_bit[{}].u_tie_{}"

# The M2 tracks over a row, in microns from its bottom: 0.189 crosses both output pins of a tie pair, 0.225 and
# 0.045 only one of them, which is why the floorplan guards those two.
SHARED_TRACK = 0.189
GUARDED_TRACKS = (0.225, 0.045)
OFF_EDGE = 0.96
VALID_REGISTER = "u_core.u_cancel.ul_out_tvalid_q$_DFF_PP0_"
PORT_REGISTER_MOVE = 100.0


# DEF TEXT
# Each case is the built layout's DEF with one edit. Components take one line each, nets run to the line that
# ends with a semicolon.
class Layout:
    def __init__(self, path):
        with open(path) as def_file:
            self.lines = def_file.read().splitlines()

    def copy(self):
        other = Layout.__new__(Layout)
        other.lines = list(self.lines)
        return other

    def component(self, name):
        start = f"    - {escaped(name)} "
        for index, line in enumerate(self.lines):
            if line.startswith(start):
                return index
        raise SystemExit(f"no component {name} in the DEF")

    def net(self, name):
        start = f"    - {escaped(name)} "
        first = next((i for i, line in enumerate(self.lines) if line.startswith(start) and "(" in line), None)
        if first is None:
            raise SystemExit(f"no net {name} in the DEF")
        last = first
        while not self.lines[last].rstrip().endswith(";"):
            last += 1
        return first, last

    def count(self, section, change):
        index = next(i for i, line in enumerate(self.lines) if line.startswith(f"{section} "))
        total = int(self.lines[index].split()[1])
        self.lines[index] = f"{section} {total + change} ;"

    def set_orientation(self, name, orientation):
        index = self.component(name)
        self.lines[index] = re.sub(r"\) \w+ ;$", f") {orientation} ;", self.lines[index])

    def move(self, name, dx, dbu):
        index = self.component(name)
        match = re.search(r"\( (-?\d+) (-?\d+) \)", self.lines[index])
        x = int(match.group(1)) + round(dx * dbu)
        self.lines[index] = self.lines[index][:match.start()] + f"( {x} {match.group(2)} )" + \
            self.lines[index][match.end():]

    def move_pin(self, name, dy, dbu):
        start = f"    - {escaped(name)} + NET "
        index = next(i for i, line in enumerate(self.lines) if line.startswith(start))
        while "+ FIXED (" not in self.lines[index] and "+ PLACED (" not in self.lines[index]:
            index += 1
        match = re.search(r"\( (-?\d+) (-?\d+) \)", self.lines[index])
        y = int(match.group(2)) + round(dy * dbu)
        self.lines[index] = self.lines[index][:match.start()] + f"( {match.group(1)} {y} )" + \
            self.lines[index][match.end():]

    def remove_components(self, names):
        if not names:
            raise SystemExit("no components to remove")
        for name in names:
            del self.lines[self.component(name)]
        self.count("COMPONENTS", -len(names))

    def remove_unit(self, prefix):
        first = next(i for i, line in enumerate(self.lines) if line.startswith("COMPONENTS "))
        last = self.lines.index("END COMPONENTS")
        start = f"    - {escaped(prefix)}"
        kept = [line for line in self.lines[first + 1:last] if not line.startswith(start)]
        removed = last - first - 1 - len(kept)
        if not removed:
            raise SystemExit(f"no components under {prefix}")
        self.lines[first + 1:last] = kept
        self.count("COMPONENTS", -removed)

    def remove_blockage(self, layer, y):
        first = next(i for i, line in enumerate(self.lines) if line.startswith("BLOCKAGES "))
        last = self.lines.index("END BLOCKAGES")
        for index in range(first + 1, last):
            match = re.search(rf"LAYER {layer} RECT \( -?\d+ (-?\d+) \) \( -?\d+ (-?\d+) \)", self.lines[index])
            if match and int(match.group(1)) <= y <= int(match.group(2)):
                del self.lines[index]
                self.count("BLOCKAGES", -1)
                return
        raise SystemExit(f"no {layer} blockage at y {y}")

    def remove_net(self, name):
        first, last = self.net(name)
        del self.lines[first:last + 1]
        self.count("NETS", -1)

    def replace_in_net(self, name, old, new):
        first, last = self.net(name)
        text = "\n".join(self.lines[first:last + 1])
        if old not in text:
            raise SystemExit(f"net {name} has no '{old}'")
        self.lines[first:last + 1] = text.replace(old, new, 1).split("\n")

    def add_route(self, name, route):
        first, last = self.net(name)
        self.lines[last] = self.lines[last].rstrip()[:-1].rstrip() + f"\n      + ROUTED {route} ;"
        self.lines[first:last + 1] = "\n".join(self.lines[first:last + 1]).split("\n")

    def write(self, path):
        with open(path, "w") as out:
            out.write("\n".join(self.lines) + "\n")


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def pin_text(instance, pin):
    return f"( {escaped(instance)} {pin} )"


# REVISION PAIRS
def loaded_bits(design):
    """Each bit's loaded cell, its pin and net, and the other cell of the pair with its pin."""
    pin_net = check_floorplan.net_of_pins(design)
    bits = {}
    for bit in range(check_floorplan.REVISION_BITS):
        high, low = TIE.format(bit, "high"), TIE.format(bit, "low")
        high_net, low_net = pin_net.get((high, "H")), pin_net.get((low, "L"))
        if len(design["nets"].get(high_net, [])) > 1:
            bits[bit] = (high, "H", high_net, low, "L", low_net)
        else:
            bits[bit] = (low, "L", low_net, high, "H", high_net)
    return bits


def via_point(design, masters, cell, pin, offset):
    """Centre of a V1 cut on the tall bar of the cell's pin at a track offset from the row, if the bar is there."""
    component = design["components"][cell]
    shapes = check_floorplan.pin_shapes(component, masters, pin, "M1")
    bar = max(shapes, key=lambda shape: shape[3] - shape[1])
    y = component["y"] + offset
    if bar[1] <= y - check_floorplan.CUT_HALF and y + check_floorplan.CUT_HALF <= bar[3]:
        return (bar[0] + bar[2]) / 2, y
    return None


# CASES
def placed_cases(path, masters):
    design = check_floorplan.read_def(path)
    dbu = design["dbu"]
    base = Layout(path)
    bits = loaded_bits(design)

    case = base.copy()
    case.set_orientation(MACRO.format("bw", 1, "bw"), "FN")
    yield "orientation", case

    # The east end macro a little west of the core edge, still on the macro grid.
    case = base.copy()
    case.move(MACRO.format("ws", 3, "ws"), -OFF_EDGE, dbu)
    yield "off_edge", case

    # The second pair's back-to-back macros opened by the same distance.
    case = base.copy()
    case.move(MACRO.format("bw", 2, "bw"), OFF_EDGE, dbu)
    yield "open_pair", case

    # The downlink's last pin moved up beside the west end macro, on its own tracks: 60 pin pitches of 0.096 um.
    case = base.copy()
    case.move_pin("dl_tready", 60 * 0.096, dbu)
    yield "port_beside_macro", case

    # The weight unit's named cells, its registers mostly, gone as if synthesis had lost the unit.
    case = base.copy()
    case.remove_unit("u_core.u_weight.")
    yield "unit_lost", case

    # The output valid's register 100 um west of its pin, where the placer had put it beside the reset synchroniser.
    case = base.copy()
    case.move(VALID_REGISTER, -PORT_REGISTER_MOVE, dbu)
    yield "port_register_far", case

    case = base.copy()
    prefix = "spare_c0_r1"
    case.remove_components(sorted(name for name in design["components"] if name.startswith(prefix + "_")))
    case.remove_net(prefix + "_tie")
    yield "spare_missing", case

    case = base.copy()
    tie = TIE.format(1, "low")
    case.remove_components([tie])
    net = check_floorplan.net_of_pins(design)[(tie, "L")]
    case.replace_in_net(net, pin_text(tie, "L") + " ", "")
    yield "tie_missing", case

    # Bit 0 moved to the other cell of its pair, as a metal change would do it.
    case = base.copy()
    cell, pin, net, other, other_pin, other_net = bits[0]
    case.replace_in_net(net, pin_text(cell, pin), pin_text(other, other_pin))
    case.replace_in_net(other_net, pin_text(other, other_pin), pin_text(cell, pin))
    yield "revision_value", case

    # The guard on the 0.225 um track gone, as a floorplan without it would leave the row.
    case = base.copy()
    row_y = design["components"][TIE.format(0, "high")]["y"]
    case.remove_blockage("M2", round((row_y + GUARDED_TRACKS[0]) * dbu))
    yield "guard_missing", case

    # A V1 via on each bit's tie pin, on the track that both pins cross, but bit 0's on a guarded track.
    case = base.copy()
    for bit, (cell, pin, net, _, _, _) in sorted(bits.items()):
        tracks = [SHARED_TRACK] if bit else GUARDED_TRACKS
        point = next(filter(None, (via_point(design, masters, cell, pin, track) for track in tracks)))
        case.add_route(net, f"M1 ( {round(point[0] * dbu)} {round(point[1] * dbu)} ) VIA12")
    yield "via_track", case


def tab_point(design, masters, cell, pin):
    """Centre of a V1 cut on the pin's tab, off its bar: on the open M2 track that crosses the tab and the M1 track
    nearest to the middle of the tab's part beside the bar."""
    component = design["components"][cell]
    shapes = check_floorplan.pin_shapes(component, masters, pin, "M1")
    bar = max(shapes, key=lambda shape: shape[3] - shape[1])
    dbu = design["dbu"]
    tracks = {axis: [(start + index * step) / dbu for start, count, step in design["tracks"][(layer, axis)]
                     for index in range(count)] for layer, axis in (("M1", "x"), ("M2", "y"))}
    half = check_floorplan.CUT_HALF
    for shape in shapes:
        if shape[0] < bar[0]:
            left, right = shape[0], bar[0]
        elif shape[2] > bar[2]:
            left, right = bar[2], shape[2]
        else:
            continue
        track_y = min(tracks["y"], key=lambda y: abs(y - (shape[1] + shape[3]) / 2))
        if round(track_y - component["y"], 3) in GUARDED_TRACKS:
            continue
        columns = [x for x in tracks["x"] if left <= x - half and x + half <= right]
        if columns:
            return min(columns, key=lambda x: abs(x - (left + right) / 2)), track_y
    raise SystemExit(f"no tab beside the bar of {cell}/{pin} on an open track")


def final_cases(path, masters):
    """Bit 0's V1 via on the final layout moved along its pin's bar onto a guarded track, and onto its pin's tab."""
    design = check_floorplan.read_def(path)
    dbu = design["dbu"]
    cell, pin, net, _, _, _ = loaded_bits(design)[0]
    half = check_floorplan.CUT_HALF
    cuts = {"VIA12": [(-half, -half, half, half)]}
    shapes = check_floorplan.pin_shapes(design["components"][cell], masters, pin, "M1")
    vias = [via for via in check_floorplan.route_vias(design["routes"][net], cuts, dbu)
            if any(check_floorplan.inside(cut, shape) for cut in via[3] for shape in shapes)]
    if len(vias) != 1:
        raise SystemExit(f"{len(vias)} V1 vias on {cell}/{pin} in {path}, wanted one")
    _, x, y, _ = vias[0]
    point = next(filter(None, (via_point(design, masters, cell, pin, track) for track in GUARDED_TRACKS)))
    base = Layout(path)
    case = base.copy()
    old = f"( {round(x * dbu)} {round(y * dbu)} ) VIA12"
    case.replace_in_net(net, old, f"( {round(x * dbu)} {round(point[1] * dbu)} ) VIA12")
    yield "final_via_track", case

    # The via and the M2 that ends on it go onto the pin's tab. The M2 moves to the tab's track whole, so it no
    # longer meets the via above it, which the check does not read.
    tab_x, tab_y = (round(value * dbu) for value in tab_point(design, masters, cell, pin))
    via_x, via_y = round(x * dbu), round(y * dbu)
    case = base.copy()
    first, last = case.net(net)
    text = "\n".join(case.lines[first:last + 1])
    text, vias = re.subn(rf"M1 \( {via_x} {via_y} \) VIA12", f"M1 ( {tab_x} {tab_y} ) VIA12", text)
    text, ends = re.subn(rf"M2 \( {via_x} {via_y} \)(?! VIA)", f"M2 ( {tab_x} {tab_y} )", text)
    text, far_ends = re.subn(rf"M2 \( (-?\d+) {via_y} \) \( {via_x} \* \)", rf"M2 ( \1 {tab_y} ) ( {tab_x} * )",
                             text)
    if vias != 1 or ends + far_ends == 0:
        raise SystemExit(f"no V1 via with an M2 end at ({via_x}, {via_y}) in net {net}")
    case.lines[first:last + 1] = text.split("\n")
    yield "final_via_tab", case


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placed_def")
    parser.add_argument("out_dir")
    parser.add_argument("--final", help="final DEF, for the via case on the routed layout")
    args = parser.parse_args()
    settings = check_floorplan.read_settings(os.path.join(PROJECT_DIR, "flow", "settings.tcl"), LEVEL)
    masters = check_floorplan.read_lef_masters(check_floorplan.tcl_list(settings["SC_LEF"]) +
                                               check_floorplan.tcl_list(settings["ADDITIONAL_LEFS"]))
    os.makedirs(args.out_dir, exist_ok=True)
    cases = list(placed_cases(args.placed_def, masters))
    if args.final:
        cases += list(final_cases(args.final, masters))
    for name, case in cases:
        case.write(os.path.join(args.out_dir, f"{name}.def"))
        print(f"{name}.def")


if __name__ == "__main__":
    main()
