#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

from common import SPARE_PATTERN, CheckError, asap7_lefs, detail, main, need_file, openroad_data, work_dir

CHAINS = 16
STITCH_LIMIT_PCT = 3.0


def check(arguments):
    def_path = need_file(arguments.def_file, "DEF").resolve()
    directory = work_dir("chains")
    variables = {"LEFS": " ".join(str(lef) for lef in asap7_lefs()), "DEF": def_path, "CHAINS": CHAINS,
                 "SPARE_PATTERN": SPARE_PATTERN}
    data = openroad_data(Path(__file__).with_name("chains.tcl"), variables, directory / "chains.log",
                         arguments.timeout)
    chains = {}
    wire = None
    flop_counts = None
    left_out = []
    spares_in = []
    for words in data:
        if words[0] == "CHAIN" and len(words) == 5:
            chains[int(words[1])] = (int(words[2]), int(words[3]), words[4])
        elif words[0] == "WIRE" and len(words) == 7:
            wire = [float(word) for word in words[1:5]] + [int(words[5]), int(words[6])]
        elif words[0] == "FLOPS" and len(words) == 5:
            flop_counts = [int(word) for word in words[1:]]
        elif words[0] == "LEFT_OUT" and len(words) == 2:
            left_out.append(words[1])
        elif words[0] == "SPARE_IN" and len(words) == 2:
            spares_in.append(words[1])
        else:
            raise CheckError(f"unread line from the layout session: {' '.join(words)}")
    if len(chains) != CHAINS or wire is None or flop_counts is None:
        raise CheckError(f"the layout session gave {len(chains)} chains, {'a' if wire else 'no'} wire figure and "
                         f"{'a' if flop_counts else 'no'} flop count")

    misses = []
    for chain, (flops, latches, status) in sorted(chains.items()):
        detail(f"chain {chain}: {flops} flops, {latches} lockup latches, {status}")
        if status != "ok":
            misses.append(f"chain {chain} {status.replace('_', ' ')}")
    lengths = [length for length, _, status in chains.values() if status == "ok"]
    spread = max(lengths) - min(lengths) if lengths else None
    if spread is not None and spread > 1:
        misses.append(f"lengths {min(lengths)} to {max(lengths)} differ by {spread} flops")

    function_flops, spare_flops, left_out_count, spares_in_count = flop_counts
    detail(f"{function_flops} scan flops of the function, {left_out_count} of them in no chain; "
           f"{spare_flops} spare flops, {spares_in_count} of them in a chain")
    if left_out_count:
        misses.append(f"{left_out_count} scan flops of the function in no chain, such as {', '.join(left_out)}")
    if spares_in_count:
        misses.append(f"{spares_in_count} spare flops in a chain, such as {', '.join(spares_in)}")

    # Routed lengths where the layout is routed, else half perimeters throughout.
    stitch_estimate, signal_estimate, stitch_routed, signal_routed, routed_nets, unrouted_nets = wire
    routed = routed_nets > 0 and unrouted_nets == 0
    stitch, signal = (stitch_routed, signal_routed) if routed else (stitch_estimate, signal_estimate)
    if signal <= 0:
        raise CheckError("no signal wire in the layout")
    share = 100.0 * stitch / signal
    basis = "routed" if routed else f"placed estimate, {unrouted_nets} nets unrouted"
    detail(f"stitching {stitch:.0f} um of {signal:.0f} um signal wire ({basis}); "
           f"half-perimeter estimate {100.0 * stitch_estimate / signal_estimate:.2f}%")
    if share >= STITCH_LIMIT_PCT:
        misses.append(f"stitching is {share:.2f}% of the signal wire")

    figure = (f"{len(chains)} chains of {min(lengths) if lengths else 0} to {max(lengths) if lengths else 0} flops, "
              f"{spare_flops} spare flops outside them, "
              f"stitching {share:.2f}% of signal wire ({basis}, limit {STITCH_LIMIT_PCT:g}%)")
    if misses:
        return False, "; ".join(misses[:3]) + f" ({figure})"
    return True, figure


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--timeout", type=int, default=900)
    sys.exit(main("chains", lambda: check(parser.parse_args())))
