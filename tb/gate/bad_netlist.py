#!/usr/bin/env python3
"""A copy of a routed netlist with one deliberate fault, on which a gate-level check must fail."""

import argparse
import re
import sys
from pathlib import Path

from chains import BUFFER, INVERTER, SCAN_FLOP, ChainError, Design, cell_family, pin_net
from netlist import NetlistError, read_cell_pins, read_netlist


def rewrite_pin(text, instance, pin, value):
    # the instance statement, by its name as written (escaped names end at a space)
    escaped = re.escape("\\" + instance + " ") if re.search(r"[^\w]", instance) else re.escape(instance) + r"\s"
    start = re.search(r"(?m)^\s*\w+\s+" + escaped + r"\s*\(", text)
    if not start:
        raise ChainError(f"instance {instance} not found in the text")
    end = text.index(";", start.end())
    statement = text[start.start():end]
    changed, count = re.subn(r"\." + pin + r"\([^()]*\)", f".{pin}({value})", statement)
    if count != 1:
        raise ChainError(f"instance {instance} has {count} connections of pin {pin}")
    return text[:start.start()] + changed + text[end:]


def output_flop(design, module, port):
    """The flop behind an output port, through buffers and inverters."""
    drivers = design.driver_map(module)
    net = port
    while net in drivers:
        instance, pin, _ = drivers[net]
        family = cell_family(instance.cell)
        if SCAN_FLOP.match(family) and pin == "QN":
            return instance
        if not (BUFFER.match(family) or INVERTER.match(family)):
            break
        net = pin_net(instance, "A")
    raise ChainError(f"{port} is not driven from a flop through buffers")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=("tie-scan-in", "tie-scan-enable", "drop-reset"))
    parser.add_argument("--level", choices=("slice", "top"), default="slice")
    parser.add_argument("--netlist", required=True, help="the netlist to copy")
    parser.add_argument("--slice", help="the partition's netlist, for a copy of the top")
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--chain", default="scan_out[1]", help="chain output for the scan faults")
    parser.add_argument("--stage", type=int, default=1000, help="flop of the chain, counted from scan_in")
    parser.add_argument("--port", default="cmt_valid", help="control output for the reset fault")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        text = Path(args.netlist).read_text()
        modules = read_netlist(args.netlist)
        module = modules["rob_slice" if args.level == "slice" else "rob_top"]
        if args.slice:
            modules.update(read_netlist(args.slice))
        design = Design(modules, read_cell_pins(args.cells))
        if args.fault == "drop-reset":
            # the flop feeds itself from its own output, so it keeps the unknown state it starts in
            flop = output_flop(design, module, args.port)
            text = rewrite_pin(text, flop.name, "D", flop.pins["QN"][0])
            print(f"{flop.name} ({flop.cell}) behind {args.port}: D from its own QN, no reset")
        else:
            _, _, flops, _ = design.trace(module, args.chain)
            name = flops[args.stage]
            if name not in {instance.name for instance in module.instances}:
                raise ChainError(f"stage {args.stage} of the chain to {args.chain} lies inside a partition")
            pin = "SI" if args.fault == "tie-scan-in" else "SE"
            text = rewrite_pin(text, name, pin, "1'b0")
            print(f"stage {args.stage} of the chain to {args.chain}, {name}: {pin} tied low")
    except (NetlistError, ChainError, OSError, IndexError, KeyError) as error:
        print(f"bad_netlist: {error}")
        return 1
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
