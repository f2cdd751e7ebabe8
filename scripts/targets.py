#!/usr/bin/env python3
"""Measures the block's own target figures at both levels and holds each to its target."""

import argparse
import csv
import fnmatch
import math
import os
import re
import shutil
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan as floorplan

UTILIZATION_TARGET = 56.0
CHANNEL_PLANNED = 6.0
CHANNEL_LIMIT = 10.0
SLVT_LIMIT = 28.0
EARLY_COMMIT_CYCLES = 10
SLICE_MASTER = "rob_slice"
PHYSICAL_CLASSES = {"CORE WELLTAP", "CORE SPACER"}
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
RAILS = ("VDD", "VSS")
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
DEF_SECTIONS = {"COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS", "REGIONS", "GROUPS", "BLOCKAGES",
                "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "SCANCHAINS", "FILLS", "STYLES", "PINPROPERTIES"}
TOP_EDGES = [
    ("west", ["in_*", "nack_*"]),
    ("east", ["cm_*"]),
    ("south", ["axil_*", "scan_*", "test_mode", "clk", "reg_clk", "rst_n", "reg_rst_n"]),
]
TOLERANCE = 1e-6

MEASURE_ERRORS = (OSError, ValueError, KeyError, IndexError, TypeError, ZeroDivisionError, StopIteration,
                  tomllib.TOMLDecodeError)


class Row:
    def __init__(self, level, figure, measured, target, verdict):
        self.level = level
        self.figure = figure
        self.measured = measured
        self.target = target
        self.verdict = verdict


def verdict(ok):
    return "PASS" if ok else "FAIL"


# DEF, read as a stream, since the top's final DEF is too large to hold as tokens
def parse_component(body, units, where):
    if len(body) < 3 or body[0] != "-":
        raise ValueError(f"{where}: unparsed component statement")
    entry = {"master": body[2], "status": None}
    for status in ("PLACED", "FIXED", "FIRM", "COVER"):
        if status in body:
            at = body.index(status)
            if body[at + 1] != "(" or body[at + 4] != ")":
                raise ValueError(f"{where}: unparsed placement of {body[1]}")
            entry.update(status=status, x=int(body[at + 2]) / units, y=int(body[at + 3]) / units, orient=body[at + 5])
    return body[1], entry


def parse_pin(body, units, where):
    if len(body) < 2 or body[0] != "-":
        raise ValueError(f"{where}: unparsed pin statement")
    entry = {"layers": [], "use": "SIGNAL"}
    for at, word in enumerate(body):
        if word == "USE":
            entry["use"] = body[at + 1]
        elif word == "DIRECTION":
            entry["direction"] = body[at + 1]
        elif word == "LAYER":
            corners = [body[at + i] for i in (3, 4, 7, 8)]
            entry["layers"].append((body[at + 1], [int(c) / units for c in corners]))
        elif word in ("PLACED", "FIXED", "COVER") and "x" not in entry:
            entry["x"], entry["y"] = int(body[at + 2]) / units, int(body[at + 3]) / units
    if "x" not in entry or not entry["layers"]:
        raise ValueError(f"{where}: pin {body[1]} has no placed shape")
    return body[1], entry


_def_cache = {}


def read_def(path, sections):
    key = (os.path.abspath(path), tuple(sections), os.path.getmtime(path))
    if key in _def_cache:
        return _def_cache[key]
    design = {"units": None, "die": None, "rows": [], "COMPONENTS": {}, "PINS": {}}
    wanted = set(sections)
    declared = {}
    section = None
    body = []
    start = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if section is None:
                if words[0] in DEF_SECTIONS:
                    section = words[0]
                    if section in wanted:
                        if design["units"] is None:
                            raise ValueError(f"{path}:{number}: {section} before UNITS")
                        declared[section] = int(words[1])
                elif words[0] == "UNITS":
                    design["units"] = float(words[3])
                elif words[0] == "DIEAREA":
                    design["die"] = [float(words[i]) / design["units"] for i in (2, 3, 6, 7)]
                elif words[0] == "ROW":
                    units = design["units"]
                    x, y = float(words[3]) / units, float(words[4]) / units
                    design["rows"].append((x, y, x + int(words[7]) * float(words[11]) / units))
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                if section in wanted:
                    if body:
                        raise ValueError(f"{path}:{start}: statement without its closing semicolon")
                    held = len(design[section])
                    if held != declared[section]:
                        raise ValueError(f"{path}: {section} declares {declared[section]} and holds {held}")
                    wanted.discard(section)
                    if not wanted:
                        break
                section = None
                continue
            if section not in wanted:
                continue
            if not body:
                start = number
            body.extend(words)
            if body[-1] != ";":
                continue
            where = f"{path}:{start}"
            parse = parse_component if section == "COMPONENTS" else parse_pin
            try:
                name, entry = parse(body[:-1], design["units"], where)
            except (IndexError, ValueError) as error:
                raise ValueError(str(error) if str(error).startswith(path) else f"{where}: unparsed statement") from None
            design[section][name] = entry
            body = []
    if wanted:
        raise ValueError(f"{path}: no complete {' or '.join(sorted(wanted))} section")
    for section in sections:
        if not design[section]:
            raise ValueError(f"{path}: {section} section is empty")
    if design["die"] is None:
        raise ValueError(f"{path}: no DIEAREA")
    _def_cache[key] = design
    return design


_cell_cache = {}


def read_cells(paths):
    names = [os.path.join(paths["platform"], "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    names += [os.path.join(paths["platform"], "lef", f"{macro}.lef") for macro in ("fakeram7_64x256", "fakeram7_2048x39")]
    names.append(paths["slice_lef"])
    for name in names:
        if not os.path.isfile(name):
            raise OSError(f"no LEF {name}")
    key = tuple((name, os.path.getmtime(name)) for name in names)
    if key not in _cell_cache:
        _cell_cache[key] = floorplan.read_lefs(names)
    return _cell_cache[key]


def cell_of(cells, component, name):
    cell = cells.get(component["master"])
    if cell is None:
        raise ValueError(f"{component['master']} of {name} is in no LEF")
    return cell


def placed_box(cells, component, name):
    if component["status"] is None:
        raise ValueError(f"{name} has no place")
    return floorplan.cell_box(component, cell_of(cells, component, name))


def slice_boxes(design, cells):
    boxes = {name: placed_box(cells, component, name)
             for name, component in design["COMPONENTS"].items() if component["master"] == SLICE_MASTER}
    if not boxes:
        raise ValueError(f"no {SLICE_MASTER} instance in the top's DEF")
    return dict(sorted(boxes.items()))


# starting utilization, counted as the flow counts it: core cells (taps, fill and tie cells out) over
# the core less the macros and their halos
def utilization(paths, cells):
    rows = []
    for level, def_path, setup_path in (("rob_slice", paths["slice_floorplan"], paths["slice_setup"]),
                                        ("rob_top", paths["top_floorplan"], paths["top_setup"])):
        try:
            design = read_def(def_path, ("COMPONENTS",))
            halo = [float(v) for v in floorplan.read_setup(setup_path)["macro_halo"]]
            halo_x, halo_y = halo if len(halo) == 2 else halo * 2
            if not design["rows"]:
                raise ValueError(f"{def_path}: no rows")
            core = (min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
                    max(r[2] for r in design["rows"]), max(r[1] for r in design["rows"]) + floorplan.ROW)
            blocked = 0.0
            area = 0.0
            for name, component in design["COMPONENTS"].items():
                cell = cell_of(cells, component, name)
                if cell["class"].startswith("BLOCK"):
                    box = placed_box(cells, component, name)
                    halo_box = (max(box[0] - halo_x, core[0]), max(box[1] - halo_y, core[1]),
                                min(box[2] + halo_x, core[2]), min(box[3] + halo_y, core[3]))
                    blocked += max(0.0, halo_box[2] - halo_box[0]) * max(0.0, halo_box[3] - halo_box[1])
                elif cell["class"] == "CORE":
                    area += cell["size"][0] * cell["size"][1]
            free = (core[2] - core[0]) * (core[3] - core[1]) - blocked
            if area <= 0 or free <= 0:
                raise ValueError(f"{def_path}: {area:.1f} um2 of cells in {free:.1f} um2")
            value = 100 * area / free
            measured = f"{value:.1f}% ({area:,.0f} of {free:,.0f} um2)"
            if level == "rob_slice":
                tolerance = floorplan.UTILIZATION_TOLERANCE
                rows.append(Row(level, "starting utilization", measured, f"{UTILIZATION_TARGET:.0f} +- {tolerance:g}%",
                                verdict(abs(value - UTILIZATION_TARGET) <= tolerance)))
            else:
                rows.append(Row(level, "starting utilization", measured, "none, the target binds the partitions", "-"))
        except MEASURE_ERRORS as error:
            rows.append(Row(level, "starting utilization", f"cannot be measured: {error}", f"{UTILIZATION_TARGET:.0f}%",
                            "FAIL"))
    return rows


# channels between the four slices
def channels(paths, cells):
    design = read_def(paths["top_final"], ("COMPONENTS",))
    boxes = slice_boxes(design, cells)
    names = list(boxes)
    found = []
    faults = []
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            a, b = boxes[first], boxes[second]
            share_y = a[1] < b[3] - TOLERANCE and b[1] < a[3] - TOLERANCE
            share_x = a[0] < b[2] - TOLERANCE and b[0] < a[2] - TOLERANCE
            if share_x and share_y:
                faults.append(f"{first} overlaps {second}")
            elif share_y:
                found.append((first, second, "columns", max(b[0] - a[2], a[0] - b[2]), abs(a[1] - b[1])))
            elif share_x:
                found.append((first, second, "rows", max(b[1] - a[3], a[1] - b[3]), abs(a[0] - b[0])))
    target = f"{CHANNEL_PLANNED:g} to {CHANNEL_LIMIT:g} um, aligned"
    rows = []
    if len(names) != 4 or faults or sorted(f[2] for f in found) != ["columns", "columns", "rows", "rows"]:
        detail = "; ".join(faults) or f"{len(names)} slices, {len(found)} channels"
        return [Row("rob_top", "channels", f"not a 2 x 2 array: {detail}", target, "FAIL")]
    for first, second, between, width, offset in found:
        ok = CHANNEL_PLANNED - TOLERANCE <= width <= CHANNEL_LIMIT + TOLERANCE and offset < TOLERANCE
        rows.append(Row("rob_top", f"channel {first} to {second}", f"{width:.3f} um between the {between}"
                        + (f", {offset:.3f} um out of line" if offset >= TOLERANCE else ""), target, verdict(ok)))
    return rows


def touched_edges(pin, die):
    shape = pin["layers"][0][1]
    x0, y0, x1, y1 = pin["x"] + shape[0], pin["y"] + shape[1], pin["x"] + shape[2], pin["y"] + shape[3]
    edges = []
    if abs(x0 - die[0]) < TOLERANCE:
        edges.append("west")
    if abs(x1 - die[2]) < TOLERANCE:
        edges.append("east")
    if abs(y0 - die[1]) < TOLERANCE:
        edges.append("south")
    if abs(y1 - die[3]) < TOLERANCE:
        edges.append("north")
    return edges, (x0, y0, x1, y1)


def signal_pins(design):
    return {n: p for n, p in design["PINS"].items() if p["use"] not in ("POWER", "GROUND")}


# slice pins, planned by the floorplan check's own rules
def slice_pin_edges(paths, cells):
    design = read_def(paths["slice_final"], ("PINS",))
    pins = signal_pins(design)
    wrong = []
    for name, pin in pins.items():
        planned, _ = floorplan.side_and_partner(name)
        if name in floorplan.WEST_CONTROLS:
            planned = "west"
        edges, _ = touched_edges(pin, design["die"])
        if edges != [planned]:
            wrong.append(f"{name} on {'/'.join(edges) or 'no edge'}")
    return [Row("rob_slice", "pin edges", f"{len(pins)} pins, {len(wrong)} off their edge" +
                (f", such as {wrong[0]}" if wrong else ""), "west and east as planned", verdict(pins and not wrong))]


# top ports on the edges that the requirements name; south ports stay west of the slice array
def top_pin_edges(paths, cells):
    design = read_def(paths["top_final"], ("COMPONENTS", "PINS"))
    array_west = min(box[0] for box in slice_boxes(design, cells).values())
    pins = signal_pins(design)
    wrong, unmatched, under = [], [], []
    for name, pin in pins.items():
        planned = [edge for edge, patterns in TOP_EDGES if any(fnmatch.fnmatchcase(name, p) for p in patterns)]
        if len(planned) != 1:
            unmatched.append(name)
            continue
        edges, box = touched_edges(pin, design["die"])
        if edges != planned:
            wrong.append(f"{name} on {'/'.join(edges) or 'no edge'}")
        elif planned == ["south"] and box[2] > array_west + TOLERANCE:
            under.append(name)
    faults = wrong + unmatched + under
    return [Row("rob_top", "port edges", f"{len(pins)} ports, {len(wrong)} off their edge, {len(unmatched)} in no "
                f"pattern, {len(under)} south ports under the array" + (f", such as {faults[0]}" if faults else ""),
                "in_ nack_ west, cm_ east, the rest south", verdict(pins and not faults))]


# SLVT share of logic cells: taps, fill and decap are left out, macros and slices too
def flavour_count(design, cells, path):
    counts = {"R": 0, "L": 0, "SL": 0}
    for name, component in design["COMPONENTS"].items():
        if component["master"] == SLICE_MASTER:
            continue
        cell = cell_of(cells, component, name)
        if cell["class"].startswith("BLOCK") or cell["class"] in PHYSICAL_CLASSES:
            continue
        found = FLAVOUR.search(component["master"])
        if found is None:
            raise ValueError(f"{path}: {component['master']} of {name} has no threshold flavour")
        counts[found.group(1)] += 1
    if not sum(counts.values()):
        raise ValueError(f"{path}: no logic cells")
    return counts


def slvt(paths, cells):
    target = f"at most {SLVT_LIMIT:g}%"
    rows = []
    counted = {}
    for level, path in (("rob_slice", paths["slice_final"]), ("rob_top own", paths["top_final"])):
        try:
            counted[level] = flavour_count(read_def(path, ("COMPONENTS",)), cells, path)
        except MEASURE_ERRORS as error:
            rows.append(Row(level, "SLVT share", f"cannot be measured: {error}", target, "FAIL"))
    if len(counted) == 2:
        top = read_def(paths["top_final"], ("COMPONENTS",))
        instances = sum(1 for c in top["COMPONENTS"].values() if c["master"] == SLICE_MASTER)
        counted["block"] = {vt: counted["rob_top own"][vt] + instances * counted["rob_slice"][vt] for vt in ("R", "L", "SL")}
    for level, counts in counted.items():
        total = sum(counts.values())
        share = 100 * counts["SL"] / total
        label = level + (" (top and 4 slices)" if level == "block" else "")
        rows.append(Row(label, "SLVT share", f"{share:.1f}% ({counts['SL']:,} of {total:,}; LVT {counts['L']:,}, "
                        f"RVT {counts['R']:,})", target, verdict(share <= SLVT_LIMIT)))
    return rows


# static IR drop, per rail, for every slice instance
def require_results(folder):
    missing = [name for rail in RAILS for name in (f"{rail}.log", f"{rail}.voltage.csv")
               if not os.path.isfile(os.path.join(folder, name))]
    if missing:
        raise OSError(f"{folder} lacks {', '.join(missing)}")


def supply_voltage(folder):
    require_results(folder)
    path = os.path.join(folder, "VDD.log")
    with open(path) as handle:
        found = re.search(r"^Supply voltage\s*:\s*(\S+)\s*V\s*$", handle.read(), re.M)
    if found is None or float(found.group(1)) <= 0:
        raise ValueError(f"{path}: no supply voltage")
    return float(found.group(1))


def logged_drop(folder, rail):
    path = os.path.join(folder, f"{rail}.log")
    with open(path) as handle:
        found = re.search(r"^Worstcase IR drop\s*:\s*(\S+)\s*V\s*$", handle.read(), re.M)
    if found is None:
        raise ValueError(f"{path}: no worst-case drop")
    return float(found.group(1))


def voltage_points(path, rail, supply):
    """Each point of a sign-off voltage file as (instance, x, y, drop in volts)."""
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != VOLTAGE_HEADER:
            raise ValueError(f"{path}: header {header}")
        for row in reader:
            if len(row) != len(VOLTAGE_HEADER):
                raise ValueError(f"{path}:{reader.line_num}: unparsed line")
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                raise ValueError(f"{path}:{reader.line_num}: unparsed line") from None
            if not all(math.isfinite(value) for value in (x, y, volts)):
                raise ValueError(f"{path}:{reader.line_num}: unparsed line")
            yield row[0], x, y, supply - volts if rail == "VDD" else volts


def worst_drops(folder, rail, supply, group_of):
    """Worst drop in volts and the number of points, for each group that group_of gives a point."""
    path = os.path.join(folder, f"{rail}.voltage.csv")
    worst = {}
    for _, x, y, drop in voltage_points(path, rail, supply):
        group = group_of(x, y)
        value, count = worst.get(group, (float("-inf"), 0))
        worst[group] = (max(value, drop), count + 1)
    if not worst:
        raise ValueError(f"{path}: no result points")
    return worst


def ir_limit(path):
    with open(path, "rb") as handle:
        return float(tomllib.load(handle)["limits"]["ir_drop_pct"])


def agreement(level, folder, rail, worst):
    mine = max(value for value, _ in worst.values())
    logged = logged_drop(folder, rail)
    ok = abs(mine - logged) <= max(1e-5, 0.01 * logged)
    return Row(level, f"IR points agree with the log, {rail}", f"{1e3 * mine:.2f} mV from the points, "
               f"{1e3 * logged:.2f} mV logged", "within 1%", verdict(ok))


def ir_drop(paths, cells):
    rows = []
    top_limit = ir_limit(paths["top_limits"])
    slice_limit = ir_limit(paths["slice_limits"])
    inside = {}
    try:
        supply = supply_voltage(paths["slice_ir"])
        for rail in RAILS:
            worst = worst_drops(paths["slice_ir"], rail, supply, lambda x, y: "slice")
            inside[rail] = 100 * worst["slice"][0] / supply
            rows.append(agreement("rob_slice", paths["slice_ir"], rail, worst))
            rows.append(Row("rob_slice", f"IR drop {rail}", f"{inside[rail]:.2f}% ({worst['slice'][1]:,} points)",
                            f"at most {slice_limit:g}%", verdict(inside[rail] <= slice_limit)))
    except MEASURE_ERRORS as error:
        rows.append(Row("rob_slice", "IR drop", f"cannot be measured: {error}", f"at most {slice_limit:g}%", "FAIL"))

    boxes = slice_boxes(read_def(paths["top_final"], ("COMPONENTS",)), cells)

    def group_of(x, y):
        for name, box in boxes.items():
            if box[0] - TOLERANCE <= x <= box[2] + TOLERANCE and box[1] - TOLERANCE <= y <= box[3] + TOLERANCE:
                return name
        return "own"

    # The slice's own run stands for all four instances, because each is fed at the same crossing
    # points of the top's straps. The top's run gives the drop on its grid up to each instance.
    total_limit = top_limit + slice_limit
    try:
        supply = supply_voltage(paths["top_ir"])
        for rail in RAILS:
            worst = worst_drops(paths["top_ir"], rail, supply, group_of)
            rows.append(agreement("rob_top", paths["top_ir"], rail, worst))
            for name in boxes:
                if name not in worst:
                    rows.append(Row(name, f"IR drop {rail}", f"no result point inside {name} in {rail}.voltage.csv",
                                    f"{top_limit:g} + {slice_limit:g}%", "FAIL"))
                    continue
                grid = 100 * worst[name][0] / supply
                own = inside.get(rail)
                if own is None:
                    rows.append(Row(name, f"IR drop {rail}", f"top grid {grid:.2f}%, no drop inside the slice",
                                    f"{top_limit:g} + {slice_limit:g}%", "FAIL"))
                    continue
                rows.append(Row(name, f"IR drop {rail}", f"{grid:.2f}% top grid ({worst[name][1]:,} points) + "
                                f"{own:.2f}% inside = {grid + own:.2f}%", f"{top_limit:g} + {slice_limit:g} = "
                                f"{total_limit:g}%", verdict(grid <= top_limit and own <= slice_limit)))
            if "own" in worst:
                grid = 100 * worst["own"][0] / supply
                rows.append(Row("rob_top own", f"IR drop {rail}", f"{grid:.2f}% ({worst['own'][1]:,} points)",
                                f"at most {top_limit:g}%", verdict(grid <= top_limit)))
            else:
                rows.append(Row("rob_top own", f"IR drop {rail}", "no result point outside the slices",
                                f"at most {top_limit:g}%", "FAIL"))
    except MEASURE_ERRORS as error:
        for name in boxes:
            rows.append(Row(name, "IR drop", f"cannot be measured: {error}", f"{top_limit:g} + {slice_limit:g}%", "FAIL"))
        rows.append(Row("rob_top own", "IR drop", f"cannot be measured: {error}", f"at most {top_limit:g}%", "FAIL"))
    return rows


# testbench figures
def read_run(path):
    with open(path) as handle:
        text = handle.read()
    passed = re.search(r"^BENCH PASS$", text, re.M) and not re.search(r"^BENCH FAIL$|^ERROR at|%Error", text, re.M)
    return text, bool(passed)


def rates(paths, cells):
    with open(paths["top_limits"], "rb") as handle:
        goals = {goal["figure"]: goal for goal in tomllib.load(handle).get("goal", [])}
    rows = []
    for run, figure in (("workload", "header_rate_pct"), ("line_rate", "beat_rate_pct")):
        least = goals[f"bench_{figure}"]["min"]
        target = f"at least {least:g}"
        try:
            text, passed = read_run(paths[f"{run}_log"])
            found = re.findall(rf"^FIGURE {figure} (\S+)$", text, re.M)
            if len(found) != 1:
                raise ValueError(f"{paths[f'{run}_log']}: {len(found)} lines FIGURE {figure}")
            value = float(found[0])
            rows.append(Row("rob_top", figure, f"{value:.2f} ({run}{'' if passed else ', run failed'})", target,
                            verdict(passed and value >= least)))
        except MEASURE_ERRORS as error:
            rows.append(Row("rob_top", figure, f"cannot be measured: {error}", target, "FAIL"))
    return rows


def early_commit(paths, cells):
    target = f"at most {EARLY_COMMIT_CYCLES} cycles"
    with open(paths["bench_package"]) as handle:
        found = re.search(r"localparam int EARLY_LATENCY = (\d+);", handle.read())
    if found is None:
        raise ValueError(f"{paths['bench_package']}: no EARLY_LATENCY")
    bound = int(found.group(1))
    timed, late, failed = 0, [], []
    for run in ("workload", "line_rate"):
        text, passed = read_run(paths[f"{run}_log"])
        counts = re.findall(r"^early commits timed: (\d+)", text, re.M)
        if len(counts) != 1:
            raise ValueError(f"{paths[f'{run}_log']}: no count of timed early commits")
        timed += int(counts[0])
        late += re.findall(r"early commit of .*(?:offered \d+ cycles after|not offered within).*$", text, re.M)
        if not passed:
            failed.append(run)
    ok = bound <= EARLY_COMMIT_CYCLES and timed > 0 and not late and not failed
    measured = f"{timed} timed, {len(late)} later than the bench's {bound} cycles" + (f" ({late[0]})" if late else "")
    if failed:
        measured += f", {' and '.join(failed)} failed"
    return [Row("rob_top", "early commit", measured, target, verdict(ok))]


FIGURES = [utilization, channels, slice_pin_edges, top_pin_edges, slvt, ir_drop, rates, early_commit]


def measure(paths, figures=FIGURES):
    rows = []
    try:
        cells = read_cells(paths)
    except MEASURE_ERRORS as error:
        return [Row("both", "cell views", f"cannot be read: {error}", "", "FAIL")]
    for figure in figures:
        try:
            rows.extend(figure(paths, cells))
        except MEASURE_ERRORS as error:
            rows.append(Row("", figure.__name__.replace("_", " "), f"cannot be measured: {error}", "", "FAIL"))
    return rows


def print_table(rows):
    heading = ("level", "figure", "measured", "target", "verdict")
    table = [heading] + [(r.level, r.figure, r.measured, r.target, r.verdict) for r in rows]
    widths = [max(len(line[i]) for line in table) for i in range(4)]
    for line in table:
        print("  ".join(line[i].ljust(widths[i]) for i in range(4)) + "  " + line[4])
    passed = sum(1 for r in rows if r.verdict == "PASS")
    failed = sum(1 for r in rows if r.verdict == "FAIL")
    print(f"{passed} passed, {failed} failed, {len(rows) - passed - failed} reported only")
    return failed


# altered inputs, each of which must fail
def copy_lines(source, target, change):
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            line = change(line)
            if line is not None:
                writer.write(line)


def def_extract(source, target, sections, change=lambda section, line: line):
    """Writes the head of a DEF and the named sections only, each line passed through change."""
    with open(source) as reader, open(target, "w") as writer:
        section = None
        for line in reader:
            words = line.split()
            if section is None and words and words[0] in DEF_SECTIONS:
                section = words[0]
            if section is None:
                if words and words[0] not in ("END",):
                    writer.write(line)
            elif section in sections:
                changed = change(section, line)
                if changed is not None:
                    writer.write(changed)
            if words[:2] == ["END", section]:
                section = None
        writer.write("END DESIGN\n")


def renumber(path, section):
    with open(path) as handle:
        lines = handle.readlines()
    start = next(i for i, line in enumerate(lines) if line.startswith(f"{section} "))
    end = next(i for i, line in enumerate(lines) if line.startswith(f"END {section}"))
    count = sum(1 for line in lines[start + 1:end] if line.lstrip().startswith("- "))
    lines[start] = f"{section} {count} ;\n"
    with open(path, "w") as handle:
        handle.writelines(lines)


def write_ir(folder, supply, points):
    """A result folder of the sign-off IR format, for the attribution test; points are (name, x, y, drop)."""
    os.makedirs(folder, exist_ok=True)
    for rail in RAILS:
        with open(os.path.join(folder, f"{rail}.voltage.csv"), "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(VOLTAGE_HEADER)
            for name, x, y, drop in points:
                volts = supply - drop if rail == "VDD" else drop
                writer.writerow([name, rail, "M1", f"{x:.4f}", f"{y:.4f}", f"{volts:.6f}"])
        worst = max(drop for _, _, _, drop in points)
        with open(os.path.join(folder, f"{rail}.log"), "w") as handle:
            handle.write(f"Net              : {rail}\n")
            handle.write(f"Supply voltage   : {supply if rail == 'VDD' else 0.0:.2e} V\n")
            handle.write(f"Worstcase IR drop: {worst:.2e} V\n")


def self_test(paths, scratch):
    if os.path.isdir(scratch):
        shutil.rmtree(scratch)
    os.makedirs(scratch)
    cells = read_cells(paths)
    top = read_def(paths["top_final"], ("COMPONENTS",))
    boxes = slice_boxes(top, cells)
    cases = []

    def case(name, figure, changes, expect, rows_of=lambda rows: rows):
        cases.append((name, figure, dict(paths, **changes), expect, rows_of))

    def failed(rows):
        return bool(rows) and any(r.verdict == "FAIL" for r in rows)

    def clean(rows):
        return bool(rows) and all(r.verdict == "PASS" for r in rows)

    # utilization: a fifth of the slice's cells gone
    path = os.path.join(scratch, "slice_floorplan_thin.def")
    counter = {"cell": 0}

    def thin(line):
        words = line.split()
        if len(words) > 2 and words[0] == "-" and not words[2].startswith(("TAPCELL", "fakeram")):
            counter["cell"] += 1
            if counter["cell"] % 5 == 0:
                return None
        return line
    copy_lines(paths["slice_floorplan"], path, thin)
    renumber(path, "COMPONENTS")
    case("slice with a fifth of its cells removed", utilization, {"slice_floorplan": path}, failed,
         lambda rows: [r for r in rows if r.level == "rob_slice"])

    # channels: an unaltered extract passes, u_slice1 moved 3 um west fails
    def keep(section, line):
        words = line.split()
        if section != "COMPONENTS" or len(words) < 3 or words[0] != "-" or words[2] in (SLICE_MASTER, "fakeram7_2048x39"):
            return line
        return None
    path = os.path.join(scratch, "top_slices.def")
    def_extract(paths["top_final"], path, {"COMPONENTS"}, keep)
    renumber(path, "COMPONENTS")
    case("top's slices as placed", channels, {"top_final": path}, clean)
    moved = os.path.join(scratch, "top_slice_moved.def")
    eastern = next(n for n in boxes if boxes[n][0] > min(b[0] for b in boxes.values()))
    units = int(top["units"])

    def move(line):
        words = line.split()
        if len(words) > 6 and words[1] == eastern:
            at = words.index("(")
            words[at + 1] = str(int(words[at + 1]) - 3 * units)
            return "    " + " ".join(words) + "\n"
        return line
    copy_lines(path, moved, move)
    case(f"{eastern} moved 3 um west", channels, {"top_final": moved}, failed)

    # pins: one east pin of the slice on the west edge, one commit port on the south edge
    path = os.path.join(scratch, "slice_pin_moved.def")
    state = {"pin": None}

    width = round(units * read_def(paths["slice_final"], ("PINS",))["die"][2])

    def west_pin(section, line):
        words = line.split()
        if words[:1] == ["-"]:
            state["pin"] = words[1]
        if state["pin"] == "cmt_valid" and words[:1] == ["+"] and words[1] in ("FIXED", "PLACED"):
            return line.replace(f"( {words[3]} ", f"( {width - int(words[3])} ", 1)
        return line
    def_extract(paths["slice_final"], path, {"PINS"}, west_pin)
    case("slice pin cmt_valid on the west edge", slice_pin_edges, {"slice_final": path}, failed)
    path = os.path.join(scratch, "top_port_moved.def")
    state["pin"] = None

    def south_port(section, line):
        if section == "COMPONENTS":
            return keep(section, line)
        words = line.split()
        if words[:1] == ["-"]:
            state["pin"] = words[1]
        if state["pin"] == "cm_valid" and words[:1] == ["+"] and words[1] in ("FIXED", "PLACED"):
            return f"        + {words[1]} ( 200000 12 ) {words[-2]} ;\n"
        return line
    def_extract(paths["top_final"], path, {"COMPONENTS", "PINS"}, south_port)
    renumber(path, "COMPONENTS")
    case("top port cm_valid on the south edge", top_pin_edges, {"top_final": path}, failed)

    # SLVT: every second logic cell of the slice in its SLVT flavour
    path = os.path.join(scratch, "slice_slvt.def")
    counter["cell"] = 0

    def heavy(section, line):
        words = line.split()
        if len(words) > 2 and words[0] == "-" and re.search(r"_ASAP7_75t_[RL]$", words[2]):
            master = re.sub(r"_ASAP7_75t_[RL]$", "_ASAP7_75t_SL", words[2])
            counter["cell"] += 1
            if master in cells and cells[master]["class"] not in PHYSICAL_CLASSES and counter["cell"] % 2 == 0:
                return line.replace(f" {words[2]} ", f" {master} ", 1)
        return line
    def_extract(paths["slice_final"], path, {"COMPONENTS"}, heavy)
    case("slice with every second logic cell in SLVT", slvt, {"slice_final": path}, failed,
         lambda rows: [r for r in rows if r.level == "rob_slice"])
    case("the same slice, four times in the block", slvt, {"slice_final": path}, failed,
         lambda rows: [r for r in rows if r.level.startswith("block")])
    path = os.path.join(scratch, "top_slvt.def")
    counter["cell"] = 0

    def heavy_top(section, line):
        words = line.split()
        if len(words) > 2 and words[0] == "-" and words[2].startswith("FILLER"):
            return None
        return heavy(section, line)
    def_extract(paths["top_final"], path, {"COMPONENTS"}, heavy_top)
    renumber(path, "COMPONENTS")
    case("top with every second logic cell in SLVT", slvt, {"top_final": path}, failed,
         lambda rows: [r for r in rows if r.level == "rob_top own"])

    # DEF faults: a truncated section and an unparsed statement
    path = os.path.join(scratch, "slice_truncated.def")
    counter["cell"] = 0

    def truncate(section, line):
        counter["cell"] += line.lstrip().startswith("- ")
        return None if line.lstrip().startswith("- ") and counter["cell"] == 7 else line
    def_extract(paths["slice_final"], path, {"COMPONENTS"}, truncate)
    case("slice DEF with one component missing", slvt, {"slice_final": path}, failed,
         lambda rows: [r for r in rows if r.level == "rob_slice"])
    path = os.path.join(scratch, "slice_garbled.def")
    counter["cell"] = 0

    def garble(section, line):
        counter["cell"] += line.lstrip().startswith("- ")
        return "    - broken + PLACED ( 1 ) N ;\n" if line.lstrip().startswith("- ") and counter["cell"] == 7 else line
    def_extract(paths["slice_final"], path, {"COMPONENTS"}, garble)
    case("slice DEF with an unparsed component", slvt, {"slice_final": path}, failed,
         lambda rows: [r for r in rows if r.level == "rob_slice"])

    # IR: the slice's own results with one larger drop
    folder = os.path.join(scratch, "slice_ir_deeper")
    os.makedirs(folder)
    for name in os.listdir(paths["slice_ir"]):
        if name.endswith((".voltage.csv", ".log")):
            shutil.copy(os.path.join(paths["slice_ir"], name), folder)
    supply = supply_voltage(paths["slice_ir"])
    counter["cell"] = 0

    def deeper(line):
        counter["cell"] += 1
        if counter["cell"] == 100:
            fields = line.rstrip("\n").split(",")
            fields[-1] = f"{supply - 0.02:.6f}"
            return ",".join(fields) + "\n"
        return line
    copy_lines(os.path.join(paths["slice_ir"], "VDD.voltage.csv"), os.path.join(folder, "VDD.voltage.csv"), deeper)
    case("slice IR with a 20 mV drop", ir_drop, {"slice_ir": folder, "top_ir": os.path.join(scratch, "none")}, failed,
         lambda rows: [r for r in rows if r.level == "rob_slice" and r.figure == "IR drop VDD"])

    # IR: attribution by place, on made-up results at the real slice places
    supply = 0.7
    points = []
    for name, box in boxes.items():
        for fraction in (0.1, 0.5, 0.9):
            points.append((name, box[0] + fraction * (box[2] - box[0]), box[1] + fraction * (box[3] - box[1]), 0.004))
    points += [("_1_", 5.0, 5.0, 0.003), ("_2_", 60.0, 250.0, 0.005)]
    good = os.path.join(scratch, "top_ir_good")
    write_ir(good, supply, points)
    case("made-up top IR within the limits", ir_drop, {"top_ir": good}, clean,
         lambda rows: [r for r in rows if r.level != "rob_slice"])
    last = list(boxes)[-1]
    box = boxes[last]
    deep = os.path.join(scratch, "top_ir_deep")
    write_ir(deep, supply, points + [("_3_", box[0] + 1.0, box[1] + 1.0, 0.015)])
    case(f"made-up top IR with 2.1% inside {last}", ir_drop, {"top_ir": deep}, failed,
         lambda rows: [r for r in rows if r.level == last])
    case(f"the same, other instances unaffected", ir_drop, {"top_ir": deep}, clean,
         lambda rows: [r for r in rows if r.level in boxes and r.level != last])
    first = list(boxes)[0]
    sparse = os.path.join(scratch, "top_ir_sparse")
    write_ir(sparse, supply, [p for p in points if p[0] != first])
    case(f"made-up top IR without a point in {first}", ir_drop, {"top_ir": sparse}, failed,
         lambda rows: [r for r in rows if r.level == first])
    garbled = os.path.join(scratch, "top_ir_garbled")
    shutil.copytree(good, garbled)
    with open(os.path.join(garbled, "VSS.voltage.csv"), "a") as handle:
        handle.write("_4_,VSS,M1,12.0\n")
    case("top IR with an unparsed line", ir_drop, {"top_ir": garbled}, failed,
         lambda rows: [r for r in rows if r.level in boxes])
    empty = os.path.join(scratch, "top_ir_empty")
    write_ir(empty, supply, points)
    with open(os.path.join(empty, "VDD.voltage.csv"), "w") as handle:
        handle.write(",".join(VOLTAGE_HEADER) + "\n")
    case("top IR with no result points", ir_drop, {"top_ir": empty}, failed,
         lambda rows: [r for r in rows if r.level in boxes])
    case("top IR folder missing", ir_drop, {"top_ir": os.path.join(scratch, "none")}, failed,
         lambda rows: [r for r in rows if r.level in boxes])

    # testbench logs: copies pass, a lower rate, a missing figure and a late commit fail
    logs = {}
    for run in ("workload", "line_rate"):
        logs[run] = os.path.join(scratch, f"{run}.log")
        shutil.copy(paths[f"{run}_log"], logs[run])
    copies = {f"{run}_log": logs[run] for run in logs}
    case("copies of the two runs' logs", rates, copies, clean)
    case("copies of the two runs' logs", early_commit, copies, clean)
    slow = os.path.join(scratch, "workload_slow.log")
    copy_lines(logs["workload"], slow, lambda line: re.sub(r"^FIGURE header_rate_pct .*", "FIGURE header_rate_pct 97.00", line))
    case("workload log at 97.00", rates, dict(copies, workload_log=slow), failed,
         lambda rows: [r for r in rows if r.figure == "header_rate_pct"])
    bare = os.path.join(scratch, "line_rate_bare.log")
    copy_lines(logs["line_rate"], bare, lambda line: None if line.startswith("FIGURE beat_rate_pct") else line)
    case("line_rate log without its figure", rates, dict(copies, line_rate_log=bare), failed,
         lambda rows: [r for r in rows if r.figure == "beat_rate_pct"])
    late = os.path.join(scratch, "line_rate_late.log")
    copy_lines(logs["line_rate"], late, lambda line: (
        "ERROR at cycle 900: early commit of origin 3 seq 7 offered 12 cycles after its header\n" + line
        if line.startswith("early commits timed") else line.replace("BENCH PASS", "BENCH FAIL")))
    case("line_rate log with a late early commit", early_commit, dict(copies, line_rate_log=late), failed)

    failures = 0
    for name, figure, altered, expect, rows_of in cases:
        rows = rows_of(measure(altered, [figure]))
        ok = expect(rows)
        failures += not ok
        wanted = "FAIL" if expect is failed else "PASS"
        shown = next((r for r in rows if r.verdict == wanted), rows[0] if rows else None)
        detail = f"{shown.level} {shown.figure}: {shown.measured}" if shown else "no rows"
        print(f"{'PASS' if ok else 'FAIL'} {figure.__name__}, {name}: expected {wanted}; {detail}")
    print(f"{len(cases) - failures} passed, {failures} failed")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build")
    parser.add_argument("--bench-logs", default=None, help="folder of the testbench's run logs")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--slice-ir", default=None, help="folder of the slice's sign-off IR results")
    parser.add_argument("--top-ir", default=None, help="folder of the top's sign-off IR results")
    parser.add_argument("--self-test", metavar="FOLDER", default=None,
                        help="feed altered copies of the inputs, written to FOLDER, and pass only if each fails")
    args = parser.parse_args()

    build = args.build
    bench = args.bench_logs or os.path.join(build, "bench", "rtl")
    paths = {
        "platform": args.platform,
        "slice_lef": os.path.join(build, "rob_top", "slice_views", "rob_slice.lef"),
        "slice_setup": "flow/rob_slice/setup.tcl",
        "top_setup": "flow/rob_top/setup.tcl",
        "slice_floorplan": os.path.join(build, "rob_slice", "1_floorplan.def"),
        "top_floorplan": os.path.join(build, "rob_top", "1_floorplan.def"),
        "slice_final": os.path.join(build, "rob_slice", "final.def"),
        "top_final": os.path.join(build, "rob_top", "final.def"),
        "slice_ir": args.slice_ir or os.path.join(build, "signoff", "rob_slice", "ir"),
        "top_ir": args.top_ir or os.path.join(build, "signoff", "rob_top", "ir"),
        "slice_limits": "signoff/rob_slice.limits.toml",
        "top_limits": "signoff/rob_top.limits.toml",
        "bench_package": "tb/rob_tb_pkg.sv",
        "workload_log": os.path.join(bench, "workload.log"),
        "line_rate_log": os.path.join(bench, "line_rate.log"),
    }
    if args.self_test:
        try:
            return 1 if self_test(paths, args.self_test) else 0
        except MEASURE_ERRORS as error:
            print(f"FAIL self-test inputs: {type(error).__name__}: {error}")
            return 1
    return 1 if print_table(measure(paths)) else 0


if __name__ == "__main__":
    sys.exit(main())
