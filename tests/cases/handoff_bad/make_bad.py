#!/usr/bin/env python3
"""Broken copies of the hand-off views, each with one fault that its check must find.

    make_bad.py KIND INPUT OUTPUT
"""

import re
import sys


def replace_once(text, pattern, replacement, kind):
    changed, count = re.subn(pattern, replacement, text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"make_bad: {kind}: the pattern {pattern!r} matches nothing")
    return changed


def lef_size(text):
    """The macro one site wider than the die."""
    size = re.search(r"^(\s*SIZE\s+)([\d.]+)( BY )", text, re.M)
    return replace_once(text, r"^(\s*SIZE\s+)[\d.]+( BY )", rf"\g<1>{float(size.group(2)) + 0.054:.3f}\g<2>", "lef_size")


def lef_pin(text):
    """in_valid one M4 track (48 nm) north of its place in the DEF."""
    def move(match):
        x0, y0, x1, y1 = (float(value) for value in match.group(2).split())
        return f"{match.group(1)}{x0:g} {y0 + 0.048:.3f} {x1:g} {y1 + 0.048:.3f} ;"
    return replace_once(text, r"(PIN in_valid\n(?:.*\n)*?\s*RECT\s+)([-\d. ]+?)\s*;", move, "lef_pin")


def lef_supply(text):
    """One VDD strap left out of the pin."""
    return replace_once(text, r"(PIN VDD\n(?:.*\n)*?\s*LAYER M9 ;\n)\s*RECT[^\n]*\n", r"\g<1>", "lef_supply")


def lef_obstruction(text):
    """No obstruction on M6."""
    return replace_once(text, r"^\s*LAYER M6 ;\n(\s*RECT[^\n]*\n)+", "", "lef_obstruction")


def def_pin(text):
    """in_valid one M4 track north in the DEF, where the pin table is taken from."""
    def move(match):
        return f"{match.group(1)}{match.group(2)} {int(match.group(3)) + 48} )"
    return replace_once(text, r"(- in_valid \+ NET in_valid[^;]*?\+ (?:PLACED|FIXED) \( )(\d+) (\d+) \)", move,
                        "def_pin")


def lef_rect(text, pin, kind):
    """The one RECT line of a pin of the LEF, as a match."""
    found = re.search(rf"(PIN {re.escape(pin)}\n(?:.*\n)*?\s*RECT\s+)([-\d. ]+?)\s*;", text)
    if found is None:
        sys.exit(f"make_bad: {kind}: no RECT of pin {pin}")
    return found


def lef_swap(text):
    """in_start and in_valid swapped, which turns the order of the west edge."""
    start = lef_rect(text, "in_start", "lef_swap")
    valid = lef_rect(text, "in_valid", "lef_swap")
    swapped = {start.span(2): valid.group(2), valid.span(2): start.group(2)}
    for (begin, end), rect in sorted(swapped.items(), reverse=True):
        text = text[:begin] + rect + text[end:]
    return text


def lef_edge(text):
    """in_valid mirrored from the west edge to the east edge."""
    width = float(re.search(r"^\s*SIZE\s+([\d.]+) BY ", text, re.M).group(1))
    valid = lef_rect(text, "in_valid", "lef_edge")
    x0, y0, x1, y1 = (float(value) for value in valid.group(2).split())
    if x0 > 0:
        sys.exit("make_bad: lef_edge: in_valid is not on the west edge")
    rect = f"{width - x1:.3f} {y0:g} {width - x0:.3f} {y1:g}"
    return text[:valid.start(2)] + rect + text[valid.end(2):]


def lef_shift(text):
    """out_valid one M4 track (48 nm) north along the east edge, which keeps the order of the edge."""
    valid = lef_rect(text, "out_valid", "lef_shift")
    x0, y0, x1, y1 = (float(value) for value in valid.group(2).split())
    rect = f"{x0:g} {y0 + 0.048:.3f} {x1:g} {y1 + 0.048:.3f}"
    return text[:valid.start(2)] + rect + text[valid.end(2):]


def lef_layer(text):
    """in_valid on M6 in place of M4, with the same rectangle."""
    return replace_once(text, r"(PIN in_valid\n(?:.*\n)*?\s*LAYER )M4( ;)", r"\g<1>M6\g<2>", "lef_layer")


def def_placement(text, pin, kind):
    found = re.search(rf"(- {re.escape(pin)} \+ NET {re.escape(pin)}[^;]*?\+ (?:PLACED|FIXED) \( )(\d+) (\d+)( \))",
                      text)
    if found is None:
        sys.exit(f"make_bad: {kind}: no placement of pin {pin}")
    return found


def def_order(text):
    """in_start and in_valid swapped in the DEF, which turns the order of the west edge."""
    start = def_placement(text, "in_start", "def_order")
    valid = def_placement(text, "in_valid", "def_order")
    places = {(start.start(2), start.end(3)): f"{valid.group(2)} {valid.group(3)}",
              (valid.start(2), valid.end(3)): f"{start.group(2)} {start.group(3)}"}
    for (begin, end), place in sorted(places.items(), reverse=True):
        text = text[:begin] + place + text[end:]
    return text


def def_edge(text):
    """in_valid mirrored from the west edge to the east edge in the DEF."""
    right = int(re.search(r"^\s*DIEAREA\s*\(\s*-?\d+\s+-?\d+\s*\)\s*\(\s*(-?\d+)", text, re.M).group(1))
    valid = def_placement(text, "in_valid", "def_edge")
    return text[:valid.start(2)] + str(right - int(valid.group(2))) + text[valid.end(2):]


def liberty_clock(text):
    """cfg_clk named cfg_clock in the model."""
    changed = text.replace('pin("cfg_clk")', 'pin("cfg_clock")').replace('related_pin : "cfg_clk"', 'related_pin : "cfg_clock"')
    if changed == text:
        sys.exit("make_bad: liberty_clock: no pin cfg_clk in the model")
    return changed


def sdc_case(text):
    """The functional constraints without their case analysis of the test pins."""
    changed = re.sub(r"^set_case_analysis [^\n]*\n", "", text, flags=re.M)
    if changed == text:
        sys.exit("make_bad: sdc_case: no set_case_analysis")
    return changed


def vt_table(text):
    """One RVT cell more in the first table of the committed Vt mix."""
    def more(match):
        return f"{match.group(1)}{int(match.group(2).replace(',', '')) + 1:,}"
    return replace_once(text, r"(\* - RVT\n\s+- )([\d,]+)", more, "vt_table")


def netlist_slvt(text):
    """One inverter of the final netlist swapped for its SLVT twin."""
    return replace_once(text, r"^(\s*)INVx1_ASAP7_75t_R ", r"\g<1>INVx1_ASAP7_75t_SL ", "netlist_slvt")


def netlist_function(text):
    """One AND gate of the final netlist turned into an OR gate with the same pins."""
    return replace_once(text, r"^(\s*)AND2x2_ASAP7_75t_R ", r"\g<1>OR2x2_ASAP7_75t_R ", "netlist_function")


def netlist_regs(text):
    """One AND gate of the AXI slave (u_regs) turned into an OR gate with the same pins."""
    return replace_once(text, r"^(\s*)AND2x2_ASAP7_75t_R (\\u_regs\.)", r"\g<1>OR2x2_ASAP7_75t_R \g<2>", "netlist_regs")


TEXT_KINDS = {function.__name__: function for function in
              (lef_size, lef_pin, lef_supply, lef_obstruction, lef_swap, lef_edge, lef_shift, lef_layer, def_pin,
               def_order, def_edge, liberty_clock, sdc_case, vt_table, netlist_slvt, netlist_function, netlist_regs)}


def gds(kind, source, target):
    """gds_slvt: one cell renamed to its SLVT twin; gds_sram: one SRAM instance deleted;
    gds_outline: a shape outside the die."""
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(source)
    top = layout.top_cells()[0]
    if kind == "gds_slvt":
        cell = next((cell for cell in layout.each_cell() if cell.name.endswith("_ASAP7_75t_R")), None)
        if cell is None:
            sys.exit("make_bad: gds_slvt: no RVT cell")
        cell.name = cell.name[:-len("_R")] + "_SL"
    elif kind == "gds_sram":
        instance = next((instance for instance in top.each_inst() if instance.cell.name == "fakeram7_2048x39"), None)
        if instance is None:
            sys.exit("make_bad: gds_sram: no SRAM instance")
        instance.delete()
    elif kind == "gds_outline":
        box = top.bbox()
        top.shapes(layout.layer(19, 0)).insert(kdb.Box(box.right, box.top, box.right + 1000, box.top + 1000))
    else:
        sys.exit(f"make_bad: unknown kind {kind}")
    layout.write(target)


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    kind, source, target = sys.argv[1:]
    if kind.startswith("gds_"):
        gds(kind, source, target)
    elif kind in TEXT_KINDS:
        with open(source) as handle:
            text = handle.read()
        with open(target, "w") as handle:
            handle.write(TEXT_KINDS[kind](text))
    else:
        sys.exit(f"make_bad: unknown kind {kind}; one of {', '.join(TEXT_KINDS)}, gds_slvt, gds_sram, gds_outline")
    print(f"make_bad: {kind}: {target}")


if __name__ == "__main__":
    main()
