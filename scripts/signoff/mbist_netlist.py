#!/usr/bin/env python3
import argparse
import os
import re
import sys

import netlist_sim
from common import CheckError, detail, main, need_file, work_dir

REVISION = 4
IDCODE = REVISION << 28 | 0x5043001
CYCLE_LIMIT = 50000

# Status bits [12:2] in the TAP's order for six terms.
MACRO_ORDER = ["bw0", "bw1", "bw2", "ws0", "ws1", "ws2", "spectra", "uplink", "line128", "line64", "line32"]


def macro_names(count):
    if count == len(MACRO_ORDER):
        return MACRO_ORDER
    return [f"macro{i}" for i in range(count)]


def check(arguments):
    netlist_path = need_file(arguments.netlist, "netlist")
    overrides = dict(item.split("=", 1) for item in arguments.macro_model)
    directory = work_dir("mbist" + "".join(f"_{name}" for name in sorted(overrides)))
    module, _, macros = netlist_sim.design_summary(netlist_path, arguments.top)
    macro_count = sum(1 for instance in module.instances if instance.cell in macros)
    log = directory / "mbist.log"
    _, _, code, lines = netlist_sim.run_four_state(netlist_path, arguments.top, directory, overrides,
                                                   arguments.simulator, ["+test=mbist", f"+macros={macro_count}"],
                                                   log, arguments.timeout)
    if code != 0 or not any(line.startswith("RESULT DONE") for line in lines):
        failure = next((line for line in lines if line.startswith("RESULT FAIL")), f"exit {code}")
        raise CheckError(f"the MBIST simulation did not finish ({failure}), see {log}")

    text = "\n".join(lines)
    misses = []
    for label in ("after reset", "selected"):
        match = re.search(rf"^IDCODE {label} (\S+)$", text, re.MULTILINE)
        if match is None:
            raise CheckError(f"no IDCODE {label} in {log}")
        value = match.group(1)
        detail(f"IDCODE {label}: {value}")
        if value.lower() != f"{IDCODE:08x}":
            misses.append(f"IDCODE {label} reads {value}")

    before = re.search(r"^STATUS before start (\S+)$", text, re.MULTILINE)
    if before is None:
        raise CheckError(f"no status before the start in {log}")
    if before.group(1) != "0" * (macro_count + 2):
        misses.append(f"status before the start reads {before.group(1)}")

    done = re.search(r"^MBIST done within (\d+) cycles of the start, status (\S+)$", text, re.MULTILINE)
    if done is None:
        misses.append(f"MBIST not done within {CYCLE_LIMIT} cycles")
        cycles = None
    else:
        cycles = int(done.group(1))
        status = done.group(2)
        detail(f"MBIST status {status}, done within {cycles} cycles of the start")
        names = macro_names(macro_count)
        failing = [names[m] for m in range(macro_count) if status[-(m + 3)] != "0"]
        if status[-2] != "0" or failing:
            misses.append("MBIST fails on " + (", ".join(failing) or "no named macro"))
        if cycles > CYCLE_LIMIT:
            misses.append(f"done after {cycles} cycles")

    figure = f"{macro_count} macros" + (f", done within {cycles} core cycles" if cycles is not None else "")
    if misses:
        return False, "; ".join(misses) + f" ({figure})"
    return True, f"{figure} (limit {CYCLE_LIMIT}), all pass, IDCODE 0x{IDCODE:08X}"


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="pimc")
    parser.add_argument("--macro-model", action="append", default=[], metavar="MACRO=FILE",
                        help="another simulation model for one macro")
    parser.add_argument("--simulator", default=os.environ.get("OWNCHECK_FOUR_STATE_SIM", ""),
                        help="four-state simulator command with {top}, {files} and {plusargs}")
    parser.add_argument("--timeout", type=int, default=1800)
    sys.exit(main("mbist_netlist", lambda: check(parser.parse_args())))
