#!/usr/bin/env python3
import copy
import json
import math
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
PROJECT_DIR = os.path.dirname(os.path.dirname(os.path.dirname(HERE)))
sys.path.insert(0, os.path.join(PROJECT_DIR, "scripts"))
import check_floorplan  # noqa: E402

SCRIPT = os.path.relpath(os.path.abspath(__file__), PROJECT_DIR)
DBU = 1000
DIE = (0.0, 0.0, 236.304, 159.84)
CORE = (2.16, 2.16, 234.144, 157.68)
ROW_HEIGHT = 0.27
SITE = 0.054
HALO = 2.16
PIN_STRIP = 8.0
COLUMNS = 10
ROWS = 7
FLAVOUR = "_ASAP7_75t_L"
MIX = [
    ("nand2_0", "NAND2x1"), ("nand2_1", "NAND2x1"), ("nor2_0", "NOR2x1"), ("nor2_1", "NOR2x1"),
    ("aoi22", "AOI22x1"), ("ao22", "AO22x1"), ("inv_0", "INVx2"), ("inv_1", "INVx2"), ("buf_0", "BUFx2"),
    ("buf_1", "BUFx2"), ("flop", "SDFHx1"), ("tielo", "TIELOx1"),
]

# Release 2.1's macros. Every master has its signal pins on its west edge, so mirrored (FN) ones face east.
MACROS = [
    ("g_bw[0].u_bw.g_256x128.u_macro", "fakeram_256x128", 43.008, 73.68, "N"),
    ("g_bw[1].u_bw.g_256x128.u_macro", "fakeram_256x128", 59.728, 73.68, "FN"),
    ("g_bw[2].u_bw.g_256x128.u_macro", "fakeram_256x128", 101.472, 73.68, "N"),
    ("g_ws[0].u_ws.g_256x128.u_macro", "fakeram_256x128", 118.192, 73.68, "FN"),
    ("g_ws[1].u_ws.g_256x128.u_macro", "fakeram_256x128", 159.936, 73.68, "N"),
    ("g_ws[2].u_ws.g_256x128.u_macro", "fakeram_256x128", 176.656, 73.68, "FN"),
    ("u_line128.g_128x64.u_macro", "fakeregfile_128x64", 78.72, 21.6, "N"),
    ("u_line32.g_32x46.u_macro", "fakeregfile_32x46", 135.456, 38.4, "N"),
    ("u_line64.g_64x64.u_macro", "fakeregfile_64x64", 107.088, 27.168, "N"),
    ("u_spectra.g_64x256.u_macro", "fakeram7_64x256", 159.936, 2.16, "N"),
    ("u_uplink.g_256x64.u_macro", "fakeram_256x64", 217.424, 2.16, "N"),
]

# Rows by index from the core's south edge: a band through the middle of tile row 1, a short piece at the
# south-west corner of tile c0_r1 that only its own group reaches, and a piece alone in tile c1_r0.
BAND = range(115, 135)
EXTRA_PIECES = [(83, 2.16, 10.0), (80, 30.0, 37.0)]
TAP_ROWS = range(116, 135, 4)
REVISION_ROW = 117
REVISION_X = 4.32
REVISION_VALUE = 7


# LAYOUT
def row_y(index):
    return CORE[1] + index * ROW_HEIGHT


def snap_up(x):
    return CORE[0] + math.ceil(round((x - CORE[0]) / SITE, 6)) * SITE


def snap_down(x):
    return CORE[0] + math.floor(round((x - CORE[0]) / SITE, 6)) * SITE


def macro_boxes(masters):
    boxes = {}
    for name, master, x, y, orient in MACROS:
        boxes[name] = (x, y, x + masters[master]["width"], y + masters[master]["height"], orient)
    return boxes


def keep_outs(boxes):
    areas = []
    for x0, y0, x1, y1, orient in boxes.values():
        areas.append((x0 - HALO, y0 - HALO, x1 + HALO, y1 + HALO))
        if orient == "N":
            areas.append((x0 - PIN_STRIP, y0, x0, y1))
        else:
            areas.append((x1, y0, x1 + PIN_STRIP, y1))
    return areas


def cut_row(index, low, high, boxes):
    """Row pieces between low and high, cut a halo away from every macro as the tap insertion does."""
    y = row_y(index)
    cuts = sorted((x0 - HALO, x1 + HALO) for x0, y0, x1, y1, _ in boxes.values()
                  if y0 - HALO < y + ROW_HEIGHT and y < y1 + HALO)
    pieces = []
    start = low
    for cut_low, cut_high in cuts + [(high, high)]:
        first, last = snap_up(start), snap_down(min(cut_low, high))
        if last - first > SITE / 2:
            pieces.append((index, first, last))
        start = max(start, cut_high)
    return pieces


def build(masters):
    boxes = macro_boxes(masters)
    design = {"rows": [], "components": {}, "nets": {}, "pins": []}
    for index in BAND:
        design["rows"].extend(cut_row(index, CORE[0], CORE[2], boxes))
    for index, low, high in EXTRA_PIECES:
        design["rows"].extend(cut_row(index, low, high, boxes))

    placed = []

    def add(name, master, x, y, status="PLACED"):
        orient = "N" if round((y - CORE[1]) / ROW_HEIGHT) % 2 == 0 else "FS"
        design["components"][name] = {"master": master, "x": x, "y": y, "orient": orient, "status": status}
        placed.append((x, y, x + masters[master]["width"], y + ROW_HEIGHT))

    for name, master, x, y, orient in MACROS:
        design["components"][name] = {"master": master, "x": x, "y": y, "orient": orient, "status": "FIXED"}

    # TAPS
    tap_width = masters["TAPCELL_ASAP7_75t_R"]["width"]
    for number, (index, first, last) in enumerate(design["rows"]):
        if index in TAP_ROWS:
            add(f"TAP_{number}_west", "TAPCELL_ASAP7_75t_R", first, row_y(index), "FIXED")
            add(f"TAP_{number}_east", "TAPCELL_ASAP7_75t_R", last - tap_width, row_y(index), "FIXED")

    # REVISION PAIRS
    x = REVISION_X
    for bit in range(4):
        for cell, master in (("u_tie_high", "TIEHIx1"), ("u_tie_low", "TIELOx1")):
            add(f"u_revision.g_bit[{bit}].{cell}", master + FLAVOUR, x, row_y(REVISION_ROW), "FIXED")
            x += masters[master + FLAVOUR]["width"]
        x += 0.54
        reader = f"u_tap.version_load_{bit}"
        add(reader, "INVx1" + FLAVOUR, 4.32 + 1.08 * bit, row_y(REVISION_ROW + 1))
        used, unused = (("u_tie_high", "H"), ("u_tie_low", "L"))[::1 if REVISION_VALUE >> bit & 1 else -1]
        design["nets"][f"version[{bit}]"] = [(f"u_revision.g_bit[{bit}].{used[0]}", used[1]), (reader, "A")]
        if bit == 0:
            design["nets"]["u_revision.unused_0"] = [(f"u_revision.g_bit[{bit}].{unused[0]}", unused[1])]

    # SCAN CHAIN AND A SPARE LOAD
    add("u_scan_a", "SDFHx1" + FLAVOUR, 6.48, row_y(REVISION_ROW + 2))
    add("u_scan_b", "SDFHx1" + FLAVOUR, 8.64, row_y(REVISION_ROW + 2))
    add("u_logic.load", "BUFx2" + FLAVOUR, 10.8, row_y(REVISION_ROW + 2))
    design["nets"]["scan_in[0]"] = [("PIN", "scan_in[0]"), ("u_scan_a", "SI")]
    design["nets"]["scan_link"] = [("u_scan_a", "QN"), ("u_scan_b", "SI")]
    design["nets"]["scan_out[0]"] = [("u_scan_b", "QN"), ("PIN", "scan_out[0]")]
    design["pins"] = [("scan_in[0]", "INPUT", 8.412), ("scan_out[0]", "OUTPUT", 10.476)]

    # SPARE GROUPS
    width = sum(masters[cell + FLAVOUR]["width"] for _, cell in MIX)
    tile_width = (CORE[2] - CORE[0]) / COLUMNS
    tile_height = (CORE[3] - CORE[1]) / ROWS
    for column in range(COLUMNS):
        for row in range(ROWS):
            tile = (CORE[0] + column * tile_width, CORE[1] + row * tile_height,
                    CORE[0] + (column + 1) * tile_width, CORE[1] + (row + 1) * tile_height)
            place = nearest_place(tile, design["rows"], keep_outs(boxes) + placed, width)
            if place:
                add_group(design, masters, column, row, *place)
    return design


def nearest_place(tile, rows, blocked, width):
    centre_x, centre_y = (tile[0] + tile[2]) / 2, (tile[1] + tile[3]) / 2
    best = None
    for index, first, last in rows:
        y = row_y(index)
        if y < tile[1] or y + ROW_HEIGHT > tile[3]:
            continue
        cuts = sorted((b[0], b[2]) for b in blocked if b[1] < y + ROW_HEIGHT - 0.001 and y + 0.001 < b[3])
        start = max(first, tile[0])
        for cut_low, cut_high in cuts + [(last, last)]:
            low, high = snap_up(start), snap_down(min(cut_low, last, tile[2]))
            if high - low >= width - 0.001:
                x = min(max(snap_up(centre_x - width / 2), low), snap_down(high - width))
                distance = abs(x + width / 2 - centre_x) + abs(y + ROW_HEIGHT / 2 - centre_y)
                if best is None or distance < best[0]:
                    best = (distance, x, y)
            start = max(start, cut_high)
    return best[1:] if best else None


def add_group(design, masters, column, row, x, y):
    prefix = f"spare_c{column}_r{row}"
    orient = "N" if round((y - CORE[1]) / ROW_HEIGHT) % 2 == 0 else "FS"
    tie_net = [(f"{prefix}_tielo", "L")]
    for role, cell in MIX:
        name = f"{prefix}_{role}"
        master = masters[cell + FLAVOUR]
        design["components"][name] = {"master": cell + FLAVOUR, "x": x, "y": y, "orient": orient, "status": "FIXED"}
        x += master["width"]
        tie_net += [(name, pin) for pin in check_floorplan.signal_pins(master, "INPUT")]
    design["nets"][f"{prefix}_tie"] = tie_net


def move_group(design, prefix, dx):
    for name, component in design["components"].items():
        if name.startswith(prefix + "_"):
            component["x"] += dx


def group_x(design, prefix):
    return min(c["x"] for n, c in design["components"].items() if n.startswith(prefix + "_"))


def disconnect(design, instance, pin):
    for connections in design["nets"].values():
        if (instance, pin) in connections:
            connections.remove((instance, pin))


# OUTPUT
def def_name(name):
    return name.replace("[", "\\[").replace("]", "\\]") if "." in name else name


def microns(value):
    return int(round(value * DBU))


def write_def(path, design):
    lines = [
        f"# generated by {SCRIPT}",
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        "DESIGN pimc ;",
        f"UNITS DISTANCE MICRONS {DBU} ;",
        f"DIEAREA ( {microns(DIE[0])} {microns(DIE[1])} ) ( {microns(DIE[2])} {microns(DIE[3])} ) ;",
    ]
    for number, (index, first, last) in enumerate(sorted(design["rows"])):
        orient = "N" if index % 2 == 0 else "FS"
        sites = round((last - first) / SITE)
        lines.append(f"ROW ROW_{index}_{number} asap7sc7p5t {microns(first)} {microns(row_y(index))} {orient} "
                     f"DO {sites} BY 1 STEP {microns(SITE)} 0 ;")
    lines.append(f"COMPONENTS {len(design['components'])} ;")
    for name, c in design["components"].items():
        lines.append(f"    - {def_name(name)} {c['master']} + {c['status']} ( {microns(c['x'])} {microns(c['y'])} ) "
                     f"{c['orient']} ;")
    lines.append("END COMPONENTS")
    lines.append(f"PINS {len(design['pins'])} ;")
    for name, direction, x in design["pins"]:
        lines.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL + PORT + LAYER M5 "
                     f"( -12 -42 ) ( 12 42 ) + FIXED ( {microns(x)} 42 ) N ;")
    lines.append("END PINS")
    lines.append(f"NETS {len(design['nets'])} ;")
    for name, connections in design["nets"].items():
        pins = " ".join(f"( {def_name(instance)} {pin} )" for instance, pin in connections)
        lines.append(f"    - {def_name(name)} {pins} + USE SIGNAL ;")
    lines.append("END NETS")
    lines.append("END DESIGN")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def write_chains(path, cells):
    description = {
        "comment": f"generated by {SCRIPT}",
        "design": "pimc",
        "chains": [{
            "name": "chain0", "scan_in": "scan_in[0]", "scan_out": "scan_out[0]", "length": len(cells),
            "cells": [{"instance": name, "cell": "SDFHx1" + FLAVOUR, "clock": "clk", "edge": "rise", "kind": "flop"}
                      for name in cells],
        }],
    }
    with open(path, "w") as out:
        json.dump(description, out, indent=2)
        out.write("\n")


# CASES
def cases(base):
    chain = ["u_scan_a", "u_scan_b"]
    yield "spares_good", base, chain

    design = copy.deepcopy(base)
    design["components"]["spare_c1_r1_nor2_1"]["master"] = "NAND2x1" + FLAVOUR
    yield "spare_mix", design, chain

    design = copy.deepcopy(base)
    for name in [n for n in design["components"] if n.startswith("spare_c1_r0_")]:
        del design["components"][name]
    del design["nets"]["spare_c1_r0_tie"]
    yield "spare_missing", design, chain

    # Group c6_r1 pushed a micron over its west border, under line 32's halo.
    design = copy.deepcopy(base)
    move_group(design, "spare_c6_r1", snap_down(141.35 - 1.0) - group_x(base, "spare_c6_r1"))
    yield "spare_outside_tile", design, chain

    # Group c2_r1 moved east up to its tile's border, into the pin strip of line 128.
    design = copy.deepcopy(base)
    move_group(design, "spare_c2_r1", snap_down(71.7 - 4.806) - group_x(base, "spare_c2_r1"))
    yield "spare_pin_strip", design, chain

    design = copy.deepcopy(base)
    disconnect(design, "spare_c3_r1_flop", "SE")
    yield "spare_untied", design, chain

    design = copy.deepcopy(base)
    design["nets"]["spare_load"] = [("spare_c6_r1_nand2_0", "Y"), ("u_logic.load", "A")]
    yield "spare_loaded", design, chain

    yield "spare_in_chain", base, ["u_scan_a", "spare_c0_r1_flop", "u_scan_b"]

    design = copy.deepcopy(base)
    design["components"]["spare_c5_r1_flop"]["status"] = "PLACED"
    yield "spare_placed", design, chain

    design = copy.deepcopy(base)
    design["components"]["spare_c8_r1_tielo"]["x"] += SITE
    yield "spare_gap", design, chain

    # Group c0_r1 moved to the east end of its tile leaves the corner piece beyond reach.
    design = copy.deepcopy(base)
    move_group(design, "spare_c0_r1", snap_down(25.3 - 4.806) - group_x(base, "spare_c0_r1"))
    yield "spare_reach", design, chain

    design = copy.deepcopy(base)
    design["components"]["u_revision.g_bit[0].u_tie_low"]["x"] += 2 * SITE
    yield "revision_split", design, chain

    design = copy.deepcopy(base)
    del design["components"]["u_revision.g_bit[2].u_tie_high"]
    disconnect(design, "u_revision.g_bit[2].u_tie_high", "H")
    yield "revision_missing", design, chain

    # Bits 0 and 1 trade places, each pair whole.
    design = copy.deepcopy(base)
    for cell in ("u_tie_high", "u_tie_low"):
        first = design["components"][f"u_revision.g_bit[0].{cell}"]
        second = design["components"][f"u_revision.g_bit[1].{cell}"]
        first["x"], second["x"] = second["x"], first["x"]
    yield "revision_order", design, chain

    design = copy.deepcopy(base)
    disconnect(design, "u_revision.g_bit[3].u_tie_low", "L")
    yield "revision_neither", design, chain

    design = copy.deepcopy(base)
    design["nets"]["version[3]"].append(("u_revision.g_bit[3].u_tie_high", "H"))
    yield "revision_both", design, chain

    # Bit 0 moved to its tie-low cell, as a metal change would do it: the ties read 6, not revision G's 7.
    design = copy.deepcopy(base)
    disconnect(design, "u_revision.g_bit[0].u_tie_high", "H")
    disconnect(design, "u_revision.g_bit[0].u_tie_low", "L")
    design["nets"]["version[0]"].append(("u_revision.g_bit[0].u_tie_low", "L"))
    yield "revision_value", design, chain


def main():
    settings = check_floorplan.read_settings(os.path.join(PROJECT_DIR, "flow", "settings.tcl"))
    masters = check_floorplan.read_lef_masters(check_floorplan.tcl_list(settings["SC_LEF"]) +
                                               check_floorplan.tcl_list(settings["ADDITIONAL_LEFS"]))
    out_dir = sys.argv[1] if len(sys.argv) > 1 else HERE
    os.makedirs(out_dir, exist_ok=True)
    base = build(masters)
    for name, design, chain in cases(base):
        write_def(os.path.join(out_dir, f"{name}.def"), design)
        write_chains(os.path.join(out_dir, f"{name}_scan_chains.json"), chain)


if __name__ == "__main__":
    main()
