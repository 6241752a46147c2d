#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
from concurrent.futures import ThreadPoolExecutor

import netlist_sim
import scan_chains
from common import THREADS, CheckError, detail, main, need_file, work_dir

CHAINS = 16
SCAN_LINE = re.compile(r"^SCAN chain (\d+) length (\d+) measured (-?\d+) inverted (-?\d+)$")
OFFSET_LINE = re.compile(r"^SCAN tck offset (-?\d+) ps$")

# tck against clk in shift, positive when tck lags. Chain 8 crosses from clk to tck behind a lockup latch, so it
# must shift at its length with the two clocks apart by up to a tenth of the 10 ns shift period.
OFFSETS_PS = (0, 100, -100, 1000, -1000)


def offset_text(offset):
    return f"{offset:+d} ps" if offset else "0 ps"


def shift(binary, description, directory, offset, timeout):
    plusargs = (["+test=scan", f"+tck_offset_ps={offset}"]
                + [f"+length{i}={chain['length']}" for i, chain in enumerate(description)])
    log = directory / f"scan_{offset}.log"
    code, lines = netlist_sim.run_two_state(binary, plusargs, log, timeout)
    results = {}
    for line in lines:
        match = SCAN_LINE.match(line.strip())
        if match:
            chain, length, measured, inverted = map(int, match.groups())
            results[chain] = (length, measured, inverted)
    applied = [int(match.group(1)) for match in map(OFFSET_LINE.match, (line.strip() for line in lines)) if match]
    if applied != [offset]:
        raise CheckError(f"the shift simulation did not apply the tck offset of {offset_text(offset)}, see {log}")
    if code != 0 or not any(line.startswith("RESULT DONE") for line in lines) or len(results) != CHAINS:
        raise CheckError(f"the shift simulation at {offset_text(offset)} did not finish (exit {code}), see {log}")
    return results


def check(arguments):
    netlist_path = need_file(arguments.netlist, "netlist")
    description = scan_chains.read_description(arguments.chains, CHAINS)
    offsets = arguments.offsets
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
    # One build, one run for each offset
    with ThreadPoolExecutor(max_workers=max(1, min(THREADS, len(offsets)))) as pool:
        runs = list(pool.map(lambda offset: shift(binary, description, directory, offset, arguments.run_timeout),
                             offsets))
    misses = []
    failed_offsets = []
    for offset, results in zip(offsets, runs):
        missed = False
        for chain, (length, measured, inverted) in sorted(results.items()):
            expected_inversion = length % 2
            detail(f"tck {offset_text(offset)}, chain {chain}: length {length}, shifts out after {measured}, "
                   f"inverted {inverted}")
            if measured != length or inverted != expected_inversion:
                found = "no delay" if measured < 0 else f"{measured} cycles, inverted {inverted}"
                misses.append(f"chain {chain} of {length} flops shifts out after {found} with tck "
                              f"{offset_text(offset)}")
                missed = True
        if missed:
            failed_offsets.append(offset)

    misses += structure_misses
    for miss in misses:
        detail(miss)
    lengths = [chain["length"] for chain in description]
    figure = f"{CHAINS} chains of {min(lengths)} to {max(lengths)} flops ({sum(lengths)} in all)"
    offsets_named = ", ".join(offset_text(offset) for offset in offsets)
    if misses:
        passed = [offset_text(offset) for offset in offsets if offset not in failed_offsets]
        return False, ("; ".join(misses[:3]) + f" ({len(misses)} misses; {figure}; tck offsets {offsets_named}, "
                       f"passed at {', '.join(passed) or 'none'})")
    return True, f"{figure} shift out at their length with tck offsets {offsets_named}"


def offset_list(text):
    try:
        return [int(item) for item in text.split(",")]
    except ValueError:
        raise argparse.ArgumentTypeError(f"not a list of offsets in ps: {text}")


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", required=True, help="scan description written by the layout")
    parser.add_argument("--top", default="pimc")
    parser.add_argument("--offsets", type=offset_list, default=list(OFFSETS_PS),
                        help="tck offsets against clk in ps, comma-separated, positive when tck lags")
    parser.add_argument("--build-timeout", type=int, default=1800)
    parser.add_argument("--run-timeout", type=int, default=600)
    sys.exit(main("scan_shift", lambda: check(parser.parse_args())))
