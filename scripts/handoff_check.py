#!/usr/bin/env python3
"""Checks the hand-off views of the block against the routed databases and the flat timing."""

import argparse
import bisect
import collections
import re
import sys
from pathlib import Path


class CheckError(Exception):
    pass


# Liberty

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


def parse_groups(tokens, path):
    """Nested groups as (name, arguments, attributes, children)."""
    position = 0

    def group_body():
        nonlocal position
        attributes = {}
        children = []
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return attributes, children
            name = token
            position += 1
            if position >= len(tokens):
                break
            if tokens[position] == ":":
                end = tokens.index(";", position)
                attributes[name] = " ".join(tokens[position + 1:end]).strip('"')
                position = end + 1
            elif tokens[position] == "(":
                end = tokens.index(")", position)
                arguments = [value.strip('"') for value in tokens[position + 1:end] if value != ","]
                position = end + 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    group_attributes, group_children = group_body()
                    children.append((name, arguments, group_attributes, group_children))
                else:
                    attributes.setdefault(name, []).append(arguments)
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
            else:
                raise CheckError(f"{path}: cannot read the statement at '{' '.join(tokens[position - 1:position + 4])}'")
        raise CheckError(f"{path}: a group is not closed")

    if len(tokens) < 3 or tokens[0] != "library" or tokens[1] != "(":
        raise CheckError(f"{path}: no library group")
    end = tokens.index(")")
    name = tokens[2].strip('"')
    position = end + 2
    attributes, children = group_body()
    if position != len(tokens):
        raise CheckError(f"{path}: text after the library group")
    return name, attributes, children


def numbers(text, where):
    try:
        return [float(value) for value in text.replace('"', "").split(",") if value.strip()]
    except ValueError:
        raise CheckError(f"{where}: cannot read the numbers '{text[:40]}'")


def read_table(group, templates, where):
    name, arguments, attributes, _ = group
    template = templates.get(arguments[0]) if arguments else None
    if arguments and arguments[0] == "scalar":
        template = {"variables": [], "indices": []}
    if template is None:
        raise CheckError(f"{where}: table {name} names an unknown template {arguments}")
    indices = list(template["indices"])
    for axis in (1, 2):
        if f"index_{axis}" in attributes:
            indices[axis - 1] = numbers(attributes[f"index_{axis}"][0][0], where)
    if "values" not in attributes:
        raise CheckError(f"{where}: table {name} has no values")
    rows = [numbers(row, where) for row in attributes["values"][0]]
    return {"variables": template["variables"], "indices": indices, "rows": rows}


def read_liberty(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{path}: missing")
    name, attributes, children = parse_groups(liberty_tokens(path.read_text()), path)
    if attributes.get("time_unit") != "1ps":
        raise CheckError(f"{path}: time unit is {attributes.get('time_unit')}, not 1ps")
    templates = {}
    cells = {}
    for group_name, arguments, group_attributes, group_children in children:
        if group_name == "lu_table_template":
            variables = [group_attributes[key] for key in ("variable_1", "variable_2") if key in group_attributes]
            indices = [numbers(group_attributes[key][0][0], f"{path} template {arguments[0]}")
                       for key in ("index_1", "index_2") if key in group_attributes]
            templates[arguments[0]] = {"variables": variables, "indices": indices}
        elif group_name == "cell":
            pins = {}
            pin_groups = []
            for child in group_children:
                if child[0] == "bus":
                    # bits take the bus's own attributes unless they state them again
                    pin_groups += [(bit[0], bit[1], {**child[2], **bit[2]}, bit[3]) for bit in child[3] if bit[0] == "pin"]
                else:
                    pin_groups.append(child)
            for pin_group in pin_groups:
                kind, pin_arguments, pin_attributes, pin_children = pin_group
                if kind not in ("pin", "pg_pin"):
                    continue
                arcs = []
                for timing in pin_children:
                    if timing[0] != "timing":
                        continue
                    where = f"{path} pin {pin_arguments[0]}"
                    tables = {table[0]: read_table(table, templates, where) for table in timing[3]}
                    arcs.append({"related_pin": timing[2].get("related_pin"),
                                 "type": timing[2].get("timing_type"),
                                 "early": "sdf_cond" in timing[2],
                                 "tables": tables})
                pins[pin_arguments[0]] = {"kind": kind, "attributes": pin_attributes, "arcs": arcs}
            cells[arguments[0]] = pins
    return {"name": name, "cells": cells}


def interpolate(axis, value):
    """Index below and the weight of the one above; the ends extrapolate linearly."""
    if len(axis) == 1:
        return 0, 0.0
    upper = min(max(bisect.bisect_right(axis, value), 1), len(axis) - 1)
    lower = upper - 1
    return lower, (value - axis[lower]) / (axis[upper] - axis[lower])


def evaluate(table, by_variable):
    values = [by_variable[variable] for variable in table["variables"]]
    rows = table["rows"]
    if not table["variables"]:
        return rows[0][0]
    if len(values) == 1:
        row = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        index, weight = interpolate(table["indices"][0], values[0])
        return row[index] + weight * (row[min(index + 1, len(row) - 1)] - row[index])
    first, first_weight = interpolate(table["indices"][0], values[0])
    second, second_weight = interpolate(table["indices"][1], values[1])
    first_next = min(first + 1, len(rows) - 1)
    second_next = min(second + 1, len(rows[0]) - 1)
    low = rows[first][second] + second_weight * (rows[first][second_next] - rows[first][second])
    high = rows[first_next][second] + second_weight * (rows[first_next][second_next] - rows[first_next][second])
    return low + first_weight * (high - low)


def port_group(name):
    base = re.sub(r"\[\d+\]$", "", name)
    if base in ("scan_in", "scan_out"):
        bit = int(re.search(r"\[(\d+)\]$", name).group(1))
        return f"{base}[{'15:0' if bit < 16 else '22:16' if bit < 23 else '23'}]"
    if base in ("in_ready", "cm_ready"):
        return base
    if re.fullmatch(r"ret_\w+_in", base):
        return "ret_*_in"
    for prefix in ("cmt_fwd_in_", "cmt_fwd_out_", "arr_fwd_", "in_", "cm_", "nack_", "axil_", "arr_", "cmt_", "ret_"):
        if base.startswith(prefix):
            return prefix + "*"
    return base


# LEF and DEF

def lef_statements(path):
    text = Path(path).read_text()
    text = re.sub(r"#[^\n]*", "", text)
    for statement in text.split(";"):
        words = statement.split()
        if words:
            yield words


def read_lef_macro(path):
    """SIZE, PINs with their shapes in microns, and OBS of the one macro in an abstract."""
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{path}: missing")
    macro = None
    pin = None
    section = None
    layer = None
    for words in lef_statements(path):
        # END lines carry no semicolon, so they arrive in front of the next statement
        while words and words[0] == "END":
            if len(words) > 1 and pin is not None and words[1] == pin["name"]:
                pin = None
                words = words[2:]
            elif len(words) > 1 and macro is not None and words[1] == macro["name"]:
                section = "done"
                words = words[2:]
            elif len(words) > 1 and words[1] in ("UNITS", "LIBRARY"):
                words = words[2:]
            else:
                section = "pin" if pin is not None else None
                words = words[1:]
        if not words:
            continue
        key = words[0]
        if key == "MACRO":
            if macro is not None:
                raise CheckError(f"{path}: more than one macro")
            macro = {"name": words[1], "pins": {}, "obstructions": collections.defaultdict(list)}
            section = None
        elif macro is None or section == "done":
            continue
        elif key == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": collections.defaultdict(list)}
            macro["pins"][words[1]] = pin
            section = "pin"
            if len(words) > 2:
                words = words[2:]
                key = words[0]
        elif key == "OBS":
            section = "obs"
            if len(words) > 1:
                words = words[1:]
                key = words[0]
        if key == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif key == "USE" and pin is not None:
            pin["use"] = words[1]
        elif key == "PORT":
            section = "port"
            if len(words) > 1 and words[1] == "LAYER":
                layer = words[2]
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            values = [value for value in words[1:] if value != "MASK"]
            try:
                rect = tuple(round(float(value) * 1000) for value in values[-4:])
            except ValueError:
                raise CheckError(f"{path}: cannot read 'RECT {' '.join(words[1:])}'")
            if section == "port" and pin is not None:
                pin["shapes"][layer].append(rect)
            elif section == "obs":
                macro["obstructions"][layer].append(rect)
            else:
                raise CheckError(f"{path}: a RECT outside a pin port or an obstruction")
        elif key in ("POLYGON", "VIA") and section in ("port", "obs"):
            raise CheckError(f"{path}: {key} shapes are not read by this check")
    if macro is None or "size" not in macro:
        raise CheckError(f"{path}: no macro with a SIZE")
    return macro


def def_sections(path, wanted):
    """Lines of the wanted DEF sections, and the header; reading stops after the last one."""
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{path}: missing")
    header = {}
    sections = {name: [] for name in wanted}
    current = None
    left = set(wanted)
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] == "DESIGN":
                    header["design"] = words[1]
                elif words[0] == "UNITS":
                    header["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers_found = [int(value) for value in re.findall(r"-?\d+", line)]
                    header["die"] = tuple(numbers_found)
                elif words[0] in left:
                    current = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == current:
                left.discard(current)
                current = None
                if not left:
                    break
                continue
            sections[current].append(line)
    if left:
        raise CheckError(f"{path}: no section {' '.join(sorted(left))}")
    if header.get("units") != 1000 or len(header.get("die", ())) != 4:
        raise CheckError(f"{path}: expected 1000 units a micron and a rectangular DIEAREA")
    return header, sections


def read_def_pins(lines, path):
    pins = {}
    pin = None
    shapes = []
    for line in lines:
        text = line.strip()
        if text.startswith("- "):
            match = re.match(r"- (\S+) \+ NET (\S+)(.*)", text)
            if not match:
                raise CheckError(f"{path}: unparsed pin line: {text}")
            pin = {"name": match.group(1), "special": "+ SPECIAL" in text, "shapes": collections.defaultdict(list)}
            direction = re.search(r"\+ DIRECTION (\S+)", text)
            use = re.search(r"\+ USE (\S+)", text)
            pin["direction"] = direction.group(1) if direction else None
            pin["use"] = use.group(1) if use else "SIGNAL"
            pins[pin["name"]] = pin
            shapes = []
            continue
        if pin is None:
            raise CheckError(f"{path}: unparsed pin line: {text}")
        if text == "+ PORT":
            continue
        layer = re.match(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)$", text)
        if layer:
            shapes.append((layer.group(1), tuple(int(layer.group(index)) for index in range(2, 6))))
            continue
        place = re.match(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)\s*;?$", text)
        if place:
            if place.group(3) != "N":
                raise CheckError(f"{path}: pin {pin['name']} has orientation {place.group(3)}, which this check does not turn")
            x, y = int(place.group(1)), int(place.group(2))
            for layer_name, (x1, y1, x2, y2) in shapes:
                pin["shapes"][layer_name].append((x + x1, y + y1, x + x2, y + y2))
            shapes = []
            continue
        raise CheckError(f"{path}: unparsed pin line: {text}")
    return pins


def read_special_wires(lines, path):
    """Rectangles of the special nets' straight wires, by net and layer."""
    wires = collections.defaultdict(lambda: collections.defaultdict(list))
    net = None
    for line in lines:
        text = line.strip()
        if text.startswith("- "):
            net = text.split()[1]
            continue
        match = re.match(r"(?:\+ ROUTED|NEW) (\S+) (\d+)(?: \+ SHAPE \S+)? \( (-?\d+) (-?\d+) \) (.*)$", text)
        if not match or net is None:
            if text in (";",) or text.startswith("+ USE"):
                continue
            raise CheckError(f"{path}: unparsed special wire: {text}")
        layer, width = match.group(1), int(match.group(2))
        x1, y1 = int(match.group(3)), int(match.group(4))
        rest = match.group(5).rstrip(" ;")
        second = re.match(r"\( (-?\d+|\*) (-?\d+|\*) \)$", rest)
        if not second:
            if re.match(r"^\S+$", rest):
                continue
            raise CheckError(f"{path}: unparsed special wire: {text}")
        x2 = x1 if second.group(1) == "*" else int(second.group(1))
        y2 = y1 if second.group(2) == "*" else int(second.group(2))
        half = width // 2
        if y1 == y2:
            rect = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
        elif x1 == x2:
            rect = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
        else:
            raise CheckError(f"{path}: a diagonal special wire: {text}")
        wires[net][layer].append(rect)
    return wires


def edge_of(rect, die):
    x1, y1, x2, y2 = rect
    edges = [name for name, touches in (("west", x1 == die[0]), ("east", x2 == die[2]),
                                        ("south", y1 == die[1]), ("north", y2 == die[3])) if touches]
    return "+".join(edges) if edges else "inside"


def check_lef(args):
    macro = read_lef_macro(args.lef)
    wanted = ["PINS", "SPECIALNETS"] if args.supply_from_wires else ["PINS"]
    header, sections = def_sections(args.def_file, wanted)
    pins = read_def_pins(sections["PINS"], args.def_file)
    die = header["die"]
    faults = []
    if macro["name"] != header["design"]:
        faults.append(f"macro {macro['name']} is not the design {header['design']}")
    size = tuple(round(value * 1000) for value in macro["size"])
    if die[:2] != (0, 0) or size != (die[2], die[3]):
        faults.append(f"SIZE {macro['size'][0]} BY {macro['size'][1]} is not the die {die}")

    # signal pins: names, direction, layers and shapes
    lef_signals = {name for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    def_signals = {name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(def_signals - lef_signals):
        faults.append(f"port {name} of the DEF has no pin in the LEF")
    for name in sorted(lef_signals - def_signals):
        faults.append(f"pin {name} of the LEF is no port of the DEF")
    by_edge = collections.Counter()
    for name in sorted(lef_signals & def_signals):
        lef_pin, def_pin = macro["pins"][name], pins[name]
        lef_shapes = {layer: sorted(rects) for layer, rects in lef_pin["shapes"].items()}
        def_shapes = {layer: sorted(rects) for layer, rects in def_pin["shapes"].items()}
        if lef_shapes != def_shapes:
            faults.append(f"pin {name}: LEF {lef_shapes} against DEF {def_shapes}")
            continue
        if lef_pin["direction"] != def_pin["direction"]:
            faults.append(f"pin {name}: direction {lef_pin['direction']} against {def_pin['direction']}")
        for layer, rects in lef_shapes.items():
            for rect in rects:
                edge = edge_of(rect, die)
                if edge == "inside":
                    faults.append(f"pin {name}: shape on {layer} does not reach the die edge")
                by_edge[(edge, layer)] += 1

    # supply: the DEF's supply pins, and the special nets' wires on the layers named
    supply = collections.Counter()
    wires = read_special_wires(sections["SPECIALNETS"], args.def_file) if args.supply_from_wires else {}
    for name in sorted(set(macro["pins"]) - lef_signals):
        lef_pin = macro["pins"][name]
        if set(lef_pin["shapes"]) != set(args.supply_layers):
            faults.append(f"supply pin {name} has shapes on {sorted(lef_pin['shapes'])}, not on {args.supply_layers}")
        for layer in args.supply_layers:
            expected = pins.get(name, {"shapes": {}})["shapes"].get(layer, [])
            if layer in args.supply_from_wires:
                expected = wires.get(name, {}).get(layer, [])
            if not expected:
                faults.append(f"supply pin {name}: the DEF has no shapes on {layer}")
            if sorted(lef_pin["shapes"].get(layer, [])) != sorted(expected):
                faults.append(f"supply pin {name}: shapes on {layer} differ from the DEF's")
            supply[(name, layer)] = len(lef_pin["shapes"].get(layer, []))
    for name in sorted(name for name in def_signals ^ set(pins) if name not in macro["pins"]):
        faults.append(f"supply port {name} of the DEF has no pin in the LEF")

    # obstructions: the whole die on the layers named, none on the open layers
    for layer in args.obstruction_layers:
        if (0, 0, die[2], die[3]) not in macro["obstructions"].get(layer, []):
            faults.append(f"no obstruction over the whole die on {layer}")
    for layer in args.open_layers:
        if macro["obstructions"].get(layer):
            faults.append(f"an obstruction on {layer}, which must stay open")

    lines = [f"lef {args.lef} against {args.def_file}",
             f"macro {macro['name']} {macro['size'][0]} x {macro['size'][1]} um, {len(lef_signals)} signal pins"]
    lines += [f"  {edge} {layer}: {count} pins" for (edge, layer), count in sorted(by_edge.items())]
    lines += [f"  supply {name} {layer}: {count} shapes" for (name, layer), count in sorted(supply.items())]
    lines.append(f"  obstructions on {' '.join(sorted(macro['obstructions']))}")
    return lines, faults


# Liberty against the timing of the routed block

def read_port_figures(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{path}: missing")
    lines = path.read_text().splitlines()
    columns = ["kind", "pin", "related", "transition", "figure_ps", "related_slew_ps",
               "pin_slew_ps_or_load_ff", "slack_ps", "through_macro"]
    if len(lines) < 2 or not lines[0].startswith("# generated by scripts/handoff_ports.tcl"):
        raise CheckError(f"{path}: not written by scripts/handoff_ports.tcl")
    if lines[1].split("\t") != columns:
        raise CheckError(f"{path}: header is not {' '.join(columns)}")
    rows = []
    for number, line in enumerate(lines[2:], start=3):
        fields = line.split("\t")
        if len(fields) != len(columns) or fields[0] not in ("clock", "setup", "clock_to_output", "combinational", "untimed"):
            raise CheckError(f"{path}:{number}: unparsed line '{line}'")
        row = dict(zip(columns, fields))
        if row["kind"] not in ("clock", "untimed"):
            try:
                for key in ("figure_ps", "related_slew_ps", "pin_slew_ps_or_load_ff"):
                    row[key] = float(row[key])
            except ValueError:
                raise CheckError(f"{path}:{number}: unparsed number in '{line}'")
        rows.append(row)
    return rows


def late_derate(sdc_path):
    """The late derate of every cell, from the set_timing_derate lines that name no objects."""
    path = Path(sdc_path)
    if not path.is_file():
        raise CheckError(f"{path}: missing")
    values = set()
    for line in path.read_text().splitlines():
        match = re.match(r"\s*set_timing_derate\s+((?:-\S+\s+)*)([\d.]+)\s*$", line)
        if match and "-late" in match.group(1).split() and "-early" not in match.group(1).split():
            values.add(float(match.group(2)))
    if len(values) != 1:
        raise CheckError(f"{path}: expected one late derate for every cell, found {sorted(values) or 'none'}")
    return values.pop()


ARC_TABLES = {
    ("setup", "rise"): ("setup_rising", "rise_constraint"),
    ("setup", "fall"): ("setup_rising", "fall_constraint"),
    ("clock_to_output", "rise"): ("rising_edge", "cell_rise"),
    ("clock_to_output", "fall"): ("rising_edge", "cell_fall"),
    ("combinational", "rise"): ("combinational", "cell_rise"),
    ("combinational", "fall"): ("combinational", "cell_fall"),
}


def liberty_figure(pins, row, where):
    """The late figure of the Liberty arc that stands for the row, at the row's slews and load."""
    pin = pins.get(row["pin"])
    if pin is None:
        raise CheckError(f"{where}: no pin {row['pin']}")
    timing_type, table_name = ARC_TABLES[(row["kind"], row["transition"])]
    arcs = [arc for arc in pin["arcs"] if arc["related_pin"] == row["related"] and not arc["early"]
            and (arc["type"] or "combinational") == timing_type]
    if not arcs:
        raise CheckError(f"{where}: no {timing_type} arc from {row['related']} at {row['pin']}")
    if table_name not in arcs[0]["tables"]:
        raise CheckError(f"{where}: the {timing_type} arc from {row['related']} at {row['pin']} has no {table_name}")
    conditions = {"related_pin_transition": row["related_slew_ps"], "input_net_transition": row["related_slew_ps"],
                  "constrained_pin_transition": row["pin_slew_ps_or_load_ff"],
                  "total_output_net_capacitance": row["pin_slew_ps_or_load_ff"]}
    table = arcs[0]["tables"][table_name]
    unknown = [variable for variable in table["variables"] if variable not in conditions]
    if unknown:
        raise CheckError(f"{where}: table {table_name} at {row['pin']} is indexed by {unknown}")
    return evaluate(table, conditions)


def check_liberty(args):
    library = read_liberty(args.lib)
    if args.cell not in library["cells"]:
        raise CheckError(f"{args.lib}: no cell {args.cell}")
    pins = library["cells"][args.cell]
    rows = read_port_figures(args.ports)
    derate = late_derate(args.sdc)
    header, sections = def_sections(args.def_file, ["PINS"])
    ports = read_def_pins(sections["PINS"], args.def_file)
    faults = []

    # every port, supplies as pg_pin where given, and the clocks
    signal_ports = {name for name, port in ports.items() if port["use"] not in ("POWER", "GROUND")}
    signal_pins = {name for name, pin in pins.items() if pin["kind"] == "pin"}
    for name in sorted(signal_ports - signal_pins):
        faults.append(f"port {name} has no pin in the Liberty")
    for name in sorted(signal_pins - signal_ports):
        faults.append(f"pin {name} of the Liberty is no port of the DEF")
    clocks = [row["pin"] for row in rows if row["kind"] == "clock"]
    for clock in clocks:
        if pins.get(clock, {}).get("attributes", {}).get("clock") != "true":
            faults.append(f"clock {clock} is not a clock pin in the Liberty")
    listed = {row["pin"] for row in rows}
    listed |= {row["related"] for row in rows if row["kind"] == "combinational"}
    for name in sorted(signal_ports - listed):
        faults.append(f"port {name} is neither timed nor listed as untimed in {args.ports}")

    # figures: setup as written, delays after the late derate that the next level puts on the cell
    compared = collections.defaultdict(list)
    for row in rows:
        if row["kind"] in ("clock", "untimed"):
            continue
        try:
            value = liberty_figure(pins, row, args.lib)
        except CheckError as fault:
            faults.append(str(fault))
            continue
        if row["kind"] != "setup":
            value *= derate
        difference = value - row["figure_ps"]
        if abs(difference) > args.tolerance:
            faults.append(f"{row['kind']} {row['related']} to {row['pin']} {row['transition']}: Liberty "
                          f"{value:.1f} ps, timing {row['figure_ps']:.1f} ps, {difference:+.1f} ps")
        group = port_group(row["pin"] if row["kind"] != "combinational" else row["related"])
        compared[(row["kind"], group, row["related"] if row["kind"] != "combinational" else "-")].append(
            (difference, value, row["figure_ps"], row["through_macro"] == "yes"))

    # the timing that the rows come from must be the block's flat timing as make ran it
    if args.summary:
        ours, theirs = Path(args.summary), Path(args.reference_summary)
        for path in (ours, theirs):
            if not path.is_file():
                raise CheckError(f"{path}: missing")
        if ours.read_text() != theirs.read_text():
            faults.append(f"{ours} differs from {theirs}, so the rows do not come from the flat timing as it stands")

    lines = [f"liberty {args.lib} against {args.ports}",
             f"cell {args.cell}: {len(signal_pins)} pins, clocks {' '.join(clocks)}, "
             f"{sum(1 for pin in pins.values() if pin['kind'] == 'pg_pin')} supply pins; "
             f"delays taken times {derate} (late derate of {args.sdc}); tolerance {args.tolerance} ps",
             f"{'kind':16} {'ports':16} {'clock':8} {'arcs':>5} {'timing worst':>13} {'Liberty worst':>14} "
             f"{'difference':>16} {'via macro':>9}"]
    for (kind, group, clock), values in sorted(compared.items()):
        differences = [value[0] for value in values]
        lines.append(f"{kind:16} {group:16} {clock:8} {len(values):5d} {max(v[2] for v in values):13.1f} "
                     f"{max(v[1] for v in values):14.1f} {min(differences):+7.1f} to {max(differences):+5.1f} "
                     f"{sum(1 for v in values if v[3]):9d}")
    lines.append(f"untimed ports: {' '.join(sorted(row['pin'] for row in rows if row['kind'] == 'untimed')) or 'none'}")
    return lines, faults



# GDS against the routed DEF

def label_layers(tech):
    """DEF layer name to the GDS layer and datatype of its labels, from the KLayout technology."""
    path = Path(tech)
    if not path.is_file():
        raise CheckError(f"{path}: missing")
    layers = dict(re.findall(r"'(\w+)\.LABEL : (\d+/\d+)'", path.read_text()))
    if not layers:
        raise CheckError(f"{path}: no label layers in its layer map")
    return layers


def read_components(lines, path):
    counts = collections.Counter()
    places = {}
    for line in lines:
        match = re.match(r"\s*- (\S+) (\S+)(.*)", line)
        if not match:
            continue
        counts[match.group(2)] += 1
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        if place:
            places[match.group(1)] = (match.group(2), int(place.group(1)), int(place.group(2)), place.group(3))
    return counts, places


def check_gds(args):
    import klayout.db as db

    layers = label_layers(args.tech)
    header, sections = def_sections(args.def_file, ["COMPONENTS", "PINS"])
    counts, _ = read_components(sections["COMPONENTS"], args.def_file)
    pins = read_def_pins(sections["PINS"], args.def_file)
    if not Path(args.gds).is_file():
        raise CheckError(f"{args.gds}: missing")
    layout = db.Layout()
    layout.read(args.gds)
    faults = []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [header["design"]]:
        raise CheckError(f"{args.gds}: top cells {tops}, expected {header['design']} alone")
    top = layout.top_cell()
    scale = 1000 * layout.dbu
    box = top.bbox()
    die = header["die"]
    outline = tuple(round(value * scale) for value in (box.left, box.bottom, box.right, box.top))
    if not (outline[0] >= die[0] and outline[1] >= die[1] and outline[2] <= die[2] and outline[3] <= die[3]):
        faults.append(f"the layout's extent {outline} leaves the die {die}")

    # every placed cell of the DEF, vias aside, and no other
    placed = collections.Counter()
    for instance in top.each_inst():
        name = instance.cell.name
        if not name.startswith("VIA"):
            placed[name] += instance.size()
    for master in sorted(set(counts) | set(placed)):
        if counts[master] != placed[master]:
            faults.append(f"{master}: {placed[master]} placed in the GDS, {counts[master]} in the DEF")
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = sorted(layout.cell(index).name for index in top.called_cells()
                   if layout.cell(index).is_empty() and not layout.cell(index).name.startswith("VIA"))
    for name in empty:
        if not (allowed and allowed.fullmatch(name)):
            faults.append(f"cell {name} has no layout")

    # a label for every port, on its pin layer and within one of its shapes
    found = collections.defaultdict(list)
    for layer_name, spec in layers.items():
        layer, datatype = (int(value) for value in spec.split("/"))
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            if shape.is_text():
                point = shape.text.trans.disp
                found[shape.text.string].append((layer_name, round(point.x * scale), round(point.y * scale)))
    for name, pin in sorted(pins.items()):
        inside = [label for label in found.get(name, []) for rect in pin["shapes"].get(label[0], [])
                  if rect[0] <= label[1] <= rect[2] and rect[1] <= label[2] <= rect[3]]
        if not inside:
            faults.append(f"port {name} has no label within its pin shapes")
    for name in sorted(set(found) - set(pins)):
        faults.append(f"label {name} names no port")

    lines = [f"gds {args.gds} against {args.def_file}",
             f"top cell {top.name}, extent {outline[2] / 1000} x {outline[3] / 1000} um, "
             f"{sum(placed.values())} cells placed of {len(placed)} masters, "
             f"{sum(len(value) for value in found.values())} labels, empty cells: {' '.join(empty) or 'none'}"]
    return lines, faults


# SPEF against the routed DEF

def spef_ports_and_nets(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{path}: missing")
    design = None
    names = {}
    ports = set()
    nets = {}
    section = None
    with open(path) as lines:
        for line in lines:
            if line.startswith("*DESIGN "):
                design = line.split('"')[1]
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*PORTS"):
                section = "ports"
            elif line.startswith("*D_NET"):
                section = "nets"
                words = line.split()
                if len(words) != 3:
                    raise CheckError(f"{path}: unparsed line {line.strip()}")
                nets[names.get(words[1], words[1])] = float(words[2])
            elif section == "names" and line.startswith("*"):
                key, value = line.split()
                names[key] = value
            elif section == "ports" and line.strip():
                words = line.split()
                ports.add(names.get(words[0], words[0]).replace("\\", ""))
            elif line.strip() == "":
                if section in ("names", "ports"):
                    section = None
    if design is None or not nets:
        raise CheckError(f"{path}: no *DESIGN or no *D_NET")
    return design, ports, nets


def check_spef(args):
    design, ports, nets = spef_ports_and_nets(args.spef)
    header, sections = def_sections(args.def_file, ["PINS"])
    pins = read_def_pins(sections["PINS"], args.def_file)
    signals = {name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    faults = []
    if design != header["design"]:
        faults.append(f"design {design}, not {header['design']}")
    for name in sorted(signals - ports):
        faults.append(f"port {name} of the DEF is not in the SPEF")
    for name in sorted(ports - signals):
        faults.append(f"port {name} of the SPEF is no port of the DEF")
    lines = [f"spef {args.spef} against {args.def_file}",
             f"design {design}, {len(ports)} ports, {len(nets)} nets, {sum(nets.values()):.3f} in all"]
    for other in args.same_extraction:
        _, _, other_nets = spef_ports_and_nets(other)
        differing = [name for name in set(nets) | set(other_nets) if nets.get(name) != other_nets.get(name)]
        if differing:
            faults.append(f"{other}: {len(differing)} nets differ in total capacitance, for example {sorted(differing)[0]}")
        lines.append(f"{other}: the same {len(other_nets)} nets and totals" if not differing else f"{other}: differs")
    return lines, faults


# netlists, linked against LEF and Liberty

PHYSICAL_TYPES = ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST")


def read_link_summary(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{path}: missing, so the netlist did not link")
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("# generated by scripts/handoff_link.tcl"):
        raise CheckError(f"{path}: not written by scripts/handoff_link.tcl")
    masters = {}
    ports = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if fields[0] == "master" and len(fields) == 5:
            masters[fields[1]] = {"count": int(fields[2]), "type": fields[3], "liberty": fields[4] == "liberty"}
        elif fields[0] == "port" and len(fields) == 4:
            ports[fields[1]] = fields[3]
        else:
            raise CheckError(f"{path}:{number}: unparsed line '{line}'")
    return masters, ports


def check_netlist(args):
    masters, ports = read_link_summary(args.summary)
    header, sections = def_sections(args.def_file, ["COMPONENTS", "PINS"])
    components, _ = read_components(sections["COMPONENTS"], args.def_file)
    def_ports = {name for name, pin in read_def_pins(sections["PINS"], args.def_file).items()
                 if pin["use"] not in ("POWER", "GROUND")}
    faults = []
    total = sum(master["count"] for master in masters.values())
    physical = sum(master["count"] for master in masters.values() if master["type"] in PHYSICAL_TYPES)
    for name, master in sorted(masters.items()):
        if master["type"] == "unknown":
            faults.append(f"{master['count']} instances of {name}, which no LEF has")
        elif not master["liberty"] and master["type"] not in PHYSICAL_TYPES:
            faults.append(f"{master['count']} instances of {name}, which no Liberty has")
    signal_ports = {name for name, kind in ports.items() if kind not in ("POWER", "GROUND")}
    for name in sorted(def_ports - signal_ports):
        faults.append(f"port {name} of the DEF is not in the netlist")
    for name in sorted(signal_ports - def_ports):
        faults.append(f"port {name} of the netlist is no port of the DEF")

    # instances the netlist must hold
    expected = sum(components.values())
    note = f"the {expected} components of {args.def_file}"
    if args.block_def:
        _, block_sections = def_sections(args.block_def, ["COMPONENTS"])
        block_components, _ = read_components(block_sections["COMPONENTS"], args.block_def)
        blocks = components[args.block_name]
        expected += blocks * (sum(block_components.values()) - 1)
        note = f"{args.def_file} with its {blocks} {args.block_name} taken as {args.block_def}"
    if args.logic_of:
        other, _ = read_link_summary(args.logic_of)
        expected = sum(master["count"] for master in other.values() if master["type"] not in PHYSICAL_TYPES)
        note = f"the instances of {args.logic_of} less taps and fill"
    if total != expected:
        faults.append(f"{total} instances, expected {expected} from {note}")
    if args.flat_summary:
        text = Path(args.flat_summary).read_text() if Path(args.flat_summary).is_file() else ""
        match = re.search(r"^instances (\d+)$", text, re.M)
        if not match:
            raise CheckError(f"{args.flat_summary}: no instance count")
        timed = int(match.group(1)) - components[args.block_name]
        if total - physical != timed:
            faults.append(f"{total - physical} instances less taps and fill, the flat timing has {timed} "
                          f"({match.group(1)} less the {components[args.block_name]} {args.block_name} it counts)")
    lines = [f"netlist {args.netlist} against {args.def_file}",
             f"{total} instances ({physical} taps and fill) of {len(masters)} masters, {len(signal_ports)} ports; "
             f"expected {expected} from {note}"]
    return lines, faults


# constraints written for each mode

def read_port_slacks(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{path}: missing")
    lines = path.read_text().splitlines()
    if len(lines) < 3 or not lines[0].startswith("# generated by scripts/handoff_sdc.tcl"):
        raise CheckError(f"{path}: not written by scripts/handoff_sdc.tcl")
    slacks = {}
    for number, line in enumerate(lines[2:], start=3):
        fields = line.split("\t")
        if len(fields) != 3:
            raise CheckError(f"{path}:{number}: unparsed line '{line}'")
        slacks[fields[0]] = tuple(None if value in ("INF", "-INF", "-") else float(value) for value in fields[1:])
    return slacks


def check_sdc(args):
    written = read_port_slacks(args.written)
    read_back = read_port_slacks(args.read_back)
    path = Path(args.sdc)
    if not path.is_file():
        raise CheckError(f"{path}: missing")
    text = path.read_text()
    faults = []
    for pattern, meaning in ((r"^\s*source\b", "sources another file"), (r"::env|\$env", "reads the environment"),
                             (r"SIGNOFF_MODE", "names the mode variable"), (r"at_mean_arrival", "looks up the mean arrival"),
                             (r"^\s*(if|for|foreach|proc)\b", "has control flow")):
        if re.search(pattern, text, re.M):
            faults.append(f"{path} {meaning}, so it does not stand alone")
    notes = re.findall(r"^# Port delays on (\S+) count from the clock arrival at (\S+),", text, re.M)
    clocks = set(re.findall(r"^create_clock -name (\S+)", text, re.M))
    if {clock for clock, _ in notes} != clocks or not clocks:
        faults.append(f"{path} names a reference register for {sorted(c for c, _ in notes)}, its clocks are {sorted(clocks)}")
    for clock, pin in notes:
        if f"-clock [get_clocks {{{clock}}}]" in text and f"-reference_pin [get_pins {{{pin}}}]" not in text:
            faults.append(f"{path}: the port delays on {clock} do not count from {pin}")
    differing = []
    for port in sorted(set(written) | set(read_back)):
        if port not in written or port not in read_back:
            differing.append(f"{port}: only in one of the two")
            continue
        for side, first, second in zip(("setup", "hold"), written[port], read_back[port]):
            if (first is None) != (second is None) or (first is not None and abs(first - second) > args.tolerance):
                differing.append(f"{port} {side}: {first} written, {second} read back")
    for entry in differing[:10]:
        faults.append(entry)
    if len(differing) > 10:
        faults.append(f"and {len(differing) - 10} more ports differ")
    ports = {port: values for port, values in written.items() if not port.startswith("worst_")}
    timed = sum(1 for values in ports.values() if values[0] is not None)
    worst = written.get("worst_max", (None,))[0], written.get("worst_min", (None,))[0]
    lines = [f"sdc {args.sdc}, read back against the project's constraints",
             f"{len(ports)} ports, {timed} timed for setup; worst setup {worst[0]} ps, hold {worst[1]} ps "
             f"over the three corners; tolerance {args.tolerance} ps",
             *[f"port delays on {clock} count from {pin}" for clock, pin in notes]]
    return lines, faults


# manifest

def write_manifest(args):
    import hashlib

    root = Path(args.dir)
    writers = [entry.split("=", 1) for entry in args.writer]
    rows = []
    for path in sorted(root.rglob("*")):
        relative = path.relative_to(root).as_posix()
        if not path.is_file() or relative.split("/")[0] not in args.folders:
            continue
        writer = next((text for pattern, text in writers if re.fullmatch(pattern, relative)), None)
        if writer is None:
            raise CheckError(f"{relative}: no writer known for it")
        digest = hashlib.sha256()
        with open(path, "rb") as data:
            for chunk in iter(lambda: data.read(1 << 20), b""):
                digest.update(chunk)
        rows.append((relative, path.stat().st_size, digest.hexdigest(), writer))
    missing = [name for name in args.expect if name not in {row[0] for row in rows}]
    if missing:
        raise CheckError(f"views missing: {' '.join(missing)}")
    out = root / "MANIFEST.txt"
    with open(out, "w") as manifest:
        manifest.write("# generated by scripts/handoff_check.py manifest\n")
        manifest.write("file\tbytes\tsha256\twritten by\n")
        for row in rows:
            manifest.write("\t".join(str(value) for value in row) + "\n")
    return [f"manifest {out}: {len(rows)} files, {sum(row[1] for row in rows)} bytes"], []

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", help="file for the report, which is printed as well")
    views = parser.add_subparsers(dest="view", required=True)

    lef = views.add_parser("lef", help="abstract against the routed DEF")
    lef.add_argument("--lef", required=True)
    lef.add_argument("--def", dest="def_file", required=True)
    lef.add_argument("--supply-layers", nargs="+", required=True, help="layers of the supply pins")
    lef.add_argument("--supply-from-wires", nargs="*", default=[], help="supply layers taken from the DEF's special wires")
    lef.add_argument("--obstruction-layers", nargs="+", required=True, help="layers blocked over the whole die")
    lef.add_argument("--open-layers", nargs="*", default=[], help="layers with no obstruction")

    liberty = views.add_parser("liberty", help="timing model against the block's own timing")
    liberty.add_argument("--lib", required=True)
    liberty.add_argument("--cell", required=True)
    liberty.add_argument("--ports", required=True, help="figures written by scripts/handoff_ports.tcl")
    liberty.add_argument("--sdc", required=True, help="constraints whose late derate the next level applies")
    liberty.add_argument("--def", dest="def_file", required=True)
    liberty.add_argument("--tolerance", type=float, required=True, help="ps")
    liberty.add_argument("--summary", help="flat timing summary of the run that wrote the figures")
    liberty.add_argument("--reference-summary", help="flat timing summary of make flat-timing")

    gds = views.add_parser("gds", help="layout against the routed DEF")
    gds.add_argument("--gds", required=True)
    gds.add_argument("--def", dest="def_file", required=True)
    gds.add_argument("--tech", required=True, help="KLayout technology with the layer map")
    gds.add_argument("--allow-empty", default="", help="cells that may have no layout, as a regular expression")

    spef = views.add_parser("spef", help="parasitics against the routed DEF")
    spef.add_argument("--spef", required=True)
    spef.add_argument("--def", dest="def_file", required=True)
    spef.add_argument("--same-extraction", nargs="*", default=[], help="other corners' files that must hold the same totals")

    netlist = views.add_parser("netlist", help="netlist as linked against LEF and Liberty")
    netlist.add_argument("--netlist", required=True, help="the netlist that was linked, for the report")
    netlist.add_argument("--summary", required=True, help="written by scripts/handoff_link.tcl")
    netlist.add_argument("--def", dest="def_file", required=True)
    netlist.add_argument("--block-def", help="DEF of the block whose module the netlist holds")
    netlist.add_argument("--block-name", default="rob_slice")
    netlist.add_argument("--logic-of", help="link summary whose instances, taps and fill aside, this netlist must hold")
    netlist.add_argument("--flat-summary", help="flat timing summary whose instance count the logic must equal")

    sdc = views.add_parser("sdc", help="constraints of one mode, read back")
    sdc.add_argument("--sdc", required=True)
    sdc.add_argument("--written", required=True, help="port slacks under the project's constraints")
    sdc.add_argument("--read-back", required=True, help="port slacks under the written file")
    sdc.add_argument("--tolerance", type=float, default=0.01, help="ps")

    manifest = views.add_parser("manifest", help="writes MANIFEST.txt")
    manifest.add_argument("--dir", required=True)
    manifest.add_argument("--folders", nargs="+", required=True)
    manifest.add_argument("--writer", nargs="+", required=True, help="PATTERN=TEXT for each kind of file")
    manifest.add_argument("--expect", nargs="*", default=[], help="files that must be there")

    args = parser.parse_args()
    check = {"lef": check_lef, "liberty": check_liberty, "gds": check_gds, "spef": check_spef,
             "netlist": check_netlist, "sdc": check_sdc, "manifest": write_manifest}[args.view]
    try:
        lines, faults = check(args)
    except CheckError as fault:
        lines, faults = [f"{args.view}: the check cannot run"], [str(fault)]
    except (OSError, ValueError, KeyError, IndexError) as fault:
        lines, faults = [f"{args.view}: the check cannot run"], [f"{type(fault).__name__}: {fault}"]
    shown = 20
    lines += [f"FAIL: {fault}" for fault in faults[:shown]]
    if len(faults) > shown:
        lines.append(f"FAIL: and {len(faults) - shown} more")
    lines.append(f"{args.view}: {'FAIL' if faults else 'PASS'}")
    text = "\n".join(lines) + "\n"
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text(text)
    print(text, end="")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
