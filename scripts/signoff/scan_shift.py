#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys

import netlist_sim
import scan_chains
from common import CheckError, detail, main, need_file, work_dir

CHAINS = 16
SCAN_LINE = re.compile(r"^SCAN chain (\d+) length (\d+) measured (-?\d+) inverted (-?\d+)$")


def check(arguments):
    netlist_path = need_file(arguments.netlist, "netlist")
    description = scan_chains.read_description(arguments.chains, CHAINS)
    # Each netlist keeps its own build, so that a small case does not force the full design to build again.
    directory = work_dir("scan_shift") / hashlib.sha256(str(netlist_path.resolve()).encode()).hexdigest()[:12]
    module, _, binary = netlist_sim.two_state_build(netlist_path, arguments.top, directory, arguments.build_timeout)
    structure_misses = []

    # STRUCTURE
    # The order in the netlist must be the described one, since test integration reads failing flops from it.
    for chain in description:
        cells, problem = scan_chains.trace(module, chain["scan_in"], chain["scan_out"])
        if problem is not None:
            structure_misses.append(f"{chain['name']} {problem}")
        elif [name for name, _ in cells] != chain["cells"]:
            first = next((i for i, (a, b) in enumerate(zip(cells, chain["cells"])) if a[0] != b),
                         min(len(cells), len(chain["cells"])))
            structure_misses.append(f"{chain['name']} differs from its description at cell {first}")

    # SHIFT
    plusargs = ["+test=scan"] + [f"+length{i}={chain['length']}" for i, chain in enumerate(description)]
    log = directory / "scan.log"
    code, lines = netlist_sim.run_two_state(binary, plusargs, log, arguments.run_timeout)
    results = {}
    for line in lines:
        match = SCAN_LINE.match(line.strip())
        if match:
            chain, length, measured, inverted = map(int, match.groups())
            results[chain] = (length, measured, inverted)
    if code != 0 or not any(line.startswith("RESULT DONE") for line in lines) or len(results) != CHAINS:
        raise CheckError(f"the shift simulation did not finish (exit {code}), see {log}")
    misses = []
    for chain, (length, measured, inverted) in sorted(results.items()):
        expected_inversion = length % 2
        detail(f"chain {chain}: length {length}, shifts out after {measured}, inverted {inverted}")
        if measured != length or inverted != expected_inversion:
            found = "no delay" if measured < 0 else f"{measured} cycles, inverted {inverted}"
            misses.append(f"chain {chain} of {length} flops shifts out after {found}")

    misses += structure_misses
    for miss in misses:
        detail(miss)
    lengths = [chain["length"] for chain in description]
    figure = f"{CHAINS} chains of {min(lengths)} to {max(lengths)} flops ({sum(lengths)} in all)"
    if misses:
        return False, "; ".join(misses[:3]) + f" ({len(misses)} misses; {figure})"
    return True, f"{figure} shift out at their length"


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", required=True, help="scan description written by the layout")
    parser.add_argument("--top", default="pimc")
    parser.add_argument("--build-timeout", type=int, default=1800)
    parser.add_argument("--run-timeout", type=int, default=600)
    sys.exit(main("scan_shift", lambda: check(parser.parse_args())))
