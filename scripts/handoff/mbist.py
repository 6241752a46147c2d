#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

PROJECT_DIR = Path(__file__).resolve().parents[2]
CORE_MODULE = "pimc"


class CheckError(Exception):
    pass


def verdict(passed, text):
    print(f"HANDOFF mbist {'PASS' if passed else 'FAIL'} {text}", flush=True)
    return 0 if passed else 1


# MACROS IN THE DATABASE
def read_macros(path):
    macros = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0] != "MACRO":
            continue
        if len(words) != 12:
            raise CheckError(f"{path}: unread line {line!r}")
        name, master, words_count, bits, x, y, width, height, orient, collar, fail = words[1:]
        macros.append({"instance": name, "macro": master, "words": int(words_count), "bits": int(bits),
                       "x": x, "y": y, "width": width, "height": height, "orient": orient, "collar": collar,
                       "fail_register": fail})
    if not macros:
        raise CheckError(f"no macro in {path}")
    return macros


# FAIL-BIT ORDER OF THE RTL
# The canceller's term count and its place in the top: the top itself, or the instance that a derivative's top
# makes of it with its own parameters.
def core_of(rtl, top):
    core = (rtl / f"{CORE_MODULE}.sv").read_text()
    default = re.search(r"parameter\s+int\s+NUM_TERMS\s*=\s*(\d+)", core)
    if default is None:
        raise CheckError(f"no NUM_TERMS default in {CORE_MODULE}.sv")
    if top == CORE_MODULE:
        return "", int(default.group(1))
    text = (rtl / f"{top}.sv").read_text()
    match = re.search(rf"\b{CORE_MODULE}\b\s*(?:#\s*\((.*?)\)\s*)?(\w+)\s*\(", text, re.DOTALL)
    if match is None:
        raise CheckError(f"{top}.sv holds no instance of {CORE_MODULE}")
    terms = re.search(r"\.NUM_TERMS\s*\(\s*(\d+)\s*\)", match.group(1) or "")
    return match.group(2) + ".", int(terms.group(1) if terms else default.group(1))


def evaluate(expression, names):
    text = expression
    for name, value in sorted(names.items(), key=lambda item: -len(item[0])):
        text = re.sub(rf"\b{name}\b", str(value), text)
    if not re.fullmatch(r"[\d\s+\-*/()]+", text):
        raise CheckError(f"cannot evaluate {expression!r}")
    return int(eval(text.replace("/", "//")))


# Each wrapper's path under the canceller and the index of bist_fail that it drives, with generate loops unrolled.
def fail_order(rtl, terms):
    lines = (rtl / f"{CORE_MODULE}.sv").read_text().splitlines()
    names = {"NUM_TERMS": terms}
    for line in lines:
        match = re.match(r"\s*localparam\s+int\s+(\w+)\s*=\s*([^;]+);", line)
        if match:
            try:
                names[match.group(1)] = evaluate(match.group(2), names)
            except CheckError:
                continue
    order = {}
    loop = None
    instance = None
    for line in lines:
        match = re.match(r"(\s*)for\s*\(\s*genvar\s+(\w+)\s*=\s*0\s*;\s*\w+\s*<\s*(\w+)\s*;.*begin\s*:\s*(\w+)", line)
        if match:
            loop = {"indent": match.group(1), "variable": match.group(2), "count": evaluate(match.group(3), names),
                    "label": match.group(4)}
            continue
        if loop and re.fullmatch(rf"{loop['indent']}end\b.*", line):
            loop = None
            continue
        match = re.match(r"\s*(?:\w+\s+)?\)?\s*(u_\w+)\s*\($", line)
        if match:
            instance = match.group(1)
            continue
        match = re.match(r"\s*\.bist_fail\s*\(\s*bist_fail\s*\[([^\]]+)\]\s*\)", line)
        if match and instance:
            if loop:
                for value in range(loop["count"]):
                    path = f"{loop['label']}[{value}].{instance}"
                    order[path] = evaluate(match.group(1), dict(names, **{loop["variable"]: value}))
            else:
                order[instance] = evaluate(match.group(1), names)
            instance = None
    if not order:
        raise CheckError(f"no bist_fail connection found in {CORE_MODULE}.sv")
    return order


# The status word is {fail flags, the fields below them}, so a fail flag's status bit is its index plus the number
# of fields that follow.
def status_offset(rtl):
    text = (rtl / f"{CORE_MODULE}_tap.sv").read_text()
    match = re.search(r"assign\s+status\s*=\s*\{(.*)\};", text)
    if match is None:
        raise CheckError(f"no status word in {CORE_MODULE}_tap.sv")
    fields = []
    depth = 0
    current = ""
    for character in match.group(1):
        if character == "," and depth == 0:
            fields.append(current.strip())
            current = ""
            continue
        depth += {"{": 1, "}": -1}.get(character, 0)
        current += character
    fields.append(current.strip())
    if not fields[0].startswith("mbist_fail"):
        raise CheckError(f"the status word does not begin with the fail flags: {fields[0]!r}")
    return len(fields) - 1


# The elements as the controller's comment lists them, held to its last element and address counter.
def march(rtl):
    text = (rtl / f"{CORE_MODULE}_mbist.sv").read_text()
    listed = re.search(r"March C- elements:\s*(.+)", text)
    last = re.search(r"LAST_ELEMENT\s*=\s*\d*'d(\d+)", text)
    address = re.search(r"logic\s*\[(\d+):0\]\s*address_q\s*;", text)
    if not (listed and last and address):
        raise CheckError(f"the March elements, LAST_ELEMENT or address_q are missing from {CORE_MODULE}_mbist.sv")
    elements = re.findall(r"(up|down)\(([^)]*)\)", listed.group(1))
    if len(elements) != int(last.group(1)) + 1:
        raise CheckError(f"{len(elements)} elements listed, the controller runs {int(last.group(1)) + 1}")
    operations = sum(len(body.split(",")) for _, body in elements)
    addresses = 1 << (int(address.group(1)) + 1)
    return [f"{direction}({body})" for direction, body in elements], operations, addresses


# THE DOCUMENT'S TABLE
# The status bit table of the section "MBIST and TAP": bits such as "2", "2 to 5" or "12, 13, 14" against instance
# names, where g_x[0..3] stands for four instances and a bare name after the first takes the first one's prefix.
def document_section(path, title):
    lines = Path(path).read_text().splitlines()
    headings = []
    for index in range(1, len(lines)):
        underline = lines[index]
        if underline and len(set(underline)) == 1 and underline[0] in "=-~^\"'" and \
                len(underline) >= len(lines[index - 1].strip()) > 0:
            headings.append((index - 1, underline[0]))
    ranks = {}
    for _, character in headings:
        ranks.setdefault(character, len(ranks))
    for position, (index, character) in enumerate(headings):
        if lines[index].strip() == title:
            end = next((other for other, other_character in headings[position + 1:]
                        if ranks[other_character] <= ranks[character]), len(lines))
            return lines[index:end]
    raise CheckError(f"{path} has no section {title!r}")


def list_tables(lines):
    tables = []
    rows = None
    for line in lines:
        if line.strip().startswith(".. list-table::"):
            rows = []
            tables.append(rows)
        elif rows is not None and re.match(r"\s*\* - ", line):
            rows.append([line.split("* - ", 1)[1].strip()])
        elif rows is not None and rows and re.match(r"\s+- ", line):
            rows[-1].append(line.split("- ", 1)[1].strip())
        elif rows is not None and rows and line.strip() and not line.strip().startswith(":"):
            rows[-1][-1] += " " + line.strip()
    return tables


def bit_list(text):
    bits = []
    for part in re.split(r",|\band\b", text):
        part = part.strip()
        if not part:
            continue
        match = re.fullmatch(r"(\d+)\s+to\s+(\d+)", part)
        if match:
            bits.extend(range(int(match.group(1)), int(match.group(2)) + 1))
        elif part.isdigit():
            bits.append(int(part))
        else:
            raise CheckError(f"unread status bits {text!r}")
    return bits


def instance_list(cells):
    names = []
    for cell in cells:
        for name in re.findall(r"``([^`]+)``", cell):
            if "u_" not in name:
                continue
            if names and "." in names[0] and not name.startswith(names[0].split(".")[0] + "."):
                name = names[0].rsplit(".", 1)[0] + "." + name
            ranged = re.search(r"\[(\d+)\.\.(\d+)\]", name)
            if ranged:
                names.extend(name[:ranged.start()] + f"[{value}]" + name[ranged.end():]
                             for value in range(int(ranged.group(1)), int(ranged.group(2)) + 1))
            else:
                names.append(name)
    return names


def read_document(path):
    section = document_section(path, "MBIST and TAP")
    tables = [table for table in list_tables(section) if table and table[0][0] == "Status bit"]
    if len(tables) != 1:
        raise CheckError(f"{path}, \"MBIST and TAP\": {len(tables)} tables of status bits, wanted one")
    named = {}
    for row in tables[0][1:]:
        names = instance_list(row[1:])
        if not names:
            continue
        bits = bit_list(row[0])
        if len(bits) != len(names):
            raise CheckError(f"{path}: status bits {row[0]!r} against {len(names)} instances")
        named.update(zip(bits, names))
    counts = re.findall(r"\ball (\d+) macros\b", " ".join(section))
    return named, {int(count) for count in counts}


def check(arguments):
    macros = read_macros(arguments.macros)
    rtl = Path(arguments.rtl)
    prefix, terms = core_of(rtl, arguments.top)
    order = fail_order(rtl, terms)
    offset = status_offset(rtl)
    elements, operations_per_address, addresses = march(rtl)
    misses = []

    # FAIL BITS
    for macro in macros:
        collar = macro["collar"]
        path = collar[len(prefix):] if collar.startswith(prefix) else None
        if path not in order:
            misses.append(f"collar {collar} of {macro['instance']} drives no bist_fail bit in the RTL")
            continue
        macro["fail_index"] = order[path]
        macro["status_bit"] = order[path] + offset
    indices = sorted(macro.get("fail_index", -1) for macro in macros)
    if indices != list(range(len(order))):
        misses.append(f"{len(macros)} macros in the database take fail bits {indices}, the RTL has "
                      f"{len(order)} at {terms} terms")

    # AGAINST THE DOCUMENT
    named, counts = read_document(arguments.doc)
    for macro in macros:
        if "status_bit" not in macro:
            continue
        bit = macro["status_bit"]
        if bit not in named:
            misses.append(f"status bit {bit} ({macro['collar']}) is not in the document's table")
        elif named[bit] not in (macro["collar"], macro["instance"]):
            misses.append(f"status bit {bit} is {macro['collar']}, the document names {named[bit]}")
    extra = sorted(set(named) - {macro.get("status_bit") for macro in macros})
    misses += [f"the document names status bit {bit} ({named[bit]}), which no macro drives" for bit in extra]
    if counts != {len(macros)}:
        misses.append(f"the document speaks of all {' or '.join(str(count) for count in sorted(counts)) or 'no'} "
                      f"macros, the database holds {len(macros)}")

    cycles = operations_per_address * addresses
    figure = (f"{len(macros)} macros, status bits {offset} to {offset + len(macros) - 1}, March C- "
              f"{operations_per_address}N over {addresses} addresses in {cycles:,} core cycles")
    for miss in misses:
        print(miss)
    if misses:
        return False, "; ".join(misses[:3]) + f" ({len(misses)} misses; {figure})"

    # DESCRIPTION
    macros.sort(key=lambda macro: macro["status_bit"])
    with open(arguments.csv, "w", newline="") as output:
        output.write(f"# Generated by make handoff (flow/handoff_mbist.tcl, scripts/handoff/mbist.py) from the final "
                     f"database and the fail-bit order of the RTL.\n")
        output.write(f"# March C- on all {len(macros)} macros in parallel, one operation a core cycle: "
                     f"{' '.join(elements)} over {addresses} addresses, {operations_per_address} operations an "
                     f"address, {cycles} cycles. A macro of fewer words skips the addresses above its depth.\n")
        output.write(f"# MBIST_STATUS is {offset + len(macros)} bits: 0 done, 1 any fail, and one fail bit a macro "
                     f"from {offset}.\n")
        writer = csv.writer(output, lineterminator="\n")
        writer.writerow(["status_bit", "bist_fail", "macro_instance", "collar", "fail_register", "macro", "words",
                         "bits", "x_um", "y_um", "width_um", "height_um", "orient"])
        for macro in macros:
            writer.writerow([macro["status_bit"], macro["fail_index"], macro["instance"], macro["collar"],
                             macro["fail_register"], macro["macro"], macro["words"], macro["bits"], macro["x"],
                             macro["y"], macro["width"], macro["height"], macro["orient"]])
    return True, figure + f", as the document gives; written to {arguments.csv}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--macros", required=True, help="macros with their collars, from the final database")
    parser.add_argument("--top", required=True, help="top module of the level")
    parser.add_argument("--doc", required=True, help="document whose section \"MBIST and TAP\" holds the status bits")
    parser.add_argument("--rtl", default=str(PROJECT_DIR / "rtl"))
    parser.add_argument("--csv", required=True)
    arguments = parser.parse_args()
    try:
        passed, text = check(arguments)
    except (CheckError, OSError, ValueError) as error:
        return verdict(False, f"cannot run: {error}")
    return verdict(passed, text)


if __name__ == "__main__":
    sys.exit(main())
