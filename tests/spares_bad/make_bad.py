#!/usr/bin/env python3
"""Broken copies of a placed DEF with spare islands, each with one fault for check_spares.py.

    make_bad.py KIND INPUT OUTPUT
"""

import re
import sys

KINDS = ("keepout", "rail", "ungated", "chain")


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


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in KINDS:
        sys.exit(__doc__.strip() + "\n    KIND: " + ", ".join(KINDS))
    kind, source, target = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()
    changed = globals()[kind](text)
    if changed == text:
        stop(f"{kind}: nothing changed")
    with open(target, "w") as handle:
        handle.write(changed)


if __name__ == "__main__":
    main()
