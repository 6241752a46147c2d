#!/usr/bin/env python3
"""The worst setup path at SS of each mode and the worst hold path at FF from the sign-off timing reports, with the
flow stage that made each cell on them: the first of the stage netlists or DEFs that holds the cell."""
import argparse
import os
import re
import sys

MODES = ["func", "shift", "capture"]
POINT = re.compile(r"^\s+(?:\d+\s+)?(?:[\d.]+\s+)?[\d.]+\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([v^])\s+(\S+)\s+\((\S+)\)")


def paths(report):
    text = open(report).read()
    for block in text.split("Startpoint: ")[1:]:
        slack = re.search(r"(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)", block)
        if not slack:
            continue
        start = block.split("\n", 1)[0].strip()
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        group = re.search(r"Path Group: (\S+)", block).group(1)
        points = []
        for line in block.splitlines():
            match = POINT.match(line)
            if match:
                points.append((match.group(4), match.group(5), float(match.group(1)) * 1000.0))
        yield float(slack.group(1)) * 1000.0, start, end, group, points


def instance_masters(stages):
    stage_masters = []
    for label, path in stages:
        if not os.path.exists(path):
            raise SystemExit(f"FAIL: no {path}")
        text = open(path).read()
        if path.endswith(".def"):
            components = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
            pairs = re.findall(r"^\s*-\s+(\S+)\s+(\S+)\s+\+", components, re.MULTILINE)
        else:
            pairs = [(name, master) for master, name in
                     re.findall(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\(", text, re.MULTILINE)]
        stage_masters.append((label, {name.replace("\\", ""): master for name, master in pairs}))
    return stage_masters


def stage_of(pin, cell, stage_masters):
    """The stage that made the instance and, where it differs, the stage that gave it its final cell."""
    if "/" not in pin:
        return "port"
    instance = pin.rsplit("/", 1)[0].replace("\\", "")
    made = next((label for label, masters in stage_masters if instance in masters), None)
    if made is None:
        return "not found"
    sized = next((label for label, masters in stage_masters if masters.get(instance) == cell), None)
    if sized is None or sized == made:
        return f"made at {made}"
    return f"made at {made}, {cell} from {sized}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--timing", required=True, help="the sign-off run's timing folder")
    parser.add_argument("--stage", action="append", nargs=2, metavar=("LABEL", "FILE"), required=True,
                        help="in flow order, a netlist (.v) or DEF of each stage")
    arguments = parser.parse_args()
    stage_masters = instance_masters(arguments.stage)

    for kind, corner, report_name in (("setup", "SS", "setup.rpt"), ("hold", "FF", "hold.rpt")):
        for mode in MODES:
            report = os.path.join(arguments.timing, mode, corner, report_name)
            if not os.path.exists(report):
                print(f"FAIL: no {report}")
                return 1
            found = [path for path in paths(report) if path[3] != "path"]
            if not found:
                print(f"FAIL: no clock path in {report}")
                return 1
            slack, start, end, group, points = min(found, key=lambda path: path[0])
            print(f"{kind} {mode} {corner}: {slack:+.1f} ps, {start} -> {end} ({group})")
            for pin, cell, delay in points:
                print(f"  {delay:6.1f} ps  {pin} ({cell})  {stage_of(pin, cell, stage_masters)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
