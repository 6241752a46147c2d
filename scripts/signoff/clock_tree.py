#!/usr/bin/env python3
import argparse
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from common import (MACROS, PROJECT_DIR, THREADS, CheckError, asap7_lefs, detail, flow_home, main, need_file,
                    openroad_data, work_dir)

CORNER_LIBRARIES = {"slow": "SS", "fast": "FF", "typical": "TT"}
DEFAULT_MODES = ["func", "shift", "capture"]
TREELESS_SINKS = 10


# Cells at the corner's own Liberty. The macros have a typical view only, which serves every corner.
def corner_libraries(corner):
    directory = flow_home() / "platforms" / "asap7" / "lib" / "NLDM"
    tag = CORNER_LIBRARIES[corner]
    files = []
    for vt in ("RVT", "LVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE"):
            found = sorted(directory.glob(f"asap7sc7p5t_{group}_{vt}_{tag}_nldm_2*.lib*"))
            if not found:
                raise CheckError(f"no {group} {vt} Liberty at {tag}")
            files.append(found[0])
        files.append(need_file(directory / f"asap7sc7p5t_SEQ_{vt}_{tag}_nldm_220123.lib", "Liberty"))
    files += [need_file(directory / f"{macro}.lib", "Liberty") for macro in MACROS]
    return files


def session(def_path, mode, sdc, corner, spef, directory, threads, timeout):
    variables = {
        "LEFS": " ".join(str(lef) for lef in asap7_lefs()),
        "LIBS": " ".join(str(lib) for lib in corner_libraries(corner)),
        "DEF": def_path,
        "SDC": sdc,
        "SPEF": spef or "",
        "RC_SCRIPT": flow_home() / "platforms" / "asap7" / "setRC.tcl",
        "MACROS": " ".join(MACROS),
        "THREADS": threads,
    }
    data = openroad_data(Path(__file__).with_name("clock_tree.tcl"), variables,
                         directory / f"{mode}_{corner}.log", timeout)
    clocks = {}
    for words in data:
        kind = words[0]
        if kind == "SINK" and len(words) == 6:
            clocks.setdefault(words[1], {"sinks": [], "slews": []})["sinks"].append(
                (words[2], float(words[3]), float(words[4]), words[5]))
        elif kind == "CLOCK" and len(words) == 8:
            entry = clocks.setdefault(words[1], {"sinks": [], "slews": []})
            entry.update(period=float(words[2]), count=int(words[3]), inverted=int(words[4]),
                         unclocked=int(words[5]), tree=int(words[6]), unbuffered=int(words[7]))
        elif kind == "UNCLOCKED" and len(words) == 3:
            detail(f"{mode} {corner}: clock {words[1]} does not reach {words[2]}")
        elif kind == "SLEW" and len(words) in (7, 8):
            clocks.setdefault(words[1], {"sinks": [], "slews": []})["slews"].append(
                (words[2], float(words[3]), int(words[4]), int(words[5]), float(words[6]),
                 words[7] if len(words) == 8 else ""))
        else:
            raise CheckError(f"unread line from the timing session: {' '.join(words)}")
    if not clocks or any("count" not in entry for entry in clocks.values()):
        raise CheckError(f"no clock figures for {mode} at {corner}")
    return clocks


def check(arguments):
    def_path = need_file(arguments.def_file, "DEF").resolve()
    modes = dict(item.split("=", 1) for item in arguments.mode) if arguments.mode else {
        mode: PROJECT_DIR / "constraints" / f"{mode}.sdc" for mode in DEFAULT_MODES}
    for mode, sdc in modes.items():
        modes[mode] = need_file(sdc, f"constraints of mode {mode}").resolve()
    spefs = dict(item.split("=", 1) for item in arguments.spef)
    corners = arguments.corners.split(",")
    for corner in corners:
        if corner not in CORNER_LIBRARIES:
            raise CheckError(f"unknown corner {corner}")
        if corner in spefs:
            spefs[corner] = need_file(spefs[corner], f"parasitics of corner {corner}").resolve()
        elif not arguments.estimate_parasitics:
            raise CheckError(f"no parasitics for corner {corner} (--spef {corner}=FILE)")
    directory = work_dir("clock_tree")

    jobs = max(1, min(arguments.jobs, THREADS))
    runs = [(mode, corner) for mode in modes for corner in corners]
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = {run: pool.submit(session, def_path, run[0], modes[run[0]], run[1], spefs.get(run[1]),
                                    directory, max(1, THREADS // jobs), arguments.timeout) for run in runs}
        results = {run: future.result() for run, future in futures.items()}

    misses = []
    worst = {}
    for (mode, corner), clocks in results.items():
        for name, entry in sorted(clocks.items()):
            # A clock of a few registers may go without buffers, any larger one needs a built tree.
            if entry["unbuffered"] > TREELESS_SINKS:
                misses.append(f"{name} reaches {entry['unbuffered']} sinks through no tree buffer in {mode} at {corner}")
            if entry["unclocked"]:
                misses.append(f"{name} reaches no arrival at {entry['unclocked']} sinks in {mode} at {corner}")
            stopped = [sink[3] for sink in entry["sinks"] if sink[0] == "stopped"]
            if stopped:
                misses.append(f"{name} stops at {len(stopped)} pins that clock no register in {mode} at {corner} "
                              f"(first {stopped[0]})")
            sinks = [sink for sink in entry["sinks"] if sink[0] != "stopped"]
            if not sinks:
                misses.append(f"{name} has no sinks in {mode} at {corner}")
                continue
            late = [sink[1] for sink in sinks]
            early = [sink[2] for sink in sinks]
            macro_late = [sink[1] for sink in sinks if sink[0] == "macro"]
            skew = max(late) - min(late)
            detail(f"{mode} {corner} {name}: {len(sinks)} sinks ({len(macro_late)} macro pins, "
                   f"{entry['inverted']} behind an inversion, {entry['unbuffered']} with no tree buffer), "
                   f"insertion "
                   f"{min(early):.1f} to {max(late):.1f} ps, skew {skew:.1f} ps"
                   + (f", macro pins {min(macro_late):.1f} to {max(macro_late):.1f} ps" if macro_late else ""))
            key = name
            if key not in worst or skew > worst[key][0]:
                worst[key] = (skew, min(early), max(late), mode, corner)
            if arguments.max_skew_ps is not None and skew > arguments.max_skew_ps:
                misses.append(f"{name} skew {skew:.1f} ps in {mode} at {corner}")
            if arguments.max_latency_ps is not None and max(late) > arguments.max_latency_ps:
                misses.append(f"{name} insertion delay {max(late):.1f} ps in {mode} at {corner}")
            for edge, limit, pins, over, slew, pin in entry["slews"]:
                detail(f"{mode} {corner} {name}: clock-path slew limit {limit:g} ps ({edge}), worst {slew:.1f} ps "
                       f"at {pin}, {over} of {pins} pins over")
                if over:
                    misses.append(f"{name} slew {slew:.1f} ps over {limit:g} ps at {pin} in {mode} at {corner}")

    basis = "extracted" if spefs else "placement estimate"
    figure = ", ".join(f"{name} skew {skew:.1f} ps, insertion {low:.1f} to {high:.1f} ps (worst {mode} {corner})"
                       for name, (skew, low, high, mode, corner) in sorted(worst.items()))
    limits_seen = any(entry["slews"] for clocks in results.values() for entry in clocks.values())
    figure += f"; {'clock-path slew judged' if limits_seen else 'no clock-path slew limit in the SDC'}; {basis}"
    figure += f"; {', '.join(modes)} at {', '.join(corners)}"
    if misses:
        return False, "; ".join(misses[:3]) + f" ({len(misses)} misses; {figure})"
    return True, figure


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--mode", action="append", default=[], metavar="NAME=SDC")
    parser.add_argument("--spef", action="append", default=[], metavar="CORNER=FILE")
    parser.add_argument("--corners", default="slow,fast,typical")
    parser.add_argument("--estimate-parasitics", action="store_true",
                        help="estimate wires from placement where a corner has no SPEF")
    parser.add_argument("--max-skew-ps", type=float)
    parser.add_argument("--max-latency-ps", type=float)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    sys.exit(main("clock_tree", lambda: check(parser.parse_args())))
