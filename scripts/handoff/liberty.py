import re
from bisect import bisect_right
from dataclasses import dataclass, field
from pathlib import Path

TOKEN = re.compile(r"""
    (?P<space>\s+|\\\n)
  | (?P<comment>/\*.*?\*/)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<word>[A-Za-z0-9_.+\-\[\]]+)
  | (?P<symbol>[(){};:,])
""", re.VERBOSE | re.DOTALL)


class LibertyError(Exception):
    pass


@dataclass
class Group:
    kind: str
    names: list
    attributes: dict = field(default_factory=dict)
    groups: list = field(default_factory=list)

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    position = 0
    result = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            line = text.count("\n", 0, position) + 1
            raise LibertyError(f"unread text at line {line}: {text[position:position + 30]!r}")
        if match.lastgroup not in ("space", "comment"):
            value = match.group()
            result.append(value[1:-1] if match.lastgroup == "string" else value)
        position = match.end()
    return result


# A statement is 'name : value ;', 'name ( values ) ;' or 'name ( values ) { statements }'.
def parse(text):
    items = tokens(text)
    index = 0

    def statements(group):
        nonlocal index
        while index < len(items) and items[index] != "}":
            name = items[index]
            index += 1
            if items[index] == ":":
                group.attributes[name] = items[index + 1]
                index += 2
            elif items[index] == "(":
                index += 1
                values = []
                while items[index] != ")":
                    if items[index] != ",":
                        values.append(items[index])
                    index += 1
                index += 1
                if index < len(items) and items[index] == "{":
                    index += 1
                    child = Group(name, values)
                    statements(child)
                    index += 1
                    group.groups.append(child)
                    continue
                group.attributes[name] = values
            else:
                raise LibertyError(f"unexpected {items[index]!r} after {name!r}")
            if index < len(items) and items[index] == ";":
                index += 1

    root = Group("root", [])
    statements(root)
    if len(root.groups) != 1 or root.groups[0].kind != "library":
        raise LibertyError("no single library group")
    return root.groups[0]


def numbers(values):
    return [float(word) for value in values for word in value.split(",") if word.strip()]


@dataclass
class Table:
    variables: list
    indices: list
    values: list

    # Linear in each variable between the two nearest indices, and beyond the ends along the last two.
    def at(self, points):
        if not self.variables:
            return self.values[0][0]
        weights = []
        for variable, index in zip(self.variables, self.indices):
            value = points[variable]
            if len(index) == 1:
                weights.append([(0, 1.0)])
                continue
            upper = min(max(bisect_right(index, value), 1), len(index) - 1)
            share = (value - index[upper - 1]) / (index[upper] - index[upper - 1])
            weights.append([(upper - 1, 1.0 - share), (upper, share)])
        if len(weights) == 1:
            return sum(weight * self.values[0][i] for i, weight in weights[0])
        return sum(wi * wj * self.values[i][j] for i, wi in weights[0] for j, wj in weights[1])


def table(group, templates):
    template = templates.get(group.names[0] if group.names else "scalar", {})
    variables = [template[name] for name in ("variable_1", "variable_2") if name in template]
    indices = []
    for number, _ in enumerate(variables, 1):
        key = f"index_{number}"
        indices.append(numbers(group.attributes.get(key, template.get(key, []))))
    rows = [numbers([row]) for row in group.attributes["values"]]
    if len(variables) < 2:
        rows = [[value for row in rows for value in row]]
    return Table(variables, indices, rows)


# Every timing arc of the cell's pins, bus members included, with its tables.
def read(path, cell_name):
    library = parse(Path(path).read_text())
    templates = {group.names[0]: group.attributes for group in library.children("lu_table_template")}
    cells = [group for group in library.children("cell") if group.names[0] == cell_name]
    if not cells:
        raise LibertyError(f"no cell {cell_name}")
    pins = {}
    pending = list(cells[0].groups)
    while pending:
        group = pending.pop()
        if group.kind == "bus":
            pending.extend(group.groups)
        elif group.kind == "pin":
            arcs = []
            for timing in group.children("timing"):
                arcs.append({
                    "related": timing.attributes.get("related_pin", ""),
                    "type": timing.attributes.get("timing_type", "combinational"),
                    "early": "sdf_cond" in timing.attributes,
                    "tables": {child.kind: table(child, templates) for child in timing.groups
                               if "values" in child.attributes},
                })
            pins[group.names[0]] = {"attributes": group.attributes, "arcs": arcs}
    return {"name": library.names[0] if library.names else "", "time_unit": library.attributes.get("time_unit", ""),
            "capacitive_load_unit": library.attributes.get("capacitive_load_unit", []), "pins": pins}
