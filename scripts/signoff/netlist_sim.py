import hashlib
import json
import os
import re
import shlex
from pathlib import Path

import netlist
from common import PROJECT_DIR, THREADS, CheckError, flow_home, run, tail

BENCH = PROJECT_DIR / "tb" / "netlist" / "pimc_netlist_tb.sv"
FAULT_PACKAGE = PROJECT_DIR / "tb" / "pimc_fault_pkg.sv"
BENCH_TOP = "pimc_netlist_tb"
CELL_NAME = re.compile(r"^(.*)_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KIT_FILES = ("AO_RVT_TT_201020", "INVBUF_RVT_TT_201020", "OA_RVT_TT_201020", "SIMPLE_RVT_TT_201020",
             "SEQ_RVT_TT_220101")
KIT_BLOCK = re.compile(r"^(module|primitive)\s+(\w+).*?^end\1\b", re.MULTILINE | re.DOTALL)

# The kit's 256-word RAM models OR a write into the old word. Run-time copies get a plain write.
ORED_WRITE = re.compile(r"(<=\s*\(?wd_in\)?)\s*\|\s*\(?mem\[addr_in\]\)?\s*;")

# SEQUENTIAL CELLS FOR THE TWO-STATE SIMULATOR
# The kit's flops and latches are tables that Verilator cannot read. These follow the cells' Liberty functions,
# and every output moves 1 ps after its clock, so that a flop on a latch's opening edge takes the latch's old
# value, as the silicon does, and a lockup latch adds no shift cycle.
DELAY = "#0.001"
SEQUENTIAL = [
    (re.compile(r"^DFFHQNx\d$"), "(QN, D, CLK)", "output reg QN; input D, CLK;",
     f"always @(posedge CLK) QN <= {DELAY} ~D;"),
    (re.compile(r"^DFFLQNx\d$"), "(QN, D, CLK)", "output reg QN; input D, CLK;",
     f"always @(negedge CLK) QN <= {DELAY} ~D;"),
    (re.compile(r"^DFFHQx\d$"), "(Q, D, CLK)", "output reg Q; input D, CLK;",
     f"always @(posedge CLK) Q <= {DELAY} D;"),
    (re.compile(r"^DFFLQx\d$"), "(Q, D, CLK)", "output reg Q; input D, CLK;",
     f"always @(negedge CLK) Q <= {DELAY} D;"),
    (re.compile(r"^SDFHx\d$"), "(QN, D, SE, SI, CLK)", "output reg QN; input D, SE, SI, CLK;",
     f"always @(posedge CLK) QN <= {DELAY} ~(SE ? SI : D);"),
    (re.compile(r"^SDFLx\d$"), "(QN, D, SE, SI, CLK)", "output reg QN; input D, SE, SI, CLK;",
     f"always @(negedge CLK) QN <= {DELAY} ~(SE ? SI : D);"),
    (re.compile(r"^DFFASRHQNx\d$"), "(QN, D, RESETN, SETN, CLK)", "output reg QN; input D, RESETN, SETN, CLK;",
     f"always @(posedge CLK or negedge RESETN or negedge SETN) "
     f"if (!RESETN) QN <= {DELAY} 1'b1; else if (!SETN) QN <= {DELAY} 1'b0; else QN <= {DELAY} ~D;"),
    (re.compile(r"^DHLx\d$"), "(Q, D, CLK)", "output reg Q; input D, CLK;",
     f"always @(CLK or D) if (CLK) Q <= {DELAY} D;"),
    (re.compile(r"^DLLx\d$"), "(Q, D, CLK)", "output reg Q; input D, CLK;",
     f"always @(CLK or D) if (!CLK) Q <= {DELAY} D;"),
    (re.compile(r"^ICGx\w+$"), "(GCLK, ENA, SE, CLK)", "output GCLK; input ENA, SE, CLK; reg enable;",
     "always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE; assign GCLK = CLK & enable;"),
]


def kit_blocks():
    directory = flow_home() / "platforms" / "asap7" / "verilog" / "stdcell"
    modules = {}
    primitives = {}
    for name in KIT_FILES:
        path = directory / f"asap7sc7p5t_{name}.v"
        if not path.is_file():
            raise CheckError(f"kit cell models {path} are missing")
        for match in KIT_BLOCK.finditer(path.read_text(errors="replace")):
            target = modules if match.group(1) == "module" else primitives
            target.setdefault(match.group(2), (name, match.group(0)))
    return modules, primitives


# Writes the models of every standard cell that the netlists use. With own_sequential the flops, latches and
# clock gates are the two-state models above, else the kit's own.
def write_cell_models(cells, path, own_sequential):
    modules, primitives = kit_blocks()
    text = ["`timescale 1ns / 1ps", ""]
    if not own_sequential:
        text.extend(block for _, block in primitives.values())
    missing = []
    for cell in sorted(cells):
        if PHYSICAL.match(cell):
            text.append(f"module {cell};\nendmodule")
            continue
        match = CELL_NAME.match(cell)
        if match is None:
            missing.append(cell)
            continue
        base = match.group(1)
        rule = next((rule for rule in SEQUENTIAL if rule[0].match(base)), None)
        if own_sequential and rule is not None:
            _, ports, declarations, body = rule
            text.append(f"module {cell} {ports};\n  {declarations}\n  {body}\nendmodule")
            continue
        kit_name = f"{base}_ASAP7_75t_R"
        if kit_name not in modules or (own_sequential and modules[kit_name][0].startswith("SEQ")):
            missing.append(cell)
            continue
        block = modules[kit_name][1]
        text.append(re.sub(r"^module\s+\w+", f"module {cell}", block, count=1))
    if missing:
        raise CheckError("no simulation model for cells " + ", ".join(missing[:10]))
    Path(path).write_text("\n\n".join(text) + "\n")


def macro_models(macros, directory, overrides):
    files = []
    for macro in sorted(macros):
        if macro in overrides:
            source = Path(overrides[macro]).resolve()
            if not source.is_file():
                raise CheckError(f"macro model {source} is missing")
            files.append(source)
            continue
        own = PROJECT_DIR / "models" / f"{macro}.sv"
        if own.is_file():
            files.append(own)
            continue
        kit = flow_home() / "platforms" / "asap7" / "verilog" / f"{macro}.v"
        if not kit.is_file():
            raise CheckError(f"no simulation model for macro {macro}")
        text, count = ORED_WRITE.subn(r"\1;", kit.read_text())
        if count != 1:
            raise CheckError(f"the write of {kit} was not found to correct")
        copy = Path(directory) / f"{macro}.v"
        copy.write_text(text)
        files.append(copy)
    return files


def design_summary(path, top):
    module = netlist.read(path, top)
    cells = set()
    macros = set()
    for instance in module.instances:
        if CELL_NAME.match(instance.cell) or PHYSICAL.match(instance.cell):
            cells.add(instance.cell)
        else:
            macros.add(instance.cell)
    return module, cells, macros


def source_files(netlist_path, top, directory, own_sequential, overrides):
    module, cells, macros = design_summary(netlist_path, top)
    directory.mkdir(parents=True, exist_ok=True)
    cell_file = directory / "cells.v"
    write_cell_models(cells, cell_file, own_sequential)
    models = macro_models(macros, directory, overrides)
    if not BENCH.is_file():
        raise CheckError(f"bench {BENCH} is missing")
    if not FAULT_PACKAGE.is_file():
        raise CheckError(f"fault package {FAULT_PACKAGE} of the macro models is missing")
    top_file = directory / "netlist_top.sv"
    top_file.write_text(f"`define NETLIST_TOP {top}\n")
    return module, macros, [FAULT_PACKAGE, cell_file, *models, Path(netlist_path).resolve(), top_file, BENCH]


def fingerprint(paths, extra):
    digest = hashlib.sha256(json.dumps(extra).encode())
    for path in paths:
        digest.update(Path(path).read_bytes())
    return digest.hexdigest()


# A build of the full netlist takes minutes, so it is kept while the netlist, the models and the bench are
# unchanged.
def two_state_build(netlist_path, top, directory, timeout):
    module, macros, files = source_files(netlist_path, top, directory / "sources", True, {})
    key = fingerprint(files, [str(path) for path in files])
    binary = directory / "obj" / "bench"
    stamp = directory / "build.key"
    if binary.is_file() and stamp.is_file() and stamp.read_text() == key:
        return module, macros, binary
    log = directory / "build.log"
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", str(THREADS),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD",
               "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "--x-initial", "unique", "--x-assign", "unique",
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1",
               "--top-module", BENCH_TOP, "-Mdir", str(directory / "obj"), "-o", "bench",
               *[str(path) for path in files]]
    if stamp.exists():
        stamp.unlink()
    if run(command, log, timeout) != 0 or not binary.is_file():
        raise CheckError(f"the two-state build failed: {tail(log, 3)}")
    stamp.write_text(key)
    return module, macros, binary


def run_two_state(binary, plusargs, log, timeout, seed=1):
    command = [str(binary), f"+verilator+seed+{seed}", "+verilator+rand+reset+2", *plusargs]
    code = run(command, log, timeout)
    return code, Path(log).read_text(errors="replace").splitlines()


# The four-state simulator's command comes from the tool hooks as a template with {top}, {files} and {plusargs},
# so that nothing here depends on one simulator.
def four_state_command(template, files, plusargs):
    template = template or os.environ.get("OWNCHECK_FOUR_STATE_SIM", "")
    if not template:
        raise CheckError("no four-state simulator command given (--simulator or OWNCHECK_FOUR_STATE_SIM)")
    for placeholder in ("{top}", "{files}", "{plusargs}"):
        if placeholder not in template:
            raise CheckError(f"the simulator command lacks {placeholder}")
    text = template.replace("{top}", BENCH_TOP).replace("{files}", shlex.quote(str(files)))
    return shlex.split(text.replace("{plusargs}", " ".join(shlex.quote(item) for item in plusargs)))


def run_four_state(netlist_path, top, directory, overrides, template, plusargs, log, timeout):
    module, macros, files = source_files(netlist_path, top, directory / "sources", False, overrides)
    file_list = directory / "files.f"
    file_list.write_text("".join(f"{path}\n" for path in files))
    code = run(four_state_command(template, file_list, plusargs), log, timeout, cwd=directory)
    return module, macros, code, Path(log).read_text(errors="replace").splitlines()
