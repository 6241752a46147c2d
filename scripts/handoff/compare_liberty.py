#!/usr/bin/env python3
import argparse
import math
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

import liberty

HERE = Path(__file__).resolve().parent
PORT_DELAY = re.compile(r"^set_(input|output)_delay\b.*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{(\S+)\}\]$")


class CheckError(Exception):
    pass


def verdict(view, passed, text):
    print(f"HANDOFF liberty_{view} {'PASS' if passed else 'FAIL'} {text}", flush=True)
    return 0 if passed else 1


# CONSTRAINTS
# The model's constraints without driving cells, read as whole commands. Port delays are set to zero against the
# same clock, so that flat arrivals count from the edge at the clock port.
def commands(text):
    joined = []
    pending = ""
    for line in text.splitlines():
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        joined.append(" ".join((pending + line).split()))
        pending = ""
    return joined


def read_constraints(path):
    facts = {"port_clock": {}, "period": {}, "setup_uncertainty": {}, "hold_uncertainty": {}, "load": {},
             "derate": {"early": 1.0, "late": 1.0}}
    kept = []
    for command in commands(Path(path).read_text()):
        match = PORT_DELAY.match(command)
        if match:
            kind, clock, port = match.groups()
            facts["port_clock"][port] = (kind, clock)
            continue
        kept.append(command)
        words = command.split()
        if command.startswith("create_clock"):
            facts["period"][words[words.index("-name") + 1]] = float(words[words.index("-period") + 1])
        elif command.startswith("set_clock_uncertainty") and len(words) == 4:
            facts[f"{words[1][1:]}_uncertainty"][words[3]] = float(words[2])
        elif command.startswith("set_clock_uncertainty") and re.search(r"-(rise_|fall_)?from .* -(rise_|fall_)?to ", command):
            # Between two clocks, the largest over the edges stands for the pair.
            clocks = re.findall(r"\[get_clocks \{(\S+)\}\]", command)
            check = "setup" if "-setup" in words else "hold"
            pair = (clocks[0], clocks[1])
            value = float(words[words.index(f"-{check}") + 1])
            facts[f"{check}_uncertainty"][pair] = max(value, facts[f"{check}_uncertainty"].get(pair, value))
        elif command.startswith("set_load"):
            port = re.search(r"\[get_ports \{(\S+)\}\]", command)
            if port:
                facts["load"][port.group(1)] = float(words[-3])
        elif command.startswith("set_timing_derate") and len(words) == 3 and words[1] in ("-early", "-late"):
            facts["derate"][words[1][1:]] = float(words[2])
    zero = [f"set_{kind}_delay 0 -clock [get_clocks {{{clock}}}] [get_ports {{{port}}}]"
            for port, (kind, clock) in sorted(facts["port_clock"].items())]
    return facts, "\n".join(kept + zero) + "\n"


# FLAT TIMING
def run_flat(arguments, flat_sdc, log):
    env = dict(os.environ, HANDOFF_CORNER=arguments.corner, HANDOFF_DESIGN=str(arguments.design),
               HANDOFF_SPEF=str(arguments.spef), HANDOFF_FLAT_SDC=str(flat_sdc))
    command = shlex.split(arguments.tool) + [str(HERE / "flat_ports.tcl")]
    try:
        with open(log, "w") as output:
            code = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, env=env,
                                  timeout=arguments.timeout).returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError(f"the flat timing session did not run: {error}")
    lines = [line for line in Path(log).read_text(errors="replace").splitlines() if line.startswith("DATA ")]
    if code != 0 or "DATA END" not in lines:
        raise CheckError(f"the flat timing session failed (exit {code}), see {log}")
    return lines


# The flat figure in the model's terms, and the model arc that it stands against. An input's setup is its data
# arrival plus the register's setup less the capture clock's latency, its hold the reverse, both against the
# capturing clock. An output's delay counts from the launching edge at the clock port, against the launching
# clock. That edge is the multiple of half a period that leaves the clock latency between zero and half a period.
# Paths that end without a clock are bounded by exceptions, not by the port's budget. They are left out, and their
# ports are returned apart.
def flat_figures(lines, facts):
    figures = {}
    capacitance = {}
    bounded = set()
    for line in lines:
        words = line.split()
        if words[1] == "CAP":
            capacitance[words[2]] = float(words[3])
            continue
        if words[1] != "PATH":
            continue
        port, direction, side = words[2:5]
        arrival, required, slack, launch, capture = (float(word) for word in words[5:10])
        start_clock, end_clock = words[10:12]
        if port not in facts["port_clock"] or not math.isfinite(slack):
            continue
        if end_clock not in facts["period"] or (direction == "output" and start_clock not in facts["period"]):
            bounded.add(port)
            continue
        if direction == "input":
            half = facts["period"][end_clock] / 2
            edge = round(capture / half)
            # The timer may time a hold check of a falling-edge register from the next launching edge, a whole
            # period on (the TAP's start bit). Arrivals are taken from their launching edge, which lies within a
            # half period before them, since every input delay here is zero, and the capture edge of a hold check
            # from the required time, which lies a clock latency and a hold time after it. That latency reaches
            # 270 ps at SS, over a quarter of the 941 ps period, so the edge is the last one at least a quarter
            # period before the required time.
            if start_clock in facts["period"]:
                start_half = facts["period"][start_clock] / 2
                arrival -= math.floor(arrival / start_half) * start_half
            if side == "min":
                edge = math.floor(required / half + 0.25)
            setup_uncertainty = facts["setup_uncertainty"].get((start_clock, end_clock),
                                                               facts["setup_uncertainty"].get(end_clock, 0.0))
            hold_uncertainty = facts["hold_uncertainty"].get((start_clock, end_clock),
                                                             facts["hold_uncertainty"].get(end_clock, 0.0))
            if side == "max":
                value = arrival - required - setup_uncertainty + edge * half
                kind = "setup_" + ("falling" if edge % 2 else "rising")
            else:
                value = required - hold_uncertainty - edge * half - arrival
                kind = "hold_" + ("falling" if edge % 2 else "rising")
            related = end_clock
        else:
            half = facts["period"][start_clock] / 2
            edge = math.floor(launch / half)
            value = arrival - edge * half
            kind = ("falling_edge" if edge % 2 else "rising_edge") + ("" if side == "max" else ":early")
            related = start_clock
        key = (port, related, kind)
        if key not in figures or (value < figures[key] if kind.endswith(":early") else value > figures[key]):
            figures[key] = value
    return figures, capacitance, bounded


# The model's arc at an ideal edge on the clock port and an ideal input. An output's tables count the whole net,
# whose part inside the block stands as the pin's capacitance, so the SDC's load comes on top of it. Delay arcs
# get the SDC's derates, as the chip's timer would put them on the model; constraint arcs already hold them.
def model_figure(pin, related, kind, load, derate):
    early = kind.endswith(":early")
    timing_type = kind.split(":")[0]
    if pin["attributes"].get("direction") == "output":
        load += float(pin["attributes"].get("capacitance", 0.0))
    values = []
    for arc in pin["arcs"]:
        if arc["related"] != related or arc["type"] != timing_type or arc["early"] != early:
            continue
        points = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0, "input_net_transition": 0.0,
                  "total_output_net_capacitance": load}
        for name in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
            if name in arc["tables"]:
                values.append(arc["tables"][name].at(points))
    if not values:
        return None
    if timing_type.endswith("_edge"):
        return min(values) * derate["early"] if early else max(values) * derate["late"]
    return max(values)


def check(arguments, view):
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    facts, flat_sdc_text = read_constraints(arguments.sdc)
    if arguments.flat:
        lines = Path(arguments.flat).read_text().splitlines()
    else:
        flat_sdc = work / f"flat_{view}.sdc"
        flat_sdc.write_text(flat_sdc_text)
        lines = run_flat(arguments, flat_sdc, work / f"flat_{view}.log")
        (work / f"flat_{view}.txt").write_text("\n".join(lines) + "\n")
    model = liberty.read(arguments.lib, arguments.cell)
    if model["time_unit"] != "1ps":
        raise CheckError(f"the model's time unit is {model['time_unit']}, not 1ps")
    figures, capacitance, bounded = flat_figures(lines, facts)

    # PORT ARCS
    rows = []
    missing = []
    if model["name"] != f"{arguments.cell}_{view}":
        missing.append(f"library {model['name']}, not {arguments.cell}_{view}")
    for (port, related, kind), flat in sorted(figures.items()):
        pin = model["pins"].get(port)
        value = None if pin is None else model_figure(pin, related, kind, facts["load"].get(port, 0.0),
                                                      facts["derate"])
        if value is None:
            missing.append(f"{port} {kind} against {related}")
            continue
        rows.append((port, related, kind, flat, value, value - flat))

    # CLOCK PINS
    for port, flat in sorted(capacitance.items()):
        pin = model["pins"].get(port)
        value = None if pin is None else float(pin["attributes"].get("capacitance", "nan"))
        if value is None or not math.isfinite(value):
            missing.append(f"{port} capacitance")
        else:
            rows.append((port, "", "capacitance", flat, value, value - flat))

    table = work / f"compare_{view}.tsv"
    with open(table, "w") as output:
        output.write("port\tclock\tarc\tflat\tmodel\tmodel - flat\n")
        for port, related, kind, flat, value, difference in rows:
            output.write(f"{port}\t{related}\t{kind}\t{flat:.2f}\t{value:.2f}\t{difference:+.2f}\n")

    # LARGEST DIFFERENCES
    misses = list(missing)
    kinds = sorted({row[2] for row in rows})
    for kind in kinds:
        of_kind = [row for row in rows if row[2] == kind]
        worst = max(of_kind, key=lambda row: abs(row[5]))
        unit = "fF" if kind == "capacitance" else "ps"
        print(f"{kind:<20} {len(of_kind):>4} ports, largest difference {worst[5]:+.2f} {unit} at {worst[0]} "
              f"(flat {worst[3]:.2f}, model {worst[4]:.2f})")
    for port, related, kind, flat, value, difference in rows:
        allowed = max(arguments.tolerance_ps, arguments.tolerance_pct / 100 * abs(flat))
        if abs(difference) > allowed:
            clock = f" against {related}" if related else ""
            misses.append(f"{port} {kind}{clock}: model {value:.2f}, flat {flat:.2f}")
    # MODEL ARCS WITHOUT A FLAT FIGURE
    # An arc at a port with a budget needs a flat path, unless the port's paths are bounded by exceptions. A
    # model of another mode shows up here, with arcs from a port that this mode holds constant.
    left = {}
    for port, pin in model["pins"].items():
        for arc in pin["arcs"]:
            kind = arc["type"] + (":early" if arc["early"] else "")
            if (port, arc["related"], kind) in figures:
                continue
            if port in facts["port_clock"] and port not in bounded:
                misses.append(f"{port} {kind} against {arc['related']}: no flat path")
            else:
                left.setdefault(kind, set()).add(port)
    for kind, ports in sorted(left.items()):
        print(f"not compared: {kind} of {len(ports)} ports ({', '.join(sorted(ports)[:4])})")

    for miss in misses:
        print(miss)
    largest = max(rows, key=lambda row: abs(row[5]) if row[2] != "capacitance" else 0.0, default=None)
    figure = (f"{len(rows)} figures of {len({row[0] for row in rows})} ports compared, "
              f"largest arc difference {largest[5]:+.2f} ps at {largest[0]} {largest[2]}" if largest
              else "nothing compared")
    if misses or not rows:
        return False, "; ".join(misses[:3]) + f" ({len(misses)} misses; {figure})"
    return True, figure


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True, help="timing model to compare")
    parser.add_argument("--mode", required=True, choices=["func", "shift", "capture"])
    parser.add_argument("--corner", required=True, choices=["SS", "TT", "FF"])
    parser.add_argument("--sdc", required=True, help="the model's constraints, without driving cells")
    parser.add_argument("--design", help="final database")
    parser.add_argument("--spef", help="parasitics of the final database")
    parser.add_argument("--tool", default=os.environ.get("HANDOFF_LAYOUT_TOOL", ""))
    parser.add_argument("--flat", help="flat timing lines of an earlier session, in place of a new one")
    parser.add_argument("--work", default="build/handoff/work")
    parser.add_argument("--cell", default="pimc")
    parser.add_argument("--tolerance-ps", type=float, default=1.0)
    parser.add_argument("--tolerance-pct", type=float, default=1.0)
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()
    view = f"{arguments.mode}_{arguments.corner}"
    try:
        if not arguments.flat and not (arguments.tool and arguments.design and arguments.spef):
            raise CheckError("give --flat, or --tool, --design and --spef for a flat timing session")
        passed, text = check(arguments, view)
    except (CheckError, liberty.LibertyError, OSError, ValueError, KeyError, IndexError) as error:
        return verdict(view, False, f"cannot run: {error}")
    return verdict(view, passed, text)


if __name__ == "__main__":
    sys.exit(main())
