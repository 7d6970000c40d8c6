"""Readers of the pins and outline of a DEF and of the macro of an abstract LEF, in database units."""

import re

# DEF orientations as (x, y) -> (x', y') about the pin's origin
ORIENT = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class ViewError(Exception):
    pass


def statements(text):
    """Statements of a LEF or DEF section, split at ';' and into words."""
    text = text.replace("(", " ( ").replace(")", " ) ")
    return [part.split() for part in text.split(";") if part.strip()]


def read_def(path):
    """Die box, units per micron and pins: {name: {direction, use, shapes: [(layer, box)]}}."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        raise ViewError(f"{path}: no UNITS, DIEAREA or PINS section")
    pins = {}
    for words in statements(section.group(1)):
        if words[0] != "-":
            raise ViewError(f"{path}: unreadable pin statement {' '.join(words[:6])}")
        name = words[1]
        pin = {"direction": None, "use": "SIGNAL", "shapes": []}
        ports = [{"shapes": [], "at": None}]
        index = 2
        while index < len(words):
            word = words[index]
            if word != "+":
                raise ViewError(f"{path}: pin {name}: unexpected '{word}'")
            key = words[index + 1]
            index += 2
            if key in ("NET", "DIRECTION", "USE"):
                if key != "NET":
                    pin[key.lower()] = words[index]
                index += 1
            elif key == "SPECIAL":
                pass
            elif key == "PORT":
                if ports[-1]["shapes"] or ports[-1]["at"]:
                    ports.append({"shapes": [], "at": None})
            elif key == "LAYER":
                layer = words[index]
                index += 1
                while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    index += 2
                if words[index] != "(" or words[index + 4] != "(":
                    raise ViewError(f"{path}: pin {name}: unreadable LAYER shape")
                x0, y0 = int(words[index + 1]), int(words[index + 2])
                x1, y1 = int(words[index + 5]), int(words[index + 6])
                ports[-1]["shapes"].append((layer, (x0, y0, x1, y1)))
                index += 8
            elif key in ("PLACED", "FIXED", "COVER"):
                ports[-1]["at"] = (int(words[index + 1]), int(words[index + 2]), words[index + 4])
                index += 5
            else:
                raise ViewError(f"{path}: pin {name}: '+ {key}' is not read by this check")
        for port in ports:
            if not port["shapes"]:
                continue
            if port["at"] is None:
                raise ViewError(f"{path}: pin {name} is not placed")
            x, y, orient = port["at"]
            turn = ORIENT[orient]
            for layer, (x0, y0, x1, y1) in port["shapes"]:
                ax, ay = turn(x0, y0)
                bx, by = turn(x1, y1)
                pin["shapes"].append((layer, (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))))
        pins[name] = pin
    box = tuple(int(value) for value in die.groups())
    return box, int(units.group(1)), pins


def read_lef_macro(path, units):
    """The one macro of an abstract LEF: name, class, size, origin, pins and obstructions, in database units."""
    with open(path) as handle:
        text = handle.read()
    macros = re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S)
    if len(macros) != 1:
        raise ViewError(f"{path}: {len(macros)} macros, one expected")
    name, body = macros[0]

    def dbu(value):
        return int(round(float(value) * units))

    macro = {"name": name, "class": None, "size": None, "origin": (0, 0), "pins": {}, "obstructions": {}}
    lines = body.split("\n")
    index = 0
    while index < len(lines):
        words = lines[index].replace(";", " ; ").split()
        index += 1
        if not words:
            continue
        if words[0] == "CLASS":
            macro["class"] = words[1]
        elif words[0] == "SIZE":
            macro["size"] = (dbu(words[1]), dbu(words[3]))
        elif words[0] == "ORIGIN":
            macro["origin"] = (dbu(words[1]), dbu(words[2]))
        elif words[0] == "PIN":
            pin_name = words[1]
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            layer = None
            while index < len(lines):
                inner = lines[index].replace(";", " ; ").split()
                index += 1
                if inner[:2] == ["END", pin_name]:
                    break
                if not inner:
                    continue
                if inner[0] == "DIRECTION":
                    pin["direction"] = inner[1]
                elif inner[0] == "USE":
                    pin["use"] = inner[1]
                elif inner[0] == "LAYER":
                    layer = inner[1]
                elif inner[0] == "RECT":
                    values = [word for word in inner[1:] if word != ";"]
                    if values[0] == "MASK":
                        values = values[2:]
                    pin["shapes"].append((layer, tuple(dbu(value) for value in values[:4])))
                elif inner[0] in ("POLYGON", "VIA"):
                    raise ViewError(f"{path}: pin {pin_name}: {inner[0]} is not read by this check")
            else:
                raise ViewError(f"{path}: pin {pin_name} has no END")
            macro["pins"][pin_name] = pin
        elif words[0] == "OBS":
            layer = None
            while index < len(lines):
                inner = lines[index].replace(";", " ; ").split()
                index += 1
                if inner == ["END"]:
                    break
                if not inner:
                    continue
                if inner[0] == "LAYER":
                    layer = inner[1]
                    macro["obstructions"].setdefault(layer, [])
                elif inner[0] == "RECT":
                    values = [word for word in inner[1:] if word != ";"]
                    if values[0] == "MASK":
                        values = values[2:]
                    macro["obstructions"][layer].append(tuple(dbu(value) for value in values[:4]))
                else:
                    raise ViewError(f"{path}: obstruction statement '{' '.join(inner)}' is not read by this check")
            else:
                raise ViewError(f"{path}: OBS has no END")
    return macro


def edge_of(box, die):
    """The die edge that a pin shape touches: west, east, south, north, or None."""
    x0, y0, x1, y1 = box
    left, bottom, right, top = die
    touching = [side for side, hit in (("west", x0 <= left), ("east", x1 >= right),
                                       ("south", y0 <= bottom), ("north", y1 >= top)) if hit]
    return touching[0] if len(touching) == 1 else None
