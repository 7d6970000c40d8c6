#!/usr/bin/env python3
"""Broken copies of a DEF with spare islands, each with one fault for check_spares.py.

    make_bad.py KIND INPUT OUTPUT [FIX]

The kinds used_tie, unused_output and used_gated take a metal-fixed DEF and its fix file FIX.
"""

import re
import sys

KINDS = ("keepout", "rail", "ungated", "chain")
FIX_KINDS = ("used_tie", "unused_output", "used_gated")
SPARE = re.compile(r"spare_(c\d+_\d+|r\d+|b\d+)_([a-z0-9]+)(_[a-z]*\d+)?$")


def stop(text):
    sys.exit(f"make_bad: {text}")


class Section:
    """Statements of one DEF section, edited in place and joined back as they were."""

    def __init__(self, text, keyword):
        start = re.search(rf"^{keyword}\s+(\d+)\s*;", text, re.M)
        end = text.find(f"\nEND {keyword}")
        if start is None or end < 0:
            stop(f"no {keyword} section")
        self.keyword = keyword
        self.head = text[:start.start()]
        self.count = int(start.group(1))
        self.statements = text[start.end():end].split(";")
        self.tail = text[end:]

    def text(self):
        return f"{self.head}{self.keyword} {self.count} ;" + ";".join(self.statements) + self.tail

    def find(self, pattern, first=False):
        """Index of the one statement that matches, or of the first if asked."""
        found = [index for index, statement in enumerate(self.statements) if re.search(pattern, statement)]
        if not found or len(found) > 1 and not first:
            stop(f"{len(found)} {self.keyword} statements match {pattern!r}")
        return found[0]

    def remove(self, index):
        del self.statements[index]
        self.count -= 1


def readable(name):
    return re.sub(r"\\(.)", r"\1", name)


def name_of(statement):
    return statement.split()[1]


def pins_of(statement):
    head = re.split(r"\s\+\s", statement, maxsplit=1)[0]
    return re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)


def pin_pattern(instance, pin):
    return rf"\(\s*{re.escape(instance)}\s+{re.escape(pin)}\s*\)"


def take_pin(statement, instance, pin):
    changed, count = re.subn(r"\s*" + pin_pattern(instance, pin), "", statement)
    if count != 1:
        stop(f"{instance} {pin} is {count} times in net {name_of(statement)}")
    return changed


def add_pin(statement, instance, pin):
    return re.sub(r"^(\s*-\s+\S+)", lambda match: f"{match.group(1)} ( {instance} {pin} )", statement, count=1)


def keepout(text):
    """The spare column cell nearest west of a macro, moved to 0.8 um from the macro's edge."""
    scale = int(re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M).group(1))
    place = r" \S+ (?:\+ SOURCE \S+ )?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)"
    macros = [(int(x), int(y), name) for name, x, y in
              re.findall(r"^\s*- (\S+)(?= fakeram7_2048x39 )" + place, text, re.M)]
    cells = [(int(x), int(y), name) for name, x, y in
             re.findall(r"^\s*- (spare_c\d+_\d+_(?:inv|nand2|nor2)_\d+)" + place, text, re.M)]
    if not macros or not cells:
        stop(f"keepout: {len(macros)} macros and {len(cells)} spare column gates found")
    pairs = [(cell, macro) for cell in cells for macro in macros if macro[0] > cell[0] and cell[1] > macro[1]]
    if not pairs:
        stop("keepout: no spare column gate west of a macro")
    cell, macro = min(pairs, key=lambda pair: pair[1][0] - pair[0][0])
    x = macro[0] - round(0.8 * scale)
    pattern = rf"(^\s*- {re.escape(cell[2])} \S+ (?:\+ SOURCE \S+ )?\+ (?:PLACED|FIXED) \( )-?\d+ "
    changed, count = re.subn(pattern, rf"\g<1>{x} ", text, count=1, flags=re.M)
    if count != 1:
        stop(f"keepout: {cell[2]} not moved")
    print(f"keepout: {cell[2]} moved from x {cell[0] / scale:.3f} to {x / scale:.3f} um, "
          f"0.8 um west of {macro[2]}")
    return changed


def rail(text):
    """A spare gate input taken off its tie net and put on VDD."""
    nets = Section(text, "NETS")
    index = nets.find(r"^\s*- spare_c\d+_\d+_tie1_net\s", first=True)
    statement = nets.statements[index]
    instance, pin = next((instance, pin) for instance, pin in pins_of(statement)
                         if re.match(r"spare_\w+_(nand2|nor2)_\d+$", instance))
    nets.statements[index] = take_pin(statement, instance, pin)
    text = nets.text()

    special = Section(text, "SPECIALNETS")
    index = special.find(r"^\s*- VDD\s")
    special.statements[index] = add_pin(special.statements[index], instance, pin)
    print(f"rail: {instance} {pin} moved from {name_of(statement)} to VDD")
    return special.text()


def ungated(text):
    """A column island flop's clock moved to the STATUS sticky flops' net."""
    nets = Section(text, "NETS")
    flop = re.search(r"^\s*- (spare_c\d+_\d+_flop_gated\d+) ", text, re.M)
    if flop is None:
        stop("ungated: no column island flop")
    flop = flop.group(1)
    source = nets.find(pin_pattern(flop, "CLK"))
    target = nets.find(r"\(\s*u_core_regs\.sticky\S*\s+CLK\s*\)")
    if source == target:
        stop(f"ungated: {flop} is on the sticky flops' clock already")
    nets.statements[source] = take_pin(nets.statements[source], flop, "CLK")
    nets.statements[target] = add_pin(nets.statements[target], flop, "CLK")
    print(f"ungated: {flop} CLK moved from {readable(name_of(nets.statements[source]))} "
          f"to {readable(name_of(nets.statements[target]))}")
    return nets.text()


def chain(text):
    """A spare flop taken out of its chain, the previous flop's QN joined to the next SI."""
    nets = Section(text, "NETS")
    where = {}
    for index, statement in enumerate(nets.statements):
        if "_flop_" in statement:
            for instance, pin in pins_of(statement):
                if instance.startswith("spare_") and pin in ("SI", "QN"):
                    where[(instance, pin)] = index
    flops = re.findall(r"^\s*- (spare_\w+_flop_\w+) ", text, re.M)
    for flop in flops:
        if (flop, "SI") not in where or (flop, "QN") not in where:
            continue
        previous = where[(flop, "SI")]
        following = where[(flop, "QN")]
        previous_pins = pins_of(nets.statements[previous])
        following_pins = [pair for pair in pins_of(nets.statements[following]) if pair != (flop, "QN")]
        if any(pin == "QN" for instance, pin in previous_pins) and len(following_pins) == 1 \
                and following_pins[0][1] == "SI":
            break
    else:
        stop("chain: no spare flop between two flops of a chain")
    statement = take_pin(nets.statements[previous], flop, "SI")
    nets.statements[previous] = add_pin(statement, *following_pins[0])
    removed = name_of(nets.statements[following])
    nets.remove(following)
    print(f"chain: {flop} taken out, {readable(name_of(statement))} now drives {readable(following_pins[0][0])} SI, "
          f"net {readable(removed)} removed")
    return nets.text()


# Metal-fixed layouts: the spare island cells that the fix file names are used

def read_fix(path):
    """{(instance, pin): net} that the fix connects, and the island cells that it names."""
    connected = {}
    named = set()
    with open(path) as handle:
        for line in handle:
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] == "net":
                continue
            if words[0] not in ("connect", "disconnect"):
                stop(f"{path}: unparsed line: {line.strip()}")
            named.add(words[1])
            if words[0] == "connect":
                connected[(words[1], words[2])] = words[3]
                named.add(words[3].rsplit("/", 1)[0])
    return connected, {name for name in named if SPARE.match(name) and "_tie" not in name}


def used_tie(text, fix):
    """An input of a used spare gate that the fix puts on a logic net, moved back to its island's low tie."""
    connected, used = read_fix(fix)
    nets = Section(text, "NETS")
    for (instance, pin), given in sorted(connected.items()):
        kind = SPARE.match(instance)
        if instance not in used or kind.group(2) == "flop" or pin in ("Y", "H", "L"):
            continue
        if "_tie" in given:
            continue
        source = nets.find(pin_pattern(instance, pin))
        tie = nets.find(rf"^\s*- spare_{kind.group(1)}_tie0_net\s")
        break
    else:
        stop("used_tie: the fix puts no input of a spare gate on a logic net")
    was = name_of(nets.statements[source])
    nets.statements[source] = take_pin(nets.statements[source], instance, pin)
    nets.statements[tie] = add_pin(nets.statements[tie], instance, pin)
    print(f"used_tie: {instance} {pin} moved from {readable(was)} back to spare_{kind.group(1)}_tie0_net")
    return nets.text()


def unused_output(text, fix):
    """The output of a spare gate that the fix does not use, joined to a logic net of u_core_regs."""
    connected, used = read_fix(fix)
    touched = set(connected.values())
    gates = re.findall(r"^\s*- (spare_r\d+_(?:nand2|nor2|inv)_\d+) ", text, re.M)
    gate = next((name for name in gates if name not in used and f"( {name} Y )" not in text), None)
    if gate is None:
        stop("unused_output: no unused spare gate with an open output")
    nets = Section(text, "NETS")
    index = next((index for index, statement in enumerate(nets.statements)
                  if re.match(r"\s*- u_core_regs\._\d+_ ", statement) and "spare_" not in statement
                  and "USE SIGNAL" in statement and readable(name_of(statement)) not in touched), None)
    if index is None:
        stop("unused_output: no logic net of u_core_regs to join")
    nets.statements[index] = add_pin(nets.statements[index], gate, "Y")
    print(f"unused_output: {gate} Y joined to {readable(name_of(nets.statements[index]))}")
    return nets.text()


def used_gated(text, fix):
    """A used spare flop's clock moved to the gated leaf of a column island flop."""
    connected, used = read_fix(fix)
    flops = sorted(name for name in used if "_flop_" in name)
    if not flops:
        stop("used_gated: the fix uses no spare flop")
    flop = flops[0]
    leaf = re.search(r"^\s*- (spare_c\d+_\d+_flop_gated\d+) ", text, re.M)
    if leaf is None:
        stop("used_gated: no column island flop")
    nets = Section(text, "NETS")
    source = nets.find(pin_pattern(flop, "CLK"))
    target = nets.find(pin_pattern(leaf.group(1), "CLK"))
    nets.statements[source] = take_pin(nets.statements[source], flop, "CLK")
    nets.statements[target] = add_pin(nets.statements[target], flop, "CLK")
    print(f"used_gated: {flop} CLK moved from {readable(name_of(nets.statements[source]))} "
          f"to {readable(name_of(nets.statements[target]))}, the clock of {leaf.group(1)}")
    return nets.text()


def main():
    arguments = sys.argv[1:]
    if len(arguments) == 3 and arguments[0] in KINDS or len(arguments) == 4 and arguments[0] in FIX_KINDS:
        kind, source, target = arguments[:3]
    else:
        sys.exit(__doc__.strip() + "\n    KIND: " + ", ".join(KINDS + FIX_KINDS))
    with open(source) as handle:
        text = handle.read()
    changed = globals()[kind](text, *arguments[3:])
    if changed == text:
        stop(f"{kind}: nothing changed")
    with open(target, "w") as handle:
        handle.write(changed)


if __name__ == "__main__":
    main()
