#!/usr/bin/env python3
import argparse
import os
import re
import sys

import netlist_sim
from common import CheckError, detail, main, need_file, work_dir

REVISION = 7
IDCODE = REVISION << 28 | 0x5043001
CYCLE_LIMIT = 50000

# IDCODE and macro count of each level, by its top module. The eight-term derivative is revision 3 of its own
# part number, 0x5038.
LEVELS = {"pimc": (IDCODE, 11), "pimc8": (0x35038001, 13)}

# Status bits above done and fail, in the TAP's order: the basis window, the weight store, then the five macros
# that every term count has.
SHARED_MACROS = ["spectra", "uplink", "line128", "line64", "line32"]


def macro_names(count):
    pairs, odd = divmod(count - len(SHARED_MACROS), 2)
    if pairs < 1 or odd:
        return [f"macro{i}" for i in range(count)]
    return [f"bw{i}" for i in range(pairs)] + [f"ws{i}" for i in range(pairs)] + SHARED_MACROS


def check(arguments):
    netlist_path = need_file(arguments.netlist, "netlist")
    if arguments.top not in LEVELS:
        raise CheckError(f"no IDCODE and macro count known for top {arguments.top}")
    idcode, wanted_macros = LEVELS[arguments.top]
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
        if value.lower() != f"{idcode:08x}":
            misses.append(f"IDCODE {label} reads {value}")
    if macro_count != wanted_macros:
        misses.append(f"{macro_count} macros in the netlist, {arguments.top} has {wanted_macros}")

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
    return True, f"{figure} (limit {CYCLE_LIMIT}), all pass, IDCODE 0x{idcode:08X}"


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
