#!/usr/bin/env python3
"""Models for the low and super-low threshold cells of a netlist, as wrappers of the regular-threshold models."""

import argparse
import re
import sys
from pathlib import Path

from netlist import read_cell_pins

THRESHOLD = re.compile(r"^(.+_ASAP7_75t_)(L|SL)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlists", nargs="+", required=True)
    parser.add_argument("--cells", nargs="+", required=True, help="the kit's cell models")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        used = set()
        for path in args.netlists:
            used.update(cell_names(path))
        models = read_cell_pins(args.cells)
    except OSError as error:
        print(f"cells: {error}")
        return 1
    if not used:
        print("cells: the netlists instantiate no cell of the kit")
        return 1

    # The kit ships behavioural models for the regular threshold only. The other flavours have the
    # same function and pins, so each is a wrapper around its regular twin.
    text = ["`timescale 1ns/10ps", ""]
    missing = []
    for cell in sorted(used):
        if cell in models:
            continue
        match = THRESHOLD.match(cell)
        twin = match.group(1) + "R" if match else None
        if twin not in models:
            missing.append(cell)
            continue
        pins = models[twin]
        text.append(f"module {cell} ({', '.join(pins)});" if pins else f"module {cell};")
        for pin, direction in pins.items():
            text.append(f"  {direction} {pin};")
        if pins:
            connections = ", ".join(f".{pin}({pin})" for pin in pins)
            text.append(f"  {twin} regular ({connections});")
        text.append("endmodule")
        text.append("")
    if missing:
        print(f"cells: no model for {', '.join(missing)}")
        return 1
    Path(args.out).write_text("\n".join(text))
    print(f"cells: {len(used)} cell types, {sum(1 for line in text if line.startswith('module'))} wrappers")
    return 0


def cell_names(path):
    names = set()
    with open(path) as netlist:
        for line in netlist:
            match = re.match(r"^\s*(\w+_ASAP7_75t_\w+)\s", line)
            if match:
                names.add(match.group(1))
    return names


if __name__ == "__main__":
    sys.exit(main())
