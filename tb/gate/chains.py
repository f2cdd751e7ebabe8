#!/usr/bin/env python3
"""Trace the scan chains of a routed netlist and write their lengths and polarities for the testbench."""

import argparse
import re
import sys
from pathlib import Path

from netlist import NetlistError, read_cell_pins, read_netlist

SCAN_FLOP = re.compile(r"^SDF[HL]x")
BUFFER = re.compile(r"^(BUF|HB\d|assign$)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
TIE = {"TIELO": 0, "TIEHI": 1}

# the chain plan of each level: (kind, input bit, output bit, clock)
# a chain must hold flops of one clock, a pass-through must hold none
SLICE_PLAN = (
    [("chain", f"scan_in[{i}]", f"scan_out[{i}]", "clk") for i in range(4)]
    + [("through", f"scan_in[{4 + i}]", f"scan_fwd[{i}]", None) for i in range(4)]
    + [("through", f"scan_ret[{i}]", f"scan_out[{4 + i}]", None) for i in range(4)]
)
TOP_PLAN = [("chain", f"scan_in[{k}]", f"scan_out[{k}]", "clk" if k < 23 else "reg_clk") for k in range(24)]
SLICE_SCAN_PORTS = [f"scan_out[{i}]" for i in range(8)] + [f"scan_fwd[{i}]" for i in range(4)]


class ChainError(Exception):
    pass


def cell_family(cell):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", cell)


def pin_net(instance, pin):
    bits = instance.pins.get(pin)
    if not bits:
        raise ChainError(f"pin {pin} of {instance.name} is not connected")
    return bits[0]


class Design:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.drivers = {}
        self.inputs = {}
        self.clock_roots = {}

    def direction(self, cell, pin):
        if cell == "assign":
            return "output" if pin == "Y" else "input"
        if cell in self.modules:
            return self.modules[cell].ports.get(pin)
        pins = self.cells.get(cell) or self.cells.get(re.sub(r"_(L|SL)$", "_R", cell))
        if pins is None:
            raise ChainError(f"no model for cell {cell}")
        return pins.get(pin)

    def driver_map(self, module):
        if module.name not in self.drivers:
            drivers = {}
            for instance in module.instances:
                for pin, bits in instance.pins.items():
                    if self.direction(instance.cell, pin) != "output":
                        continue
                    if instance.cell in self.modules:
                        names = self.modules[instance.cell].port_bits(pin)
                    else:
                        names = [pin] * len(bits)
                    for net, name in zip(bits, names):
                        if net.startswith("'"):
                            continue
                        if net in drivers:
                            raise ChainError(f"{module.name}: net {net} has two drivers")
                        drivers[net] = (instance, pin, name)
            self.drivers[module.name] = drivers
            self.inputs[module.name] = {
                bit for name, kind in module.ports.items() if kind == "input" for bit in module.port_bits(name)
            }
        return self.drivers[module.name]

    def step_up(self, scope, net):
        # net is an input port bit of the innermost module: the net that feeds it one level up
        _, instance = scope[-1]
        port = re.sub(r"\[\d+\]$", "", net)
        names = self.modules[instance.cell].port_bits(port)
        bits = instance.pins.get(port)
        if bits is None or len(bits) != len(names):
            raise ChainError(f"{instance.name}: pin {port} is not connected in full")
        return scope[:-1], bits[names.index(net)]

    def walk(self, scope, net, on_flop):
        """Follow a net back to its source: a port of the top, a constant or a tie cell.

        Buffers, inverters and hierarchy are passed through. A scan flop is passed from QN to SI
        when on_flop allows it. Returns (source, inversions)."""
        inversions = 0
        seen = 0
        while True:
            seen += 1
            if seen > 1_000_000:
                raise ChainError(f"loop behind net {net}")
            if net.startswith("'"):
                return ("constant", int(net[1]) if net[1] in "01" else None), inversions
            module = scope[-1][0]
            drivers = self.driver_map(module)
            if net in self.inputs[module.name]:
                if len(scope) == 1:
                    return ("port", net), inversions
                scope, net = self.step_up(scope, net)
                continue
            if net not in drivers:
                raise ChainError(f"{'.'.join(i.name for _, i in scope[1:]) or module.name}: net {net} has no driver")
            instance, pin, name = drivers[net]
            if instance.cell in self.modules:
                scope = scope + [(self.modules[instance.cell], instance)]
                net = name
                continue
            family = cell_family(instance.cell)
            if BUFFER.match(family):
                net = pin_net(instance, "A")
            elif INVERTER.match(family):
                inversions += 1
                net = pin_net(instance, "A")
            elif family[:5] in TIE:
                return ("constant", TIE[family[:5]]), inversions
            elif SCAN_FLOP.match(family) and pin == "QN" and on_flop is not None:
                on_flop(scope, instance)
                inversions += 1
                net = pin_net(instance, "SI")
            elif CLOCK_GATE.match(family) and pin == "GCLK" and on_flop is None:
                net = pin_net(instance, "CLK")
            else:
                where = ".".join([i.name for _, i in scope[1:]] + [instance.name])
                return ("cell", f"{instance.cell} {where} pin {pin}"), inversions

    def clock_of(self, scope, instance):
        key = (tuple(i.name for _, i in scope[1:]), pin_net(instance, "CLK"))
        if key not in self.clock_roots:
            source, _ = self.walk(scope, key[1], None)
            self.clock_roots[key] = source[1] if source[0] == "port" else f"{source[0]} {source[1]}"
        return self.clock_roots[key]

    def trace(self, top, output):
        """Walk back from an output port bit through every scan flop to where the chain starts."""
        flops = []
        clocks = set()

        def on_flop(scope, instance):
            flops.append(".".join([i.name for _, i in scope[1:]] + [instance.name]))
            clocks.add(self.clock_of(scope, instance))

        if output not in top.port_bits(re.sub(r"\[\d+\]$", "", output)):
            raise ChainError(f"{top.name} has no port {output}")
        source, inversions = self.walk([(top, None)], output, on_flop)
        flops.reverse()
        return source, inversions % 2, flops, clocks

    def trace_inner(self, top, instance, output):
        """Walk back from an output pin of a partition instance, for the pass-throughs that the top ties off."""
        scope = [(top, None), (self.modules[instance.cell], instance)]
        flops = []
        source, inversions = self.walk(scope, output, lambda s, i: flops.append(i.name))
        return source, inversions % 2, flops

    def scan_flops(self, module):
        count = 0
        for instance in module.instances:
            if instance.cell in self.modules:
                count += self.scan_flops(self.modules[instance.cell])
            elif SCAN_FLOP.match(cell_family(instance.cell)):
                count += 1
        return count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=("slice", "top"), required=True)
    parser.add_argument("--netlist", required=True, help="the level's routed netlist")
    parser.add_argument("--slice", help="the partition's routed netlist, for the top")
    parser.add_argument("--cells", nargs="+", required=True, help="cell and macro model files")
    parser.add_argument("--out", required=True, help="include file for the testbench")
    args = parser.parse_args()

    try:
        modules = read_netlist(args.netlist)
        if args.slice:
            modules.update(read_netlist(args.slice))
        cells = read_cell_pins(args.cells)
        top_name = "rob_slice" if args.level == "slice" else "rob_top"
        if top_name not in modules:
            raise ChainError(f"{args.netlist} holds no module {top_name}")
        if args.level == "top" and "rob_slice" not in modules:
            raise ChainError("the top needs the partition's netlist (--slice)")
        design = Design(modules, cells)
        top = modules[top_name]
        plan = SLICE_PLAN if args.level == "slice" else TOP_PLAN
    except (NetlistError, ChainError, OSError) as error:
        print(f"chains: {error}")
        return 1

    # every planned path, traced back from its output
    rows = []
    errors = []
    on_chains = []
    for index, (kind, start, end, clock) in enumerate(plan):
        name = f"{start} -> {end}"
        try:
            source, invert, flops, clocks = design.trace(top, end)
        except ChainError as error:
            errors.append(f"{name}: {error}")
            rows.append((name, 0, 0, 0))
            continue
        problems = []
        if source != ("port", start):
            problems.append(f"starts at {source[0]} {source[1]}, not at {start}")
        if kind == "chain" and not flops:
            problems.append("holds no flop")
        if kind == "through" and flops:
            problems.append(f"holds {len(flops)} flops where a pass-through is planned")
        if kind == "chain" and clocks != {clock}:
            problems.append(f"is clocked by {', '.join(sorted(clocks)) or 'nothing'}, planned on {clock}")
        errors.extend(f"{name}: {problem}" for problem in problems)
        on_chains.extend(flops)
        rows.append((name, len(flops), invert, 1 if clock == "reg_clk" else 0))
        print(f"{kind:7} {index:2} {name:28} {len(flops):6} flops  {'inverting' if invert else 'same polarity'}"
              f"  {', '.join(sorted(clocks)) or '-'}")

    # every scan flop on exactly one chain
    total = design.scan_flops(top)
    if len(set(on_chains)) != len(on_chains):
        errors.append(f"{len(on_chains) - len(set(on_chains))} flops lie on more than one chain")
    if len(on_chains) != total:
        errors.append(f"the chains hold {len(on_chains)} flops, the netlist has {total} scan flops")
    print(f"{len(on_chains)} of {total} scan flops on the chains")

    # scan pins of the partitions that the top leaves off the chains must carry their tie value
    tied = []
    if args.level == "top":
        for instance in top.instances:
            if instance.cell != "rob_slice":
                continue
            for output in SLICE_SCAN_PORTS:
                try:
                    source, invert, flops = design.trace_inner(top, instance, output)
                except ChainError as error:
                    errors.append(f"{instance.name}.{output}: {error}")
                    continue
                if source[0] == "port" or flops:
                    continue
                if source[0] != "constant" or source[1] is None:
                    errors.append(f"{instance.name}.{output} is driven by {source[1]}, neither a chain nor a tie")
                    continue
                tied.append((f"{instance.name}.{output}", source[1] ^ invert))
        print(f"{len(tied)} partition scan pins tied off: "
              + ", ".join(f"{name}={value}" for name, value in tied))
        if not tied:
            errors.append("no tied partition scan pin found, where the east column's are planned")

    for error in errors:
        print(f"chains: error: {error}")

    lines = [
        f"localparam int CHAIN_COUNT = {len(rows)};",
        "localparam string CHAIN_NAME [CHAIN_COUNT] = '{" + ", ".join(f'"{row[0]}"' for row in rows) + "};",
        "localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{" + ", ".join(str(row[1]) for row in rows) + "};",
        "localparam bit CHAIN_INVERT [CHAIN_COUNT] = '{" + ", ".join(str(row[2]) for row in rows) + "};",
        "localparam bit CHAIN_REG_CLOCK [CHAIN_COUNT] = '{" + ", ".join(str(row[3]) for row in rows) + "};",
        f"localparam int TIED_COUNT = {max(len(tied), 1)};",
    ]
    if tied:
        lines.append("localparam string TIED_NAME [TIED_COUNT] = '{" + ", ".join(f'"{n}"' for n, _ in tied) + "};")
        lines.append("localparam bit TIED_VALUE [TIED_COUNT] = '{" + ", ".join(str(v) for _, v in tied) + "};")
        probes = ", ".join(f"dut.{name.split('.')[0]}.{name.split('.')[1]}" for name, _ in reversed(tied))
        lines.append(f"`define TIED_PROBES {{{probes}}}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
