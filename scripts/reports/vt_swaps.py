#!/usr/bin/env python3
"""Threshold swaps of placement's repairs, cell by cell, with the worst setup slack through each swapped cell."""

import argparse
import collections
import csv
import os
import re
import shlex
import subprocess
from pathlib import Path

FLAVOUR = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
SPEED = {"R": 0, "L": 1, "SL": 2}
SLACK_BUCKETS = [("below 0", -1e9, 0.0), ("0 to 20", 0.0, 20.0), ("20 to 50", 20.0, 50.0),
                 ("50 to 100", 50.0, 100.0), ("100 and more", 100.0, 1e9)]
REPAIR_ROW = re.compile(r"^\s+(\w+\??)\s+\|\s+(\d+)\s+\|\s+(\d+)\s+\|\s+(\d+)\s+\|\s+(\d+)\s+\|\s+(\d+)\s+\|")


def fail(message):
    raise SystemExit(f"vt_swaps: {message}")


def need(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"missing or empty input {path}")
    return path


# MASTERS BY INSTANCE
def read_masters(path):
    text = need(path).read_text()
    start, end = text.find("\nCOMPONENTS "), text.find("\nEND COMPONENTS")
    if start < 0 or end < 0:
        fail(f"{path} has no COMPONENTS section")
    pairs = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", text[start:end], re.MULTILINE)
    declared = int(re.match(r"\nCOMPONENTS (\d+)", text[start:]).group(1))
    if len(pairs) != declared:
        fail(f"{path}: read {len(pairs)} components of {declared}")
    return {name.replace("\\", ""): master for name, master in pairs}


def summary(counts, swaps):
    faster = sum(SPEED[new] > SPEED[old] for old, new in swaps.values())
    parts = [f"{value} {key}" for key, value in sorted(counts.items())]
    return ", ".join(parts) + f" ({faster} of the threshold swaps to a faster flavour)"


def compare(before, after):
    counts = collections.Counter()
    swaps = {}
    for name, master in before.items():
        if name not in after:
            counts["removed"] += 1
            continue
        if after[name] == master:
            continue
        old, new = FLAVOUR.match(master), FLAVOUR.match(after[name])
        if not old or not new:
            counts["other cells changed"] += 1
        elif old.group(1) == new.group(1):
            counts["threshold only"] += 1
            swaps[name] = (old.group(2), new.group(2))
        elif old.group(2) == new.group(2):
            counts["size only"] += 1
        else:
            counts["size and threshold"] += 1
    counts["added"] = len(after.keys() - before.keys())
    return counts, swaps


# PLACEMENT LOG
def read_log(path):
    lines = need(path).read_text().splitlines()
    stages = [line.split("] ", 1)[1] for line in lines if "FLW-0040" in line]
    design = [line.split("] ", 1)[1] for line in lines if "RSZ-0039" in line]
    timing = [line.split("] ", 1)[1] for line in lines if "RSZ-0051" in line]
    if len(stages) != 3 or len(design) != 1 or len(timing) != 1:
        fail(f"{path}: expected three FLW-0040 lines and one each of RSZ-0039 and RSZ-0051")
    # Rows of the setup repair's table where its running count of resized cells changes, as the log labels them.
    rows, resized = [], 0
    for line in lines:
        match = REPAIR_ROW.match(line)
        if match and match.group(1) != "final" and int(match.group(3)) != resized:
            resized = int(match.group(3))
            rows.append(f"{match.group(1)} ({resized})")
    return stages, design[0], timing[0], rows


# TIMING SESSIONS
def session(tool, level, database, cells, work, label):
    table = work / f"{label}.tsv"
    env = dict(os.environ, LEVEL=level, RESULTS_DIR=str(work / "session"), VT_SWAPS_DB=str(need(database)),
               VT_SWAPS_CELLS=str(cells), VT_SWAPS_TABLE=str(table))
    log = work / f"{label}.log"
    with open(log, "w") as output:
        result = subprocess.run(shlex.split(tool) + [str(Path(__file__).with_name("vt_swaps.tcl"))],
                                stdout=output, stderr=subprocess.STDOUT, env=env, timeout=1800)
    text = log.read_text()
    if result.returncode != 0 or "VTSWAPS instances" not in text or "Error" in text:
        fail(f"timing session on {database} failed, see {log}")
    slacks = {}
    for line in need(table).read_text().splitlines():
        name, master, slack, endpoint = line.split("\t")
        slacks[name] = (master, None if slack == "none" else float(slack), endpoint)
    return slacks


def unit_of(name, endpoint):
    for candidate in (name, endpoint):
        parts = re.sub(r"^u_core\.", "", candidate).split(".")
        if len(parts) > 1:
            return re.sub(r"\[\d+\]$", "", parts[0])
    return "(top)"


def bucket(slack):
    if slack is None:
        return "unconstrained"
    return next(label for label, low, high in SLACK_BUCKETS if low <= slack < high)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--pnr", required=True, help="the level's placement folder")
    parser.add_argument("--electrical", help="DEF after the electrical repair, with its .odb beside it")
    parser.add_argument("--tool", required=True, help="command that runs the Tcl part on a placed database")
    parser.add_argument("--work", required=True)
    parser.add_argument("--csv", required=True)
    args = parser.parse_args()
    pnr, work = Path(args.pnr), Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    stages, design_line, timing_line, rows = read_log(pnr / "place.log")
    global_masters = read_masters(pnr / "3_1_global_place.def")
    placed = read_masters(pnr / "3_place.def")
    report = [f"Threshold swaps at placement, {args.level} ({pnr})", ""]
    report += [f"place.log: {line}" for line in stages]
    report += [f"place.log, repair_design: {design_line}", f"place.log, repair_timing: {timing_line}",
               "place.log, repair_timing rows where the count of resized cells changes: " + (", ".join(rows) or "none")]
    flavours = collections.Counter(FLAVOUR.match(master).group(2) for master in placed.values()
                                   if FLAVOUR.match(master) and not master.startswith("TAPCELL"))
    total = sum(flavours.values())
    report += ["3_place.def, standard cells without taps: " + ", ".join(
        f"{flavours[flavour]} {label} ({100.0 * flavours[flavour] / total:.1f}%)"
        for flavour, label in (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT"))), ""]

    # The timing-driven global placement resizes cells as well, so the stage as a whole changes more than its
    # repair steps.
    floorplan = read_masters(pnr / "2_floorplan.def")
    report.append("2_floorplan.def to 3_1_global_place.def: " + summary(*compare(floorplan, global_masters)))
    report.append("2_floorplan.def to 3_place.def: " + summary(*compare(floorplan, placed)))
    counts, swaps = compare(global_masters, placed)
    report.append("3_1_global_place.def to 3_place.def: " + summary(counts, swaps))
    step = dict.fromkeys(swaps, "electrical and setup repair")
    before_db, before_masters = pnr / "3_1_global_place.odb", global_masters
    if args.electrical:
        electrical = read_masters(args.electrical)
        design_counts, design_swaps = compare(global_masters, electrical)
        timing_counts, timing_swaps = compare(electrical, placed)
        report.append("  repair_design: " + summary(design_counts, design_swaps))
        report.append("  repair_timing: " + summary(timing_counts, timing_swaps))
        swaps = {**design_swaps, **timing_swaps}
        step = {name: "both" if name in design_swaps and name in timing_swaps else
                "repair_design" if name in design_swaps else "repair_timing" for name in swaps}
        before_db, before_masters = Path(args.electrical).with_suffix(".odb"), electrical
    report.append("")

    cells = work / "swapped_cells.txt"
    cells.write_text("".join(f"{name}\n" for name in sorted(swaps)))
    before = session(args.tool, args.level, before_db, cells, work, "before_setup_repair")
    after = session(args.tool, args.level, pnr / "3_place.odb", cells, work, "placed")
    for label, table, masters in (("before", before, before_masters), ("placed", after, placed)):
        if {name: master for name, (master, slack, endpoint) in table.items()} != masters:
            fail(f"the {label} timing session does not hold the DEF's instances and masters")

    # DIRECTION
    directions = collections.Counter(swaps.values())
    faster = sum(count for (old, new), count in directions.items() if SPEED[new] > SPEED[old])
    report.append(f"Threshold only, {len(swaps)} cells: {faster} to a faster flavour, {len(swaps) - faster} to a "
                  "slower one")
    for (old, new), count in sorted(directions.items(), key=lambda item: -item[1]):
        report.append(f"  {old:>2} to {new:<2} {count:6d}")
    report.append("")

    # UNITS AND SLACK
    rows_out, by_unit, by_endpoint = [], collections.defaultdict(collections.Counter), collections.Counter()
    slack_table = collections.defaultdict(collections.Counter)
    for name, (old, new) in sorted(swaps.items()):
        # A cell that the electrical repair swapped may be resized or taken out by the setup repair after it.
        slack_before = before[name][1]
        slack_after, endpoint = after[name][1:] if name in after else (None, "-")
        unit = unit_of(name, endpoint if endpoint != "-" else before[name][2])
        direction = "faster" if SPEED[new] > SPEED[old] else "slower"
        by_unit[unit][direction] += 1
        by_unit[unit]["failing"] += slack_before is not None and slack_before < 0
        slack_table[bucket(slack_before)][f"before {direction}"] += 1
        if name in after:
            slack_table[bucket(slack_after)][f"after {direction}"] += 1
        if endpoint != "-":
            by_endpoint[re.sub(r"\[\d+\](?=\$|$)", "[*]", endpoint.rsplit("/", 1)[0])] += 1
        rows_out.append([name, unit, step[name], old, new, direction,
                         "" if slack_before is None else f"{slack_before:.1f}",
                         "" if slack_after is None else f"{slack_after:.1f}", endpoint])
    report.append("unit            faster  slower  on failing paths before setup repair")
    for unit, count in sorted(by_unit.items(), key=lambda item: -(item[1]["faster"] + item[1]["slower"])):
        report.append(f"  {unit:<13} {count['faster']:6d}  {count['slower']:6d}  {count['failing']:6d}")
    report.append("")
    label = "after electrical repair" if args.electrical else "after global placement"
    report.append(f"worst setup slack (ps) through the swapped cells, {label} (before) and placed (after)")
    population = collections.Counter(bucket(slack) for name, (master, slack, endpoint) in before.items()
                                     if FLAVOUR.match(master) and not master.startswith("TAPCELL"))
    report.append("  slack           before faster  before slower  after faster  after slower  all cells before")
    for name in [label for label, low, high in SLACK_BUCKETS] + ["unconstrained"]:
        count = slack_table[name]
        report.append(f"  {name:<14} {count['before faster']:14d} {count['before slower']:14d} "
                      f"{count['after faster']:13d} {count['after slower']:13d} {population[name]:17d}")
    report.append("")
    report.append("endpoints (bits joined) of the worst placed path through the most swapped cells")
    for endpoint, count in by_endpoint.most_common(10):
        report.append(f"  {count:6d}  {endpoint}")

    with open(args.csv, "w", newline="") as output:
        writer = csv.writer(output)
        writer.writerow(["instance", "unit", "step", "from", "to", "direction", "slack_before_ps", "slack_after_ps",
                         "endpoint_after"])
        writer.writerows(rows_out)
    (work / "vt_swaps.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
