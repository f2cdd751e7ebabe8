#!/usr/bin/env python3
"""Writes a copy of a hand-off view with one known fault, for make handoff-bad."""

import argparse
import re
import sys
from pathlib import Path


def lef_move(text, pin, step):
    """Shifts the first shape of one pin along its edge."""
    start = text.index(f"  PIN {pin}\n")
    match = re.compile(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;").search(text, start)
    x1, y1, x2, y2 = (float(value) for value in match.groups())
    moved = f"RECT  {x1:.3f} {y1 + step:.3f} {x2:.3f} {y2 + step:.3f} ;"
    return text[:match.start()] + moved + text[match.end():]


def lef_drop(text, pin):
    start = text.index(f"  PIN {pin}\n")
    end = text.index(f"  END {pin}\n", start) + len(f"  END {pin}\n")
    return text[:start] + text[end:]


def liberty_group(text, pin, timing_type, early=False):
    """Start and end of the timing group of one pin with the given type, late unless asked."""
    pin_start = text.index(f'pin("{pin}")')
    pin_end = text.index("\n    pin(", pin_start + 1)
    position = pin_start
    while True:
        start = text.index("timing() {", position, pin_end)
        depth = 0
        for end in range(start, pin_end):
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            if depth == 0 and text[end] == "}":
                break
        group = text[start:end + 1]
        if f"timing_type : {timing_type};" in group and ("sdf_cond" in group) == early:
            line_start = text.rindex("\n", 0, start) + 1
            return line_start, end + 2
        position = end


def liberty_drop_arc(text, pin, timing_type):
    start, end = liberty_group(text, pin, timing_type)
    return text[:start] + text[end:]


def liberty_raise(text, pin, timing_type, table, amount):
    start, end = liberty_group(text, pin, timing_type)
    group = text[start:end]
    table_start = group.index(f"{table}(")
    table_end = group.index("}", table_start)
    raised = re.sub(r"-?\d+\.?\d*(?:e-?\d+)?",
                    lambda number: f"{float(number.group()) + amount:.2f}",
                    group[table_start:table_end].split("values(", 1)[1])
    head = group[table_start:table_end].split("values(", 1)[0]
    group = group[:table_start] + head + "values(" + raised + group[table_end:]
    return text[:start] + group + text[end:]


def netlist_unknown_cell(text, cell, unknown):
    return re.sub(rf"(?m)^(\s+){re.escape(cell)} ", rf"\g<1>{unknown} ", text, count=1)


def spef_drop_port(text, port):
    start = text.index("*PORTS\n")
    return text[:start] + re.sub(rf"(?m)^{re.escape(port)} [IOB].*\n", "", text[start:], count=1)


def sdc_drop_line(text, pattern):
    lines = text.splitlines(keepends=True)
    index = next(number for number, line in enumerate(lines) if re.search(pattern, line))
    return "".join(lines[:index] + lines[index + 1:])


def gds_drop_label(source, target, name):
    import klayout.db as db

    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    for index in layout.layer_indexes():
        shapes = top.shapes(index)
        for shape in list(shapes.each()):
            if shape.is_text() and shape.text.string == name:
                shapes.erase(shape)
                layout.write(target)
                return
    raise SystemExit(f"no label {name} in {source}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=["lef-move", "lef-drop", "liberty-drop-arc", "liberty-raise",
                                          "netlist-unknown-cell", "spef-drop-port", "sdc-drop-line", "gds-drop-label"])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--name", required=True, help="the pin, port, cell or line pattern to spoil")
    args = parser.parse_args()
    if args.fault == "gds-drop-label":
        gds_drop_label(args.source, args.target, args.name)
        return 0
    text = Path(args.source).read_text()
    spoiled = {
        "lef-move": lambda: lef_move(text, args.name, 0.064),
        "lef-drop": lambda: lef_drop(text, args.name),
        "liberty-drop-arc": lambda: liberty_drop_arc(text, args.name, "setup_rising"),
        "liberty-raise": lambda: liberty_raise(text, args.name, "rising_edge", "cell_rise", 20.0),
        "netlist-unknown-cell": lambda: netlist_unknown_cell(text, args.name, "NO_SUCH_CELL_ASAP7"),
        "spef-drop-port": lambda: spef_drop_port(text, args.name),
        "sdc-drop-line": lambda: sdc_drop_line(text, args.name),
    }[args.fault]()
    if spoiled == text:
        raise SystemExit(f"{args.fault}: nothing to spoil for {args.name} in {args.source}")
    Path(args.target).write_text(spoiled)
    return 0


if __name__ == "__main__":
    sys.exit(main())
