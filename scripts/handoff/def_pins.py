import re
from pathlib import Path

# Orientation of a pin's shapes about its placed point, as x and y terms of the new x and new y.
ORIENTATIONS = {
    "N": ((1, 0), (0, 1)),
    "W": ((0, -1), (1, 0)),
    "S": ((-1, 0), (0, -1)),
    "E": ((0, 1), (-1, 0)),
    "FN": ((-1, 0), (0, 1)),
    "FW": ((0, 1), (1, 0)),
    "FS": ((1, 0), (0, -1)),
    "FE": ((0, -1), (-1, 0)),
}


class DefError(Exception):
    pass


def section(text, name):
    match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, re.MULTILINE | re.DOTALL)
    if not match:
        raise DefError(f"no {name} section")
    return match.group(1)


def transform(shape, point, orient):
    (xx, xy), (yx, yy) = ORIENTATIONS[orient]
    corners = [(xx * x + xy * y + point[0], yx * x + yy * y + point[1])
               for x, y in ((shape[0], shape[1]), (shape[2], shape[3]))]
    xs = sorted(x for x, _ in corners)
    ys = sorted(y for _, y in corners)
    return (xs[0], ys[0], xs[1], ys[1])


# One port of a pin holds its shapes and one placement; a pin can have several ports.
def parse_pin(statement):
    words = statement.replace("(", " ( ").replace(")", " ) ").split()
    pin = {"name": words[1], "direction": "", "use": "SIGNAL", "shapes": []}
    ports = [{"shapes": [], "point": (0, 0), "orient": "N"}]
    index = 2
    while index < len(words):
        word = words[index]
        if word == "DIRECTION":
            pin["direction"] = words[index + 1]
        elif word == "USE":
            pin["use"] = words[index + 1]
        elif word == "PORT" and ports[-1]["shapes"]:
            ports.append({"shapes": [], "point": (0, 0), "orient": "N"})
        elif word == "LAYER":
            layer = words[index + 1]
            start = words.index("(", index)
            x1, y1 = int(words[start + 1]), int(words[start + 2])
            x2, y2 = int(words[start + 5]), int(words[start + 6])
            ports[-1]["shapes"].append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            index = start + 7
            continue
        elif word in ("PLACED", "FIXED", "COVER"):
            ports[-1]["point"] = (int(words[index + 2]), int(words[index + 3]))
            ports[-1]["orient"] = words[index + 5]
            index += 6
            continue
        index += 1
    for port in ports:
        if port["orient"] not in ORIENTATIONS:
            raise DefError(f"pin {pin['name']} has orientation {port['orient']}")
        for layer, shape in port["shapes"]:
            pin["shapes"].append((layer, transform(shape, port["point"], port["orient"])))
    return pin


# Pins of a DEF with their shapes in DEF units, counted from the die's lower left corner.
def read(path):
    text = Path(path).read_text()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.MULTILINE)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.MULTILINE)
    if not units or not die:
        raise DefError(f"{path} lacks UNITS or a rectangular DIEAREA")
    x0, y0, x1, y1 = map(int, die.groups())
    pins = {}
    for statement in section(text, "PINS").split(";"):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        pin = parse_pin(statement)
        pin["shapes"] = [(layer, (a - x0, b - y0, c - x0, d - y0)) for layer, (a, b, c, d) in pin["shapes"]]
        if pin["name"] in pins:
            pins[pin["name"]]["shapes"] += pin["shapes"]
        else:
            pins[pin["name"]] = pin
    return {"units": int(units.group(1)), "width": x1 - x0, "height": y1 - y0, "pins": pins}
