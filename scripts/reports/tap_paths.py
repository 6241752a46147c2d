#!/usr/bin/env python3
"""Worst setup (SS) and hold (FF) of the TAP's update paths, in func and shift, on one layout."""

import argparse
import os
import subprocess
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

PROJECT_DIR = Path(__file__).resolve().parents[2]

# Paths into and out of the update registers, named as both releases name their cells. A {core} stands for the
# canceller's instance path in the level's top, empty in the six-term block. The lockup latches are the
# stitching's own cells at the top.
GROUPS = [
    ("state_to_ir", "{core}u_tap.state_q*", "{core}u_tap.ir_q*"),
    ("state_to_start", "{core}u_tap.state_q*", "{core}u_tap.start_q*"),
    ("ir_to_data", "{core}u_tap.ir_q*", "{core}u_tap.dr_shift_q*"),
    ("ir_to_start", "{core}u_tap.ir_q*", "{core}u_tap.start_q*"),
    ("start_to_data", "{core}u_tap.start_q*", "{core}u_tap.dr_shift_q*"),
    ("start_to_synchroniser", "{core}u_tap.start_q*", "{core}u_mbist_start_sync.sync_first_q*"),
    ("lockup_to_start", "scan_lockup_8_0", "{core}u_tap.start_q*"),
    ("lockup_to_data", "scan_lockup_8_0", "{core}u_tap.dr_shift_q*"),
    ("lockup_to_tck", "scan_lockup_*", "clock:tck"),
]

# A tck that lags or leads clk at the pins in shift must not break the chain that passes into the tck registers,
# whose shift check runs with offsets of up to 1,000 ps. The hold of its lockup latch into the tck registers in
# shift at FF must cover that offset. Other paths from clk to tck end on D pins, which scan_en cuts off in shift.
SHIFT_HOLD_GROUP = "lockup_to_tck"
SESSIONS = [(mode, corner) for mode in ("func", "shift") for corner in ("SS", "FF")]


def session(mode, corner, args, work):
    fast = corner == "FF"
    env = dict(os.environ)
    env.update({
        "TAP_PATHS_LIBS": " ".join(args.lib_fast if fast else args.lib),
        "TAP_PATHS_NETLIST": args.netlist,
        "TAP_PATHS_TOP": args.top,
        "TAP_PATHS_SPEF": args.spef_fast if fast else args.spef,
        "TAP_PATHS_SDC": str(PROJECT_DIR / "constraints" / f"{mode}.sdc"),
        "TAP_PATHS_CHECK": "min" if fast else "max",
        "TAP_PATHS_GROUPS": str(work / "groups.txt"),
        "TAP_PATHS_REPORT": str(work / f"tap_paths_{mode}_{corner}.txt"),
    })
    log = work / f"tap_paths_{mode}_{corner}.log"
    with open(log, "w") as output:
        result = subprocess.run(["sta", "-no_init", "-exit", str(Path(__file__).with_name("tap_paths.tcl"))],
                                stdout=output, stderr=subprocess.STDOUT, env=env, timeout=1800)
    lines = [line.split() for line in log.read_text().splitlines() if line.startswith("TAPPATH ")]
    if result.returncode != 0 or len(lines) != len(GROUPS) or "Error" in log.read_text():
        raise SystemExit(f"{mode} {corner}: timing session failed, see {log}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="pimc", help="top module of the netlist, the level's name")
    parser.add_argument("--core", default="", help="instance path of the canceller in the top, with its dot")
    parser.add_argument("--spef", required=True)
    parser.add_argument("--spef-fast", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--lib-fast", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--csv", required=True)
    parser.add_argument("--label", required=True)
    parser.add_argument("--shift-hold-bar", type=float, default=1000.0, help="ps")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    (work / "groups.txt").write_text("".join(f"{name} {source.format(core=args.core)} {target.format(core=args.core)}\n"
                                             for name, source, target in GROUPS))
    with ThreadPoolExecutor(len(SESSIONS)) as pool:
        results = list(pool.map(lambda job: session(*job, args, work), SESSIONS))

    rows = []
    for (mode, corner), lines in zip(SESSIONS, results):
        check = "hold" if corner == "FF" else "setup"
        for words in lines:
            rows.append([args.label, mode, corner, words[1], f"{check}_slack_ps", *words[2:5]])
    with open(args.csv, "w") as output:
        output.write("layout,mode,corner,group,figure,value,from,to\n")
        for row in rows:
            output.write(",".join(row) + "\n")
    for row in rows:
        print(" ".join(row))

    # SHIFT HOLD FROM CLK TO TCK
    hold = [row for row in rows if row[1:4] == ["shift", "FF", SHIFT_HOLD_GROUP]]
    if len(hold) != 1 or hold[0][5] in ("none", "-"):
        raise SystemExit("TAPPATHS FAIL no hold path from a lockup latch into tck in shift at FF")
    slack = float(hold[0][5])
    verdict = "PASS" if slack >= args.shift_hold_bar else "FAIL"
    print(f"TAPPATHS {verdict} shift hold from the lockup latch into tck at FF {slack:.1f} ps ({hold[0][6]} to {hold[0][7]}), "
          f"bar {args.shift_hold_bar:.0f} ps")
    if verdict == "FAIL":
        raise SystemExit(1)


if __name__ == "__main__":
    main()
