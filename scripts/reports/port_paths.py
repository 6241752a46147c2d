#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "handoff"))
import def_pins  # noqa: E402

PROJECT_DIR = Path(__file__).resolve().parents[2]
MODES = ("func", "shift", "capture")
EDGE_TOLERANCE = 1.0
# The floors hold at SS in the modes that run at the clock's period; shift runs at the tester's.
FLOOR_MODES = ("func", "capture")
FLOOR_GROUPS = [f"{edge} {direction}" for edge in ("west", "east", "south") for direction in ("input", "output")]


def read_floors(level):
    """The level's PORT_PATH_FLOORS from the flow's settings, as {"edge direction": ps}."""
    script = (
        "set ::env(RESULTS_DIR) [file normalize /tmp/port_paths_settings]\n"
        f"set ::env(LEVEL) {{{level}}}\n"
        f"source {{{PROJECT_DIR / 'flow' / 'settings.tcl'}}}\n"
        "foreach {group floor} $PORT_PATH_FLOORS { puts \"FLOOR\t$group\t$floor\" }\n"
    )
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    floors = {}
    for line in result.stdout.splitlines():
        tag, group, floor = line.split("\t")
        if tag != "FLOOR":
            raise SystemExit(f"settings of {level}: unparsed line {line!r}")
        floors[group] = float(floor)
    if result.returncode != 0 or sorted(floors) != sorted(FLOOR_GROUPS):
        raise SystemExit(f"settings of {level}: PORT_PATH_FLOORS gives {sorted(floors)}, wanted {FLOOR_GROUPS}"
                         f" ({result.stderr.strip()})")
    return floors


def check_floors(rows, floors):
    """Holds each edge and direction's worst setup slack at SS in the floor modes to its floor, and the path from
    rst_n through the valid's clear to its port to its budget. Returns the misses."""
    misses = 0
    for mode in FLOOR_MODES:
        for group in FLOOR_GROUPS:
            found = [row for row in rows if row[1:5] == [mode, "SS", group, "setup_slack_ps"]]
            if len(found) != 1:
                print(f"PORTPATH FLOOR FAIL {mode} SS {group}: {len(found)} figures, wanted one")
                misses += 1
                continue
            slack, start, end = float(found[0][5]), found[0][6], found[0][7]
            verdict = "PASS" if slack >= floors[group] else "FAIL"
            misses += verdict == "FAIL"
            print(f"PORTPATH FLOOR {verdict} {mode} SS {group} {slack:+.1f} ps, floor {floors[group]:+.1f} ps "
                  f"({start} to {end})")
    # rst_n's fall reaches ul_out_tvalid through the clear within the east output budget at both corners.
    for corner in ("SS", "FF"):
        found = [row for row in rows if row[1:5] == ["func", corner, "rst_n clear", "slack_ps"]]
        if len(found) != 1:
            print(f"PORTPATH FLOOR FAIL func {corner} rst_n clear: {len(found)} figures, wanted one")
            misses += 1
            continue
        slack = float(found[0][5])
        verdict = "PASS" if slack >= 0 else "FAIL"
        misses += verdict == "FAIL"
        print(f"PORTPATH FLOOR {verdict} func {corner} rst_n clear {slack:+.1f} ps, floor +0.0 ps (rst_n to {found[0][7]})")
    return misses


def read_csv_rows(path):
    with open(path) as source:
        lines = source.read().splitlines()
    if not lines or lines[0] != "layout,mode,corner,item,figure,value,from,to":
        raise SystemExit(f"{path}: not a port path table")
    rows = []
    for line in lines[1:]:
        fields = line.split(",")
        if len(fields) != 8:
            raise SystemExit(f"{path}: unparsed line {line!r}")
        rows.append(fields)
    return rows


def edges_of(def_path):
    design = def_pins.read(def_path)
    width, height = design["width"], design["height"]
    tolerance = EDGE_TOLERANCE * design["units"]
    groups = {}
    for name, pin in design["pins"].items():
        if pin["use"] != "SIGNAL":
            continue
        x0, y0, x1, y1 = pin["shapes"][0][1]
        if x0 < tolerance:
            edge = "west"
        elif x1 > width - tolerance:
            edge = "east"
        elif y0 < tolerance:
            edge = "south"
        elif y1 > height - tolerance:
            edge = "north"
        else:
            raise SystemExit(f"port {name} lies on no edge")
        direction = "input" if pin["direction"] == "INPUT" else "output"
        groups.setdefault((edge, direction), []).append(name.replace("\\", ""))
    return groups


def session(script, mode, corner, args, groups_file, work):
    fast = corner == "FF"
    env = dict(os.environ)
    env.update({
        "PORT_PATHS_LIBS": " ".join(args.lib_fast if fast else args.lib),
        "PORT_PATHS_NETLIST": args.netlist,
        "PORT_PATHS_TOP": args.top,
        "PORT_PATHS_SPEF": args.spef_fast if fast else args.spef,
        "PORT_PATHS_SDC": str(PROJECT_DIR / "constraints" / f"{mode}.sdc"),
        "PORT_PATHS_GROUPS": str(groups_file),
        "PORT_PATHS_REPORT": str(work / f"{script}_{mode}_{corner}.txt"),
    })
    log = work / f"{script}_{mode}_{corner}.log"
    with open(log, "w") as output:
        result = subprocess.run(["sta", "-no_init", "-exit", str(Path(__file__).with_name(f"{script}.tcl"))],
                                stdout=output, stderr=subprocess.STDOUT, env=env, timeout=1800)
    tag = {"port_paths": "PORTPATH ", "scan_enable": "SCANENABLE ", "reset_clear": "RESETCLEAR "}[script]
    lines = [line.split() for line in log.read_text().splitlines() if line.startswith(tag)]
    if result.returncode != 0 or not lines or "Error" in log.read_text():
        raise SystemExit(f"{script} {mode} {corner}: timing session failed, see {log}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="pimc", help="top module of the netlist, the level's name")
    parser.add_argument("--floors-of", metavar="CSV",
                        help="hold the figures of an earlier report to the level's floors, and nothing else")
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--netlist")
    parser.add_argument("--spef")
    parser.add_argument("--spef-fast")
    parser.add_argument("--lib", nargs="+")
    parser.add_argument("--lib-fast", nargs="+")
    parser.add_argument("--work")
    parser.add_argument("--csv")
    parser.add_argument("--label")
    args = parser.parse_args()
    floors = read_floors(args.top)
    if args.floors_of:
        misses = check_floors(read_csv_rows(args.floors_of), floors)
        print(f"PORTPATH FLOORS {'FAIL' if misses else 'PASS'} {misses} under their floors")
        return 1 if misses else 0
    for name in ("def_path", "netlist", "spef", "spef_fast", "lib", "lib_fast", "work", "csv", "label"):
        if not getattr(args, name):
            parser.error(f"--{name.replace('_path', '').replace('_', '-')} is required for a timing run")

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    groups = edges_of(args.def_path)
    groups_file = work / "groups.txt"
    groups_file.write_text("".join(f"{edge} {direction} {' '.join(names)}\n"
                                   for (edge, direction), names in sorted(groups.items())))

    jobs = [("port_paths", mode, "SS") for mode in MODES] + [("scan_enable", "shift", corner) for corner in ("SS", "FF")]
    jobs += [("reset_clear", "func", corner) for corner in ("SS", "FF")]
    with ThreadPoolExecutor(len(jobs)) as pool:
        results = list(pool.map(lambda job: session(*job, args, groups_file, work), jobs))

    rows = []
    for (script, mode, corner), lines in zip(jobs, results):
        if script == "port_paths":
            found = {(words[1], words[2]): words[3:] for words in lines}
            for key in sorted(groups):
                if key not in found:
                    raise SystemExit(f"{mode}: no result for the {key[0]} {key[1]}s")
                slack, start, end = found[key]
                rows.append([args.label, mode, corner, f"{key[0]} {key[1]}", "setup_slack_ps", slack, start, end])
        elif script == "reset_clear":
            delay, slack, end = lines[0][1:4]
            rows.append([args.label, mode, corner, "rst_n clear", "delay_ps", delay, "rst_n", end])
            rows.append([args.label, mode, corner, "rst_n clear", "slack_ps", slack, "rst_n", end])
        else:
            found = {words[1]: words[2:] for words in lines}
            for key in ("buffers", "sinks", "insertion", "slew", "setup", "hold"):
                if key not in found:
                    raise SystemExit(f"scan enable at {corner}: no {key} figure")
            rows.append([args.label, mode, corner, "scan_en tree", "buffers", found["buffers"][0], "", ""])
            rows.append([args.label, mode, corner, "scan_en tree", "sinks", found["sinks"][0],
                         " ".join(found["sinks"][1:]), ""])
            rows.append([args.label, mode, corner, "scan_en tree", "insertion_ps", found["insertion"][0],
                         found["insertion"][1], ""])
            rows.append([args.label, mode, corner, "scan_en tree", "max_slew_ps", found["slew"][0], found["slew"][1], ""])
            for check in ("setup", "hold"):
                rows.append([args.label, mode, corner, "scan_en", f"{check}_slack_ps", found[check][0],
                             "scan_en", found[check][1]])
    with open(args.csv, "w") as output:
        output.write("layout,mode,corner,item,figure,value,from,to\n")
        for row in rows:
            output.write(",".join(row) + "\n")
    for row in rows:
        print(" ".join(field for field in row if field))
    misses = check_floors(rows, floors)
    print(f"PORTPATH FLOORS {'FAIL' if misses else 'PASS'} {misses} under their floors")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
