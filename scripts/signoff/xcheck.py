#!/usr/bin/env python3
import argparse
import os
import re
import sys

import netlist_sim
from common import CheckError, detail, main, need_file, work_dir

SUMMARY = re.compile(r"^UNKNOWN checks: (\d+) clk cycles, (\d+) tck cycles, (\d+) unknown, (\d+) read responses$")

# Enough to cover the clear sweep after rst_n, the traffic and a whole TAP data scan.
MINIMUM_CLK_CHECKS = 2000
MINIMUM_TCK_CHECKS = 60


def check(arguments):
    netlist_path = need_file(arguments.netlist, "netlist")
    directory = work_dir("four_state")
    log = directory / "unknown.log"
    _, _, code, lines = netlist_sim.run_four_state(netlist_path, arguments.top, directory, {}, arguments.simulator,
                                                   ["+test=unknown", f"+watchdog_ns={arguments.watchdog_ns}"],
                                                   log, arguments.timeout)
    if code != 0 or not any(line.startswith("RESULT DONE") for line in lines):
        failure = next((line for line in lines if line.startswith("RESULT FAIL")), f"exit {code}")
        raise CheckError(f"the four-state simulation did not finish ({failure}), see {log}")
    summary = next((SUMMARY.match(line.strip()) for line in lines if SUMMARY.match(line.strip())), None)
    if summary is None:
        raise CheckError(f"no summary in {log}")
    clk_checks, tck_checks, unknown, responses = map(int, summary.groups())
    for line in lines:
        if line.startswith(("UNKNOWN at", "IDCODE", "RESPONSE")):
            detail(line.strip())
    if clk_checks < MINIMUM_CLK_CHECKS or tck_checks < MINIMUM_TCK_CHECKS:
        raise CheckError(f"only {clk_checks} clk and {tck_checks} tck cycles were checked")
    figure = (f"{unknown} unknown control outputs over {clk_checks} clk and {tck_checks} tck cycles after reset, "
              f"{responses} read responses")
    return unknown == 0, figure


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="pimc")
    parser.add_argument("--simulator", default=os.environ.get("OWNCHECK_FOUR_STATE_SIM", ""),
                        help="four-state simulator command with {top}, {files} and {plusargs}")
    parser.add_argument("--watchdog-ns", type=float, default=20000.0)
    parser.add_argument("--timeout", type=int, default=1800)
    sys.exit(main("xcheck", lambda: check(parser.parse_args())))
