#!/usr/bin/env python3
import argparse
import os
import re
import sys
from concurrent.futures import ThreadPoolExecutor

import netlist_sim
from common import THREADS, CheckError, detail, main, need_file, work_dir

SUMMARY = re.compile(r"^UNKNOWN checks: (\d+) clk cycles, (\d+) tck cycles, (\d+) unknown, (\d+) read responses$")
TRAFFIC = re.compile(r"^TRAFFIC (\d+) of (\d+) beats taken, dl_tready high after (-?\d+) and ul_in_tready after "
                     r"(-?\d+) clk cycles$")
END_READY = re.compile(r"^TREADY at the end dl_tready (\S) ul_in_tready (\S)$")
STATUS = re.compile(r"^MBIST_STATUS after reset (\S+)$")
RESPONSE = re.compile(r"^RESPONSE (\S+) at clk cycle \d+$")

# Power-up by tck (running or parked low) and by the reset released first. running_spaced is the order that
# release 1.2 required, rst_n 3 clk periods after trst_n.
SCENARIOS = ("running_spaced", "running_trst_first", "running_rst_first", "parked_trst_first", "parked_rst_first")

# The reads of ID and VERSION in the traffic
RESPONSES = ["50494d43", "00070006"]

# Enough to cover the clear sweep after rst_n, the traffic and a whole TAP data scan.
MINIMUM_CLK_CHECKS = 2000
MINIMUM_TCK_CHECKS = 60

# Each level's responses, by its top module. VERSION carries the revision above the term count.
LEVEL_RESPONSES = {"pimc": RESPONSES, "pimc8": ["50494d43", "00030008"]}


def scenario(arguments, netlist_path, name, macro_count):
    directory = work_dir("four_state") / name
    log = directory / "unknown.log"
    _, _, code, lines = netlist_sim.run_four_state(netlist_path, arguments.top, directory, {}, arguments.simulator,
                                                   ["+test=unknown", f"+power_up={name}", f"+macros={macro_count}",
                                                    f"+watchdog_ns={arguments.watchdog_ns}"],
                                                   log, arguments.timeout)
    lines = [line.strip() for line in lines]
    if code != 0 or not any(line.startswith("RESULT DONE") for line in lines):
        failure = next((line for line in lines if line.startswith("RESULT FAIL")), f"exit {code}")
        raise CheckError(f"the four-state simulation did not finish ({failure}), see {log}")
    if f"POWER_UP {name}" not in lines:
        raise CheckError(f"the bench did not run the scenario, see {log}")
    found = {}
    for key, pattern in (("summary", SUMMARY), ("traffic", TRAFFIC), ("end", END_READY), ("status", STATUS)):
        found[key] = next((pattern.match(line) for line in lines if pattern.match(line)), None)
        if found[key] is None:
            raise CheckError(f"no {key} line in {log}")
    clk_checks, tck_checks, unknown, responses = map(int, found["summary"].groups())
    taken, offered, dl_ready, ul_ready = map(int, found["traffic"].groups())
    for line in lines:
        if line.startswith(("UNKNOWN at", "IDCODE", "RESPONSE", "MBIST_STATUS", "TRAFFIC", "TREADY")):
            detail(f"{name}: {line}")
    if clk_checks < MINIMUM_CLK_CHECKS or tck_checks < MINIMUM_TCK_CHECKS:
        raise CheckError(f"only {clk_checks} clk and {tck_checks} tck cycles were checked")

    # TRAFFIC AND MBIST
    # A run that starts holds both TREADY low until the next rst_n, and shows in the status.
    misses = []
    for port, rise in (("dl_tready", dl_ready), ("ul_in_tready", ul_ready)):
        if rise < 0:
            misses.append(f"{port} never high")
    responses_wanted = LEVEL_RESPONSES[arguments.top]
    values = [RESPONSE.match(line).group(1).lower() for line in lines if RESPONSE.match(line)]
    if values != responses_wanted and len(values) == len(responses_wanted):
        misses.append("read responses " + " ".join(values))
    if found["end"].groups() != ("1", "1"):
        misses.append("TREADY {} {} at the end".format(*found["end"].groups()))
    status = found["status"].group(1)
    if status.strip("0"):
        misses.append(f"MBIST status {status}")
    figure = (f"{name} {unknown} unknown control outputs over {clk_checks} clk and {tck_checks} tck cycles, "
              f"{responses} read responses, {taken} of {offered} beats taken")
    if misses:
        figure += " (" + ", ".join(misses) + ")"
    return unknown == 0 and taken == offered and values == responses_wanted and not misses, figure


def attempt(arguments, netlist_path, name, macro_count):
    try:
        return scenario(arguments, netlist_path, name, macro_count)
    except CheckError as error:
        return False, f"{name} cannot run: {error}"
    except Exception as error:
        return False, f"{name} cannot run: {type(error).__name__}: {error}"


# Every scenario runs in its own folder, up to the thread budget at once.
def check(arguments):
    netlist_path = need_file(arguments.netlist, "netlist")
    if arguments.top not in LEVEL_RESPONSES:
        raise CheckError(f"no read responses known for top {arguments.top}")
    module, _, macros = netlist_sim.design_summary(netlist_path, arguments.top)
    macro_count = sum(1 for instance in module.instances if instance.cell in macros)
    names = arguments.scenario or list(SCENARIOS)
    with ThreadPoolExecutor(max_workers=max(1, min(arguments.jobs, len(names)))) as pool:
        results = list(pool.map(lambda name: attempt(arguments, netlist_path, name, macro_count), names))
    for passed, figure in results:
        detail(f"{'pass' if passed else 'FAIL'}: {figure}")
    failed = [figure for passed, figure in results if not passed]
    if failed:
        return False, f"{len(failed)} of {len(names)} power-up scenarios fail: " + "; ".join(
            figure for _, figure in results)
    return True, f"{len(names)} power-up scenarios: " + "; ".join(figure for _, figure in results)


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="pimc")
    parser.add_argument("--simulator", default=os.environ.get("OWNCHECK_FOUR_STATE_SIM", ""),
                        help="four-state simulator command with {top}, {files} and {plusargs}")
    parser.add_argument("--scenario", action="append", choices=SCENARIOS,
                        help="run this scenario alone (repeatable), else every one")
    parser.add_argument("--jobs", type=int, default=THREADS, help="simulations at once")
    parser.add_argument("--watchdog-ns", type=float, default=20000.0)
    parser.add_argument("--timeout", type=int, default=1800)
    sys.exit(main("xcheck", lambda: check(parser.parse_args())))
