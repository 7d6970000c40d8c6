#!/usr/bin/env python3
"""Spare islands and the metal revision field of a placed or routed DEF, against the plan, and with a metal fix's
fix file the spares that it uses."""

import argparse
import re
import sys
from collections import defaultdict

# Island contents (flow/spares.tcl)
COLUMN_GATES = ["INVx2", "INVx2", "BUFx4", "NAND2x1", "NAND2x1", "NAND2x1", "NOR2x1", "NOR2x1", "NOR2x1",
                "NAND3x1", "NOR3x1", "AOI22x1", "OAI22x1", "XOR2x1"]
DECODE_GATES = ["AO21x1", "AO22x1", "OA21x2", "OA22x2"]
KINDS = {
    "column": {"gates": COLUMN_GATES, "ties": ["TIELOx1", "TIEHIx1"], "delays": 2, "flops": ["gated"]},
    "register": {"gates": COLUMN_GATES + COLUMN_GATES + DECODE_GATES, "ties": ["TIELOx1", "TIEHIx1", "TIELOx1"],
                 "delays": 4, "flops": ["core", "core", "core", "core", "cfg"]},
    "band": {"gates": COLUMN_GATES, "ties": ["TIELOx1", "TIEHIx1"], "delays": 4, "flops": ["core"]},
}
COLUMN_ISLANDS = 4
REGISTER_ISLANDS = 3
BAND_ISLANDS = 5
DELAY_CELL = "BUFx2"
FLOP_CELL = "SDFHx1"
LVT_SHARE = (0.4, 0.6)

KEEP_OUT = 1.0
CHAIN_BALANCE = 0.10
REVISION_BITS = 4
REVISION_GAP = 1.0
M1_RADIUS = 35.0
M1_FLOPS = 12
STICKY = re.compile(r"u_core_regs\.sticky")
RESET_STAGE = re.compile(r"reset\w*\.(\w*sync\w*\.)?stages\b")
VT = re.compile(r"^(.+)_ASAP7_75t_(R|L|SL)$")
LISTED = 12


class InputError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_text(path, what):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise InputError(f"cannot read the {what} {path}: {error.strerror}")


# LEF

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = None
        self.height = None
        self.pins = {}

    def signal_pins(self, direction):
        return [pin for pin, (pin_direction, use) in self.pins.items()
                if pin_direction == direction and use not in ("POWER", "GROUND")]

    @property
    def is_buffer(self):
        inputs = self.signal_pins("INPUT")
        outputs = self.signal_pins("OUTPUT")
        return inputs == ["A"] and outputs == ["Y"]

    @property
    def is_inverter(self):
        return self.is_buffer and re.match(r"(INV|CKINV)", self.name) is not None

    @property
    def is_sequential(self):
        return any(use == "CLOCK" or pin == "CLK" for pin, (direction, use) in self.pins.items())

    @property
    def is_scan_flop(self):
        return "SI" in self.pins and "QN" in self.pins and self.is_sequential

    @property
    def is_physical(self):
        return self.kind in ("CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL") or self.kind.startswith("ENDCAP") \
            or re.match(r"(TAPCELL|FILLER|DECAP)", self.name) is not None

    @property
    def is_macro(self):
        return self.kind.startswith("BLOCK")


def read_lefs(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        for line in read_text(path, "LEF").splitlines():
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = Master(words[1])
                masters[master.name] = master
                pin = None
            elif master is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == master.name:
                if master.width is None:
                    raise InputError(f"macro {master.name} in {path} has no SIZE")
                master = None
            elif words[0] == "PIN" and pin is None:
                pin = words[1]
                master.pins[pin] = ("", "SIGNAL")
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "DIRECTION" and pin is not None:
                master.pins[pin] = (words[1], master.pins[pin][1])
            elif words[0] == "USE" and pin is not None:
                master.pins[pin] = (master.pins[pin][0], words[1])
            elif words[0] == "CLASS" and pin is None:
                master.kind = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "SIZE" and pin is None:
                master.width = float(words[1])
                master.height = float(words[3])
    if not masters:
        raise InputError("no MACRO in the LEF files " + " ".join(paths))
    return masters


# DEF

class Component:
    def __init__(self, name, master, status, x, y, orient):
        self.name = name
        self.master = master
        self.status = status
        self.x = x
        self.y = y
        self.orient = orient
        self.box = None

    @property
    def centre(self):
        x0, y0, x1, y1 = self.box
        return (x0 + x1) / 2, (y0 + y1) / 2


def section(text, keyword, path):
    start = re.search(rf"^{keyword}\s+(\d+)\s*;", text, re.M)
    if start is None:
        raise InputError(f"no {keyword} section in {path}")
    end = text.find(f"\nEND {keyword}", start.end())
    if end < 0:
        raise InputError(f"the {keyword} section of {path} has no end")
    statements = [piece.strip() for piece in text[start.end():end].split(";")]
    statements = [piece for piece in statements if piece]
    for piece in statements:
        if not piece.startswith("-"):
            raise InputError(f"unparsed {keyword} statement in {path}: {piece[:80]}")
    if len(statements) != int(start.group(1)):
        raise InputError(f"{path} declares {start.group(1)} {keyword} and holds {len(statements)}")
    return statements


def connections(statement):
    """Name and (instance, pin) pairs of a net statement, up to its first option."""
    words = re.finditer(r"\S+", statement)
    next(words)
    name = unescape(next(words).group())
    pairs = []
    depth = 0
    current = []
    for match in words:
        word = match.group()
        if word == "(":
            depth += 1
            current = []
        elif word == ")":
            depth -= 1
            if len(current) < 2:
                raise InputError(f"unparsed connection in net {name}")
            pairs.append((unescape(current[0]), unescape(current[1])))
        elif depth == 0:
            if word == "+":
                break
            raise InputError(f"unparsed net statement {name} at '{word}'")
        else:
            current.append(word)
    return name, pairs


class Design:
    def __init__(self, path, masters):
        text = read_text(path, "DEF")
        units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
        if units is None:
            raise InputError(f"no UNITS DISTANCE MICRONS in {path}")
        scale = float(units.group(1))
        self.masters = masters

        self.components = {}
        unknown = set()
        for statement in section(text, "COMPONENTS", path):
            words = statement.split()
            name = unescape(words[1])
            master = words[2]
            status = x = y = orient = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
                    if words[index + 1] != "(" or words[index + 4] != ")":
                        raise InputError(f"unparsed placement of {name} in {path}")
                    status = word
                    x = int(words[index + 2]) / scale
                    y = int(words[index + 3]) / scale
                    orient = words[index + 5]
            component = Component(name, master, status, x, y, orient)
            if master not in masters:
                unknown.add(master)
            elif status is not None:
                width = masters[master].width
                height = masters[master].height
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                component.box = (x, y, x + width, y + height)
            self.components[name] = component
        if unknown:
            raise InputError(f"{len(unknown)} masters of {path} are in no LEF, such as {sorted(unknown)[0]}")

        self.port_directions = {}
        for statement in section(text, "PINS", path):
            words = statement.split()
            direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else ""
            self.port_directions[unescape(words[1])] = direction

        self.nets = {}
        self.net_of = {}
        self.supplies = set()
        for statement in section(text, "NETS", path):
            name, pairs = connections(statement)
            self.nets[name] = pairs
            if re.search(r"\+\s+USE\s+(POWER|GROUND)\b", statement):
                self.supplies.add(name)
            for instance, pin in pairs:
                if instance != "PIN" and pin not in self.master(instance).pins:
                    raise InputError(f"net {name} in {path} names {instance}/{pin}, which its LEF lacks")
                self.net_of[(instance, pin)] = name

        self.special = {}
        self.special_pins = {}
        self.special_wildcards = defaultdict(set)
        for statement in section(text, "SPECIALNETS", path):
            name, pairs = connections(statement)
            self.special[name] = pairs
            self.supplies.add(name)
            for instance, pin in pairs:
                if instance == "*":
                    self.special_wildcards[pin].add(name)
                elif instance != "PIN":
                    self.special_pins[(instance, pin)] = name

    def master(self, instance):
        if instance not in self.components:
            raise InputError(f"a net names the instance {instance}, which is no component")
        return self.masters[self.components[instance].master]

    def special_net(self, instance, pin):
        if (instance, pin) in self.special_pins:
            return self.special_pins[(instance, pin)]
        if pin in self.special_wildcards:
            return sorted(self.special_wildcards[pin])[0]
        return None

    def direction(self, instance, pin):
        if instance == "PIN":
            # a port drives the nets inside when it is an input
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(self.port_directions.get(pin), "INOUT")
        return self.master(instance).pins.get(pin, ("", ""))[0]

    def drivers(self, net):
        return [pair for pair in self.nets.get(net, []) if self.direction(*pair) == "OUTPUT"]

    def loads(self, net):
        return [pair for pair in self.nets.get(net, []) if self.direction(*pair) == "INPUT"]


# Plan and settings

def tcl_words(text):
    """Top-level words of a Tcl list, braces removed."""
    words = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
        elif text[index] == "{":
            depth = 0
            start = index
            while True:
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                    if depth == 0:
                        break
                index += 1
                if index >= len(text):
                    raise InputError("unbalanced braces in the plan")
            words.append(text[start + 1:index])
            index += 1
        else:
            start = index
            while index < len(text) and not text[index].isspace():
                index += 1
            words.append(text[start:index])
    return words


def read_plan(path):
    plan = {}
    words = tcl_words(read_text(path, "floorplan plan"))
    index = 0
    while index < len(words):
        if words[index] == "set" and index + 2 < len(words):
            plan[words[index + 1]] = words[index + 2]
            index += 3
        else:
            raise InputError(f"unparsed plan statement at '{words[index]}' in {path}")

    def box(text):
        values = [float(value) for value in tcl_words(text)]
        if len(values) != 4:
            raise InputError(f"a box of the plan has {len(values)} values: {text}")
        return tuple(values)

    for name in ("plan_band", "plan_columns"):
        if name not in plan:
            raise InputError(f"{path} sets no {name}")
    return box(plan["plan_band"]), [box(column) for column in tcl_words(plan["plan_columns"])]


def read_column_gates(path):
    text = read_text(path, "flow settings").replace("\\\n", " ")
    found = re.search(r"^\s*(?:export\s+)?SPARE_COLUMN_GATES\s*:?=(.*)$", text, re.M)
    if found is None:
        raise InputError(f"{path} sets no SPARE_COLUMN_GATES")
    return found.group(1).split()


# Fix file of the metal-fix stage (flow/metal_fix.tcl)

class Fix:
    """Connection changes of a fix file. A net is given by name, or as INST/PIN for the net on that pin before
    the fix, and a new net is declared by name before its first use. Names are as the file gives them, bus
    brackets unescaped."""

    def __init__(self, path):
        self.path = path
        self.connected = {}
        self.disconnected = set()
        self.instances = set()
        self.new_nets = set()
        self.changes = 0
        for number, line in enumerate(read_text(path, "fix file").splitlines(), 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] == "net" and len(words) == 2:
                self.new_nets.add(words[1])
                self.changes += 1
                continue
            if words[0] == "disconnect" and len(words) == 3:
                self.disconnected.add((words[1], words[2]))
            elif words[0] == "connect" and len(words) == 4:
                if (words[1], words[2]) in self.connected:
                    raise InputError(f"{path} line {number}: {words[1]}/{words[2]} is connected twice")
                self.connected[(words[1], words[2])] = words[3]
                if "/" in words[3]:
                    self.instances.add(words[3].rsplit("/", 1)[0])
            else:
                raise InputError(f"{path} line {number}: \"{line.strip()}\" is not a connection change "
                                 f"(net NAME, disconnect INST PIN, or connect INST PIN NET)")
            self.instances.add(words[1])
            self.changes += 1
        if not self.changes:
            raise InputError(f"{path} holds no change")

    def net_given(self, design, instance, pin):
        """Name of the net that the file puts a pin on, or None where the pin that names it moved as well."""
        given = self.connected[(instance, pin)]
        if "/" not in given or given in self.new_nets:
            return given
        source = tuple(given.rsplit("/", 1))
        if source in self.connected or source in self.disconnected:
            return None
        return design.net_of.get(source)


# Geometry

def inside(box, region, tolerance=1e-6):
    return box[0] >= region[0] - tolerance and box[1] >= region[1] - tolerance \
        and box[2] <= region[2] + tolerance and box[3] <= region[3] + tolerance


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def point_to_box(x, y, box):
    return max(box[0] - x, 0.0, x - box[2]) + max(box[1] - y, 0.0, y - box[3])


def grown(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def enclosing(boxes):
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


# Islands as planned

class Island:
    def __init__(self, name, kind, region, region_name, gate=None):
        self.name = name
        self.kind = kind
        self.region = region
        self.region_name = region_name
        self.gate = gate
        self.cells = {}
        prefix = f"spare_{name}_"
        spec = KINDS[kind]
        for index, tie in enumerate(spec["ties"]):
            self.cells[f"{prefix}tie{index}"] = ("tie", tie)
        for index, gate_cell in enumerate(spec["gates"]):
            role = re.sub(r"x[0-9p]+$", "", gate_cell).lower()
            self.cells[f"{prefix}{role}_{index}"] = ("gate", gate_cell)
        for index in range(spec["delays"]):
            self.cells[f"{prefix}delay_{index}"] = ("delay", DELAY_CELL)
        for index, clock in enumerate(spec["flops"]):
            self.cells[f"{prefix}flop_{clock}{index}"] = ("flop", FLOP_CELL)

    def names(self, role):
        return [name for name, (cell_role, base) in self.cells.items() if cell_role == role]


def planned_islands(band, columns, column_gates):
    islands = []
    for column, region in enumerate(columns):
        for k in range(COLUMN_ISLANDS):
            islands.append(Island(f"c{column}_{k}", "column", region, f"column {column}",
                                  column_gates[column * COLUMN_ISLANDS + k]))
    for index in range(REGISTER_ISLANDS):
        islands.append(Island(f"r{index}", "register", band, "band"))
    for index in range(BAND_ISLANDS):
        islands.append(Island(f"b{index}", "band", band, "band"))
    return islands


def flop_clock(name):
    return re.search(r"_flop_([a-z]+)\d+$", name).group(1)


# Connectivity

class Source:
    def __init__(self, kind, name, pin=None, inversions=0, steps=0, note=""):
        self.kind = kind
        self.name = name
        self.pin = pin
        self.inversions = inversions
        self.steps = steps
        self.note = note

    def __str__(self):
        if self.kind == "port":
            text = f"port {self.name}"
        elif self.kind == "cell":
            text = f"{self.name}/{self.pin}"
        else:
            text = self.note
        if self.steps:
            text += f" through {self.steps} buffers"
        return text


def trace_back(design, net, latches=False):
    """Driver of a net behind buffers and inverters (and lockup latches if asked)."""
    inversions = 0
    steps = 0
    seen = set()
    while True:
        if net is None:
            return Source("none", None, note="nothing (no net)")
        if net in seen:
            return Source("none", None, note=f"a loop at net {net}")
        seen.add(net)
        if net in design.supplies:
            return Source("none", None, note=f"the supply net {net}")
        drivers = design.drivers(net)
        if len(drivers) != 1:
            return Source("none", None, note=f"no single driver (net {net} has {len(drivers)})")
        instance, pin = drivers[0]
        if instance == "PIN":
            return Source("port", pin, inversions=inversions, steps=steps)
        master = design.master(instance)
        if master.is_buffer:
            inversions += master.is_inverter
            steps += 1
            net = design.net_of.get((instance, "A"))
        elif latches and is_lockup(design, instance):
            steps += 1
            net = design.net_of.get((instance, "D"))
        else:
            return Source("cell", instance, pin=pin, inversions=inversions, steps=steps)


# Repair may resize the stitch step's DLLx1 latches
def is_lockup(design, instance):
    return instance.startswith("scan_lockup_") and design.components[instance].master.startswith("DLLx")


def scan_successors(design, net):
    """Scan inputs, lockup latches and scan_out ports that a net reaches through buffers."""
    found = []
    frontier = [net]
    seen = set()
    while frontier:
        net = frontier.pop(0)
        if net is None or net in seen:
            continue
        seen.add(net)
        for instance, pin in design.loads(net):
            if instance == "PIN":
                if pin.startswith("scan_out["):
                    found.append(("port", pin))
                continue
            master = design.master(instance)
            if master.is_scan_flop and pin == "SI":
                found.append(("flop", instance))
            elif is_lockup(design, instance) and pin == "D":
                found.append(("latch", instance))
            elif master.is_buffer and pin == "A":
                frontier.append(design.net_of.get((instance, "Y")))
    return found


def reaches_register(design, net, prefix, limit=40):
    """First flop D pin under prefix that a net reaches through combinational cells."""
    frontier = [(net, 0)]
    seen = set()
    while frontier:
        net, depth = frontier.pop(0)
        if net is None or net in seen or depth > limit:
            continue
        seen.add(net)
        for instance, pin in design.loads(net):
            if instance == "PIN":
                continue
            master = design.master(instance)
            if master.is_sequential:
                if pin == "D" and instance.startswith(prefix):
                    return instance, depth
                continue
            if master.is_macro:
                continue
            for output in master.signal_pins("OUTPUT"):
                frontier.append((design.net_of.get((instance, output)), depth + 1))
    return None


# Items

class Item:
    def __init__(self, label):
        self.label = label
        self.failures = []
        self.summary = ""
        self.figures = []

    def fail(self, text):
        self.failures.append(text)

    def print(self):
        if self.failures:
            more = f" (and {len(self.failures) - 1} more)" if len(self.failures) > 1 else ""
            print(f"FAIL {self.label}: {self.failures[0]}{more}")
            for text in self.failures[1:LISTED]:
                print(f"  {text}")
            if len(self.failures) > LISTED:
                print("  ...")
        else:
            print(f"ok {self.label}: {self.summary}")
        for text in self.figures:
            print(f"  {text}")


def check_mix(design, islands, found, used=None):
    item = Item("count and mix")
    expected = {}
    for island in islands:
        for name in island.cells:
            expected[name] = island
    revision = re.compile(r"spare_revision\d+_tiehi$")
    spare_names = [name for name in design.components if name.startswith("spare_")]
    if not spare_names:
        item.fail("no spare cell (spare_*) in the layout")
        return item

    for name in sorted(spare_names):
        if name not in expected and not revision.match(name):
            item.fail(f"{name} is no cell of the plan")
        component = design.components[name]
        vt = VT.match(component.master)
        if vt is not None and vt.group(2) == "SL":
            item.fail(f"{name} is an SLVT cell ({component.master})")

    totals = defaultdict(int)
    vt_count = defaultdict(int)
    regions = defaultdict(lambda: [0, 0])
    for island in islands:
        present = 0
        for name, (role, base) in island.cells.items():
            component = design.components.get(name)
            if component is None:
                item.fail(f"{name} ({base}) is missing")
                continue
            vt = VT.match(component.master)
            if vt is None or vt.group(1) != base:
                item.fail(f"{name} is {component.master}, {base} planned")
                continue
            if component.box is None:
                item.fail(f"{name} is not placed")
                continue
            if not inside(component.box, island.region):
                item.fail(f"{name} at ({component.x:.3f}, {component.y:.3f}) is outside {island.region_name}")
            found[name] = island
            present += 1
            totals[role] += 1
            if role == "gate":
                vt_count[vt.group(2)] += 1
        if present:
            regions[island.region_name][0] += 1
            regions[island.region_name][1] += present

    gates = totals["gate"]
    share = vt_count["L"] / gates if gates else 0.0
    if gates and not LVT_SHARE[0] <= share <= LVT_SHARE[1]:
        item.fail(f"{100 * share:.0f}% of the spare gates are LVT, about half planned")
    cells = sum(totals.values())
    planned = sum(len(island.cells) for island in islands)
    item.summary = f"{cells} cells in {len(islands)} islands as planned, each in its region"
    item.figures.append(f"{cells} cells: {gates} gates ({vt_count['R']} RVT, {vt_count['L']} LVT), "
                        f"{totals['tie']} ties, {totals['delay']} delay cells, {totals['flop']} flops; "
                        f"{len(islands)} islands; {planned} cells planned")
    revision_count = sum(1 for name in spare_names if revision.match(name))
    item.figures.append(f"revision field: {revision_count} high ties")
    for region in sorted(regions, key=lambda text: (text == "band", text)):
        count, cells = regions[region]
        item.figures.append(f"{region}: {count} islands, {cells} cells")
    if used is not None:
        names = sorted({island.name for island in used.values()})
        item.figures.append(f"cells used by the fix: {len(used)} ({', '.join(names) or 'no island'}); "
                            f"used and left by island:")
        for island in islands:
            left = defaultdict(int)
            taken = []
            for name, (role, base) in island.cells.items():
                if name in used:
                    taken.append(name[len(f"spare_{island.name}_"):])
                elif name in found and role != "tie":
                    left[role] += 1
            text = f"{island.name} ({island.region_name}): {len(taken)} used"
            if taken:
                text += f" ({', '.join(taken)})"
            counts = [f"{left[role]} {noun}{'' if left[role] == 1 else 's'}"
                      for role, noun in (("gate", "gate"), ("delay", "delay cell"), ("flop", "flop"))]
            item.figures.append(f"{text}, left {', '.join(counts)}")
    return item


def check_distance(design, found, limit):
    item = Item("distance")
    spares = [design.components[name] for name in found]
    if not spares:
        item.fail("no placed spare cell to measure to")
        return item
    groups = defaultdict(list)
    for name, island in found.items():
        groups[island.name].append(design.components[name].box)
    groups = [(enclosing(boxes), boxes) for boxes in groups.values()]

    worst = (-1.0, None)
    unplaced = 0
    logic = 0
    for name, component in design.components.items():
        if name.startswith("spare_"):
            continue
        master = design.masters[component.master]
        if master.is_macro or master.is_physical:
            continue
        if component.box is None:
            unplaced += 1
            continue
        logic += 1
        x, y = component.centre
        best = float("inf")
        for bound, boxes in sorted(groups, key=lambda group: point_to_box(x, y, group[0])):
            if point_to_box(x, y, bound) >= best:
                break
            best = min(best, min(point_to_box(x, y, box) for box in boxes))
        if best > worst[0]:
            worst = (best, component)
    if unplaced:
        item.fail(f"{unplaced} logic cells are not placed")
    if worst[1] is None:
        item.fail("no placed logic cell")
        return item
    distance, component = worst
    x, y = component.centre
    text = f"{distance:.2f} um from {component.name} ({component.master}) at ({x:.2f}, {y:.2f})"
    if distance > limit:
        item.fail(f"{text}, over {limit:.1f} um")
    item.summary = f"largest {text}, within {limit:.1f} um"
    item.figures.append(f"Manhattan distance from the centre of each of {logic} logic cells to the nearest "
                        f"point of a spare island cell's box")
    return item


def check_tied_inputs(design, islands, found, used=None):
    item = Item("tied inputs")
    pins = 0
    for island in islands:
        ties = {name for name in island.names("tie") if name in found}
        for name, (role, base) in island.cells.items():
            if name not in found or role == "tie" or used and name in used:
                continue
            master = design.master(name)
            inputs = master.signal_pins("INPUT") if role in ("gate", "delay") else ["D"]
            for pin in inputs:
                pins += 1
                special = design.special_net(name, pin)
                net = design.net_of.get((name, pin))
                if special is not None:
                    item.fail(f"{name}/{pin} is on the supply {special}")
                    continue
                if net is None:
                    item.fail(f"{name}/{pin} is on no net")
                    continue
                if net in design.supplies:
                    item.fail(f"{name}/{pin} is on the supply {net}")
                    continue
                drivers = design.drivers(net)
                if len(drivers) != 1 or drivers[0][0] not in ties:
                    driven = ", ".join(f"{instance}/{driver}" for instance, driver in drivers) or "nothing"
                    item.fail(f"{name}/{pin} is on net {net}, driven by {driven}, not by a tie of {island.name}")
    if pins == 0:
        item.fail("no spare input to check")
    item.summary = f"{pins} inputs of spare gates, delay cells and flop D pins on their island's ties"
    if used is not None:
        item.summary = f"{pins} inputs of unused spare gates, delay cells and flop D pins on their island's ties"
    return item


def check_open_outputs(design, islands, found, used=None):
    item = Item("open outputs")
    pins = 0
    for island in islands:
        for name, (role, base) in island.cells.items():
            if name not in found or role not in ("gate", "delay") or used and name in used:
                continue
            for pin in design.master(name).signal_pins("OUTPUT"):
                pins += 1
                special = design.special_net(name, pin)
                net = design.net_of.get((name, pin))
                if special is not None:
                    item.fail(f"{name}/{pin} is on the supply {special}")
                elif net is not None and len(design.nets[net]) > 1:
                    others = [f"{instance}/{other}" for instance, other in design.nets[net] if (instance, other) != (name, pin)]
                    item.fail(f"{name}/{pin} drives {others[0]}" + (f" and {len(others) - 1} more" if len(others) > 1 else ""))
    if pins == 0:
        item.fail("no spare output to check")
    item.summary = f"{pins} outputs of spare gates and delay cells open"
    if used is not None:
        item.summary = f"{pins} outputs of unused spare gates and delay cells open"
    return item


def check_clocks(design, islands, found, clocks, used=None):
    item = Item("flop clocks")
    counts = defaultdict(int)
    for island in islands:
        for name in island.names("flop"):
            if name not in found:
                continue
            source = trace_back(design, design.net_of.get((name, "CLK")))
            clocks[name] = source
            if used and name in used:
                continue
            clock = flop_clock(name)
            if clock == "gated":
                # repair resizes the ICGx1 cells after the tree, so any ICG master will do
                wanted = f"{island.gate}.u_cell"
                good = source.kind == "cell" and source.name == wanted and source.pin == "GCLK" \
                    and design.components[source.name].master.startswith("ICG")
                plan = f"{wanted}/GCLK of an ICG cell"
            else:
                port = "core_clk" if clock == "core" else "cfg_clk"
                good = source.kind == "port" and source.name == port
                plan = f"port {port} with no clock gate"
            if good and source.inversions % 2:
                item.fail(f"{name} is clocked through {source.inversions} inverters from {source}")
            elif not good:
                item.fail(f"{name} is clocked from {source}, the plan gives {plan}")
            else:
                counts[source.name] += 1
    if not clocks:
        item.fail("no spare flop to check")

    sticky = [name for name in design.components if STICKY.match(name) and design.master(name).is_sequential]
    if not sticky:
        item.fail("no STATUS sticky flop (u_core_regs.sticky*) found")
    for name in sorted(sticky):
        source = trace_back(design, design.net_of.get((name, "CLK")))
        if source.kind != "port" or source.name != "core_clk" or source.inversions % 2:
            item.fail(f"STATUS flop {name} is clocked from {source}, not from port core_clk with no clock gate")
    gated = sum(count for source, count in counts.items() if source.endswith(".u_cell"))
    item.summary = (f"{gated} column flops on their clock gates, {counts['core_clk']} flops on core_clk and "
                    f"{counts['cfg_clk']} on cfg_clk with no gate, {len(sticky)} STATUS flops on core_clk")
    if used is not None:
        item.summary = (f"{gated} unused column flops on their clock gates, {counts['core_clk']} unused flops on "
                        f"core_clk and {counts['cfg_clk']} on cfg_clk with no gate, {len(sticky)} STATUS flops "
                        f"on core_clk")
    return item


def check_scan(design, islands, found):
    item = Item("scan chains")
    flops = [name for island in islands for name in island.names("flop") if name in found]
    if not flops:
        item.fail("no spare flop to check")

    # Each spare flop's scan pins
    for name in sorted(flops):
        source = trace_back(design, design.net_of.get((name, "SE")))
        if source.kind != "port" or source.name != "scan_en" or source.inversions % 2:
            item.fail(f"{name}/SE is on {source}, not port scan_en")
        source = trace_back(design, design.net_of.get((name, "SI")), latches=True)
        from_flop = source.kind == "cell" and source.pin == "QN" and design.master(source.name).is_scan_flop \
            and source.name != name
        from_port = source.kind == "port" and source.name.startswith("scan_in[")
        if not (from_flop or from_port) or source.inversions % 2:
            item.fail(f"{name}/SI is driven by {source}, not by a flop's QN or a scan_in port")
        next_stages = scan_successors(design, design.net_of.get((name, "QN")))
        if len(next_stages) != 1:
            targets = ", ".join(target for kind, target in next_stages) or "nothing"
            item.fail(f"{name}/QN reaches {targets}, one scan input or scan_out port expected")

    # Chains from scan_in[i] to scan_out[i]
    chains = sorted(int(match.group(1)) for match in
                    (re.fullmatch(r"scan_in\[(\d+)\]", port) for port in design.port_directions) if match)
    if not chains:
        item.fail("no scan_in port")
        return item
    chained = {}
    lengths = []
    for chain in chains:
        net = next((net for net, pairs in design.nets.items() if ("PIN", f"scan_in[{chain}]") in pairs), None)
        length = 0
        latches = 0
        last = None
        end = None
        while True:
            stages = scan_successors(design, net)
            if len(stages) != 1:
                targets = ", ".join(target for kind, target in stages) or "nothing"
                item.fail(f"chain {chain} reaches {targets} after {length} flops (net {net})")
                break
            kind, target = stages[0]
            if kind == "port":
                end = target
                break
            if kind == "latch":
                latches += 1
                net = design.net_of.get((target, "Q"))
                continue
            if target in chained:
                item.fail(f"chain {chain} meets {target} again, first seen in chain {chained[target]}")
                break
            chained[target] = chain
            length += 1
            last = target
            net = design.net_of.get((target, "QN"))
        if end is not None and end != f"scan_out[{chain}]":
            item.fail(f"chain {chain} from scan_in[{chain}] ends at {end}")
        if last is not None and RESET_STAGE.search(last):
            item.fail(f"chain {chain} ends on the reset synchronizer stage {last}")
        lengths.append(length)
        spares = sum(1 for name in chained if chained[name] == chain and name.startswith("spare_"))
        item.figures.append(f"chain {chain}: {length} flops ({spares} spare), {latches} lockup latches, "
                            f"last {last}, to {end}")

    for name in sorted(flops):
        if name not in chained:
            item.fail(f"{name} is in no chain")
    mean = sum(lengths) / len(lengths)
    for chain, length in zip(chains, lengths):
        if abs(length - mean) > CHAIN_BALANCE * mean:
            item.fail(f"chain {chain} has {length} flops, more than {100 * CHAIN_BALANCE:.0f}% from the mean {mean:.1f}")
    scan_flops = sum(1 for component in design.components.values() if design.masters[component.master].is_scan_flop)
    item.summary = (f"{len(flops)} spare flops on scan_en and in the chains, {len(chains)} chains of "
                    f"{min(lengths)} to {max(lengths)} flops (mean {mean:.1f}), none ending on a reset synchronizer stage")
    item.figures.insert(0, f"{len(chained)} of {scan_flops} scan flops in the chains")
    return item


def check_keep_out(design):
    item = Item("keep-out")
    macros = [component for component in design.components.values()
              if design.masters[component.master].is_macro and component.box is not None]
    spares = [component for name, component in design.components.items() if name.startswith("spare_")]
    if not macros:
        item.fail("no placed macro")
    if not spares:
        item.fail("no spare cell to check")
    for spare in sorted(spares, key=lambda component: component.name):
        if spare.box is None:
            item.fail(f"{spare.name} is not placed")
            continue
        for macro in macros:
            if overlaps(spare.box, grown(macro.box, KEEP_OUT)):
                item.fail(f"{spare.name} at ({spare.x:.3f}, {spare.y:.3f}) is within {KEEP_OUT:.1f} um of {macro.name}")
    item.summary = f"{len(spares)} spare cells clear of {len(macros)} macros by {KEEP_OUT:.1f} um"
    return item


def is_tie(design, instance):
    return instance != "PIN" and re.match(r"TIE(HI|LO)", design.components[instance].master) is not None


def net_state(design, net):
    """'logic', 'tie', or what is wrong with a net as an input of a used spare."""
    if net is None:
        return "on no net"
    if net in design.supplies:
        return f"on the supply {net}"
    drivers = design.drivers(net)
    if len(drivers) != 1:
        return f"on net {net}, which has {len(drivers)} drivers"
    return "tie" if is_tie(design, drivers[0][0]) else "logic"


def logic_loads(design, net):
    """Loads of a net outside the scan path, looked for behind buffers."""
    found = []
    frontier = [net]
    seen = set()
    while frontier:
        net = frontier.pop(0)
        if net is None or net in seen:
            continue
        seen.add(net)
        for instance, pin in design.loads(net):
            if instance == "PIN":
                if not pin.startswith("scan_out["):
                    found.append(f"port {pin}")
                continue
            master = design.master(instance)
            if master.is_scan_flop and pin == "SI" or is_lockup(design, instance) and pin == "D":
                continue
            if master.is_buffer and pin == "A":
                frontier.append(design.net_of.get((instance, "Y")))
            else:
                found.append(f"{instance}/{pin}")
    return found


def check_fix(design, fix):
    item = Item("fix file")
    for name in sorted(fix.instances):
        if name not in design.components:
            item.fail(f"{fix.path} names {name}, which is no instance of the layout")
    for (instance, pin), given in sorted(fix.connected.items()):
        if instance not in design.components:
            continue
        if pin not in design.master(instance).pins:
            item.fail(f"{instance} ({design.components[instance].master}) has no pin {pin}")
            continue
        net = design.net_of.get((instance, pin))
        special = design.special_net(instance, pin)
        wanted = fix.net_given(design, instance, pin)
        if special is not None:
            item.fail(f"{instance}/{pin} is on the supply {special}, the fix puts it on {given}")
        elif net is None:
            item.fail(f"{instance}/{pin} is on no net, the fix puts it on {given}")
        elif wanted is not None and net != wanted:
            item.fail(f"{instance}/{pin} is on net {net}, the fix puts it on {given}")
    for net in sorted(fix.new_nets):
        if net not in design.nets:
            item.fail(f"the new net {net} of the fix is not in the layout")
    for instance, pin in sorted(fix.disconnected - set(fix.connected)):
        if instance in design.components and not open_pin(design, instance, pin):
            net = design.special_net(instance, pin) or design.net_of.get((instance, pin))
            item.fail(f"{instance}/{pin} is on net {net}, the fix leaves it open")
    item.summary = (f"{fix.changes} changes in {len(fix.instances)} instances and {len(fix.new_nets)} new nets: "
                    f"every pin that the fix connects is on the net that it gives, every pin that it only "
                    f"disconnects is open")
    return item


def check_used_gates(design, used, fix):
    item = Item("used gates")
    gates = 0
    logic_pins = 0
    tied_pins = 0
    for name in sorted(used):
        island = used[name]
        role = island.cells[name][0]
        if role not in ("gate", "delay"):
            continue
        gates += 1
        master = design.master(name)
        ties = set(island.names("tie"))
        logic = 0
        for pin in master.signal_pins("INPUT"):
            special = design.special_net(name, pin)
            if special is not None:
                item.fail(f"{name}/{pin} is on the supply {special}")
                continue
            net = design.net_of.get((name, pin))
            state = net_state(design, net)
            if (name, pin) in fix.connected:
                given = fix.connected[(name, pin)]
                wanted = fix.net_given(design, name, pin)
                tie_wanted = wanted is not None and net_state(design, wanted) == "tie" \
                    or "/" in given and given.rsplit("/", 1)[0] in design.components \
                    and is_tie(design, given.rsplit("/", 1)[0])
                if state == "logic":
                    logic += 1
                elif state == "tie" and tie_wanted:
                    tied_pins += 1
                elif state == "tie":
                    item.fail(f"{name}/{pin} is on the tie net {net}, the fix connects it to {given}")
                else:
                    item.fail(f"{name}/{pin} is {state}, the fix connects it to {given}")
            else:
                drivers = design.drivers(net) if net is not None else []
                if state == "tie" and drivers[0][0] in ties:
                    tied_pins += 1
                else:
                    driven = ", ".join(f"{instance}/{driver}" for instance, driver in drivers) or "nothing"
                    item.fail(f"{name}/{pin} is on net {net}, driven by {driven}; the fix leaves it on a tie "
                              f"of {island.name}")
        logic_pins += logic
        if logic == 0:
            item.fail(f"{name} is used and has no input on a logic net")
        for pin in master.signal_pins("OUTPUT"):
            special = design.special_net(name, pin)
            net = design.net_of.get((name, pin))
            if special is not None:
                item.fail(f"{name}/{pin} is on the supply {special}")
            elif net is None or not design.loads(net):
                item.fail(f"{name}/{pin} drives no load")
    if gates:
        item.summary = (f"gates and delay cells used: {gates}, with {logic_pins} inputs on logic nets and {tied_pins} "
                        f"on a tie as the fix gives, each output with a load")
    else:
        item.summary = "the fix uses no spare gate or delay cell"
    return item


def check_used_flops(design, used, clocks):
    item = Item("used flops")
    flops = 0
    for name in sorted(used):
        if used[name].cells[name][0] != "flop":
            continue
        flops += 1
        source = clocks.get(name) or trace_back(design, design.net_of.get((name, "CLK")))
        if source.kind == "cell" and design.components[source.name].master.startswith("ICG"):
            item.fail(f"{name} is clocked from {source}, a gated leaf, not the ungated core_clk branch of the "
                      f"STATUS sticky flops")
        elif source.kind != "port" or source.name != "core_clk" or source.inversions % 2:
            item.fail(f"{name} is clocked from {source}, not the ungated core_clk branch of the STATUS sticky flops")
        net = design.net_of.get((name, "D"))
        state = "on the supply " + design.special_net(name, "D") if design.special_net(name, "D") \
            else net_state(design, net)
        if state == "tie":
            item.fail(f"{name}/D is on the tie net {net}")
        elif state != "logic":
            item.fail(f"{name}/D is {state}")
        if not logic_loads(design, design.net_of.get((name, "QN"))):
            item.fail(f"{name}/QN reaches no load beyond the scan chain")
    if flops:
        item.summary = (f"flops used: {flops}, each on the ungated core_clk branch with D on a logic net and QN "
                        f"driving logic (scan pins under scan chains)")
    else:
        item.summary = "the fix uses no spare flop"
    return item


def open_pin(design, instance, pin):
    net = design.net_of.get((instance, pin))
    return design.special_net(instance, pin) is None and (net is None or len(design.nets[net]) == 1)


def check_revision(design, moved=None, expected=None):
    """moved: the bits that a fix moves to their high tie, None before any fix."""
    item = Item("revision field")
    value = 0
    for bit in range(REVISION_BITS):
        name = f"u_regs.u_metal_revision.u_bit{bit}"
        low = design.components.get(name)
        if low is None:
            item.fail(f"{name} is missing")
            continue
        if not low.master.startswith("TIELOx1"):
            item.fail(f"{name} is {low.master}, not a TIELOx1 cell")
            continue
        high_name = f"spare_revision{bit}_tiehi"
        high = design.components.get(high_name)
        if moved and bit in moved:
            if not open_pin(design, name, "L"):
                item.fail(f"{name}/L is not open, the fix moves bit {bit} to {high_name}")
            reached = None
            if high is not None:
                reached = reaches_register(design, design.net_of.get((high_name, "H")), "u_regs.")
            if reached is None:
                item.fail(f"{high_name}/H reaches no flop D pin in u_regs")
            else:
                value |= 1 << bit
                item.figures.append(f"u_bit{bit} moved to {high_name}, which reaches {reached[0]}/D "
                                    f"through {reached[1]} cells")
        else:
            reached = reaches_register(design, design.net_of.get((name, "L")), "u_regs.")
            if reached is None:
                item.fail(f"{name}/L reaches no flop D pin in u_regs")
            else:
                item.figures.append(f"u_bit{bit} reaches {reached[0]}/D through {reached[1]} cells")

        if high is None:
            item.fail(f"{high_name} is missing")
            continue
        if not high.master.startswith("TIEHIx1"):
            item.fail(f"{high_name} is {high.master}, not a TIEHIx1 cell")
            continue
        if low.box is None or high.box is None:
            item.fail(f"{name} or {high_name} is not placed")
            continue
        gap = max(high.box[0] - low.box[2], low.box[0] - high.box[2])
        if abs(high.y - low.y) > 1e-6 or gap > REVISION_GAP:
            item.fail(f"{high_name} at ({high.x:.3f}, {high.y:.3f}) is not beside {name} at ({low.x:.3f}, {low.y:.3f})")
        if not (moved and bit in moved) and not open_pin(design, high_name, "H"):
            item.fail(f"{high_name}/H is not open")
    item.summary = f"{REVISION_BITS} low ties reach u_regs, each with an open high tie beside it"
    if moved is not None:
        if expected is not None and value != expected:
            item.fail(f"the field reads {value}, revision {expected} expected")
        bits = ", ".join(f"u_bit{bit}" for bit in sorted(moved)) or "no bit"
        item.summary = (f"the field reads {value}: {bits} on the high tie beside it, "
                        f"{REVISION_BITS - len(moved)} low ties reach u_regs with an open high tie beside each")
    return item


def check_m1(design, clocks, used=None):
    item = Item("M-1")
    sticky = [component for name, component in design.components.items()
              if STICKY.match(name) and design.master(name).is_sequential and component.box is not None]
    flops = [design.components[name] for name, source in clocks.items()
             if source.kind == "port" and source.name == "core_clk" and source.inversions % 2 == 0]
    if not sticky:
        item.fail("no placed STATUS sticky flop")
        return item
    near = 0
    for flop in sorted(flops, key=lambda component: component.name):
        x, y = flop.centre
        distance, nearest = min((abs(x - other.centre[0]) + abs(y - other.centre[1]), other.name) for other in sticky)
        near += distance <= M1_RADIUS
        mark = " (used)" if used and flop.name in used else ""
        item.figures.append(f"{flop.name} {distance:.2f} um from {nearest}{mark}")
    text = f"{near} of {len(flops)} spare flops on core_clk within {M1_RADIUS:.0f} um of a STATUS sticky flop"
    if near < M1_FLOPS:
        item.fail(f"{text}, {M1_FLOPS} needed")
    item.summary = f"{text} (Manhattan, cell centres)"
    return item


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--plan", required=True, help="floorplan_plan.tcl of the run")
    parser.add_argument("--config", required=True, help="flow settings with SPARE_COLUMN_GATES")
    parser.add_argument("--max-distance", type=float, default=35.0, help="um")
    parser.add_argument("--fix", help="fix file of a metal fix on this layout: every spare cell that it names is used")
    parser.add_argument("--revision", type=int, help="with --fix, the value that the revision field must read")
    args = parser.parse_args()
    if args.revision is not None and args.fix is None:
        parser.error("--revision needs --fix")

    try:
        band, columns = read_plan(args.plan)
        column_gates = read_column_gates(args.config)
        if len(column_gates) != len(columns) * COLUMN_ISLANDS:
            raise InputError(f"SPARE_COLUMN_GATES names {len(column_gates)} clock gates, "
                             f"{len(columns) * COLUMN_ISLANDS} expected")
        masters = read_lefs(args.lef)
        design = Design(args.def_file, masters)
        fix = Fix(args.fix) if args.fix else None
    except InputError as error:
        print(f"FAIL input: {error}")
        print("check_spares: the inputs could not be read")
        return 1

    print(f"Spare check of {args.def_file}")
    islands = planned_islands(band, columns, column_gates)
    found = {}
    clocks = {}
    if fix is None:
        items = [
            check_mix(design, islands, found),
            check_distance(design, found, args.max_distance),
            check_tied_inputs(design, islands, found),
            check_open_outputs(design, islands, found),
            check_clocks(design, islands, found, clocks),
            check_scan(design, islands, found),
            check_keep_out(design),
            check_revision(design),
            check_m1(design, clocks),
        ]
    else:
        # Island cells that the fix names, ties apart
        print(f"Fix file {args.fix}")
        used = {name: island for island in islands for name, (role, base) in island.cells.items()
                if role != "tie" and name in fix.instances}
        moved = {bit for bit in range(REVISION_BITS) if f"spare_revision{bit}_tiehi" in fix.instances}
        items = [check_fix(design, fix), check_mix(design, islands, found, used)]
        used = {name: island for name, island in used.items() if name in found}
        items += [
            check_distance(design, found, args.max_distance),
            check_tied_inputs(design, islands, found, used),
            check_open_outputs(design, islands, found, used),
            check_clocks(design, islands, found, clocks, used),
            check_used_gates(design, used, fix),
            check_used_flops(design, used, clocks),
            check_scan(design, islands, found),
            check_keep_out(design),
            check_revision(design, moved, args.revision),
            check_m1(design, clocks, used),
        ]
    for item in items:
        item.print()
    failed = sum(1 for item in items if item.failures)
    if failed:
        print(f"check_spares: {failed} of {len(items)} items failed")
        return 1
    print(f"check_spares: {len(items)} items passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
