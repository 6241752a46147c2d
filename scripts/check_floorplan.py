#!/usr/bin/env python3
import argparse
import fnmatch
import json
import math
import os
import re
import subprocess
import sys

PROJECT_DIR = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SETTING_NAMES = [
    "PLATFORM_DIR", "TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS", "CORE_UTILIZATION", "CORE_ASPECT_RATIO",
    "MACRO_HALO", "MIN_ROW_PIECE", "BASIS_WINDOW_PATTERN", "WEIGHT_STORE_PATTERN", "WEST_PINS", "EAST_PINS",
    "SOUTH_PINS", "SCAN_CHAINS", "SCAN_IN_PORT", "SCAN_OUT_PORT", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER",
    "IO_PLACER_H", "IO_PLACER_V", "PIN_PITCH_TRACKS", "TAP_CELL_NAME", "SYNCHRONIZER_FIRST_STAGE",
    "SPARE_PREFIX", "SPARE_COLUMNS", "SPARE_ROWS", "SPARE_REACH", "SPARE_PIN_KEEPOUT", "MACRO_GRID_X",
    "NORTH_ROW_MACROS", "NORTH_ROW_FIRST_ORIENTATION", "NORTH_ROW_END_CHANNELS", "REVISION_TIE_PATTERN",
    "REVISION_TIE_ACCESS_GUARD", "UTILIZATION_START_LOWEST", "PORT_REGISTER_EDGES", "PORT_REGISTER_REACH",
]
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
UTILIZATION_BELOW = 2.0
UTILIZATION_ABOVE = 8.0
STARTING_ABOVE = 1.0
ASPECT_TOLERANCE = 0.03
PLAN_EDGES = {"west": ("y", "north", "south"), "east": ("y", "north", "south"), "south": ("x", "east", "west")}
ORIENTATIONS = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
                "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0)}
EDGE_NORMALS = {"west": (-1, 0), "east": (1, 0), "south": (0, -1), "north": (0, 1)}
TOLERANCE = 0.001

# Spare group roles in the order of their row, and the revision pairs
SPARE_FLAVOUR = "_ASAP7_75t_L"
SPARE_MIX = [
    ("nand2_0", "NAND2x1"), ("nand2_1", "NAND2x1"), ("nor2_0", "NOR2x1"), ("nor2_1", "NOR2x1"),
    ("aoi22", "AOI22x1"), ("ao22", "AO22x1"), ("inv_0", "INVx2"), ("inv_1", "INVx2"), ("buf_0", "BUFx2"),
    ("buf_1", "BUFx2"), ("flop", "SDFHx1"), ("tielo", "TIELOx1"),
]
SPARE_TIE_ROLE = "tielo"
REVISION_BITS = 4
REVISION = 7  # revision G
REVISION_HIGH = ("u_revision.g_bit[{}].u_tie_high", "TIEHIx1_ASAP7_75t_L", "H")
REVISION_LOW = ("u_revision.g_bit[{}].u_tie_low", "TIELOx1_ASAP7_75t_L", "L")


# SETTINGS
def read_settings(path, level="pimc"):
    """Evaluate the Tcl settings of a level and return the values that the checks use."""
    names = " ".join(SETTING_NAMES)
    script = (
        f"set ::env(RESULTS_DIR) [file normalize /tmp/check_floorplan_results]\n"
        f"set ::env(LEVEL) {{{level}}}\n"
        f"source {{{path}}}\n"
        f"foreach name {{{names}}} {{ puts \"$name\\t[set $name]\" }}\n"
        "foreach {group edge layer names} $PIN_GROUPS { puts \"PIN_GROUP\\t$group $edge $layer [join $names]\" }\n"
    )
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    settings = {"PIN_GROUPS": []}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        if name == "PIN_GROUP":
            group, edge, layer, *names = value.split()
            settings["PIN_GROUPS"].append((group, edge, layer, expand_ports(names)))
        else:
            settings[name] = value
    return settings


def expand_ports(names):
    ports = []
    for name in names:
        match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
        if not match:
            ports.append(name)
            continue
        bus, first, last = match.group(1), int(match.group(2)), int(match.group(3))
        direction = 1 if last >= first else -1
        ports.extend(f"{bus}[{bit}]" for bit in range(first, last + direction, direction))
    return ports


def tcl_list(value):
    return value.split()


# LEF
def read_lef_masters(paths):
    masters = {}
    name = None
    pin = None
    layer = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "width": 0.0, "height": 0.0, "pins": {}}
                elif name and words[0] == "CLASS":
                    masters[name]["class"] = " ".join(w for w in words[1:] if w != ";")
                elif name and words[0] == "SIZE":
                    masters[name]["width"] = float(words[1])
                    masters[name]["height"] = float(words[3])
                elif name and words[0] == "PIN":
                    pin = {"direction": "", "use": "SIGNAL", "rects": [], "shapes": []}
                    masters[name]["pins"][words[1]] = pin
                elif pin and words[0] in ("DIRECTION", "USE"):
                    pin[words[0].lower()] = words[1]
                elif pin and words[0] == "LAYER":
                    layer = words[1]
                elif pin and words[0] == "RECT":
                    pin["rects"].append(tuple(float(v) for v in words[1:5]))
                    pin["shapes"].append((layer, pin["rects"][-1]))
                elif name and words[0] == "END" and len(words) > 1:
                    if words[1] == name:
                        name = None
                    pin = None
    return masters


# Cut shapes of each via, from the technology LEF's fixed vias, in microns about the via's origin.
def read_lef_via_cuts(path, cut_layer):
    cuts = {}
    name = None
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "VIA":
                name = words[1]
                cuts[name] = []
            elif name and words[0] == "LAYER":
                layer = words[1]
            elif name and words[0] == "RECT" and layer == cut_layer:
                cuts[name].append(tuple(float(v) for v in words[1:5]))
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return cuts


def signal_pins(master, direction):
    return [name for name, pin in master["pins"].items()
            if pin["direction"] == direction and pin["use"] not in ("POWER", "GROUND")]


# DEF
def def_statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    statements = []
    current = []
    for token in match.group(1).split():
        if token == ";":
            if current:
                statements.append(current)
            current = []
        else:
            current.append(token)
    return statements


def read_def(path):
    with open(path) as def_file:
        text = def_file.read()
    design = {}
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    design["dbu"] = int(units.group(1))
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    design["die_dbu"] = [int(v) for v in die.groups()]
    design["die"] = [v / design["dbu"] for v in design["die_dbu"]]

    design["tracks"] = {}
    for track in re.finditer(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+)([^;]*);", text, re.M):
        words = track.group(5).split()
        layers = words[words.index("LAYER") + 1:] if "LAYER" in words else []
        for layer in layers:
            pattern = (int(track.group(2)), int(track.group(3)), int(track.group(4)))
            design["tracks"].setdefault((layer, track.group(1).lower()), []).append(pattern)

    design["rows"] = []
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in row.groups())
        design["rows"].append((x / design["dbu"], y / design["dbu"], count_x * step_x / design["dbu"],
                               step_x / design["dbu"]))

    design["components"] = {}
    for statement in def_statements(text, "COMPONENTS"):
        name, master = unescape(statement[1]), statement[2]
        component = {"master": master, "status": None, "x": None, "y": None, "orient": None, "source": None}
        for i, token in enumerate(statement):
            if token == "SOURCE":
                component["source"] = statement[i + 1]
            if token in ("PLACED", "FIXED", "COVER") and statement[i + 1] == "(":
                component["status"] = token
                component["x"] = int(statement[i + 2]) / design["dbu"]
                component["y"] = int(statement[i + 3]) / design["dbu"]
                component["orient"] = statement[i + 5]
        design["components"][name] = component

    design["pins"] = {}
    for statement in def_statements(text, "PINS"):
        name = unescape(statement[1])
        pin = {"layer": None, "x": None, "y": None, "box": None, "special": "SPECIAL" in statement}
        shape = None
        for i, token in enumerate(statement):
            if token == "LAYER":
                pin["layer"] = statement[i + 1]
                if shape is None:
                    j = statement.index("(", i)
                    shape = [int(statement[k]) for k in (j + 1, j + 2, j + 5, j + 6)]
            if token in ("PLACED", "FIXED", "COVER") and statement[i + 1] == "(":
                origin = int(statement[i + 2]), int(statement[i + 3])
                pin["x"] = origin[0] / design["dbu"]
                pin["y"] = origin[1] / design["dbu"]
                if shape:
                    pin["box"] = place_shape(shape, origin, statement[i + 5])
        design["pins"][name] = pin

    design["nets"] = {}
    design["routes"] = {}
    design["routing_layers"] = set()
    for statement in def_statements(text, "NETS"):
        name = unescape(statement[1])
        connections = []
        i = 2
        while i < len(statement) and statement[i] == "(":
            connections.append((unescape(statement[i + 1]), statement[i + 2]))
            i += 4
        for j, token in enumerate(statement):
            if token in ("ROUTED", "NEW", "FIXED", "COVER") and j + 1 < len(statement):
                design["routing_layers"].add(statement[j + 1])
        design["nets"][name] = connections
        design["routes"][name] = statement[i:]

    design["vias"] = {}
    for statement in def_statements(text, "VIAS"):
        design["vias"][statement[1]] = statement[2:]

    design["blockages"] = []
    for statement in def_statements(text, "BLOCKAGES"):
        layer = statement[statement.index("LAYER") + 1] if "LAYER" in statement else None
        for i, token in enumerate(statement):
            if token == "RECT":
                box = tuple(int(statement[i + k]) / design["dbu"] for k in (2, 3, 6, 7))
                design["blockages"].append((layer, box))
    return design


def unescape(name):
    return name.replace("\\", "")


def place_shape(shape, origin, orient):
    a, b, c, d = ORIENTATIONS[orient]
    x0, y0, x1, y1 = shape
    xs = sorted((a * x0 + b * y0 + origin[0], a * x1 + b * y1 + origin[0]))
    ys = sorted((c * x0 + d * y0 + origin[1], c * x1 + d * y1 + origin[1]))
    return xs[0], ys[0], xs[1], ys[1]


# CHECKS
class Checker:
    def __init__(self):
        self.misses = []
        self.passes = []

    def expect(self, condition, key, text):
        if condition:
            self.passes.append(key)
        else:
            self.misses.append(f"{key}: {text}")


def check_outline_and_utilization(check, design, masters, settings):
    rows = design["rows"]
    core_x0 = min(r[0] for r in rows)
    core_y0 = min(r[1] for r in rows)
    core_x1 = max(r[0] + r[2] for r in rows)
    row_height = min(masters[c["master"]]["height"] for c in design["components"].values()
                     if masters.get(c["master"], {}).get("class", "").startswith("CORE"))
    core_y1 = max(r[1] for r in rows) + row_height
    macros = {n: c for n, c in design["components"].items() if masters[c["master"]]["class"].startswith("BLOCK")}
    for c in macros.values():
        width, height = oriented_size(masters[c["master"]], c["orient"])
        core_x0 = min(core_x0, c["x"])
        core_y0 = min(core_y0, c["y"])
        core_x1 = max(core_x1, c["x"] + width)
        core_y1 = max(core_y1, c["y"] + height)
    core = (core_x0, core_y0, core_x1, core_y1)
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)

    cell_area = 0.0
    starting_area = 0.0
    for c in design["components"].values():
        master = masters[c["master"]]
        if master["class"].startswith("CORE SPACER"):
            continue
        cell_area += master["width"] * master["height"]
        if master["class"] != "CORE WELLTAP" and c["source"] != "TIMING":
            starting_area += master["width"] * master["height"]
    utilization = 100.0 * cell_area / core_area
    target = float(settings["CORE_UTILIZATION"])
    check.expect(target - UTILIZATION_BELOW <= utilization <= target + UTILIZATION_ABOVE, "utilization",
                 f"{utilization:.1f}% of the core, target {target:.0f}% (-{UTILIZATION_BELOW}/+{UTILIZATION_ABOVE})")

    # The starting utilization leaves out taps and the cells that placement, the clock tree and repair add, which
    # the DEF marks SOURCE TIMING, so it reads about the same on every layout of one netlist. It is held to the
    # band of the fixed outline.
    starting = 100.0 * starting_area / core_area
    lowest = float(settings["UTILIZATION_START_LOWEST"])
    check.expect(lowest <= starting <= target + STARTING_ABOVE, "utilization_start",
                 f"{starting:.1f}% of the core without taps and added cells, wanted {lowest:g} "
                 f"to {target + STARTING_ABOVE:g}%")

    aspect = (core_x1 - core_x0) / (core_y1 - core_y0)
    wanted = 1.0 / float(settings["CORE_ASPECT_RATIO"])
    check.expect(abs(aspect - wanted) <= ASPECT_TOLERANCE * wanted, "aspect",
                 f"core is {aspect:.3f} : 1, wanted {wanted:.2f} : 1")
    print(f"core {core_x1 - core_x0:.2f} x {core_y1 - core_y0:.2f} um, utilization {utilization:.1f}% "
          f"({starting:.1f}% at the start), {len(macros)} macros")
    return core, macros


def oriented_size(master, orient):
    if orient in ("E", "W", "FE", "FW"):
        return master["height"], master["width"]
    return master["width"], master["height"]


def box_of(component, masters):
    width, height = oriented_size(masters[component["master"]], component["orient"])
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_macros(check, design, masters, settings, core, macros):
    halo = float(settings["MACRO_HALO"])
    min_piece = float(settings["MIN_ROW_PIECE"])
    tolerance = 0.001
    boxes = {name: box_of(c, masters) for name, c in macros.items()}

    # PLACEMENT AND ORIENTATION
    for name, c in macros.items():
        box = boxes[name]
        check.expect(c["status"] in ("FIXED", "COVER"), f"macro_fixed/{name}", f"status {c['status']}")
        check.expect(c["orient"] in ("N", "FN"), f"macro_orientation/{name}",
                     f"orientation {c['orient']}; only R0 (N) and MY (FN) keep the pins on a vertical edge")
        check.expect(box[0] >= core[0] - tolerance and box[1] >= core[1] - tolerance and
                     box[2] <= core[2] + tolerance and box[3] <= core[3] + tolerance,
                     f"macro_inside/{name}", f"box {box} outside the core {core}")
    # Abutted macros touch without overlapping, whatever the rounding of their edges.
    names = sorted(boxes)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            check.expect(not overlaps(shrunk(boxes[first]), shrunk(boxes[second])), f"macro_overlap/{first}/{second}",
                         "overlap")

    # NORTH ROW
    # Orientations alternate from the level's first one, R0 (N) with its pins west and MY (FN) with its pins east.
    north = sorted((n for n, c in macros.items() if c["master"] == "fakeram_256x128"), key=lambda n: boxes[n][0])
    count = int(settings["NORTH_ROW_MACROS"])
    check.expect(len(north) == count, "north_row_count", f"{len(north)} 256x128 macros, wanted {count}")
    orientations = ("N", "FN") if settings["NORTH_ROW_FIRST_ORIENTATION"] == "R0" else ("FN", "N")
    for index, name in enumerate(north):
        check.expect(abs(boxes[name][3] - core[3]) <= tolerance, f"north_row_flush/{name}",
                     f"top edge {boxes[name][3]:.3f}, core top {core[3]:.3f}")
        wanted = orientations[index % 2]
        check.expect(macros[name]["orient"] == wanted, f"north_row_pairs/{name}",
                     f"orientation {macros[name]['orient']}, wanted {wanted} in back-to-back pairs")
    basis = [n for n in north if fnmatch.fnmatchcase(n, settings["BASIS_WINDOW_PATTERN"])]
    weight = [n for n in north if fnmatch.fnmatchcase(n, settings["WEIGHT_STORE_PATTERN"])]
    half = count // 2
    check.expect(len(basis) == half and len(weight) == half and north[:half] == basis and north[half:] == weight,
                 "north_row_order", "basis window must fill the west half and the weight store the east half")
    if settings["NORTH_ROW_END_CHANNELS"] == "0" and len(north) == count:
        check_north_row_ends(check, design, settings, core, north, boxes)

    # KEEP-OUTS
    halos = {name: (b[0] - halo + tolerance, b[1] - halo + tolerance, b[2] + halo - tolerance, b[3] + halo - tolerance)
             for name, b in boxes.items()}
    intruders = []
    for name, c in design["components"].items():
        if name in macros or c["x"] is None:
            continue
        box = box_of(c, masters)
        for macro, keep_out in halos.items():
            if overlaps(box, keep_out):
                intruders.append(f"{name} in the keep-out of {macro}")
                break
    check.expect(not intruders, "keep_out", f"{len(intruders)} cells, such as {intruders[:3]}")

    # ROW PIECES BESIDE MACROS
    # A horizontal gap between a macro and the core edge or another macro is either closed or wide enough for taps.
    # A gap narrower than one site holds no row piece, so it counts as closed.
    site = min(row[3] for row in design["rows"])
    short = []
    for name, box in boxes.items():
        edges = [(core[0], "west core edge"), (core[2], "east core edge")]
        for other, other_box in boxes.items():
            if other != name and other_box[1] < box[3] and box[1] < other_box[3]:
                edges.append((other_box[2], other))
                edges.append((other_box[0], other))
        left_gap = min((box[0] - x for x, _ in edges if x <= box[0] + tolerance), default=None)
        right_gap = min((x - box[2] for x, _ in edges if x >= box[2] - tolerance), default=None)
        for gap in (left_gap, right_gap):
            if gap is not None and site - tolerance < gap < min_piece + 2 * halo - tolerance:
                short.append(f"{name} ({gap:.2f} um)")
    check.expect(not short, "row_pieces", f"gaps under {min_piece + 2 * halo:.2f} um beside {short}")


def check_north_row_ends(check, design, settings, core, north, boxes):
    """A row without end channels: end macros backed onto the core's west and east edges, back-to-back pairs
    between them, pin channels of one width, and the west and east ports below the end macros."""
    grid = float(settings["MACRO_GRID_X"])
    halo = float(settings["MACRO_HALO"])
    west, east = boxes[north[0]], boxes[north[-1]]
    check.expect(-TOLERANCE <= west[0] - core[0] < grid, f"north_row_edge/{north[0]}",
                 f"west edge {west[0] - core[0]:.3f} um from the core's west edge, wanted under {grid:g} um")
    check.expect(-TOLERANCE <= core[2] - east[2] < grid, f"north_row_edge/{north[-1]}",
                 f"east edge {core[2] - east[2]:.3f} um from the core's east edge, wanted under {grid:g} um")

    # Gaps alternate: a pin channel after every macro with its pins east, none inside a pair.
    channels = []
    backs = []
    for index, (first, second) in enumerate(zip(north, north[1:])):
        gap = boxes[second][0] - boxes[first][2]
        (channels if index % 2 == 0 else backs).append((gap, first, second))
    open_backs = [f"{first} and {second} ({gap:.3f} um)" for gap, first, second in backs if abs(gap) > TOLERANCE]
    check.expect(not open_backs, "north_row_backs", f"pairs not back to back: {', '.join(open_backs)}")
    widths = [gap for gap, _, _ in channels]
    check.expect(len(widths) == len(north) // 2 and max(widths) - min(widths) <= 2 * grid, "north_row_channels",
                 f"{len(widths)} channels from {min(widths):.3f} to {max(widths):.3f} um, wanted {len(north) // 2} of "
                 f"one width within {2 * grid:g} um")
    print(f"north row: {len(north)} macros, {len(widths)} pin channels of {min(widths):.3f} to {max(widths):.3f} um")

    # A port beside an end macro would have no way in, since the macro covers that part of the edge.
    die = design["die"]
    for side, edge_x, box in (("west", die[0], west), ("east", die[2], east)):
        blocked = sorted(name for name, pin in design["pins"].items() if not pin["special"] and pin["box"] and
                         abs(pin["x"] - edge_x) < 1.0 and pin["box"][3] / design["dbu"] > box[1] - halo)
        check.expect(not blocked, f"north_row_ports/{side}",
                     f"{len(blocked)} ports above {box[1] - halo:.3f} um beside the end macro, such as {blocked[:3]}")


def check_pins(check, design, settings):
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    sides = {"west": settings["WEST_PINS"], "east": settings["EAST_PINS"], "south": settings["SOUTH_PINS"]}
    signal_pins = {n: p for n, p in design["pins"].items() if not p["special"]}
    covered = set()
    for side, patterns in sides.items():
        for pattern in tcl_list(patterns):
            names = [n for n in signal_pins if fnmatch.fnmatchcase(n, pattern)]
            check.expect(names, f"pin_pattern/{pattern}", "matches no port")
            for name in names:
                covered.add(name)
                pin = signal_pins[name]
                if side == "west":
                    on_side = abs(pin["x"] - die_x0) < 1.0
                elif side == "east":
                    on_side = abs(pin["x"] - die_x1) < 1.0
                else:
                    on_side = abs(pin["y"] - die_y0) < 1.0
                check.expect(on_side, f"pin_side/{name}", f"at ({pin['x']}, {pin['y']}), wanted the {side} edge")
    check.expect(set(signal_pins) == covered, "pin_sides_complete",
                 f"ports on no side list: {sorted(set(signal_pins) - covered)[:5]}")


def pin_edge(pin, die):
    if pin["box"] is None:
        return None
    x0, y0, x1, y1 = pin["box"]
    for edge, touches in (("west", x0 == die[0]), ("east", x1 == die[2]), ("south", y0 == die[1]),
                          ("north", y1 == die[3])):
        if touches:
            return edge
    return None


def along_edge(pin, axis):
    x0, y0, x1, y1 = pin["box"]
    return (x0 + x1) / 2 if axis == "x" else (y0 + y1) / 2


def track_step(design, layer, axis):
    steps = {step for _, _, step in design["tracks"].get((layer, axis), [])}
    return steps.pop() if len(steps) == 1 else None


def on_track(design, layer, axis, value):
    for start, count, step in design["tracks"].get((layer, axis), []):
        index = (value - start) / step
        if index == round(index) and 0 <= index < count:
            return True
    return False


def check_pin_plan(check, design, settings):
    die = design["die_dbu"]
    dbu = design["dbu"]
    signal_pins = {n: p for n, p in design["pins"].items() if not p["special"]}
    pitch_tracks = int(settings["PIN_PITCH_TRACKS"])
    groups = settings["PIN_GROUPS"]
    check.expect(groups, "pin_plan", "the settings give no pin groups")

    # GROUPS IN ORDER
    for group, edge, layer, ports in groups:
        check.expect(edge in PLAN_EDGES, f"pin_group_edge/{group}", f"edge {edge}, the plan knows {sorted(PLAN_EDGES)}")
        if edge not in PLAN_EDGES:
            continue
        axis, ahead, behind = PLAN_EDGES[edge]
        step = track_step(design, layer, axis)
        check.expect(step, f"pin_group_tracks/{group}", f"no single {layer} track pitch in {axis} in the DEF")
        pitch = pitch_tracks * step if step else None
        previous = None
        missing = []
        for port in ports:
            pin = signal_pins.get(port)
            if pin is None or pin["box"] is None:
                missing.append(port)
                previous = None
                continue
            check.expect(pin_edge(pin, die) == edge, f"pin_plan_edge/{port}",
                         f"box {[v / dbu for v in pin['box']]} um, wanted against the {edge} edge of the die")
            check.expect(pin["layer"] == layer, f"pin_plan_layer/{port}", f"on {pin['layer']}, wanted {layer}")
            if previous and pitch:
                gap = along_edge(pin, axis) - along_edge(signal_pins[previous], axis)
                check.expect(gap == pitch, f"pin_order/{port}",
                             f"{abs(gap) / dbu:.3f} um {ahead if gap > 0 else behind} of {previous}, "
                             f"wanted {pitch / dbu:.3f} um {ahead}")
            previous = port
        check.expect(not missing, f"pin_plan_ports/{group}",
                     f"no placed pin for {len(missing)} of its {len(ports)} ports, such as {missing[:5]}")

        # Another pin inside the group's span, on any layer, would break the bus even with the pitch kept.
        members = set(ports)
        placed = [along_edge(signal_pins[p], axis) for p in ports if signal_pins.get(p, {}).get("box")]
        if placed:
            low, high = min(placed), max(placed)
            intruders = sorted(n for n, p in signal_pins.items() if n not in members and pin_edge(p, die) == edge
                               and low <= along_edge(p, axis) <= high)
            check.expect(not intruders, f"pin_group_clear/{group}", f"{intruders[:5]} inside the group")

    # TRACKS
    for name, pin in signal_pins.items():
        edge = pin_edge(pin, die)
        if edge is None:
            check.expect(False, f"pin_track/{name}", "does not abut a die edge")
            continue
        axis = "y" if edge in ("west", "east") else "x"
        value = along_edge(pin, axis)
        patterns = design["tracks"].get((pin["layer"], axis), [])
        tracks = ", ".join(f"{start / dbu:g} + n * {step / dbu:g} um" for start, _, step in patterns)
        check.expect(on_track(design, pin["layer"], axis, value), f"pin_track/{name}",
                     f"{axis} {value / dbu:.3f} um is off the {pin['layer']} tracks ({tracks or 'none in the DEF'})")

    # PORTS OUTSIDE THE PLAN
    planned = [port for group in groups for port in group[3]]
    repeated = sorted({port for port in planned if planned.count(port) > 1})
    check.expect(not repeated, "pin_plan_unique", f"ports in more than one place of the plan: {repeated[:5]}")
    chains = int(settings["SCAN_CHAINS"])
    scan_ports = {f"{settings[name]}[{i}]" for name in ("SCAN_IN_PORT", "SCAN_OUT_PORT") for i in range(chains)}
    unplanned = sorted(set(signal_pins) - set(planned) - scan_ports)
    check.expect(not unplanned, "pin_plan_complete",
                 f"{len(unplanned)} ports in no group and no scan pair, such as {unplanned[:5]}")
    print(f"{len(groups)} pin groups with {len(planned)} ports, {len(scan_ports)} scan ports, "
          f"{len(signal_pins)} signal pins in the DEF")


def check_layers(check, design, settings):
    check.expect(settings["MAX_ROUTING_LAYER"] == "M7", "max_routing_layer",
                 f"signals may use up to {settings['MAX_ROUTING_LAYER']}, wanted M7")
    check.expect(settings["MIN_ROUTING_LAYER"] in SIGNAL_LAYERS, "min_routing_layer", settings["MIN_ROUTING_LAYER"])
    for layer in (settings["IO_PLACER_H"], settings["IO_PLACER_V"]):
        check.expect(layer in SIGNAL_LAYERS, f"pin_layer_setting/{layer}", "pins must stay on M1 to M7")
    high_pins = [n for n, p in design["pins"].items() if not p["special"] and p["layer"] not in SIGNAL_LAYERS]
    check.expect(not high_pins, "pin_layers", f"signal pins above M7: {high_pins[:5]}")
    high_routes = sorted(design["routing_layers"] - set(SIGNAL_LAYERS))
    check.expect(not high_routes, "signal_route_layers", f"signal wires on {high_routes}")


def check_chains(check, design, settings, chains_path):
    with open(chains_path) as chains_file:
        description = json.load(chains_file)
    chains = description["chains"]
    wanted = int(settings["SCAN_CHAINS"])
    check.expect(len(chains) == wanted, "chain_count", f"{len(chains)} chains, wanted {wanted}")
    lengths = [chain["length"] for chain in chains]
    if lengths:
        check.expect(max(lengths) - min(lengths) <= 1, "chain_balance",
                     f"lengths {min(lengths)} to {max(lengths)} differ by more than one flop")

    # Each chain is traced through the DEF's nets from its scan input to its scan output, through the buffers and
    # inverters that repair may have put on a link.
    pin_net = net_of_pins(design)
    components = design["components"]

    # The final layout adds hold buffers and a port buffer at the scan output, nine cells on one link, so the trace
    # follows such cells as far as they go.
    def reaches(net, target):
        nets = [net]
        seen = {net}
        while nets:
            following = []
            for current in nets:
                for instance, pin in design["nets"].get(current, []):
                    if (instance, pin) == target:
                        return True
                    master = components.get(instance, {}).get("master", "")
                    if pin == "A" and re.match(r"(BUF|HB|INV|CKINV)", master) and (instance, "Y") in pin_net:
                        output = pin_net[(instance, "Y")]
                        if output not in seen:
                            seen.add(output)
                            following.append(output)
            nets = following
        return False

    spare_pattern = re.compile(rf"{re.escape(settings['SPARE_PREFIX'])}_c\d+_r\d+_\w+")
    for chain in chains:
        name = chain["name"]
        net = chain["scan_in"]
        for cell in chain["cells"]:
            instance = cell["instance"]
            data_pin = "D" if cell["kind"] == "lockup" else "SI"
            if not reaches(net, (instance, data_pin)):
                check.expect(False, f"chain_trace/{name}", f"{instance}/{data_pin} is not reached from net {net}")
                break
            net = pin_net.get((instance, "Q" if cell["kind"] == "lockup" else "QN"))
        else:
            check.expect(reaches(net, ("PIN", chain["scan_out"])), f"chain_trace/{name}",
                         f"last net {net} does not reach {chain['scan_out']}")
        flops = sum(1 for cell in chain["cells"] if cell["kind"] == "flop")
        check.expect(flops == chain["length"], f"chain_length/{name}",
                     f"{flops} flops listed, length says {chain['length']}")
        last = chain["cells"][-1]["instance"] if chain["cells"] else ""
        check.expect(not fnmatch.fnmatchcase(last, settings["SYNCHRONIZER_FIRST_STAGE"]), f"chain_end/{name}",
                     f"ends on synchroniser stage {last}")
        clocks = [cell["clock"] for cell in chain["cells"] if cell["kind"] == "flop"]
        crossings = sum(1 for a, b in zip(clocks, clocks[1:]) if a != b)
        lockups = sum(1 for cell in chain["cells"] if cell["kind"] == "lockup")
        check.expect(crossings == lockups, f"chain_lockups/{name}",
                     f"{crossings} clock changes but {lockups} lockup latches")
        spares = [cell["instance"] for cell in chain["cells"] if spare_pattern.fullmatch(cell["instance"])]
        check.expect(not spares, f"spare_chain/{name}", f"spare cells in the chain: {spares[:3]}")
    print(f"{len(chains)} chains, lengths {min(lengths, default=0)} to {max(lengths, default=0)}")


# SPARE CELLS
def spare_groups(design, settings):
    pattern = re.compile(rf"{re.escape(settings['SPARE_PREFIX'])}_c(\d+)_r(\d+)_(\w+)")
    groups = {}
    for name in design["components"]:
        match = pattern.fullmatch(name)
        if match:
            column, row, role = int(match.group(1)), int(match.group(2)), match.group(3)
            groups.setdefault((column, row), {})[role] = name
    return groups


def group_name(settings, column, row):
    return f"{settings['SPARE_PREFIX']}_c{column}_r{row}"


def tile_grid(core, settings):
    columns = int(settings["SPARE_COLUMNS"])
    rows = int(settings["SPARE_ROWS"])
    width = (core[2] - core[0]) / columns
    height = (core[3] - core[1]) / rows
    return {(c, r): (core[0] + c * width, core[1] + r * height, core[0] + (c + 1) * width, core[1] + (r + 1) * height)
            for c in range(columns) for r in range(rows)}


def macro_keep_outs(macros, masters, settings):
    """Halo of every macro and the pin strip along each of its edges that carries signal pins."""
    halo = float(settings["MACRO_HALO"])
    strip = float(settings["SPARE_PIN_KEEPOUT"])
    keep_outs = []
    for name, component in macros.items():
        master = masters[component["master"]]
        box = box_of(component, masters)
        keep_outs.append((f"halo of {name}", (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)))
        a, b, c, d = ORIENTATIONS[component["orient"]]
        for edge in sorted(pin_edges(master)):
            normal_x, normal_y = EDGE_NORMALS[edge]
            placed = (a * normal_x + b * normal_y, c * normal_x + d * normal_y)
            if placed == (-1, 0):
                area = (box[0] - strip, box[1], box[0], box[3])
            elif placed == (1, 0):
                area = (box[2], box[1], box[2] + strip, box[3])
            elif placed == (0, -1):
                area = (box[0], box[1] - strip, box[2], box[1])
            else:
                area = (box[0], box[3], box[2], box[3] + strip)
            keep_outs.append((f"pin strip of {name}", area))
    return keep_outs


def pin_edges(master):
    edges = set()
    for pin in master["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for x0, y0, x1, y1 in pin["rects"]:
            if x0 <= TOLERANCE:
                edges.add("west")
            if x1 >= master["width"] - TOLERANCE:
                edges.add("east")
            if y0 <= TOLERANCE:
                edges.add("south")
            if y1 >= master["height"] - TOLERANCE:
                edges.add("north")
    return edges


def shrunk(box):
    return (box[0] + TOLERANCE, box[1] + TOLERANCE, box[2] - TOLERANCE, box[3] - TOLERANCE)


def inside(box, outer):
    return (box[0] >= outer[0] - TOLERANCE and box[1] >= outer[1] - TOLERANCE and box[2] <= outer[2] + TOLERANCE
            and box[3] <= outer[3] + TOLERANCE)


def free_place(tile, design, row_height, blocked, width):
    """First place of the given width found in the tile, on a row and clear of the blocked boxes."""
    for row_x, row_y, row_width, step in design["rows"]:
        if row_y < tile[1] - TOLERANCE or row_y + row_height > tile[3] + TOLERANCE:
            continue
        low = max(row_x, tile[0])
        high = min(row_x + row_width, tile[2])
        if high - low < width - TOLERANCE:
            continue
        cuts = sorted((box[0], box[2]) for box in blocked
                      if box[1] < row_y + row_height - TOLERANCE and row_y + TOLERANCE < box[3]
                      and box[0] < high and low < box[2])
        start = low
        for cut_low, cut_high in cuts + [(high, high)]:
            site = row_x + math.ceil((start - row_x) / step - TOLERANCE) * step
            if site + width <= min(cut_low, high) + TOLERANCE:
                return site, row_y
            start = max(start, cut_high)
    return None


def check_spares(check, design, masters, settings, core, macros):
    groups = spare_groups(design, settings)
    components = design["components"]
    tiles = tile_grid(core, settings)
    keep_outs = macro_keep_outs(macros, masters, settings)
    mix = [(role, f"{cell}{SPARE_FLAVOUR}") for role, cell in SPARE_MIX]
    group_width = sum(masters[master]["width"] for _, master in mix)
    row_height = masters[mix[-1][1]]["height"]

    # COUNT
    # A tile must hold a group exactly when a group fits wholly inside it on one row, on the site grid and clear of
    # taps, macro halos and pin strips. Rows, taps and macros are all in the DEF, so the test is exact, and a tile
    # whose middle lies under a macro still needs a group if such a place is left in a corner.
    taps = [box_of(c, masters) for c in components.values() if masters[c["master"]]["class"] == "CORE WELLTAP"]
    blocked = taps + [box for _, box in keep_outs]
    places = {}
    for key, tile in tiles.items():
        place = free_place(tile, design, row_height, blocked, group_width)
        if place:
            places[key] = place
    for key in sorted(set(places) | set(groups)):
        name = group_name(settings, *key)
        if key not in tiles:
            check.expect(False, f"spare_count/{name}", "outside the tile grid")
        elif key not in groups:
            x, y = places[key]
            check.expect(False, f"spare_count/{name}", f"no group, but the tile has room at ({x:.3f}, {y:.3f})")
        else:
            check.expect(key in places, f"spare_count/{name}", "a group in a tile with no free place")

    # MIX, STATUS AND PLACE
    rank = {role: index for index, (role, _) in enumerate(mix)}
    centres = []
    for key, roles in sorted(groups.items()):
        name = group_name(settings, *key)
        wrong = [f"{role} {components[roles[role]]['master'] if role in roles else 'missing'}"
                 for role, master in mix if components.get(roles.get(role), {}).get("master") != master]
        wrong += [f"{role} not in the mix" for role in sorted(set(roles) - {role for role, _ in mix})]
        check.expect(not wrong, f"spare_mix/{name}", ", ".join(wrong))

        cells = [roles[role] for role in sorted(roles, key=lambda role: (rank.get(role, len(mix)), role))]
        loose = [cell for cell in cells if components[cell]["status"] != "FIXED"]
        check.expect(not loose, f"spare_fixed/{name}", f"not FIXED: {loose[:3]}")
        boxes = {cell: box_of(components[cell], masters) for cell in cells if components[cell]["x"] is not None}
        if not boxes:
            continue
        tile = tiles.get(key)
        if tile:
            outside = [cell for cell, box in boxes.items() if not inside(box, tile)]
            check.expect(not outside, f"spare_tile/{name}",
                         f"{len(outside)} of {len(boxes)} cells outside the tile ({tile[0]:.3f}, {tile[1]:.3f}) to ({tile[2]:.3f}, "
                         f"{tile[3]:.3f}), such as {outside[0] if outside else ''}")

        row_ys = {round(box[1], 3) for box in boxes.values()}
        order = sorted(boxes, key=lambda cell: boxes[cell][0])
        gaps = [f"{first} to {second}" for first, second in zip(order, order[1:])
                if abs(boxes[second][0] - boxes[first][2]) > TOLERANCE]
        on_row = all(any(inside(box, (row_x, row_y, row_x + width, row_y + row_height))
                         for row_x, row_y, width, _ in design["rows"]) for box in boxes.values())
        problems = []
        if len(row_ys) > 1:
            problems.append(f"cells on {len(row_ys)} rows")
        if not on_row:
            problems.append("not on a row")
        if gaps:
            problems.append(f"not abutted ({gaps[0]})")
        if order != [cell for cell in cells if cell in boxes]:
            problems.append("not in the order of the mix")
        check.expect(not problems, f"spare_row/{name}", ", ".join(problems))

        intrusions = sorted({area for cell, box in boxes.items() for area, keep_out in keep_outs
                             if overlaps(box, shrunk(keep_out))})
        check.expect(not intrusions, f"spare_keep_out/{name}", f"in the {', '.join(intrusions)}")

        x0 = min(box[0] for box in boxes.values())
        x1 = max(box[2] for box in boxes.values())
        y0 = min(box[1] for box in boxes.values())
        y1 = max(box[3] for box in boxes.values())
        centres.append(((x0 + x1) / 2, (y0 + y1) / 2))

    worst = check_reach(check, design, settings, centres, row_height)
    print(f"{len(groups)} spare groups, {len(places)} of {len(tiles)} tiles with a free place, "
          f"row sites at most {worst:.1f} um from a group")
    check_spare_ties(check, design, masters, settings, groups)


def check_reach(check, design, settings, centres, row_height):
    """Largest Manhattan distance from a row site to the nearest group centre, held to the reach."""
    reach = float(settings["SPARE_REACH"])
    if not centres:
        check.expect(False, "spare_reach", "no spare groups")
        return math.inf
    worst = 0.0
    holes = []
    for row_x, row_y, width, step in design["rows"]:
        y = row_y + row_height / 2
        first, last = row_x + step / 2, row_x + width - step / 2
        distance, x = farthest_site(first, last, [(gx, abs(gy - y)) for gx, gy in centres])
        worst = max(worst, distance)
        if distance > reach + TOLERANCE:
            holes.append((distance, x, y))
    holes.sort(reverse=True)
    examples = ", ".join(f"({x:.2f}, {y:.3f}) at {distance:.1f} um" for distance, x, y in holes[:3])
    check.expect(not holes, "spare_reach", f"{len(holes)} of {len(design['rows'])} row pieces with sites beyond "
                 f"{reach:g} um of every group, such as {examples}")
    return worst


def farthest_site(first, last, groups):
    """Point between first and last farthest from its nearest group, each group given by x and vertical distance.

    Between two neighbouring groups the distance is the lesser of a rising line from the groups to the west and a
    falling one from the groups to the east, so its maximum there is where they cross, or the nearer end.
    """
    if not groups:
        return math.inf, first
    groups = sorted(groups)
    from_west = [math.inf]
    for gx, dy in groups:
        from_west.append(min(from_west[-1], dy - gx))
    from_east = [math.inf]
    for gx, dy in reversed(groups):
        from_east.append(min(from_east[-1], dy + gx))
    from_east.reverse()

    bounds = [-math.inf] + [gx for gx, _ in groups] + [math.inf]
    farthest = (-math.inf, first)
    for index in range(len(groups) + 1):
        low, high = max(first, bounds[index]), min(last, bounds[index + 1])
        if low > high:
            continue
        west, east = from_west[index], from_east[index]
        if math.isfinite(west) and math.isfinite(east):
            x = min(max((east - west) / 2, low), high)
        else:
            x = high if math.isfinite(west) else low
        farthest = max(farthest, (min(x + west, east - x), x))
    return farthest


def check_spare_ties(check, design, masters, settings, groups):
    pin_net = net_of_pins(design)
    components = design["components"]
    for key, roles in sorted(groups.items()):
        name = group_name(settings, *key)
        tie = roles.get(SPARE_TIE_ROLE)
        tie_net = pin_net.get((tie, "L")) if tie else None
        cells = [cell for role, cell in sorted(roles.items()) if role != SPARE_TIE_ROLE]
        inputs = {(cell, pin) for cell in cells for pin in signal_pins(masters[components[cell]["master"]], "INPUT")}

        untied = sorted((cell, pin) for cell, pin in inputs if tie_net is None or pin_net.get((cell, pin)) != tie_net)
        foreign = sorted(f"{instance}/{pin}" for instance, pin in design["nets"].get(tie_net, [])
                         if (instance, pin) != (tie, "L") and (instance, pin) not in inputs)
        problems = []
        if tie_net is None:
            problems.append("no tie cell driving a net")
        if untied:
            cell, pin = untied[0]
            problems.append(f"{len(untied)} of {len(inputs)} inputs off the tie net, such as {cell}/{pin} on "
                            f"{pin_net.get((cell, pin)) or 'no net'}")
        if foreign:
            problems.append(f"tie net {tie_net} also on {', '.join(foreign[:3])}")
        check.expect(not problems, f"spare_tie/{name}", ", ".join(problems))

        loaded = []
        for cell in cells:
            for pin in signal_pins(masters[components[cell]["master"]], "OUTPUT"):
                net = pin_net.get((cell, pin))
                others = [f"{i}/{p}" for i, p in design["nets"].get(net, []) if (i, p) != (cell, pin)]
                if others:
                    loaded.append(f"{cell}/{pin} drives {others[0]}")
        check.expect(not loaded, f"spare_output/{name}", ", ".join(loaded[:3]))


def net_of_pins(design):
    if "pin_net" not in design:
        design["pin_net"] = {(instance, pin): net for net, connections in design["nets"].items()
                             for instance, pin in connections}
    return design["pin_net"]


# PORT REGISTERS
PASSING_CELL = re.compile(r"(BUF|INV|HB)")


def is_register(master):
    return "CLK" in master["pins"] and master["class"].startswith("CORE")


def port_registers(design, masters, port):
    """Registers that meet a port through buffers and inverters alone: for an input, those whose data pin it
    reaches; for an output, the one that drives it. Also returns the first other cell met, if any."""
    pin_net = net_of_pins(design)
    net = pin_net.get(("PIN", port))
    if net is None:
        return [], "no net"
    components = design["components"]

    def direction(instance, pin):
        return masters[components[instance]["master"]]["pins"].get(pin, {}).get("direction", "")

    registers, other = [], None
    if not any(instance != "PIN" and direction(instance, pin) == "OUTPUT" for instance, pin in design["nets"][net]):
        nets, seen = [net], {net}
        while nets:
            current = nets.pop(0)
            for instance, pin in design["nets"][current]:
                if instance == "PIN" or direction(instance, pin) != "INPUT":
                    continue
                master = masters[components[instance]["master"]]
                if is_register(master):
                    if pin == "D" and instance not in registers:
                        registers.append(instance)
                elif PASSING_CELL.match(components[instance]["master"]):
                    for output in signal_pins(master, "OUTPUT"):
                        following = pin_net.get((instance, output))
                        if following and following not in seen:
                            seen.add(following)
                            nets.append(following)
                elif other is None:
                    other = instance
        return registers, other
    while net is not None:
        drivers = [(i, p) for i, p in design["nets"][net] if i != "PIN" and direction(i, p) == "OUTPUT"]
        if len(drivers) != 1:
            return registers, f"{len(drivers)} drivers on {net}"
        instance = drivers[0][0]
        master = masters[components[instance]["master"]]
        if is_register(master):
            return [instance], None
        if not PASSING_CELL.match(components[instance]["master"]):
            return [], instance
        inputs = signal_pins(master, "INPUT")
        net = pin_net.get((instance, inputs[0])) if len(inputs) == 1 else None
    return [], "an open input"


def check_port_registers(check, design, masters, settings):
    reach = float(settings["PORT_REGISTER_REACH"])
    edges = tcl_list(settings["PORT_REGISTER_EDGES"])
    die = design["die_dbu"]
    dbu = design["dbu"]
    count, farthest = 0, 0.0
    for edge in edges:
        ports = sorted(n for n, p in design["pins"].items() if not p["special"] and pin_edge(p, die) == edge)
        check.expect(ports, f"port_register_edge/{edge}", "no signal pin on this edge")
        for port in ports:
            registers, other = port_registers(design, masters, port)
            check.expect(registers, f"port_register/{port}",
                         f"meets no register through buffers and inverters alone (first other cell: {other})")
            x0, y0, x1, y1 = (v / dbu for v in design["pins"][port]["box"])
            for register in registers:
                component = design["components"][register]
                master = masters[component["master"]]
                width, height = oriented_size(master, component["orient"])
                distance = (abs(component["x"] + width / 2 - (x0 + x1) / 2)
                            + abs(component["y"] + height / 2 - (y0 + y1) / 2))
                check.expect(distance <= reach + TOLERANCE, f"port_register_reach/{port}",
                             f"{register} stands {distance:.1f} um from its pin, more than {reach:g} um")
                count += 1
                farthest = max(farthest, distance)
    print(f"port registers: {count} on the {', '.join(edges)} edge, the farthest {farthest:.1f} um from its pin")


# REVISION TIES
def rtl_revision(level):
    """Revision that the level's RTL gives its ties: the derivative's own value, else the revision unit's default."""
    with open(os.path.join(PROJECT_DIR, "rtl", f"{level}.sv")) as top:
        derivative = re.search(r"\.DERIVATIVE_REVISION\s*\(\s*(\d+)\s*\)", top.read())
    if derivative:
        return int(derivative.group(1)), f"rtl/{level}.sv DERIVATIVE_REVISION"
    with open(os.path.join(PROJECT_DIR, "rtl", "pimc_revision.sv")) as unit:
        default = re.search(r"parameter logic \[3:0\] VALUE = 4'h([0-9a-fA-F])\b", unit.read())
    if default is None:
        raise SystemExit("FAIL: no VALUE default in rtl/pimc_revision.sv")
    return int(default.group(1), 16), "rtl/pimc_revision.sv VALUE"


def revision_prefix(settings):
    """Instance path above the revision unit, taken from the level's tie pattern."""
    prefix, unit, _ = settings["REVISION_TIE_PATTERN"].partition("u_revision.")
    if not unit:
        raise SystemExit(f"FAIL: REVISION_TIE_PATTERN {settings['REVISION_TIE_PATTERN']} names no revision unit")
    return prefix


def check_revision(check, design, masters, settings, level):
    components = design["components"]
    pin_net = net_of_pins(design)
    prefix = revision_prefix(settings)
    wanted, source = rtl_revision(level)

    # The six-term block's revision is also pinned here, so that a new default in the RTL that no layout was
    # built or changed for fails.
    if level == "pimc":
        check.expect(wanted == REVISION, "revision_rtl", f"{source} gives {wanted}, the released layout {REVISION}")

    row = []
    loaded = {}
    value = 0
    for bit in range(REVISION_BITS):
        cells = []
        for name_format, master, pin in (REVISION_HIGH, REVISION_LOW):
            name = prefix + name_format.format(bit)
            component = components.get(name)
            problem = None
            if component is None:
                problem = f"no {name}"
            elif component["master"] != master:
                problem = f"{name} is {component['master']}, wanted {master}"
            elif component["status"] != "FIXED":
                problem = f"{name} is {component['status']}, wanted FIXED"
            check.expect(problem is None, f"revision_cells/bit{bit}/{name.rsplit('.', 1)[1]}", problem)
            if problem is None:
                cells.append((name, box_of(component, masters), pin))
        if len(cells) < 2:
            continue
        row.extend(name for name, _, _ in cells)
        (high, high_box, high_pin), (low, low_box, low_pin) = cells
        check.expect(abs(high_box[1] - low_box[1]) < TOLERANCE and abs(high_box[2] - low_box[0]) < TOLERANCE,
                     f"revision_pair/bit{bit}", f"tie-low at ({low_box[0]:.3f}, {low_box[1]:.3f}) is not abutted east "
                     f"of the tie-high at ({high_box[0]:.3f}, {high_box[1]:.3f})")

        high_net = pin_net.get((high, high_pin))
        low_net = pin_net.get((low, low_pin))
        loads = {}
        for cell, pin, net in ((high, high_pin, high_net), (low, low_pin, low_net)):
            loads[cell] = [f"{i}/{p}" for i, p in design["nets"].get(net, []) if (i, p) != (cell, pin)]
        if high_net is not None and high_net == low_net:
            problem = f"net {high_net} on both cells"
        elif loads[high] and loads[low]:
            problem = f"both cells drive loads ({loads[high][0]}, {loads[low][0]})"
        elif not loads[high] and not loads[low]:
            problem = "neither cell drives a load"
        else:
            problem = None
            value |= (1 if loads[high] else 0) << bit
            loaded[bit] = ((high, high_pin, high_net), (low, low_pin)) if loads[high] else \
                ((low, low_pin, low_net), (high, high_pin))
        check.expect(problem is None, f"revision_net/bit{bit}", problem)

    if len(row) == 2 * REVISION_BITS:
        boxes = {name: box_of(components[name], masters) for name in row}
        order = sorted(row, key=lambda name: boxes[name][0])
        check.expect(len({round(box[1], 3) for box in boxes.values()}) == 1 and order == row, "revision_row",
                     f"wanted {', '.join(row[:2])} and so on in one row from west to east, "
                     f"found {', '.join(order[:4])} ...")
        check.expect(value == wanted, "revision_value", f"the ties read {value}, wanted {wanted}")
        print(f"revision ties read {value}, {source} gives {wanted}")
    if settings["REVISION_TIE_ACCESS_GUARD"] == "1":
        if len(row) == 2 * REVISION_BITS:
            check_revision_guard(check, design, masters, row)
        check_revision_vias(check, design, masters, settings, loaded)


# REVISION GUARD
# An M2 track of the tie row that crosses only one output pin of a pair must be blocked over the whole row. A track
# crosses a pin where a V1 cut centred on it (VIA12's, 0.018 um square) lies inside the pin's M1.
CUT_HALF = 0.009


def check_revision_guard(check, design, masters, row):
    components = design["components"]
    row_y = components[row[0]]["y"]
    row_height = masters[components[row[0]]["master"]]["height"]
    row_x0 = min(components[name]["x"] for name in row)
    row_x1 = max(components[name]["x"] + masters[components[name]["master"]]["width"] for name in row)
    dbu = design["dbu"]
    tracks = [(start + index * step) / dbu for start, count, step in design["tracks"].get(("M2", "y"), [])
              for index in range(count)]
    tracks = sorted({y for y in tracks if row_y <= y < row_y + row_height - TOLERANCE})
    guarded = set()
    for high, low in zip(row[0::2], row[1::2]):
        pins = [pin_shapes(components[cell], masters, pin, "M1") for cell, pin in ((high, REVISION_HIGH[2]),
                                                                                (low, REVISION_LOW[2]))]
        for y in tracks:
            crossed = [any(shape[1] <= y - CUT_HALF + TOLERANCE and y + CUT_HALF <= shape[3] + TOLERANCE
                           for shape in shapes) for shapes in pins]
            if crossed[0] != crossed[1]:
                guarded.add(y)
    for y in sorted(guarded):
        covered = any(layer == "M2" and box[0] <= row_x0 + TOLERANCE and box[2] >= row_x1 - TOLERANCE and
                      box[1] <= y + TOLERANCE and box[3] >= y - TOLERANCE for layer, box in design["blockages"])
        check.expect(covered, f"revision_guard/{y - row_y:.3f}",
                     f"the M2 track at y {y:.3f} um crosses one pin of a pair and is not blocked from x {row_x0:.3f} "
                     f"to {row_x1:.3f} um")
    print(f"revision guard: M2 tracks at {', '.join(f'{y - row_y:.3f}' for y in sorted(guarded))} um up the tie row "
          f"cross one pin of a pair")


# REVISION VIAS
# Where the M2 tracks over a tie pair are guarded, each bit's V1 via on its tie pin must have the other cell's
# output pin straight beside it, one cell east or west at the same height, so that a metal change moves the via
# and the end of its M2 wire by the pair's pitch and nothing else. A via counts as on the pin where its cut
# touches the pin's M1 at all. On a tab's own track the cut sticks out of the tab by 2 nm and lies inside no single
# shape of the pin, yet the via's M1 joins the pin.
def check_revision_vias(check, design, masters, settings, loaded):
    if not design["routing_layers"]:
        print("revision vias: no routed wires in this layout, so the via rule is left to the final layout")
        return
    cuts = read_lef_via_cuts(settings["TECH_LEF"], "V1")
    cuts.update(def_via_cuts(design, "V1"))
    components = design["components"]
    checked = 0
    for bit, ((cell, pin, net), (other, other_pin)) in sorted(loaded.items()):
        own_shapes = pin_shapes(components[cell], masters, pin, "M1")
        other_shapes = pin_shapes(components[other], masters, other_pin, "M1")
        pitch = components[other]["x"] - components[cell]["x"]
        on_pin = [via for via in route_vias(design["routes"].get(net, []), cuts, design["dbu"])
                  if any(overlaps(cut, shape) for cut in via[3] for shape in own_shapes)]
        problems = []
        if not on_pin:
            problems.append(f"no V1 via of net {net} on {cell}/{pin}")
        for name, x, y, via_cuts in on_pin:
            moved = [(c[0] + pitch, c[1], c[2] + pitch, c[3]) for c in via_cuts]
            if not all(any(inside(cut, shape) for shape in other_shapes) for cut in moved):
                column = [shape for shape in other_shapes if shape[0] <= x + pitch <= shape[2]]
                span = (f"spans y {min(s[1] for s in column):.3f} to {max(s[3] for s in column):.3f}" if column
                        else "is not")
                problems.append(f"{name} at ({x:.3f}, {y:.3f}) on {cell}/{pin} has no {other_pin} pin "
                                f"{abs(pitch):.3f} um {'east' if pitch > 0 else 'west'} (its M1 {span} at x "
                                f"{x + pitch:.3f})")
            checked += 1
        check.expect(not problems, f"revision_via/bit{bit}", "; ".join(problems))
    print(f"revision vias: {checked} V1 vias on the tie pins of {len(loaded)} bits")


def pin_shapes(component, masters, pin, layer):
    """A placed cell's pin rectangles on one layer, in microns."""
    master = masters[component["master"]]
    width, height = master["width"], master["height"]
    mirror_x = component["orient"] in ("FN", "S")
    mirror_y = component["orient"] in ("FS", "S")
    shapes = []
    for shape_layer, (x0, y0, x1, y1) in master["pins"][pin]["shapes"]:
        if shape_layer != layer:
            continue
        if mirror_x:
            x0, x1 = width - x1, width - x0
        if mirror_y:
            y0, y1 = height - y1, height - y0
        shapes.append((component["x"] + x0, component["y"] + y0, component["x"] + x1, component["y"] + y1))
    return shapes


def def_via_cuts(design, cut_layer):
    """Cut shapes of the DEF's own vias, in microns: listed rectangles or a rule's array of cuts."""
    dbu = design["dbu"]
    cuts = {}
    for name, words in design["vias"].items():
        values = {}
        rects = []
        for i, word in enumerate(words):
            if word == "RECT" and words[i + 1] == cut_layer:
                rects.append(tuple(int(words[i + k]) / dbu for k in (3, 4, 7, 8)))
            elif word in ("CUTSIZE", "CUTSPACING", "ROWCOL", "ORIGIN"):
                values[word] = (int(words[i + 1]) / dbu, int(words[i + 2]) / dbu) if word != "ROWCOL" else \
                    (int(words[i + 1]), int(words[i + 2]))
            elif word == "LAYERS":
                values[word] = words[i + 1:i + 4]
        if "LAYERS" in values and values["LAYERS"][1] == cut_layer and "CUTSIZE" in values:
            width, height = values["CUTSIZE"]
            space_x, space_y = values.get("CUTSPACING", (0.0, 0.0))
            rows, columns = values.get("ROWCOL", (1, 1))
            origin_x, origin_y = values.get("ORIGIN", (0.0, 0.0))
            left = origin_x - (columns * width + (columns - 1) * space_x) / 2
            bottom = origin_y - (rows * height + (rows - 1) * space_y) / 2
            for row in range(rows):
                for column in range(columns):
                    x = left + column * (width + space_x)
                    y = bottom + row * (height + space_y)
                    rects.append((x, y, x + width, y + height))
        if rects:
            cuts[name] = rects
    return cuts


def route_vias(words, cuts, dbu):
    """Vias of one net's routes that have cuts on the wanted layer: name, x, y and the placed cuts, in microns."""
    vias = []
    point = (None, None)
    routing = False
    i = 0
    while i < len(words):
        word = words[i]
        if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            routing = True
            point = (None, None)
            i += 2
            continue
        if word == "+":
            routing = False
        elif routing and word == "(":
            end = words.index(")", i)
            x, y = words[i + 1], words[i + 2]
            point = (point[0] if x == "*" else int(x), point[1] if y == "*" else int(y))
            i = end + 1
            continue
        elif routing and word == "RECT":
            i = words.index(")", i) + 1
            continue
        elif routing and word in ("MASK", "STYLE", "TAPERRULE"):
            i += 2
            continue
        elif routing and word in cuts and point[0] is not None:
            x, y = point[0] / dbu, point[1] / dbu
            vias.append((word, x, y, [(x + c[0], y + c[1], x + c[2], y + c[3]) for c in cuts[word]]))
        i += 1
    return vias


def main():
    parser = argparse.ArgumentParser(
        description="Holds a placed DEF, its scan description and the flow's settings to the floorplan targets.")
    parser.add_argument("def_file")
    parser.add_argument("--chains", help="scan description; default scan_chains.json beside the DEF")
    parser.add_argument("--settings", default=os.path.join(PROJECT_DIR, "flow", "settings.tcl"))
    parser.add_argument("--level", default=os.environ.get("LEVEL") or "pimc",
                        help="level whose settings and RTL apply (pimc or pimc8); default LEVEL or pimc")
    args = parser.parse_args()
    chains_path = args.chains or os.path.join(os.path.dirname(os.path.abspath(args.def_file)), "scan_chains.json")

    settings = read_settings(args.settings, args.level)
    masters = read_lef_masters(tcl_list(settings["SC_LEF"]) + tcl_list(settings["ADDITIONAL_LEFS"]))
    design = read_def(args.def_file)
    unknown = sorted({c["master"] for c in design["components"].values()} - set(masters))
    if unknown:
        print(f"FAIL: masters without a LEF: {unknown[:5]}")
        return 1

    check = Checker()
    core, macros = check_outline_and_utilization(check, design, masters, settings)
    check_macros(check, design, masters, settings, core, macros)
    check_pins(check, design, settings)
    check_pin_plan(check, design, settings)
    check_layers(check, design, settings)
    check_chains(check, design, settings, chains_path)
    check_spares(check, design, masters, settings, core, macros)
    check_revision(check, design, masters, settings, args.level)
    check_port_registers(check, design, masters, settings)

    for miss in check.misses:
        print(f"MISS {miss}")
    print(f"{len(check.passes)} passed, {len(check.misses)} failed")
    return 1 if check.misses else 0


if __name__ == "__main__":
    sys.exit(main())
