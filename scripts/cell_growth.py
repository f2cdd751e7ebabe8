#!/usr/bin/env python3

import argparse
import collections
import json
import os
import re
import sys

KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
BUFFER_MASTER = re.compile(r"^(BUF|INV|HB|CKINV)")
REGISTER_MASTER = re.compile(r"^(DFF|SDF)")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
NUMBERED = re.compile(r"^([A-Za-z_]+?)(\d+)$")
SPARE = re.compile(r"^spare_g\d+_[a-z]+\d*_\d+$")

# classes in report order: name, rule
CLASSES = [
    ("macros", "master outside the kit's standard cells (no _ASAP7_75t_ suffix)"),
    ("synthesized cells", "name found in the synthesized netlist"),
    ("taps and end caps", "master TAPCELL_* (TAP_*, PHY_EDGE_ROW_*)"),
    ("fillers", "master FILLER* or DECAP*"),
    ("spare cells", "name spare_g<n>_<kind>_<k> (flow/spares.tcl)"),
    ("port buffers", "name input<n> or output<n> (buffer_ports), port_buffer<n> (buffer_input_gates), "
                     "<port>_pass (buffer of a forwarded output)"),
    ("output repeaters", "name repeater<n>"),
    ("tie cells", "master TIE* not in the synthesized netlist, and buffers whose input a tie cell drives"),
    ("clock tree", "name clkbuf_*, clkload*, reg_clk_delay<n> or slice_clock_delay<n>"),
    ("hold buffers", "name hold<n>"),
    ("ECO stage", "name eco_slew<n>"),
    ("scan", "name scan_out_buffer_<n>, and added buffers on the tree of the port scan_en"),
    ("design repair in timing-driven placement", "name rebuffer<n>, numbered below the first port buffer"),
    ("slew, capacitance and fanout repair", "name load_slew<n> or max_length<n>"),
    ("timing repair", "name rebuffer<n> from the first port buffer on, or remap<n>"),
    ("unclassified", "none of the rules above"),
]
CLASS_NAMES = [name for name, rule in CLASSES]
NOT_PLACED_CELLS = {"macros", "taps and end caps", "fillers"}
HOLD_CLASSES = ("hold buffers",)
REPAIR_CLASSES = ("design repair in timing-driven placement", "slew, capacitance and fanout repair", "timing repair")


class InputError(Exception):
    pass


# synthesized netlist: one flat module, instance name to master
def read_netlist(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such netlist")
    instances = {}
    state = "outside"
    with open(path) as netlist:
        for number, line in enumerate(netlist, 1):
            text = line.strip()
            where = f"{path}:{number}"
            if state == "comment":
                if "*/" in text:
                    state = "outside"
                continue
            if text.startswith("/*"):
                if "*/" not in text:
                    state = "comment"
                continue
            if not text or text.startswith("//"):
                continue
            if state == "outside":
                if text.startswith("module "):
                    module = text.split()[1].split("(")[0]
                    state = "body" if text.endswith(");") else "ports"
                    continue
                raise InputError(f"{where}: unparsed line outside the module: {text[:60]}")
            if state == "ports":
                if text.endswith(");"):
                    state = "body"
                continue
            if state == "instance":
                if text.startswith("."):
                    continue
                if text == ");":
                    state = "body"
                    continue
                raise InputError(f"{where}: unparsed line in an instance: {text[:60]}")
            if text.startswith(("input ", "output ", "inout ", "wire ", "assign ")):
                if not text.endswith(";"):
                    raise InputError(f"{where}: declaration split over lines: {text[:60]}")
                continue
            if text == "endmodule":
                state = "done"
                continue
            if state == "done":
                raise InputError(f"{where}: text after endmodule: {text[:60]}")
            match = re.match(r"^(\S+)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\($", text)
            if not match:
                raise InputError(f"{where}: unparsed line: {text[:60]}")
            instances[match.group(2).lstrip("\\")] = match.group(1)
            state = "instance"
    if state != "done":
        raise InputError(f"{path}: ends before endmodule")
    if not instances:
        raise InputError(f"{path}: no instances")
    return module, instances


def unescape(name):
    return name.replace("\\", "")


def parse_component(statement, units, where):
    match = re.match(r"^-\s+(\S+)\s+(\S+)(.*);$", statement, re.S)
    if not match:
        raise InputError(f"{where}: unparsed component: {statement[:80]}")
    name, master, rest = unescape(match.group(1)), match.group(2), match.group(3)
    location = None
    placed = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", rest)
    if placed:
        if placed.group(4) not in ORIENTS:
            raise InputError(f"{where}: orientation {placed.group(4)} of {name}")
        location = (int(placed.group(2)) / units, int(placed.group(3)) / units, placed.group(4))
    elif "PLACED" in rest or "FIXED" in rest or "COVER" in rest:
        raise InputError(f"{where}: unparsed placement of {name}")
    return name, master, location


def parse_connections(text, where):
    connections = []
    position = 0
    for match in re.finditer(r"\(\s*(\S+)\s+(\S+)(?:\s+\+\s*SYNTHESIZED)?\s*\)", text):
        if text[position:match.start()].strip():
            raise InputError(f"{where}: unparsed net text: {text[position:match.start()].strip()[:60]}")
        connections.append((unescape(match.group(1)), unescape(match.group(2))))
        position = match.end()
    if text[position:].strip():
        raise InputError(f"{where}: unparsed net text: {text[position:].strip()[:60]}")
    return connections


# A stage DEF is read line by line, since the top's final DEF holds nearly a million fill cells.
# Only the connections of each net are kept, never its wires.
def read_def(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such DEF")
    design = None
    units = None
    components = {}
    nets = {}
    declared = {}
    section = None
    statement = []
    net_name = None
    net_text = []
    net_open = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            where = f"{path}:{number}"
            if section is None:
                if text.startswith("DESIGN "):
                    design = text.split()[1]
                elif text.startswith("UNITS DISTANCE MICRONS"):
                    units = int(text.split()[3])
                elif re.match(r"^(COMPONENTS|NETS)\s+\d+\s*;$", text):
                    section = text.split()[0]
                    declared[section] = int(text.split()[1])
                    if section == "COMPONENTS" and units is None:
                        raise InputError(f"{where}: COMPONENTS before UNITS")
                continue
            if text == f"END {section}":
                if statement or net_open:
                    raise InputError(f"{where}: {section} ends inside a statement")
                section = None
                continue
            if section == "COMPONENTS":
                if not text:
                    continue
                if not statement and not text.startswith("-"):
                    raise InputError(f"{where}: unparsed component line: {text[:60]}")
                if statement and text.startswith("- "):
                    raise InputError(f"{where}: the component before this line has no ';'")
                statement.append(text)
                if text.endswith(";"):
                    name, master, location = parse_component(" ".join(statement), units, where)
                    if name in components:
                        raise InputError(f"{where}: component {name} twice")
                    components[name] = (master, location)
                    statement = []
                continue
            if not text:
                continue
            if net_open and text.startswith("- "):
                raise InputError(f"{where}: the net before this line has no ';'")
            if not net_open:
                match = re.match(r"^-\s+(\S+)(.*)$", text)
                if not match:
                    raise InputError(f"{where}: unparsed net line: {text[:60]}")
                net_name = unescape(match.group(1))
                net_text = []
                text = match.group(2)
                net_open = True
                collecting = True
            if collecting:
                cut = len(text)
                for mark in ("+", ";"):
                    at = text.find(mark)
                    if at >= 0:
                        cut = min(cut, at)
                net_text.append(text[:cut])
                if cut < len(text):
                    collecting = False
            if line.rstrip().endswith(";"):
                if net_name in nets:
                    raise InputError(f"{where}: net {net_name} twice")
                nets[net_name] = parse_connections(" ".join(net_text), where)
                net_open = False
    if section is not None:
        raise InputError(f"{path}: ends inside {section}")
    if design is None:
        raise InputError(f"{path}: no DESIGN line")
    for name, found in (("COMPONENTS", len(components)), ("NETS", len(nets))):
        if name not in declared:
            raise InputError(f"{path}: no {name} section")
        if declared[name] != found:
            raise InputError(f"{path}: {name} declares {declared[name]}, {found} read")
    return design, components, nets


class Stage:
    def __init__(self, name, components, nets):
        self.name = name
        self.components = components
        self.nets = nets
        self.net_of = {}
        self.driver = {}
        for net, connections in nets.items():
            for inst, pin in connections:
                self.net_of[(inst, pin)] = net
                if inst != "PIN" and pin in OUTPUT_PINS and KIT_CELL.search(components.get(inst, ("",))[0]):
                    self.driver[net] = inst

    def loads(self, net):
        return [(inst, pin) for inst, pin in self.nets.get(net, []) if self.driver.get(net) != inst]


def added_buffer(stage, inst, synthesized):
    return inst in stage.components and inst not in synthesized and bool(BUFFER_MASTER.match(stage.components[inst][0]))


def scan_enable_tree(stage, synthesized):
    root = next((net for net, connections in stage.nets.items() if ("PIN", "scan_en") in connections), None)
    tree = set()
    front = [root] if root else []
    while front:
        net = front.pop()
        for inst, pin in stage.loads(net):
            if pin == "A" and inst not in tree and added_buffer(stage, inst, synthesized):
                tree.add(inst)
                front.append(stage.net_of.get((inst, "Y")))
    return tree


def tie_driven(stage, inst):
    net = stage.net_of.get((inst, "A"))
    driver = stage.driver.get(net)
    return driver is not None and stage.components[driver][0].startswith("TIE")


def classify(stage, synthesized, first_port_buffer):
    scan_tree = scan_enable_tree(stage, synthesized)
    classes = {}
    for inst, (master, location) in stage.components.items():
        numbered = NUMBERED.match(inst)
        prefix, index = (numbered.group(1), int(numbered.group(2))) if numbered else (None, None)
        if not KIT_CELL.search(master):
            kind = "macros"
        elif SPARE.match(inst):
            kind = "spare cells"
        elif inst in synthesized:
            kind = "synthesized cells"
        elif master.startswith("TAPCELL"):
            kind = "taps and end caps"
        elif master.startswith(("FILLER", "DECAP")):
            kind = "fillers"
        elif prefix in ("input", "output", "port_buffer") or inst == "port_buffer" or re.match(r"^\w+_pass$", inst):
            kind = "port buffers"
        elif prefix == "repeater":
            kind = "output repeaters"
        elif master.startswith("TIE") or (BUFFER_MASTER.match(master) and tie_driven(stage, inst)):
            kind = "tie cells"
        elif inst.startswith(("clkbuf_", "clkload")) or prefix in ("reg_clk_delay", "slice_clock_delay"):
            kind = "clock tree"
        elif prefix == "hold":
            kind = "hold buffers"
        elif prefix == "eco_slew":
            kind = "ECO stage"
        elif re.match(r"^scan_out_buffer_\d+$", inst) or inst in scan_tree:
            kind = "scan"
        elif prefix == "rebuffer" and first_port_buffer is not None and index < first_port_buffer:
            kind = "design repair in timing-driven placement"
        elif prefix in ("load_slew", "max_length"):
            kind = "slew, capacitance and fanout repair"
        elif (prefix == "rebuffer" and first_port_buffer is not None) or prefix == "remap":
            kind = "timing repair"
        else:
            kind = "unclassified"
        classes[inst] = kind
    return classes


# regions of the top, from the placed partitions and the size in their abstract
def read_macro_size(path, master):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such LEF")
    inside = False
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:2] == ["MACRO", master]:
                inside = True
            elif inside and words[:1] == ["SIZE"]:
                return float(words[1]), float(words[3])
            elif inside and words[:2] == ["END", master]:
                break
    raise InputError(f"{path}: no SIZE of {master}")


def array_boxes(stage, master, size):
    boxes = []
    for inst, (cell, location) in stage.components.items():
        if cell != master:
            continue
        if location is None:
            raise InputError(f"{stage.name}: {inst} is not placed")
        x, y, orient = location
        width, height = size if orient in ("N", "S", "FN", "FS") else size[::-1]
        boxes.append((x, y, x + width, y + height))
    if not boxes:
        raise InputError(f"{stage.name}: no instance of {master}")
    return boxes


def region(location, boxes):
    x, y, orient = location
    west = min(box[0] for box in boxes)
    east = max(box[2] for box in boxes)
    south = min(box[1] for box in boxes)
    north = max(box[3] for box in boxes)
    if x < west:
        return "west strip"
    if x >= east:
        return "east strip"
    if y >= north:
        return "north margin"
    if y < south:
        return "south margin"
    if any(box[0] <= x < box[2] and box[1] <= y < box[3] for box in boxes):
        return "over a partition"
    return "between partitions"


# Buffers of the given classes, followed as chains from the first one behind a cell of another kind.
# Each chain is named by what drives it, with the added buffers in front of it passed over, and by
# whether it ends on a scan input.
def chain_sources(stage, classes, synthesized, members):
    groups = collections.Counter()
    spans = {}
    heads = [inst for inst, kind in classes.items() if kind in members
             and classes.get(stage.driver.get(stage.net_of.get((inst, "A")))) not in members]
    reached = set()
    for head in heads:
        chain = []
        sinks = []
        front = [head]
        while front:
            inst = front.pop()
            if inst in reached:
                continue
            reached.add(inst)
            chain.append(inst)
            for load, pin in stage.loads(stage.net_of.get((inst, "Y"))):
                if classes.get(load) in members and pin == "A":
                    front.append(load)
                else:
                    sinks.append((load, pin))

        net = stage.net_of.get((head, "A"))
        source = "rebuilt logic, no A input" if net is None else "unknown"
        through = ""
        for step in range(64):
            driver = stage.driver.get(net)
            if driver is None:
                connections = stage.nets.get(net, [])
                ports = [pin for inst, pin in connections if inst == "PIN"]
                blocks = [(inst, pin) for inst, pin in connections
                          if inst != "PIN" and not KIT_CELL.search(stage.components.get(inst, ("",))[0])]
                if ports:
                    source = "input port " + re.sub(r"\[\d+\]$", "", ports[0]) + through
                elif blocks:
                    inst, pin = blocks[0]
                    source = f"{stage.components[inst][0]} output " + re.sub(r"\[\d+\]$", "", pin) + through
                break
            if driver in synthesized:
                master = stage.components[driver][0]
                if BUFFER_MASTER.match(master) and stage.net_of.get((driver, "A")) and not through:
                    through = ", through an inverter or buffer"
                    net = stage.net_of.get((driver, "A"))
                    continue
                unit = driver.split(".")[0] if "." in driver else "top"
                if REGISTER_MASTER.match(master):
                    source = f"register in {unit}{through}"
                else:
                    source = "logic, " + re.sub(r"x\d.*$", "", master) + through
                break
            if not added_buffer(stage, driver, synthesized):
                source = f"logic, {classes.get(driver, 'unknown')}"
                break
            net = stage.net_of.get((driver, "A"))
        ending = "scan input (SI)" if any(pin == "SI" for load, pin in sinks) else "data"
        groups[(source, ending)] += len(chain)
        for inst in chain:
            location = stage.components[inst][1]
            if location is None:
                raise InputError(f"{stage.name}: {inst} is not placed")
            low_x, low_y, high_x, high_y = spans.get((source, ending), (location[0], location[1]) * 2)
            spans[(source, ending)] = (min(low_x, location[0]), min(low_y, location[1]),
                                       max(high_x, location[0]), max(high_y, location[1]))
    orphans = sum(1 for inst, kind in classes.items() if kind in members and inst not in reached)
    if orphans:
        groups[("not reached from a chain head", "")] += orphans
        spans[("not reached from a chain head", "")] = None
    if sum(groups.values()) != sum(1 for kind in classes.values() if kind in members):
        raise InputError(f"{stage.name}: chains of {', '.join(members)} do not hold every cell of them")
    return groups, spans


def chain_rows(groups, spans, limit=None):
    rows = []
    for (source, ending), cells in groups.most_common(limit):
        span = spans[(source, ending)]
        rows.append([source, ending, cells] + (["-", "-"] if span is None else
                    [f"{span[0]:.1f} to {span[2]:.1f}", f"{span[1]:.1f} to {span[3]:.1f}"]))
    rest = sum(groups.values()) - sum(row[2] for row in rows)
    if rest:
        rows.append(["all other starts", "", rest, "", ""])
    return rows


def table(rows, header):
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    lines = ["  ".join(str(cell).ljust(widths[i]) if i == 0 else str(cell).rjust(widths[i])
                       for i, cell in enumerate(row)) for row in [header] + rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(
        description="Counts the cells of each stage DEF of one level by cause, from the synthesized netlist on.")
    parser.add_argument("--netlist", required=True, help="synthesized netlist, one flat module")
    parser.add_argument("--stage-dir", required=True, help="folder of the stage DEFs")
    parser.add_argument("--stages", required=True, nargs="+", help="stage names in flow order, <name>.def each")
    parser.add_argument("--array-master", help="partition master whose placed instances set the regions")
    parser.add_argument("--array-lef", help="abstract with the SIZE of the partition master")
    parser.add_argument("--json", help="write the figures to this file as well")
    args = parser.parse_args()
    if bool(args.array_master) != bool(args.array_lef):
        parser.error("--array-master and --array-lef go together")

    try:
        module, netlist = read_netlist(args.netlist)
        synthesized = set(netlist)
        counts = collections.OrderedDict()
        counts["synthesis"] = collections.Counter(
            "synthesized cells" if KIT_CELL.search(master) else "macros" for master in netlist.values())
        totals = {"synthesis": len(netlist)}
        first_port_buffer = None
        stage = classes = None
        for name in args.stages:
            path = os.path.join(args.stage_dir, f"{name}.def")
            design, components, nets = read_def(path)
            if design != module:
                raise InputError(f"{path}: design {design}, the netlist's module is {module}")
            stage = Stage(name, components, nets)
            if first_port_buffer is None:
                numbers = [int(match.group(2)) for match in map(NUMBERED.match, components)
                           if match and match.group(1) in ("input", "output")]
                first_port_buffer = min(numbers) if numbers else None
            classes = classify(stage, synthesized, first_port_buffer)
            counts[name] = collections.Counter(classes.values())
            totals[name] = len(components)
            if sum(counts[name].values()) != totals[name]:
                raise InputError(f"{path}: classes add up to {sum(counts[name].values())}, the DEF holds {totals[name]}")
            print(f"read {path}: {totals[name]} components, {len(nets)} nets", file=sys.stderr)

        regions = None
        if args.array_master:
            boxes = array_boxes(stage, args.array_master, read_macro_size(args.array_lef, args.array_master))
            regions = collections.Counter()
            for inst, kind in classes.items():
                location = stage.components[inst][1]
                if kind in NOT_PLACED_CELLS:
                    continue
                if location is None:
                    raise InputError(f"{stage.name}: {inst} is not placed")
                regions[(kind, region(location, boxes))] += 1
        holds, hold_spans = chain_sources(stage, classes, synthesized, HOLD_CLASSES)
        repairs, repair_spans = chain_sources(stage, classes, synthesized, REPAIR_CLASSES)
    except (InputError, OSError, UnicodeDecodeError) as error:
        print(f"cell_growth: FAIL: {error}", file=sys.stderr)
        return 1

    columns = list(counts)
    last = columns[-1]
    print(f"# generated-by: scripts/cell_growth.py, netlist {args.netlist}, stages {' '.join(args.stages)} "
          f"in {args.stage_dir}")
    print(f"\nCells by cause and stage, level {module}\n")
    rows = []
    for name in CLASS_NAMES:
        if name in ("unclassified", "spare cells") or any(counts[column][name] for column in columns):
            rows.append([name] + [counts[column][name] for column in columns]
                        + [counts[last][name] - counts["synthesis"][name]])
    placed = {column: totals[column] - sum(counts[column][name] for name in NOT_PLACED_CELLS) for column in columns}
    without = {column: totals[column] - counts[column]["spare cells"] for column in columns}
    placed_without = {column: placed[column] - counts[column]["spare cells"] for column in columns}
    for name, figures in (("all instances", totals), ("all instances without spares", without),
                          ("placed cells (no macros, taps, fill)", placed),
                          ("placed cells without spares", placed_without)):
        rows.append([name] + [figures[column] for column in columns] + [figures[last] - figures["synthesis"]])
    print(table(rows, ["class"] + columns + ["growth"]))

    print("\nChange from the stage before\n")
    steps = []
    for name in CLASS_NAMES:
        changes = [counts[after][name] - counts[before][name] for before, after in zip(columns, columns[1:])]
        if any(changes):
            steps.append([name] + [f"{change:+d}" if change else "0" for change in changes])
    print(table(steps, ["class"] + columns[1:]))

    print("\nRules\n")
    print(table([[name, rule] for name, rule in CLASSES], ["class", "rule"]))

    region_names = []
    if regions is not None:
        region_names = ["west strip", "east strip", "north margin", "south margin", "between partitions",
                        "over a partition"]
        print(f"\nPlaced cells by region at {last}, regions from the placed {args.array_master} instances\n")
        rows = []
        for name in CLASS_NAMES:
            if name in NOT_PLACED_CELLS:
                continue
            figures = [regions[(name, place)] for place in region_names]
            if any(figures):
                rows.append([name] + figures)
        rows.append(["all"] + [sum(regions[(name, place)] for name in CLASS_NAMES) for place in region_names])
        print(table(rows, ["class"] + region_names))

    header = ["chain starts at", "chain ends on", "cells", "x (um)", "y (um)"]
    print(f"\nHold buffers at {last} by the start of their chain\n")
    print(table(chain_rows(holds, hold_spans), header))
    print(f"\nRepair buffers at {last} ({', '.join(REPAIR_CLASSES)}) by the start of their chain\n")
    print(table(chain_rows(repairs, repair_spans, 25), header))

    if args.json:
        with open(args.json, "w") as out:
            json.dump({"generated_by": "scripts/cell_growth.py",
                       "netlist": args.netlist, "stage_dir": args.stage_dir, "level": module,
                       "rules": dict(CLASSES),
                       "counts": {column: dict(counts[column]) for column in columns},
                       "totals": totals, "placed_cells": placed, "totals_without_spares": without,
                       "placed_cells_without_spares": placed_without,
                       "regions": {f"{kind} / {place}": cells for (kind, place), cells in (regions or {}).items()},
                       "hold_sources": {f"{source} / {ending}": cells for (source, ending), cells in holds.items()},
                       "repair_sources": {f"{source} / {ending}": cells for (source, ending), cells in repairs.items()}},
                      out, indent=1)
    return 0


if __name__ == "__main__":
    sys.exit(main())
